# ==============================================================
# convert_ref.py   Float reference and stimulus for conversion
# ==============================================================

import math
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))

from xcd_model import convert  # noqa: E402

DCT = convert.dct_matrix()


# --------------------------------------------------------------
# Ideal conversion through the pixel domain
# --------------------------------------------------------------
def idct(block):
    """Real-valued inverse DCT of 64 coefficients, raster order."""
    x = [block[r * 8:r * 8 + 8] for r in range(8)]
    t = [[sum(DCT[v][y] * x[v][u] for v in range(8)) for u in range(8)] for y in range(8)]
    return [[sum(t[y][u] * DCT[u][c] for u in range(8)) for c in range(8)] for y in range(8)]


def fdct(pixels):
    t = [[sum(DCT[v][y] * pixels[y][c] for y in range(8)) for c in range(8)] for v in range(8)]
    return [[sum(t[v][c] * DCT[u][c] for c in range(8)) for u in range(8)] for v in range(8)]


def forward(matrix, pixels):
    n = len(matrix)
    t = [[sum(matrix[i][y] * pixels[y][c] for y in range(n)) for c in range(n)] for i in range(n)]
    return [[sum(t[i][c] * matrix[j][c] for c in range(n)) for j in range(n)] for i in range(n)]


def ideal_mb(blocks, dct_type):
    """H.264 core transforms of the ideally reconstructed macroblock."""
    pix = [idct(b) for b in blocks]
    luma = [[0.0] * 16 for _ in range(16)]
    for b in range(4):
        for y in range(8):
            for x in range(8):
                if dct_type:
                    line = 2 * y + (b >> 1)
                else:
                    line = 8 * (b >> 1) + y
                luma[line][8 * (b & 1) + x] = pix[b][y][x]
    t8 = convert.forward_luma()
    out = []
    for b in range(4):
        sub = [luma[8 * (b >> 1) + y][8 * (b & 1):8 * (b & 1) + 8] for y in range(8)]
        y8 = forward(t8, sub)
        out.append([y8[i][j] for i in range(8) for j in range(8)])
    for b in (4, 5):
        res = [0.0] * 64
        for qy in range(2):
            for qx in range(2):
                sub = [pix[b][4 * qy + y][4 * qx:4 * qx + 4] for y in range(4)]
                y4 = forward(convert.H264_4X4, sub)
                for i in range(4):
                    for j in range(4):
                        res[(4 * qy + i) * 8 + 4 * qx + j] = y4[i][j]
        out.append(res)
    return out


# --------------------------------------------------------------
# Error bounds of the integer conversion
# --------------------------------------------------------------
def error_bounds():
    """Worst error against the ideal, per set: (any input, in-range input)."""
    column_real, row_real = convert.real_matrices()
    result = []
    for s in range(4):
        chroma = 1 if s == convert.SET_CHROMA else 0
        ca = convert.COLUMN_FRACTION[s]
        cb = convert.ROW_FRACTION[chroma]
        h = convert.H_FRACTION[s]
        terms = 2 if s >= convert.SET_FIELD_UPPER else 1
        any_worst = 0.0
        range_worst = 0.0
        for i in range(8):
            for j in range(8):
                l1 = 0.0
                l2 = 0.0
                for half in range(terms):
                    real = column_real[s][half]
                    for u in range(8):
                        a_int = convert.COLUMN_COEF[s][i][u + 8 * half] / 2 ** ca
                        for v in range(8):
                            b_int = convert.ROW_COEF[chroma][j][v] / 2 ** cb
                            d = a_int * b_int - real[i][u] * row_real[chroma][v][j]
                            l1 += abs(d)
                            l2 += d * d
                h_round = 2 ** -(h + 1) * sum(abs(c) for c in convert.ROW_COEF[chroma][j]) / 2 ** cb
                any_worst = max(any_worst, 2048 * l1 + h_round + 0.5)
                range_worst = max(range_worst, 2048 * math.sqrt(terms * l2) + h_round + 0.5)
        result.append((any_worst, range_worst))
    return result


# --------------------------------------------------------------
# Blocks
# --------------------------------------------------------------
def clip12(v):
    return max(-2048, min(2047, v))


def pixel_block(rng, low, high):
    """Coefficients of a block whose ideal reconstruction lies in [low, high]."""
    while True:
        base = rng.uniform(low, high)
        span = rng.choice([4, 32, 128, 511])
        pix = [[min(high, max(low, base + rng.uniform(-span, span))) for _ in range(8)] for _ in range(8)]
        x = fdct(pix)
        step = rng.choice([1, 2, 4, 8, 16, 32])
        coef = [clip12(step * round(x[v][u] / step)) for v in range(8) for u in range(8)]
        rec = idct(coef)
        if all(low <= rec[y][c] <= high for y in range(8) for c in range(8)):
            return coef


def random_block(rng, kind):
    if kind == "zero":
        return [0] * 64
    if kind == "dense":
        return [rng.randint(-2048, 2047) for _ in range(64)]
    if kind == "sparse":
        b = [0] * 64
        for _ in range(rng.randint(1, 8)):
            b[rng.randrange(64)] = rng.randint(-2048, 2047)
        return b
    if kind == "intra":
        return pixel_block(rng, 0, 255)
    return pixel_block(rng, -256, 255)
