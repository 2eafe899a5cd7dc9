# ==============================================================
# tables_residual.py   H.264 quantizer tables and tbl_qmat_out image
# ==============================================================

"""Forward and inverse quantizer factors of H.264 (flat scaling lists),
the quantiser_scale to QP map and the 256-word image of tbl_qmat_out."""

import math

# --------------------------------------------------------------
# Word addresses of tbl_qmat_out
# --------------------------------------------------------------
QMAP_BASE = 0       # 64 words, {q_scale_type, quantiser_scale_code}
LUMA8_BASE = 64     # 36 words, 64 + 6 * (QP % 6) + class
CHROMA4_BASE = 100  # 18 words, 100 + 3 * (QPc % 6) + class
QPC_BASE = 128      # 52 words, 128 + QP

# Forward factors of the 8x8 transform, by QP % 6 and position class
MF8 = [
    [13107, 11428, 20972, 12222, 16777, 15481],
    [11916, 10826, 19174, 11058, 14980, 14290],
    [10082, 8943, 15978, 9675, 12710, 11985],
    [9362, 8228, 14913, 8931, 11984, 11259],
    [8192, 7346, 13159, 7740, 10486, 9777],
    [7282, 6428, 11570, 6830, 9118, 8640]]

# normAdjust8x8 of the decoder, same classes
NA8 = [
    [20, 18, 32, 19, 25, 24],
    [22, 19, 35, 21, 28, 26],
    [26, 23, 42, 24, 33, 31],
    [28, 25, 45, 26, 35, 33],
    [32, 28, 51, 30, 40, 38],
    [36, 32, 58, 34, 46, 43]]

# Forward factors and normAdjust4x4, classes: even-even, odd-odd, other
MF4 = [
    [13107, 5243, 8066],
    [11916, 4660, 7490],
    [10082, 4194, 6554],
    [9362, 3647, 5825],
    [8192, 3355, 5243],
    [7282, 2893, 4559]]

V4 = [
    [10, 16, 13],
    [11, 18, 14],
    [13, 20, 16],
    [14, 23, 18],
    [16, 25, 20],
    [18, 29, 23]]

# QPc for qPI 30 to 51; below 30 QPc equals qPI
QPC_HIGH = [29, 30, 31, 32, 32, 33, 34, 34, 35, 35, 36, 36,
            37, 37, 37, 38, 38, 38, 39, 39, 39, 39]

NONLINEAR_QSCALE = [
    0, 1, 2, 3, 4, 5, 6, 7, 8, 10, 12, 14, 16, 18, 20, 22,
    24, 28, 32, 36, 40, 44, 48, 52, 56, 64, 72, 80, 88, 96, 104, 112]


def class8(row, col):
    if row % 4 == 0 and col % 4 == 0:
        return 0
    if row % 2 == 1 and col % 2 == 1:
        return 1
    if row % 4 == 2 and col % 4 == 2:
        return 2
    if (row % 4 == 0 and col % 2 == 1) or (row % 2 == 1 and col % 4 == 0):
        return 3
    if (row % 4 == 0 and col % 4 == 2) or (row % 4 == 2 and col % 4 == 0):
        return 4
    return 5


def class4(row, col):
    if row % 2 == 0 and col % 2 == 0:
        return 0
    if row % 2 == 1 and col % 2 == 1:
        return 1
    return 2


def qp_base(q_scale_type, code):
    """QP whose step matches the MPEG-2 quantiser_scale."""
    code = max(code, 1)
    scale = NONLINEAR_QSCALE[code] if q_scale_type else 2 * code
    qp = int(math.floor(6.0 * math.log2(1.6 * scale) + 0.5))
    return min(max(qp, 0), 51)


def qpc_of(qp):
    return qp if qp < 30 else QPC_HIGH[qp - 30]


def qmat_out_image():
    image = [0] * 256
    for qst in range(2):
        for code in range(32):
            image[QMAP_BASE + 32 * qst + code] = qp_base(qst, code)
    for m in range(6):
        for c in range(6):
            image[LUMA8_BASE + 6 * m + c] = MF8[m][c] | (NA8[m][c] << 16)
        for c in range(3):
            image[CHROMA4_BASE + 3 * m + c] = MF4[m][c] | (V4[m][c] << 16)
    for qp in range(52):
        image[QPC_BASE + qp] = qpc_of(qp)
    return image
