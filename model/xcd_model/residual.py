# ==============================================================
# residual.py   Requantizer and intra predictor reference model
# ==============================================================

"""H.264 forward quantization of converted macroblocks, chroma DC
transform, coded-block pattern and the decoder-exact intra DC
prediction of the requantizer (xcd_requant, xcd_intra_pred), with the
block budget of ECO 1 behind cfg range_rule."""

from . import tables_residual as tr

ZIGZAG8 = [
    0, 1, 8, 16, 9, 2, 3, 10, 17, 24, 32, 25, 18, 11, 4, 5,
    12, 19, 26, 33, 40, 48, 41, 34, 27, 20, 13, 6, 7, 14, 21, 28,
    35, 42, 49, 56, 57, 50, 43, 36, 29, 22, 15, 23, 30, 37, 44, 51,
    58, 59, 52, 45, 38, 31, 39, 46, 53, 60, 61, 54, 47, 55, 62, 63]

ZIGZAG4 = [0, 1, 4, 8, 5, 2, 3, 6, 9, 12, 13, 10, 7, 11, 14, 15]

# Rounding offsets at QP/6 = 0, shifted left by QP/6
ROUND8 = {True: 0x5555, False: 0x2AAA}
ROUND4 = {True: 0x2AAA, False: 0x1555}

AC_MAG_MAX = (1 << 17) - 1
DC_MAG_MAX = (1 << 18) - 1
LEVEL_MAX = 32767

# Block budget of ECO 1 (cfg range_rule = 1), costs in quarters
RULE_LIMIT = 32767 - 512
RULE_FLOOR = 4096
AC_BUDGET = 4 * (RULE_LIMIT - RULE_FLOOR)
DC_BUDGET = 4 * RULE_LIMIT
LANE_GROUPS = ((0, 1, 2), (3, 4, 5), (6, 7))
WEIGHT8 = ((4, 6), (6, 9))


# --------------------------------------------------------------
# Arithmetic shared with the RTL
# --------------------------------------------------------------
def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def quant(coef, factor, qbits, f0, q6, mag_max):
    mag = min(abs(coef), mag_max)
    level = (mag * factor + (f0 << q6)) >> (qbits + q6)
    level = min(level, LEVEL_MAX)
    return -level if coef < 0 else level


def dequant8(level, na, q6):
    x = level * na
    if q6 >= 2:
        return wrap(x << (q6 - 2), 16)
    if q6 == 1:
        return wrap((x + 1) >> 1, 16)
    return wrap((x + 2) >> 2, 16)


def dequant4(level, v, q6):
    return wrap((level * v) << q6, 16)


def idct8(d):
    a0 = d[0] + d[4]
    a4 = d[0] - d[4]
    a2 = (d[2] >> 1) - d[6]
    a6 = d[2] + (d[6] >> 1)
    b0 = a0 + a6
    b2 = a4 + a2
    b4 = a4 - a2
    b6 = a0 - a6
    a1 = -d[3] + d[5] - d[7] - (d[7] >> 1)
    a3 = d[1] + d[7] - d[3] - (d[3] >> 1)
    a5 = -d[1] + d[7] + d[5] + (d[5] >> 1)
    a7 = d[3] + d[5] + d[1] + (d[1] >> 1)
    b1 = a1 + (a7 >> 2)
    b7 = a7 - (a1 >> 2)
    b3 = a3 + (a5 >> 2)
    b5 = (a3 >> 2) - a5
    out = [b0 + b7, b2 + b5, b4 + b3, b6 + b1, b6 - b1, b4 - b3, b2 - b5, b0 - b7]
    return [wrap(v, 16) for v in out]


def idct4(d):
    e0 = d[0] + d[2]
    e1 = d[0] - d[2]
    e2 = (d[1] >> 1) - d[3]
    e3 = d[1] + (d[3] >> 1)
    return [wrap(v, 16) for v in (e0 + e3, e1 + e2, e1 - e2, e0 - e3)]


