# ==============================================================
# convert.py   Transform-domain conversion of one macroblock
# ==============================================================
"""Bit-exact model of the conversion array (xcd_convert).

Every output block is Y = A X B with constant matrices. The column pass
forms H = A X with 13-bit coefficients and rounds it to 17 bits, the
row pass forms Y = H B with 14-bit coefficients and rounds to an
integer.
"""

import math

# --------------------------------------------------------------
# Formats
# --------------------------------------------------------------
COLUMN_COEF_BITS = 13
ROW_COEF_BITS = 14
H_BITS = 17
OUT_BITS = 18

SET_LUMA = 0
SET_CHROMA = 1
SET_FIELD_UPPER = 2
SET_FIELD_LOWER = 3

# Fraction bits of the column coefficients, of H and of the row coefficients
COLUMN_FRACTION = (10, 10, 11, 11)
H_FRACTION = (3, 2, 1, 1)
ROW_FRACTION = (11, 11)

COLUMN_SHIFT = tuple(c - h for c, h in zip(COLUMN_FRACTION, H_FRACTION))
ROW_SHIFT = tuple(h + ROW_FRACTION[1 if s == SET_CHROMA else 0]
                  for s, h in enumerate(H_FRACTION))


# --------------------------------------------------------------
# Real matrices
# --------------------------------------------------------------
def _matmul(a, b):
    return [[sum(a[i][k] * b[k][j] for k in range(len(b)))
             for j in range(len(b[0]))] for i in range(len(a))]


def _transpose(a):
    return [list(r) for r in zip(*a)]


def dct_matrix():
    """Orthonormal 8-point DCT, rows are basis functions."""
    return [[(math.sqrt(0.125) if k == 0 else 0.5) *
             math.cos((2 * n + 1) * k * math.pi / 16) for n in range(8)]
            for k in range(8)]


H264_8X8 = [[8, 8, 8, 8, 8, 8, 8, 8],
            [12, 10, 6, 3, -3, -6, -10, -12],
            [8, 4, -4, -8, -8, -4, 4, 8],
            [10, -3, -12, -6, 6, 12, 3, -10],
            [8, -8, -8, 8, 8, -8, -8, 8],
            [6, -12, 3, 10, -10, -3, 12, -6],
            [4, -8, 8, -4, -4, 8, -8, 4],
            [3, -6, 10, -12, 12, -10, 6, -3]]

H264_4X4 = [[1, 1, 1, 1],
            [2, 1, -1, -2],
            [1, -1, -1, 1],
            [1, -2, 2, -1]]


def forward_luma():
    """H.264 8x8 forward core transform, in units of one."""
    return [[v / 8 for v in r] for r in H264_8X8]


def forward_chroma():
    """Two H.264 4x4 forward transforms on the diagonal of an 8x8."""
    t = [[0] * 8 for _ in range(8)]
    for i in range(4):
        for j in range(4):
            t[i][j] = H264_4X4[i][j]
            t[i + 4][j + 4] = H264_4X4[i][j]
    return t


def field_select(half, parity):
    """Frame lines 8 half + 2 r + parity from field line 4 half + r."""
    s = [[0] * 8 for _ in range(8)]
    for r in range(4):
        s[2 * r + parity][4 * half + r] = 1
    return s


def real_matrices():
    """Column matrices (top, bottom) for each set and the row matrices."""
    idct = _transpose(dct_matrix())
    luma = _matmul(forward_luma(), idct)
    chroma = _matmul(forward_chroma(), idct)
    zero = [[0.0] * 8 for _ in range(8)]
    column = [(luma, zero), (chroma, zero)]
    for half in range(2):
        column.append(tuple(_matmul(_matmul(forward_luma(), field_select(half, p)), idct)
                            for p in range(2)))
    row = [_transpose(luma), _transpose(chroma)]
    return column, row


def _quantize(x, fraction):
    return int(math.floor(x * (1 << fraction) + 0.5))


def _build_tables():
    column, row = real_matrices()
    column_coef = []
    for s, (top, bottom) in enumerate(column):
        column_coef.append([[_quantize(top[i][u], COLUMN_FRACTION[s]) for u in range(8)] +
                            [_quantize(bottom[i][u], COLUMN_FRACTION[s]) for u in range(8)]
                            for i in range(8)])
    row_coef = []
    for s, b in enumerate(row):
        row_coef.append([[_quantize(b[v][j], ROW_FRACTION[s]) for v in range(8)]
                         for j in range(8)])
    return column_coef, row_coef


# COLUMN_COEF[set][i][t]: t < 8 multiplies top row t, t >= 8 bottom row t - 8
# ROW_COEF[chroma][j][v]: multiplies H[i][v] for output column j
COLUMN_COEF, ROW_COEF = _build_tables()


# --------------------------------------------------------------
# Integer conversion
# --------------------------------------------------------------
def _round_shift(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def _wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def block_set(block, dct_type):
    if block >= 4:
        return SET_CHROMA
    if dct_type:
        return SET_FIELD_UPPER if block < 2 else SET_FIELD_LOWER
    return SET_LUMA


def block_sources(block, dct_type):
    """Input blocks feeding the top and bottom terms of an output block."""
    if block < 4 and dct_type:
        return block & 1, (block & 1) + 2
    return block, None


def convert_block(blocks, block, dct_type):
    s = block_set(block, dct_type)
    top_index, bottom_index = block_sources(block, dct_type)
    top = blocks[top_index]
    bottom = blocks[bottom_index] if bottom_index is not None else [0] * 64
    coef = COLUMN_COEF[s]
    h = [[0] * 8 for _ in range(8)]
    for i in range(8):
        for j in range(8):
            acc = 0
            for u in range(8):
                acc += coef[i][u] * top[u * 8 + j]
                acc += coef[i][u + 8] * bottom[u * 8 + j]
            h[i][j] = _wrap(_round_shift(acc, COLUMN_SHIFT[s]), H_BITS)
    row = ROW_COEF[1 if s == SET_CHROMA else 0]
    out = []
    for i in range(8):
        for j in range(8):
            acc = sum(h[i][v] * row[j][v] for v in range(8))
            out.append(_wrap(_round_shift(acc, ROW_SHIFT[s]), OUT_BITS))
    return out


def convert_mb(blocks, dct_type):
    """Convert six dequantized blocks (raster order, 12-bit) to cvrow_t values."""
    return [convert_block(blocks, b, dct_type) for b in range(6)]
