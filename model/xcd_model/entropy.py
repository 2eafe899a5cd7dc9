# ==============================================================
# entropy.py   Binarizer and CABAC coder reference model
# ==============================================================
"""Bit-exact model of xcd_binarize and xcd_cabac.

Bins are tuples (mode, value, ctx, slice_last). Bypass bins carry
ctx 0 and terminate bins ctx 276, as the RTL drives them.
"""

from . import tables_entropy as te

SLICE_P = 0
SLICE_B = 1
SLICE_I = 2

MBT_P_SKIP = 0
MBT_P_L0 = 1
MBT_B_L0 = 2
MBT_B_L1 = 3
MBT_B_BI = 4
MBT_I_NXN = 5

BIN_REGULAR = 0
BIN_BYPASS = 1
BIN_TERMINATE = 2

# Level list of each residual block: (first level, levels)
LUMA_START = [0, 64, 128, 192]
DC_START = [256, 260]
AC_START = [264 + 15 * k for k in range(8)]


# --------------------------------------------------------------
# Context initialization
# --------------------------------------------------------------
def _signed8(value):
    return value - 256 if value & 0x80 else value


def init_states(image, slice_qp):
    """Return [(pStateIdx, valMPS)] for 512 contexts from an init image."""
    qp = min(max(slice_qp, 0), 51)
    states = []
    for word in image:
        for half in (word & 0xFFFF, word >> 16):
            m = _signed8(half & 0xFF)
            n = _signed8(half >> 8)
            pre = min(max(((m * qp) >> 4) + n, 1), 126)
            if pre <= 63:
                states.append((63 - pre, 0))
            else:
                states.append((pre - 64, 1))
    return states


def state_words(image, slice_qp):
    """Context-state memory image: two 7-bit states a word."""
    states = init_states(image, slice_qp)
    words = []
    for k in range(te.WORDS):
        word = 0
        for half in range(2):
            p, mps = states[2 * k + half]
            word |= (p | mps << 6) << (8 * half)
        words.append(word)
    return words


# --------------------------------------------------------------
# Arithmetic encoder, clause 9.3.4
# --------------------------------------------------------------
class CabacEncoder:
    def __init__(self, states):
        self.states = list(states)
        self.low = 0
        self.range = 510
        self.outstanding = 0
        self.first = True
        self.bits = []

    def _put(self, bit):
        if self.first:
            self.first = False
        else:
            self.bits.append(bit)
        self.bits.extend([1 - bit] * self.outstanding)
        self.outstanding = 0

    def _renorm(self):
        while self.range < 256:
            if self.low < 256:
                self._put(0)
            elif self.low >= 512:
                self.low -= 512
                self._put(1)
            else:
                self.low -= 256
                self.outstanding += 1
            self.range <<= 1
            self.low <<= 1

    def decision(self, ctx, value):
        p, mps = self.states[ctx]
        lps = te.RANGE_LPS[p][(self.range >> 6) & 3]
        self.range -= lps
        if value != mps:
            self.low += self.range
            self.range = lps
            if p == 0:
                mps = 1 - mps
            p = te.TRANS_LPS[p]
        else:
            p = min(p + 1, 62)
        self.states[ctx] = (p, mps)
        self._renorm()

    def bypass(self, value):
        self.low <<= 1
        if value:
            self.low += self.range
        if self.low >= 1024:
            self._put(1)
            self.low -= 1024
        elif self.low < 512:
            self._put(0)
        else:
            self.low -= 512
            self.outstanding += 1

    def terminate(self, value):
        self.range -= 2
        if not value:
            self._renorm()
            return
        self.low += self.range
        self.range = 2
        self._renorm()
        self._put((self.low >> 9) & 1)
        self.bits.append((self.low >> 8) & 1)
        self.bits.append(1)

    def encode(self, bins):
        for mode, value, ctx, _ in bins:
            if mode == BIN_REGULAR:
                self.decision(ctx, value)
            elif mode == BIN_BYPASS:
                self.bypass(value)
            else:
                self.terminate(value)
        return self

    def data(self):
        bits = self.bits + [0] * (-len(self.bits) % 8)
        out = bytearray()
        for k in range(0, len(bits), 8):
            byte = 0
            for bit in bits[k:k + 8]:
                byte = byte << 1 | bit
            out.append(byte)
        return bytes(out)


