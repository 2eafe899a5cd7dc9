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

# Luma block 3 of macroblock (0, 0) at QP 16 (quantiser_scale_code 2),
# levels by raster position. The AC part of pixel (7, 7) is -33731, and the
# DC term of 31008 brings it back to -2723, so every value of the block,
# rows and columns, lies inside 16 bits.
LUMA_QSCALE_CODE = 2
LUMA_LEVELS = [
    969, 24, -21, 20, -17, 12, -11, 6, 24, -34, 30, -28, 24, -17, 15, -8,
    -21, 30, -27, 25, -21, 15, -13, 7, 20, -28, 25, -23, 20, -14, 12, -7,
    -17, 24, -21, 20, -17, 12, -11, 6, 12, -17, 15, -14, 12, -8, 7, -4,
    -11, 15, -13, 12, -11, 7, -7, 4, 6, -8, 7, -7, 6, -4, 4, -2]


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


def one_d(d):
    """Transform of one row or column without a bound on its values."""
    return decoder_check.transform_1d(d)


def block_values(coefs, n):
    """Every value of the decoder's inverse transform: the row results and
    the column results, DC included."""
    rows = [one_d(coefs[n * r:n * r + n]) for r in range(n)]
    cols = [one_d([rows[r][c] for r in range(n)]) for c in range(n)]
    return [v for row in rows for v in row] + [v for col in cols for v in col], cols


def luma_block(levels, qp):
    """Converted coefficients whose levels at qp are the given ones, with a
    prediction of 128."""
    m, q6 = qp % 6, qp // 6
    conv = [0] * 64
    for pos, level in enumerate(levels):
        cls = tr.class8(pos >> 3, pos & 7)
        coef = coef_for_level(level, tr.MF8[m][cls], 16, residual.ROUND8[True], q6)
        if coef is None:
            raise SystemExit("level %d at position %d is beyond the lanes" % (level, pos))
        conv[pos] = coef
    conv[0] += 64 * 128
    return conv


def check_block(name, levels, qp):
    """The block stays inside 16 bits in the decoder while the AC part of an
    edge pixel alone leaves it, so a wrap of the AC part changes the pixel."""
    m, q6 = qp % 6, qp // 6
    dequantized = [residual.dequant8(level, tr.NA8[m][tr.class8(pos >> 3, pos & 7)], q6)
                   for pos, level in enumerate(levels)]
    values, _ = block_values(dequantized, 8)
    ac_values, ac_cols = block_values([0] + dequantized[1:], 8)
    edge = [ac_cols[7][r] for r in range(8)] + [ac_cols[c][7] for c in range(8)]
    inside = all(RANGE[0] <= v <= RANGE[1] for v in values + dequantized)
    beyond = [v for v in edge if not RANGE[0] <= v <= RANGE[1]]
    print("%-8s block inside 16 bits: %s, edge AC parts beyond: %s, DC term %d" %
          (name, inside, beyond, dequantized[0]))
    return inside and bool(beyond)


def picture(width, height):
    """Intra macroblocks of a flat grey picture but for luma block 3 of
    macroblock (0, 0)."""
    qp = tr.qp_base(0, LUMA_QSCALE_CODE)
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
                conv[3] = luma_block(LUMA_LEVELS, qp)
            info = {"intra": 1, "mb_x": x, "mb_y": y, "qscale_code": LUMA_QSCALE_CODE,
                    "chan": 0, "dct_type": 0, "cbp": 63, "slice_first": int(x == 0)}
            mbs.append((info, conv))
    return mbs, qp


def above_writes(work):
    writes = []
    with open(os.path.join(work, "out.txt")) as f:
        for line in f:
            part = line.split()
            if part[0] == "A":
                writes.append((int(part[1]), int(part[2], 16)))
    return writes


def run(sim, build, name, width, height, stall):
    mbs, qp = picture(width, height)
    ok = check_block(name, LUMA_LEVELS, qp)

    # Model against the decoder
    coder = residual.ResidualCoder({"q_scale_type": 0, "mb_width": width}, {"qp_offset": 0})
    decoder = decoder_check.Decoder(width, height)
    expected = []
    rows = []
    for info, conv in mbs:
        result = coder.code_mb(info, conv)
        if result["levels"][64 * 3] != LUMA_LEVELS[0] and (info["mb_x"], info["mb_y"]) == (0, 0):
            print("%s: block 3 DC level %d, %d wanted" % (name, result["levels"][64 * 3], LUMA_LEVELS[0]))
            ok = False
        preds = decoder.decode(info["mb_x"], info["mb_y"], 1, result)
        if preds != result["pred"] or decoder.edges(info["mb_x"], info["mb_y"]) != result["edges"]:
            print("%s: model mb %d,%d differs from the decoder" % (name, info["mb_x"], info["mb_y"]))
            ok = False
        expected.append(result)
        rows += cases.encode_rows(info, conv)

    # RTL levels of every macroblock, and the above-row words of row 0
    work = cases.write_inputs(build, name, rows)
    cases.simulate(sim, work, rows, stall, 3, width, 0, 0, ["+budget_off"])
    ok = cases.compare(name, work, expected) and ok
    writes = above_writes(work)
    for x in range(width):
        want = word_fields(coder.edges[(x, 0)])
        got = [data for addr, data in writes if addr == 2 * x][:1]
        if got != [want[0]]:
            print("%s: above word %d of mb %d,0 is %s, the decoder's edges give %016x" %
                  (name, 2 * x, x, ["%016x" % g for g in got], want[0]))
            ok = False
    print("%-8s %s" % (name, "ok" if ok else "FAIL"))
    return ok


def main():
    sim, build = os.path.abspath(sys.argv[1]), sys.argv[2]
    ok = run(sim, build, "wrap_luma", 2, 2, 0)
    ok = run(sim, build, "wrap_held", 2, 2, 30) and ok
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