def inverse_2d(coefs, size):
    """Rows first, then columns; coefs in raster order."""
    one_d = idct8 if size == 8 else idct4
    rows = [one_d(coefs[size * r:size * r + size]) for r in range(size)]
    out = [0] * (size * size)
    for c in range(size):
        col = one_d([rows[r][c] for r in range(size)])
        for r in range(size):
            out[size * r + c] = col[r]
    return out


def hadamard2(v):
    return [v[0] + v[1] + v[2] + v[3], v[0] - v[1] + v[2] - v[3],
            v[0] + v[1] - v[2] - v[3], v[0] - v[1] - v[2] + v[3]]


# --------------------------------------------------------------
# Block budget
# --------------------------------------------------------------
def scaled8(magnitude, factor, q6):
    product = magnitude * factor
    if q6 >= 6:
        return product << (q6 - 6)
    return (product + (1 << (5 - q6))) >> (6 - q6)


def scaled4(magnitude, factor, qc6):
    product = magnitude * factor
    if qc6 >= 4:
        return product << (qc6 - 4)
    return (product + (1 << (3 - qc6))) >> (4 - qc6)


def scaled_chroma_dc(magnitude, factor, qc6):
    return ((magnitude * factor) << qc6) >> 5


def clamp_by_shift(level, cost, total, budget):
    """Level and running sum after the clamp by shift.

    The sum takes the cost shifted, not the cost of the shifted level,
    because that is what the hardware adds. The 512 of margin in
    RULE_LIMIT covers it, with the floors of the transform shifts."""
    for shift in range(16):
        if total + (cost >> shift) <= budget:
            magnitude = abs(level) >> shift
            return (-magnitude if level < 0 else magnitude), total + (cost >> shift)
    return 0, total


def clip_pixel(value):
    return min(max(value, 0), 255)


def pixel(pred, value):
    return clip_pixel(pred + ((value + 32) >> 6))


# --------------------------------------------------------------
# Intra DC predictions
# --------------------------------------------------------------
def filtered_sum(line, before, after):
    """Sum of the eight reference samples of Intra_8x8 after filtering."""
    first = 3 * line[0] if before is None else before + 2 * line[0]
    total = (first + line[1] + 2) >> 2
    for i in range(1, 7):
        total += (line[i - 1] + 2 * line[i] + line[i + 1] + 2) >> 2
    last = line[6] + 3 * line[7] if after is None else line[6] + 2 * line[7] + after
    return total + ((last + 2) >> 2)


def intra8_dc(top, top_right, top_left, left):
    if top is not None:
        sum_top = filtered_sum(top, top_left, top_right)
    if left is not None:
        sum_left = filtered_sum(left, top_left, None)
    if top is not None and left is not None:
        return (sum_top + sum_left + 8) >> 4
    if left is not None:
        return (sum_left + 4) >> 3
    if top is not None:
        return (sum_top + 4) >> 3
    return 128


def chroma_dc(top, left):
    """Predictions of the four 4x4 chroma blocks from edge rows."""
    st = None if top is None else [sum(top[0:4]), sum(top[4:8])]
    sl = None if left is None else [sum(left[0:4]), sum(left[4:8])]
    preds = []
    for blk in range(4):
        tx, ly = blk & 1, blk >> 1
        if blk in (0, 3) and st is not None and sl is not None:
            preds.append((st[tx] + sl[ly] + 4) >> 3)
        elif blk == 1 and st is not None:
            preds.append((st[tx] + 2) >> 2)
        elif blk == 2 and sl is not None:
            preds.append((sl[ly] + 2) >> 2)
        elif sl is not None:
            preds.append((sl[ly] + 2) >> 2)
        elif st is not None:
            preds.append((st[tx] + 2) >> 2)
        else:
            preds.append(128)
    return preds


