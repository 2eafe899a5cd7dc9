# ==============================================================
# wrap_cases.py   Intra edges whose AC part alone leaves 16 bits
# ==============================================================

import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))
sys.path.insert(0, HERE)

from xcd_model import residual  # noqa: E402
from xcd_model import tables_residual as tr  # noqa: E402
import cases  # noqa: E402
import decoder_check  # noqa: E402
from store_cases import word_fields  # noqa: E402

RANGE = (-32768, 32767)

# quantiser_scale_code 2 gives QP 16 and QPc 16
QSCALE_CODE = 2

# Luma block 3 of macroblock (0, 0), levels by raster position. The AC part
# of pixel (7, 7) is -33731, and the DC term of 31008 brings it back to
# -2723, so every value of the block, rows and columns, lies inside 16 bits.
LUMA_LEVELS = [
    969, 24, -21, 20, -17, 12, -11, 6, 24, -34, 30, -28, 24, -17, 15, -8,
    -21, 30, -27, 25, -21, 15, -13, 7, 20, -28, 25, -23, 20, -14, 12, -7,
    -17, 24, -21, 20, -17, 12, -11, 6, 12, -17, 15, -14, 12, -8, 7, -4,
    -11, 15, -13, 12, -11, 7, -7, 4, 6, -8, 7, -7, 6, -4, 4, -2]

# Chroma block 3 of macroblock (0, 0), AC levels by raster position of the
# 4x4 block, found by a local search from the forward transform of a single
# peak. The DC levels CHROMA_DC, -CHROMA_DC, -CHROMA_DC, CHROMA_DC come from
# a residual DC in quadrant 3 alone, so after the inverse Hadamard transform
# only block 3 has a DC term (30080). The AC part of pixel (3, 3), the corner
# of the right column and the bottom row of the component, is -34204, and
# the DC term brings it back to -4124, a pixel of 64 against 255 if the AC
# part wraps first.
CHROMA_LEVELS = [
    0, 45, -36, 24, 45, -57, 46, -30,
    -36, 46, -34, 23, 24, -30, 23, -16]
CHROMA_DC = 235