def encode_bins(bins, image, slice_qp):
    return CabacEncoder(init_states(image, slice_qp)).encode(bins).data()


# --------------------------------------------------------------
# Binarization helpers
# --------------------------------------------------------------
def _regular(out, value, ctx):
    out.append((BIN_REGULAR, value, ctx, 0))


def _bypass(out, value):
    out.append((BIN_BYPASS, value, 0, 0))


def _exp_golomb(out, value, k):
    while value >= (1 << k):
        _bypass(out, 1)
        value -= 1 << k
        k += 1
    _bypass(out, 0)
    while k:
        k -= 1
        _bypass(out, (value >> k) & 1)


def _mvd(out, value, base, inc0):
    magnitude = abs(value)
    prefix = min(magnitude, 9)
    increments = [inc0, 3, 4, 5, 6, 6, 6, 6, 6]
    for k in range(prefix):
        _regular(out, 1, base + increments[k])
    if prefix < 9:
        _regular(out, 0, base + increments[prefix])
    else:
        _exp_golomb(out, magnitude - 9, 3)
    if magnitude:
        _bypass(out, 1 if value < 0 else 0)


def _residual_block(out, coeffs, cat):
    count = len(coeffs)
    nonzero = [k for k in range(count) if coeffs[k]]
    last = nonzero[-1]

    # Significance map
    for k in range(count - 1):
        if cat == 5:
            sig_ctx = te.CTX_SIG_8X8 + te.SIG_8X8[k]
            last_ctx = te.CTX_LAST_8X8 + te.LAST_8X8[k]
        elif cat == 3:
            sig_ctx = te.CTX_SIG_DC + min(k, 2)
            last_ctx = te.CTX_LAST_DC + min(k, 2)
        else:
            sig_ctx = te.CTX_SIG_AC + k
            last_ctx = te.CTX_LAST_AC + k
        significant = 1 if coeffs[k] else 0
        _regular(out, significant, sig_ctx)
        if significant:
            _regular(out, 1 if k == last else 0, last_ctx)
            if k == last:
                break

    # Levels in reverse scan order
    base = {5: te.CTX_LEVEL_8X8, 3: te.CTX_LEVEL_DC, 4: te.CTX_LEVEL_AC}[cat]
    greater = 0
    equal = 0
    for k in reversed(nonzero):
        minus1 = abs(coeffs[k]) - 1
        first_ctx = base + (0 if greater else min(4, 1 + equal))
        rest_ctx = base + 5 + min(4 - (1 if cat == 3 else 0), greater)
        prefix = min(minus1, 14)
        for j in range(prefix):
            _regular(out, 1, first_ctx if j == 0 else rest_ctx)
        if prefix < 14:
            _regular(out, 0, first_ctx if prefix == 0 else rest_ctx)
        else:
            _exp_golomb(out, minus1 - 14, 0)
        _bypass(out, 1 if coeffs[k] < 0 else 0)
        if minus1:
            greater += 1
        else:
            equal += 1


# --------------------------------------------------------------
# Neighbour syntax kept for context selection
# --------------------------------------------------------------
def _syntax(skip=0, t8x8=0, cbp_luma=0, cbp_chroma=0, cbf_dc=0, cbf_ac=0):
    return {"skip": skip, "t8x8": t8x8, "cbp_luma": cbp_luma,
            "cbp_chroma": cbp_chroma, "cbf_dc": cbf_dc, "cbf_ac": cbf_ac}


def _mb_type_bins(slice_type, mb_type, inc_b):
    """(value, ctx) pairs of mb_type, suffix included for I_NxN."""
    if slice_type == SLICE_I:
        return [(0, te.CTX_MB_TYPE_I)]
    if slice_type == SLICE_P:
        if mb_type == MBT_I_NXN:
            return [(1, 14), (0, te.CTX_MB_TYPE_P_SUFFIX)]
        return [(0, 14), (0, 15), (0, 16)]
    first = te.CTX_MB_TYPE_B + inc_b
    if mb_type == MBT_B_L0:
        return [(1, first), (0, 30), (0, 32)]
    if mb_type == MBT_B_L1:
        return [(1, first), (0, 30), (1, 32)]
    if mb_type == MBT_B_BI:
        return [(1, first), (1, 30), (0, 31), (0, 32), (0, 32), (0, 32)]
    return [(1, first), (1, 30), (1, 31), (1, 32), (0, 32), (1, 32),
            (0, te.CTX_MB_TYPE_B_SUFFIX)]