# --------------------------------------------------------------
# Macroblock coder
# --------------------------------------------------------------
class ResidualCoder:
    def __init__(self, pic, cfg):
        self.q_scale_type = int(pic.get("q_scale_type", 0))
        self.mb_width = int(pic["mb_width"])
        self.qp_offset = int(cfg.get("qp_offset", 0)) if cfg else 0
        self.range_rule = int(cfg.get("range_rule", 0)) if cfg else 0
        self.image = tr.qmat_out_image()
        self.edges = {}

    def qp_of(self, qscale_code):
        base = self.image[tr.QMAP_BASE + 32 * self.q_scale_type + qscale_code] & 63
        return min(max(base + self.qp_offset, 0), 51)

    def code_mb(self, mbinfo, converted):
        intra = bool(mbinfo["intra"])
        x, y = int(mbinfo["mb_x"]), int(mbinfo["mb_y"])
        qp = self.qp_of(int(mbinfo["qscale_code"]))
        qpc = self.image[tr.QPC_BASE + qp] & 63
        m, q6 = qp % 6, qp // 6
        mc, qc6 = qpc % 6, qpc // 6
        levels = [0] * 384

        # Luma AC
        luma = []
        for b in range(4):
            lv = [0] * 64
            for pos in range(1, 64):
                cls = tr.class8(pos >> 3, pos & 7)
                lv[pos] = quant(converted[b][pos], tr.MF8[m][cls], 16, ROUND8[intra], q6, AC_MAG_MAX)
            luma.append(lv)

        # Budget of the luma AC levels
        clamped = {}
        luma_sums = [0] * 4
        if self.range_rule:
            for b in range(4):
                luma_sums[b] = self._clamp_luma_ac(luma[b], m, q6, clamped, f"luma {b}")

        # Chroma AC
        chroma = []
        for comp in range(2):
            blocks = []
            for blk in range(4):
                lv = [0] * 16
                for pos in range(1, 16):
                    r, c = pos >> 2, pos & 3
                    raster = 8 * (4 * (blk >> 1) + r) + 4 * (blk & 1) + c
                    cls = tr.class4(r, c)
                    lv[pos] = quant(converted[4 + comp][raster], tr.MF4[mc][cls], 15, ROUND4[intra],
                                    qc6, AC_MAG_MAX)
                blocks.append(lv)
            chroma.append(blocks)

        # Budget of the chroma AC levels
        chroma_sums = [[0] * 4 for _ in range(2)]
        if self.range_rule:
            for comp in range(2):
                for blk in range(4):
                    chroma_sums[comp][blk] = self._clamp_chroma_ac(chroma[comp][blk], blk & 1, mc, qc6, clamped,
                                                                   f"chroma {comp} block {blk}")

        # Luma DC, with the intra chain
        preds = [0] * 12
        recon = None
        if intra:
            recon = {}
            nb = self._neighbours(x, y)
            for b in range(4):
                top, top_right, top_left, left = self._luma_refs(b, nb, recon)
                pred = intra8_dc(top, top_right, top_left, left)
                preds[b] = pred
                coef = converted[b][0] - 64 * pred
                luma[b][0] = quant(coef, tr.MF8[m][0], 16, ROUND8[True], q6, DC_MAG_MAX)
                if self.range_rule:
                    self._clamp_luma_dc(luma[b], luma_sums[b], m, q6, clamped, f"luma {b}")
                recon[b] = self._luma_edges(luma[b], pred, m, q6)
        else:
            for b in range(4):
                luma[b][0] = quant(converted[b][0], tr.MF8[m][0], 16, ROUND8[False], q6, DC_MAG_MAX)
                if self.range_rule:
                    self._clamp_luma_dc(luma[b], luma_sums[b], m, q6, clamped, f"luma {b}")

        # Chroma DC
        chroma_recon = []
        for comp in range(2):
            if intra:
                above = nb["B"]
                left = nb["A"]
                cp = chroma_dc(None if above is None else above["chroma_bottom"][comp],
                               None if left is None else left["chroma_right"][comp])
            else:
                cp = [0, 0, 0, 0]
            preds[4 + 4 * comp:8 + 4 * comp] = cp
            dcs = []
            for blk in range(4):
                raster = 8 * 4 * (blk >> 1) + 4 * (blk & 1)
                dcs.append(converted[4 + comp][raster] - 16 * cp[blk])
            dc_levels = [quant(v, tr.MF4[mc][0], 16, ROUND4[intra] << 1, qc6, DC_MAG_MAX)
                         for v in hadamard2(dcs)]
            if self.range_rule:
                self._clamp_chroma_dc(dc_levels, max(chroma_sums[comp]), mc, qc6, clamped, f"chroma {comp} DC")
            for blk in range(4):
                chroma[comp][blk][0] = dc_levels[blk]
            if intra:
                chroma_recon.append(self._chroma_edges(chroma[comp], cp, mc, qc6))

        # Canonical level order
        for b in range(4):
            for i in range(64):
                levels[64 * b + i] = luma[b][ZIGZAG8[i]]
        for comp in range(2):
            for blk in range(4):
                levels[256 + 4 * comp + blk] = chroma[comp][blk][0]
                for k in range(1, 16):
                    levels[264 + 60 * comp + 15 * blk + k - 1] = chroma[comp][blk][ZIGZAG4[k]]

        # Coded-block pattern and flags
        cbp_luma = 0
        for b in range(4):
            if any(levels[64 * b:64 * b + 64]):
                cbp_luma |= 1 << b
        cbf_dc = 0
        cbf_ac = 0
        for comp in range(2):
            if any(levels[256 + 4 * comp:260 + 4 * comp]):
                cbf_dc |= 1 << comp
            for blk in range(4):
                start = 264 + 60 * comp + 15 * blk
                if any(levels[start:start + 15]):
                    cbf_ac |= 1 << (4 * comp + blk)
        cbp_chroma = 2 if cbf_ac else (1 if cbf_dc else 0)

        # Edge state for the macroblocks right and below
        if intra:
            self.edges[(x, y)] = {
                "bottom": recon[2]["bottom"] + recon[3]["bottom"],
                "right": recon[1]["right"] + recon[3]["right"],
                "chroma_bottom": [c["bottom"] for c in chroma_recon],
                "chroma_right": [c["right"] for c in chroma_recon]}

        return {"levels": levels, "qp": qp, "cbp_luma": cbp_luma, "cbp_chroma": cbp_chroma,
                "cbf_chroma_dc": cbf_dc, "cbf_chroma_ac": cbf_ac, "pred": preds,
                "edges": self.edges.get((x, y)), "clamped": clamped}

    # ----------------------------------------------------------
    # Block budget
    # ----------------------------------------------------------
    @staticmethod
    def _note(clamped, name, before, after):
        if before != after:
            clamped[name] = clamped.get(name, 0) + 1

    def _clamp_luma_ac(self, lv, m, q6, clamped, name):
        total = 0
        for r in range(8):
            for group in LANE_GROUPS:
                positions = [8 * r + c for c in group if 8 * r + c]
                costs = [WEIGHT8[r & 1][p & 1] * scaled8(abs(lv[p]), 16 * tr.NA8[m][tr.class8(r, p & 7)], q6)
                         for p in positions]
                total = self._clamp_group(lv, positions, sum(costs), total, AC_BUDGET, clamped, name)
        return total

    def _clamp_chroma_ac(self, lv, half, mc, qc6, clamped, name):
        total = 0
        for r in range(4):
            for group in LANE_GROUPS:
                positions = [4 * r + (c & 3) for c in group if c >> 2 == half and (r or c & 3)]
                costs = [4 * scaled4(abs(lv[p]), 16 * tr.V4[mc][tr.class4(r, p & 3)], qc6) for p in positions]
                total = self._clamp_group(lv, positions, sum(costs), total, AC_BUDGET, clamped, name)
        return total

    def _clamp_group(self, lv, positions, cost, total, budget, clamped, name):
        """The levels of a block that leave the lanes in one cycle share
        one shift, judged on the sum of their costs."""
        if not positions:
            return total
        for shift in range(16):
            if total + (cost >> shift) <= budget:
                for p in positions:
                    level = lv[p]
                    magnitude = abs(level) >> shift
                    self._note(clamped, name, level, -magnitude if level < 0 else magnitude)
                    lv[p] = -magnitude if level < 0 else magnitude
                return total + (cost >> shift)
        for p in positions:
            self._note(clamped, name, lv[p], 0)
            lv[p] = 0
        return total

    def _clamp_luma_dc(self, lv, ac_sum, m, q6, clamped, name):
        cost = 4 * scaled8(abs(lv[0]), 16 * tr.NA8[m][0], q6)
        level, _ = clamp_by_shift(lv[0], cost, ac_sum, DC_BUDGET)
        self._note(clamped, name, lv[0], level)
        lv[0] = level

    def _clamp_chroma_dc(self, dc_levels, ac_sum, mc, qc6, clamped, name):
        total = 0
        factor = 16 * tr.V4[mc][0]
        for k in range(4):
            cost = 4 * scaled_chroma_dc(abs(dc_levels[k]), factor, qc6)
            level, total = clamp_by_shift(dc_levels[k], cost, total, DC_BUDGET - ac_sum)
            self._note(clamped, name, dc_levels[k], level)
            dc_levels[k] = level

    # ----------------------------------------------------------
    # Intra helpers
    # ----------------------------------------------------------
    def _neighbours(self, x, y):
        def get(cx, cy):
            if cx < 0 or cy < 0 or cx >= self.mb_width:
                return None
            return self.edges.get((cx, cy))
        return {"A": get(x - 1, y), "B": get(x, y - 1), "C": get(x + 1, y - 1), "D": get(x - 1, y - 1)}

    @staticmethod
    def _luma_refs(b, nb, recon):
        a, bb, c, d = nb["A"], nb["B"], nb["C"], nb["D"]
        if b == 0:
            top = None if bb is None else bb["bottom"][0:8]
            top_right = None if bb is None else bb["bottom"][8]
            top_left = None if d is None else d["bottom"][15]
            left = None if a is None else a["right"][0:8]
        elif b == 1:
            top = None if bb is None else bb["bottom"][8:16]
            top_right = None if c is None else c["bottom"][0]
            top_left = None if bb is None else bb["bottom"][7]
            left = recon[0]["right"]
        elif b == 2:
            top = recon[0]["bottom"]
            top_right = recon[1]["bottom"][0]
            top_left = None if a is None else a["right"][7]
            left = None if a is None else a["right"][8:16]
        else:
            top = recon[1]["bottom"]
            top_right = None
            top_left = recon[0]["bottom"][7]
            left = recon[2]["right"]
        return top, top_right, top_left, left

    @staticmethod
    def _luma_edges(lv, pred, m, q6):
        # The DC enters the transform, as in a decoder, so that an AC part
        # beyond 16 bits that the DC brings back is not wrapped
        d = [dequant8(lv[pos], tr.NA8[m][tr.class8(pos >> 3, pos & 7)], q6) for pos in range(64)]
        out = inverse_2d(d, 8)
        return {"right": [pixel(pred, out[8 * r + 7]) for r in range(8)],
                "bottom": [pixel(pred, out[56 + c]) for c in range(8)]}

    @staticmethod
    def _chroma_edges(blocks, preds, mc, qc6):
        v = tr.V4[mc]
        f = hadamard2([blocks[blk][0] for blk in range(4)])
        dcs = [wrap(((f[blk] * v[0]) << qc6) >> 1, 16) for blk in range(4)]
        right = [0] * 8
        bottom = [0] * 8
        for blk in range(4):
            d = [dcs[blk]] + [dequant4(blocks[blk][pos], v[tr.class4(pos >> 2, pos & 3)], qc6)
                              for pos in range(1, 16)]
            out = inverse_2d(d, 4)
            if blk & 1:
                for r in range(4):
                    right[4 * (blk >> 1) + r] = pixel(preds[blk], out[4 * r + 3])
            if blk >> 1:
                for c in range(4):
                    bottom[4 * (blk & 1) + c] = pixel(preds[blk], out[12 + c])
        return {"right": right, "bottom": bottom}