def coef_for_level(level, factor, qbits, offset, q6):
    """Smallest converted magnitude that quantizes to the level, signed."""
    if level == 0:
        return 0
    need = (abs(level) << (qbits + q6)) - (offset << q6)
    coef = max(1, -(-need // factor))
    while residual.quant(coef, factor, qbits, offset, q6, residual.AC_MAG_MAX) < abs(level):
        coef += 1
    if coef > residual.AC_MAG_MAX:
        return None
    return -coef if level < 0 else coef


def checked_coef(level, factor, qbits, offset, q6, where):
    coef = coef_for_level(level, factor, qbits, offset, q6)
    if coef is None:
        raise SystemExit("level %d at %s is beyond the lanes" % (level, where))
    return coef


def one_d(d):
    """Transform of one row or column without a bound on its values."""
    return decoder_check.transform_1d(d)


def block_values(coefs, n):
    """Every value of the decoder's inverse transform: the row results and
    the column results, DC included."""
    rows = [one_d(coefs[n * r:n * r + n]) for r in range(n)]
    cols = [one_d([rows[r][c] for r in range(n)]) for c in range(n)]
    return [v for row in rows for v in row] + [v for col in cols for v in col], cols


# --------------------------------------------------------------
# Test blocks
# --------------------------------------------------------------
def luma_block(levels, qp):
    """Converted coefficients whose levels at qp are the given ones, with a
    prediction of 128."""
    m, q6 = qp % 6, qp // 6
    conv = [0] * 64
    for pos, level in enumerate(levels):
        cls = tr.class8(pos >> 3, pos & 7)
        conv[pos] = checked_coef(level, tr.MF8[m][cls], 16, residual.ROUND8[True], q6, "position %d" % pos)
    conv[0] += 64 * 128
    return conv


def chroma_component(levels, dc_level, qp):
    """Converted coefficients of a chroma component with a prediction of 128
    in every block, whose block 3 has the given AC levels and whose Hadamard
    outputs quantize to dc_level, -dc_level, -dc_level, dc_level."""
    qpc = tr.qpc_of(qp)
    mc, qc6 = qpc % 6, qpc // 6
    conv = [0] * 64
    for q in range(4):
        conv[32 * (q >> 1) + 4 * (q & 1)] = 16 * 128
    for pos in range(1, 16):
        r, c = pos >> 2, pos & 3
        conv[8 * (4 + r) + 4 + c] = checked_coef(levels[pos], tr.MF4[mc][tr.class4(r, c)], 15,
                                                 residual.ROUND4[True], qc6, "position %d" % pos)
    conv[36] += checked_coef(dc_level, tr.MF4[mc][0], 16, residual.ROUND4[True] << 1, qc6, "the DC")
    return conv


def luma_scaled(levels, qp):
    """The decoder's scaled coefficients of a luma block, not wrapped."""
    q6 = qp // 6
    out = []
    for pos, level in enumerate(levels):
        v = 16 * level * tr.NA8[qp % 6][tr.class8(pos >> 3, pos & 7)]
        out.append(v << (q6 - 6) if q6 >= 6 else (v + (1 << (5 - q6))) >> (6 - q6))
    return out


def chroma_scaled(levels, dc_level, qp):
    """The decoder's scaled coefficients of chroma block 3, not wrapped,
    with its DC after the inverse Hadamard transform."""
    qpc = tr.qpc_of(qp)
    v, qc6 = tr.V4[qpc % 6], qpc // 6
    f = residual.hadamard2([dc_level, -dc_level, -dc_level, dc_level])
    out = [((f[3] * 16 * v[0]) << qc6) >> 5]
    for pos in range(1, 16):
        s = 16 * levels[pos] * v[tr.class4(pos >> 2, pos & 3)]
        out.append(s << (qc6 - 4) if qc6 >= 4 else (s + (1 << (3 - qc6))) >> (4 - qc6))
    return out


def test_block(kind, qp):
    """Block index, its converted coefficients, the levels it must give by
    canonical index, the decoder's scaled coefficients and the block size."""
    if kind == "luma":
        wanted = {64 * 3 + i: LUMA_LEVELS[residual.ZIGZAG8[i]] for i in range(64)}
        return 3, luma_block(LUMA_LEVELS, qp), wanted, luma_scaled(LUMA_LEVELS, qp), 8
    comp = 0 if kind == "cb" else 1
    dc_levels = [CHROMA_DC, -CHROMA_DC, -CHROMA_DC, CHROMA_DC]
    wanted = {256 + 4 * comp + q: dc_levels[q] for q in range(4)}
    for k in range(1, 16):
        wanted[264 + 60 * comp + 45 + k - 1] = CHROMA_LEVELS[residual.ZIGZAG4[k]]
    return (4 + comp, chroma_component(CHROMA_LEVELS, CHROMA_DC, qp), wanted,
            chroma_scaled(CHROMA_LEVELS, CHROMA_DC, qp), 4)


def check_block(name, scaled, n):
    """The block stays inside 16 bits in the decoder while the AC part of an
    edge pixel alone leaves it, so a wrap of the AC part changes the pixel."""
    values, _ = block_values(scaled, n)
    ac_values, ac_cols = block_values([0] + scaled[1:], n)
    edge = [ac_cols[n - 1][r] for r in range(n)] + [ac_cols[c][n - 1] for c in range(n - 1)]
    inside = all(RANGE[0] <= v <= RANGE[1] for v in values + scaled)
    beyond = [v for v in edge if not RANGE[0] <= v <= RANGE[1]]
    print("%-8s block inside 16 bits: %s, edge AC parts beyond: %s, DC term %d" %
          (name, inside, beyond, scaled[0]))
    return inside and bool(beyond)


# --------------------------------------------------------------
# Picture and run
# --------------------------------------------------------------
def picture(width, height, block, coefs):
    """Intra macroblocks of a flat grey picture but for one block of
    macroblock (0, 0)."""
    mbs = []
    for y in range(height):
        for x in range(width):
            conv = [[0] * 64 for _ in range(6)]
            for b in range(4):
                conv[b][0] = 64 * 128
            for b in (4, 5):
                for q in range(4):
                    conv[b][8 * 4 * (q >> 1) + 4 * (q & 1)] = 16 * 128
            if (x, y) == (0, 0):
                conv[block] = coefs
            info = {"intra": 1, "mb_x": x, "mb_y": y, "qscale_code": QSCALE_CODE,
                    "chan": 0, "dct_type": 0, "cbp": 63, "slice_first": int(x == 0)}
            mbs.append((info, conv))
    return mbs


def above_writes(work):
    writes = []
    with open(os.path.join(work, "out.txt")) as f:
        for line in f:
            part = line.split()
            if part[0] == "A":
                writes.append((int(part[1]), int(part[2], 16)))
    return writes


def run(sim, build, name, kind, width, height, stall):
    qp = tr.qp_base(0, QSCALE_CODE)
    block, coefs, wanted, scaled, n = test_block(kind, qp)
    mbs = picture(width, height, block, coefs)
    ok = check_block(name, scaled, n)

    # Model against the decoder
    coder = residual.ResidualCoder({"q_scale_type": 0, "mb_width": width}, {"qp_offset": 0})
    decoder = decoder_check.Decoder(width, height)
    expected = []
    rows = []
    for info, conv in mbs:
        result = coder.code_mb(info, conv)
        if (info["mb_x"], info["mb_y"]) == (0, 0):
            for index, level in sorted(wanted.items()):
                if result["levels"][index] != level:
                    print("%s: level %d of mb 0,0 is %d, %d wanted" % (name, index, result["levels"][index], level))
                    ok = False
        preds = decoder.decode(info["mb_x"], info["mb_y"], 1, result)
        if preds != result["pred"] or decoder.edges(info["mb_x"], info["mb_y"]) != result["edges"]:
            print("%s: model mb %d,%d differs from the decoder" % (name, info["mb_x"], info["mb_y"]))
            ok = False
        expected.append(result)
        rows += cases.encode_rows(info, conv)

    # RTL levels of every macroblock, and both above-row words of row 0
    work = cases.write_inputs(build, name, rows)
    cases.simulate(sim, work, rows, stall, 3, width, 0, 0, ["+budget_off"])
    ok = cases.compare(name, work, expected) and ok
    writes = above_writes(work)
    for x in range(width):
        for half, want in enumerate(word_fields(coder.edges[(x, 0)])):
            addr = 2 * x + half
            got = [data for a, data in writes if a == addr][:1]
            if got != [want]:
                print("%s: above word %d of mb %d,0 is %s, the decoder's edges give %016x" %
                      (name, addr, x, ["%016x" % g for g in got], want))
                ok = False
    print("%-8s %s" % (name, "ok" if ok else "FAIL"))
    return ok


def main():
    sim, build = os.path.abspath(sys.argv[1]), sys.argv[2]
    ok = run(sim, build, "wrap_luma", "luma", 2, 2, 0)
    ok = run(sim, build, "wrap_held", "luma", 2, 2, 30) and ok
    ok = run(sim, build, "wrap_cb", "cb", 2, 2, 0) and ok
    ok = run(sim, build, "wrap_cr_held", "cr", 2, 2, 30) and ok
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