class SliceBinarizer:
    def __init__(self, slice_params, pic):
        self.slice_type = slice_params["slice_type"]
        self.qp_prev = slice_params["slice_qp"]
        self.qpd_nonzero = 0
        self.above = {}
        self.left = None
        self.mb_width = pic.get("mb_width", 120) if pic else 120

    def macroblock(self, mbh, res):
        out = []
        x = mbh["mb_x"]
        y = mbh["mb_y"]
        if x == 0:
            self.left = None
        left = self.left
        above = self.above.get(x) if y > 0 else None
        mb_type = mbh["mb_type"]
        intra = mb_type == MBT_I_NXN

        if res is not None and mbh["residual"]:
            cbp_luma = res["cbp_luma"]
            cbp_chroma = res["cbp_chroma"]
            cbf_dc = res["cbf_chroma_dc"] if cbp_chroma else 0
            cbf_ac = res["cbf_chroma_ac"] if cbp_chroma == 2 else 0
            levels = res["levels"]
        else:
            cbp_luma = cbp_chroma = cbf_dc = cbf_ac = 0
            levels = None

        def cond(n, key):
            return 1 if n is not None and n[key] else 0

        # mb_skip_flag
        if self.slice_type != SLICE_I:
            inc = (1 if left is not None and not left["skip"] else 0) + \
                  (1 if above is not None and not above["skip"] else 0)
            base = te.CTX_SKIP_P if self.slice_type == SLICE_P else te.CTX_SKIP_B
            _regular(out, 1 if mb_type == MBT_P_SKIP else 0, base + inc)

        if mb_type == MBT_P_SKIP:
            self.qpd_nonzero = 0
            syntax = _syntax(skip=1)
        else:
            inc_b = (1 if left is not None and not left["skip"] else 0) + \
                    (1 if above is not None and not above["skip"] else 0)
            for value, ctx in _mb_type_bins(self.slice_type, mb_type, inc_b):
                _regular(out, value, ctx)

            t8x8_inc = cond(left, "t8x8") + cond(above, "t8x8")
            if intra:
                _regular(out, 1, te.CTX_T8X8 + t8x8_inc)
                for _ in range(4):
                    _regular(out, 1, te.CTX_PREV_INTRA)
                _regular(out, 0, te.CTX_CHROMA_PRED)
            else:
                if mb_type in (MBT_P_L0, MBT_B_L0, MBT_B_BI):
                    _mvd(out, mbh["mvd_l0_x"], te.CTX_MVD_X, mbh["mvd_inc_l0_x"])
                    _mvd(out, mbh["mvd_l0_y"], te.CTX_MVD_Y, mbh["mvd_inc_l0_y"])
                if mb_type in (MBT_B_L1, MBT_B_BI):
                    _mvd(out, mbh["mvd_l1_x"], te.CTX_MVD_X, mbh["mvd_inc_l1_x"])
                    _mvd(out, mbh["mvd_l1_y"], te.CTX_MVD_Y, mbh["mvd_inc_l1_y"])

            # coded_block_pattern
            for b8 in range(4):
                if b8 & 1:
                    cond_a = 0 if (cbp_luma >> (b8 - 1)) & 1 else 1
                else:
                    cond_a = 0 if left is None or (left["cbp_luma"] >> (b8 + 1)) & 1 else 1
                if b8 & 2:
                    cond_b = 0 if (cbp_luma >> (b8 - 2)) & 1 else 1
                else:
                    cond_b = 0 if above is None or (above["cbp_luma"] >> (b8 + 2)) & 1 else 1
                _regular(out, (cbp_luma >> b8) & 1, te.CTX_CBP_LUMA + cond_a + 2 * cond_b)
            cond_a = 1 if left is not None and left["cbp_chroma"] else 0
            cond_b = 1 if above is not None and above["cbp_chroma"] else 0
            _regular(out, 1 if cbp_chroma else 0, te.CTX_CBP_CHROMA + cond_a + 2 * cond_b)
            if cbp_chroma:
                cond_a = 1 if left is not None and left["cbp_chroma"] == 2 else 0
                cond_b = 1 if above is not None and above["cbp_chroma"] == 2 else 0
                _regular(out, 1 if cbp_chroma == 2 else 0,
                         te.CTX_CBP_CHROMA + 4 + cond_a + 2 * cond_b)

            t8x8 = 1 if intra or cbp_luma else 0
            if not intra and cbp_luma:
                _regular(out, 1, te.CTX_T8X8 + t8x8_inc)
            syntax = _syntax(t8x8=t8x8, cbp_luma=cbp_luma, cbp_chroma=cbp_chroma,
                             cbf_dc=cbf_dc, cbf_ac=cbf_ac)

            if cbp_luma or cbp_chroma:
                self._qp_delta(out, res["qp"])
                self._residual(out, levels, cbp_luma, cbp_chroma, cbf_dc, cbf_ac,
                               left, above, intra)
            else:
                self.qpd_nonzero = 0

        # end_of_slice_flag
        last = 1 if mbh.get("pic_last") else 0
        out.append((BIN_TERMINATE, last, te.CTX_TERMINATE, last))

        self.left = syntax
        self.above[x] = syntax
        return out

    def _qp_delta(self, out, qp):
        delta = qp - self.qp_prev
        if delta > 25:
            delta -= 52
        elif delta < -26:
            delta += 52
        mapped = 2 * delta - 1 if delta > 0 else -2 * delta
        increments = [1 if self.qpd_nonzero else 0, 2]
        for k in range(mapped):
            _regular(out, 1, te.CTX_QP_DELTA + (increments[k] if k < 2 else 3))
        _regular(out, 0, te.CTX_QP_DELTA + (increments[mapped] if mapped < 2 else 3))
        self.qp_prev = qp
        self.qpd_nonzero = 1 if delta else 0

    def _residual(self, out, levels, cbp_luma, cbp_chroma, cbf_dc, cbf_ac,
                  left, above, intra):
        for b8 in range(4):
            if (cbp_luma >> b8) & 1:
                _residual_block(out, levels[LUMA_START[b8]:LUMA_START[b8] + 64], 5)
        if not cbp_chroma:
            return

        def edge(n, bit):
            if n is None:
                return 1 if intra else 0
            return bit

        for c in range(2):
            cond_a = edge(left, (left["cbf_dc"] >> c) & 1 if left else 0)
            cond_b = edge(above, (above["cbf_dc"] >> c) & 1 if above else 0)
            coded = (cbf_dc >> c) & 1
            _regular(out, coded, te.CTX_CBF_DC + cond_a + 2 * cond_b)
            if coded:
                _residual_block(out, levels[DC_START[c]:DC_START[c] + 4], 3)
        if cbp_chroma != 2:
            return
        for c in range(2):
            for blk in range(4):
                index = 4 * c + blk
                if blk & 1:
                    cond_a = (cbf_ac >> (index - 1)) & 1
                else:
                    cond_a = edge(left, (left["cbf_ac"] >> (index + 1)) & 1 if left else 0)
                if blk & 2:
                    cond_b = (cbf_ac >> (index - 2)) & 1
                else:
                    cond_b = edge(above, (above["cbf_ac"] >> (index + 2)) & 1 if above else 0)
                coded = (cbf_ac >> index) & 1
                _regular(out, coded, te.CTX_CBF_AC + cond_a + 2 * cond_b)
                if coded:
                    start = AC_START[index]
                    _residual_block(out, levels[start:start + 15], 4)


def slice_bins(slice_params, pic, mbhs, residuals):
    """All bins of one slice, in coding order."""
    binarizer = SliceBinarizer(slice_params, pic)
    pending = iter(residuals)
    bins = []
    for mbh in mbhs:
        res = next(pending) if mbh["residual"] else None
        bins.extend(binarizer.macroblock(mbh, res))
    return bins


def slice_image(slice_params):
    if slice_params["slice_type"] == SLICE_I:
        return te.ctx_init_i_image()
    return te.ctx_init_pb_image()


def encode_slice(slice, pic, mbhs, residuals):
    """CABAC slice data of one picture, stop bit and alignment included."""
    bins = slice_bins(slice, pic, mbhs, residuals)
    return encode_bins(bins, slice_image(slice), slice["slice_qp"])
