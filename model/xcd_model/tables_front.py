# ==============================================================
# tables_front.py   MPEG-2 code tables and front-end table images
# ==============================================================

"""Code tables of ISO/IEC 13818-2 Annex B and the table images of the
front end (tbl_vlc_mb, tbl_vlc_coef0, tbl_vlc_coef1, tbl_qmat_in)."""

# --------------------------------------------------------------
# Scans, matrices and quantiser scale
# --------------------------------------------------------------
ZIGZAG = [
    0, 1, 8, 16, 9, 2, 3, 10, 17, 24, 32, 25, 18, 11, 4, 5,
    12, 19, 26, 33, 40, 48, 41, 34, 27, 20, 13, 6, 7, 14, 21, 28,
    35, 42, 49, 56, 57, 50, 43, 36, 29, 22, 15, 23, 30, 37, 44, 51,
    58, 59, 52, 45, 38, 31, 39, 46, 53, 60, 61, 54, 47, 55, 62, 63]

ALTERNATE = [
    0, 8, 16, 24, 1, 9, 2, 10, 17, 25, 32, 40, 48, 56, 57, 49,
    41, 33, 26, 18, 3, 11, 4, 12, 19, 27, 34, 42, 50, 58, 35, 43,
    51, 59, 20, 28, 5, 13, 6, 14, 21, 29, 36, 44, 52, 60, 37, 45,
    53, 61, 22, 30, 7, 15, 23, 31, 38, 46, 54, 62, 39, 47, 55, 63]

ZIGZAG_INDEX = [ZIGZAG.index(r) for r in range(64)]

# Default intra matrix, raster order
DEFAULT_INTRA_RASTER = [
    8, 16, 19, 22, 26, 27, 29, 34,
    16, 16, 22, 24, 27, 29, 34, 37,
    19, 22, 26, 27, 29, 34, 34, 38,
    22, 22, 26, 27, 29, 34, 37, 40,
    22, 26, 27, 29, 32, 35, 40, 48,
    26, 27, 29, 32, 35, 40, 48, 58,
    26, 27, 29, 34, 38, 46, 56, 69,
    27, 29, 35, 38, 46, 56, 69, 83]

DEFAULT_INTRA_ZIGZAG = [DEFAULT_INTRA_RASTER[ZIGZAG[i]] for i in range(64)]
DEFAULT_NON_INTRA_ZIGZAG = [16] * 64

NONLINEAR_QSCALE = [
    0, 1, 2, 3, 4, 5, 6, 7, 8, 10, 12, 14, 16, 18, 20, 22,
    24, 28, 32, 36, 40, 44, 48, 52, 56, 64, 72, 80, 88, 96, 104, 112]


def quantiser_scale(code, q_scale_type):
    return NONLINEAR_QSCALE[code] if q_scale_type else 2 * code


# --------------------------------------------------------------
# Macroblock codes (code bits, value)
# --------------------------------------------------------------
ADDR_ESCAPE = 0

ADDR_INC = [
    ('1', 1), ('011', 2), ('010', 3), ('0011', 4), ('0010', 5),
    ('00011', 6), ('00010', 7), ('0000111', 8), ('0000110', 9),
    ('00001011', 10), ('00001010', 11), ('00001001', 12), ('00001000', 13),
    ('00000111', 14), ('00000110', 15),
    ('0000010111', 16), ('0000010110', 17), ('0000010101', 18),
    ('0000010100', 19), ('0000010011', 20), ('0000010010', 21),
    ('00000100011', 22), ('00000100010', 23), ('00000100001', 24),
    ('00000100000', 25), ('00000011111', 26), ('00000011110', 27),
    ('00000011101', 28), ('00000011100', 29), ('00000011011', 30),
    ('00000011010', 31), ('00000011001', 32), ('00000011000', 33),
    ('00000001000', ADDR_ESCAPE)]

# Macroblock type flags, value bits: 4 intra, 3 pattern, 2 backward, 1 forward, 0 quant
MBF_QUANT = 1
MBF_FWD = 2
MBF_BWD = 4
MBF_PATTERN = 8
MBF_INTRA = 16

MBTYPE_I = [('1', 0x10), ('01', 0x11)]

MBTYPE_P = [
    ('1', 0x0a), ('01', 0x08), ('001', 0x02), ('00011', 0x10),
    ('00010', 0x0b), ('00001', 0x09), ('000001', 0x11)]

MBTYPE_B = [
    ('10', 0x06), ('11', 0x0e), ('010', 0x04), ('011', 0x0c),
    ('0010', 0x02), ('0011', 0x0a), ('00011', 0x10), ('00010', 0x0f),
    ('000011', 0x0b), ('000010', 0x0d), ('000001', 0x11)]

# Coded block pattern, MPEG-2 bit order (bit 5 is block 0)
CBP = [
    ('111', 60), ('1101', 4), ('1100', 8), ('1011', 16), ('1010', 32),
    ('10011', 12), ('10010', 48), ('10001', 20), ('10000', 40),
    ('01111', 28), ('01110', 44), ('01101', 52), ('01100', 56),
    ('01011', 1), ('01010', 61), ('01001', 2), ('01000', 62),
    ('001111', 24), ('001110', 36), ('001101', 3), ('001100', 63),
    ('0010111', 5), ('0010110', 9), ('0010101', 17), ('0010100', 33),
    ('0010011', 6), ('0010010', 10), ('0010001', 18), ('0010000', 34),
    ('00011111', 7), ('00011110', 11), ('00011101', 19), ('00011100', 35),
    ('00011011', 13), ('00011010', 49), ('00011001', 21), ('00011000', 41),
    ('00010111', 14), ('00010110', 50), ('00010101', 22), ('00010100', 42),
    ('00010011', 15), ('00010010', 51), ('00010001', 23), ('00010000', 43),
    ('00001111', 25), ('00001110', 37), ('00001101', 26), ('00001100', 38),
    ('00001011', 29), ('00001010', 45), ('00001001', 53), ('00001000', 57),
    ('00000111', 30), ('00000110', 46), ('00000101', 54), ('00000100', 58),
    ('000000111', 31), ('000000110', 47), ('000000101', 55), ('000000100', 59),
    ('000000011', 27), ('000000010', 39), ('000000001', 0)]

# Motion code magnitude; a sign bit (1 negative) follows every nonzero code
MOTION_CODE = [
    ('1', 0), ('01', 1), ('001', 2), ('0001', 3), ('000011', 4),
    ('0000101', 5), ('0000100', 6), ('0000011', 7), ('000001011', 8),
    ('000001010', 9), ('000001001', 10), ('0000010001', 11),
    ('0000010000', 12), ('0000001111', 13), ('0000001110', 14),
    ('0000001101', 15), ('0000001100', 16)]

DC_SIZE_LUMA = [
    ('100', 0), ('00', 1), ('01', 2), ('101', 3), ('110', 4), ('1110', 5),
    ('11110', 6), ('111110', 7), ('1111110', 8), ('11111110', 9),
    ('111111110', 10), ('111111111', 11)]

DC_SIZE_CHROMA = [
    ('00', 0), ('01', 1), ('10', 2), ('110', 3), ('1110', 4), ('11110', 5),
    ('111110', 6), ('1111110', 7), ('11111110', 8), ('111111110', 9),
    ('1111111110', 10), ('1111111111', 11)]

# --------------------------------------------------------------
# DCT coefficient codes, (code without sign, run, level)
# --------------------------------------------------------------
COEF_EOB = 'eob'
COEF_ESCAPE = 'esc'

_B14_LONG = [
    ('0000000011111', 22, 1), ('0000000011110', 23, 1), ('0000000011101', 24, 1),
    ('0000000011100', 25, 1), ('0000000011011', 26, 1),
    ('0000000000011111', 27, 1), ('0000000000011110', 28, 1),
    ('0000000000011101', 29, 1), ('0000000000011100', 30, 1),
    ('0000000000011011', 31, 1),
    ('000000011111', 17, 1), ('000000011010', 18, 1), ('000000011001', 19, 1),
    ('000000010111', 20, 1), ('000000010110', 21, 1),
    ('0000000000011010', 11, 2), ('0000000000011001', 12, 2),
    ('0000000000011000', 13, 2), ('0000000000010111', 14, 2),
    ('0000000000010110', 15, 2), ('0000000000010101', 16, 2),
    ('000000011110', 6, 2), ('000000010101', 7, 2), ('000000010001', 8, 2),
    ('0000000010001', 9, 2), ('0000000010000', 10, 2),
    ('0000000000010100', 6, 3), ('000000010010', 4, 3), ('0000000010010', 5, 3),
    ('000000011100', 3, 3), ('0000000010011', 3, 4),
    ('0000000010100', 2, 5),
    ('0000000010110', 1, 6), ('0000000010101', 1, 7),
    ('000000000011111', 1, 8), ('000000000011110', 1, 9),
    ('000000000011101', 1, 10), ('000000000011100', 1, 11),
    ('000000000011011', 1, 12), ('000000000011010', 1, 13),
    ('000000000011001', 1, 14), ('0000000000010011', 1, 15),
    ('0000000000010010', 1, 16), ('0000000000010001', 1, 17),
    ('0000000000010000', 1, 18),
    ('000000011101', 0, 8), ('000000011000', 0, 9), ('000000010011', 0, 10),
    ('000000010000', 0, 11), ('0000000011010', 0, 12), ('0000000011001', 0, 13),
    ('0000000011000', 0, 14), ('0000000010111', 0, 15),
    ('00000000011111', 0, 16), ('00000000011110', 0, 17),
    ('00000000011101', 0, 18), ('00000000011100', 0, 19),
    ('00000000011011', 0, 20), ('00000000011010', 0, 21),
    ('00000000011001', 0, 22), ('00000000011000', 0, 23),
    ('00000000010111', 0, 24), ('00000000010110', 0, 25),
    ('00000000010101', 0, 26), ('00000000010100', 0, 27),
    ('00000000010011', 0, 28), ('00000000010010', 0, 29),
    ('00000000010001', 0, 30), ('00000000010000', 0, 31),
    ('000000000011000', 0, 32), ('000000000010111', 0, 33),
    ('000000000010110', 0, 34), ('000000000010101', 0, 35),
    ('000000000010100', 0, 36), ('000000000010011', 0, 37),
    ('000000000010010', 0, 38), ('000000000010001', 0, 39),
    ('000000000010000', 0, 40)]

# Table B.14, entries that table B.15 replaces
_B14_SHORT = [
    ('10', COEF_EOB, 0), ('11', 0, 1), ('0100', 0, 2), ('00101', 0, 3),
    ('0000110', 0, 4), ('00100110', 0, 5), ('00100001', 0, 6),
    ('0000001010', 0, 7), ('011', 1, 1), ('000110', 1, 2), ('00100101', 1, 3),
    ('0000001100', 1, 4), ('000000011011', 1, 5), ('0101', 2, 1),
    ('0000100', 2, 2), ('0000001011', 2, 3), ('000000010100', 2, 4),
    ('00111', 3, 1), ('00100100', 3, 2), ('00110', 4, 1), ('0000001111', 4, 2),
    ('000111', 5, 1), ('0000001001', 5, 2), ('000101', 6, 1), ('000100', 7, 1),
    ('0000111', 8, 1), ('0000101', 9, 1), ('00100111', 10, 1),
    ('00100011', 11, 1), ('00100010', 12, 1), ('00100000', 13, 1),
    ('0000001110', 14, 1), ('0000001101', 15, 1), ('0000001000', 16, 1),
    ('000001', COEF_ESCAPE, 0)]

_B15_SHORT = [
    ('0110', COEF_EOB, 0), ('10', 0, 1), ('110', 0, 2), ('0111', 0, 3),
    ('11100', 0, 4), ('11101', 0, 5), ('000101', 0, 6), ('000100', 0, 7),
    ('1111011', 0, 8), ('1111100', 0, 9), ('00100011', 0, 10),
    ('00100010', 0, 11), ('11111010', 0, 12), ('11111011', 0, 13),
    ('11111110', 0, 14), ('11111111', 0, 15),
    ('010', 1, 1), ('00110', 1, 2), ('1111001', 1, 3), ('00100111', 1, 4),
    ('00100000', 1, 5), ('00101', 2, 1), ('0000111', 2, 2),
    ('11111100', 2, 3), ('0000001100', 2, 4), ('00111', 3, 1),
    ('00100110', 3, 2), ('000110', 4, 1), ('11111101', 4, 2),
    ('000111', 5, 1), ('000000100', 5, 2), ('0000110', 6, 1),
    ('0000100', 7, 1), ('0000101', 8, 1), ('1111000', 9, 1),
    ('1111010', 10, 1), ('00100001', 11, 1), ('00100101', 12, 1),
    ('00100100', 13, 1), ('000000101', 14, 1), ('000000111', 15, 1),
    ('0000001101', 16, 1), ('000001', COEF_ESCAPE, 0)]

_B15_FROM_B14 = [
    ('0000000011101', 0, 8), ('000000011000', 0, 9), ('000000010011', 0, 10),
    ('000000010000', 0, 11), ('0000000011010', 0, 12), ('0000000011001', 0, 13),
    ('0000000011000', 0, 14), ('0000000010111', 0, 15)]


def _b15():
    replaced = {(r, l) for _, r, l in _B15_SHORT}
    long_codes = [e for e in _B14_LONG if (e[1], e[2]) not in replaced]
    return _B15_SHORT + long_codes


COEF_B14 = _B14_SHORT + _B14_LONG
COEF_B15 = _b15()
del _B15_FROM_B14


def check_prefix_free(codes):
    words = sorted(c[0] for c in codes)
    for a, b in zip(words, words[1:]):
        if b.startswith(a):
            raise ValueError('code %s is a prefix of %s' % (a, b))


# --------------------------------------------------------------
# Table layout
# --------------------------------------------------------------
# A lookup first counts the leading zeros z of the window (capped at
# zcap). Where z is 0 and the element counts ones too, the leading
# ones o are counted (capped at ocap). The class (kind, count) selects
# a base and a width k; the window bits after the prefix and its
# terminating bit (no terminating bit at the cap) give the offset.

ELEMENTS = [
    # name, table, codes, mode, zcap, ocap
    ('addr_inc', 0, ADDR_INC, 'z', 8, 0),
    ('mbtype_i', 0, MBTYPE_I, 'z', 2, 0),
    ('mbtype_p', 0, MBTYPE_P, 'z', 6, 0),
    ('mbtype_b', 0, MBTYPE_B, 'z', 6, 0),
    ('cbp', 0, CBP, 'z', 8, 0),
    ('motion_code', 0, MOTION_CODE, 'z', 7, 0),
    ('dc_luma', 0, DC_SIZE_LUMA, 'zo', 1, 8),
    ('dc_chroma', 0, DC_SIZE_CHROMA, 'zo', 1, 9),
    ('coef0', 1, COEF_B14, 'z', 12, 0),
    ('coef1', 2, COEF_B15, 'zo', 12, 7),
]

INVALID_ADDR = 255


def classify(bits, mode, zcap, ocap):
    """(kind, count, shift) of a bit string of at least 17 bits."""
    z = 0
    while z < zcap and bits[z] == '0':
        z += 1
    if z > 0 or 'o' not in mode:
        return ('z', z, z + 1 if z < zcap else zcap)
    o = 0
    while o < ocap and bits[o] == '1':
        o += 1
    return ('o', o, o + 1 if o < ocap else ocap)


def _build_element(codes, mode, zcap, ocap):
    classes = {}
    for code, *value in codes:
        padded = code + '0' * 20
        kind, count, shift = classify(padded, mode, zcap, ocap)
        # Every window starting with the code must fall into the same class
        for tail in ('0' * 20, '1' * 20):
            if classify(code + tail, mode, zcap, ocap)[:2] != (kind, count):
                raise ValueError('code %s straddles classes' % code)
        entry = classes.setdefault((kind, count), {'shift': shift, 'codes': []})
        entry['codes'].append((code, value))
    for entry in classes.values():
        width = max(len(c) for c, _ in entry['codes']) - entry['shift']
        entry['k'] = max(width, 0)
    return classes


def _leaf_mb(length, value):
    return 0x8000 | (length << 10) | value


def _leaf_coef(length, run, level):
    if run == COEF_EOB:
        run, level = 1, 0
    elif run == COEF_ESCAPE:
        run, level = 2, 0
    return (length << 11) | (run << 6) | level


def build_layout():
    """Table images and the class map {element: {(kind, count): (base, k, shift)}}."""
    images = [[0] * 256 for _ in range(3)]
    next_free = [0, 0, 0]
    layout = {}
    for name, table, codes, mode, zcap, ocap in ELEMENTS:
        check_prefix_free(codes)
        classes = _build_element(codes, mode, zcap, ocap)
        layout[name] = {}
        for key in sorted(classes):
            entry = classes[key]
            base = next_free[table]
            k = entry['k']
            shift = entry['shift']
            for code, value in entry['codes']:
                tail = code[shift:]
                free = k - len(tail)
                for fill in range(1 << free):
                    index = ((int(tail, 2) if tail else 0) << free) | fill
                    if table == 0:
                        word = _leaf_mb(len(code), value[0])
                    else:
                        word = _leaf_coef(len(code), value[0], value[1])
                    images[table][base + index] = word
            next_free[table] = base + (1 << k)
            layout[name][key] = (base, k, shift)
    for table in range(3):
        if next_free[table] > INVALID_ADDR:
            raise ValueError('table %d overflows: %d words' % (table, next_free[table]))
    return images, layout


_IMAGES, LAYOUT = build_layout()


def vlc_mb_image():
    return list(_IMAGES[0])


def vlc_coef0_image():
    return list(_IMAGES[1])


def vlc_coef1_image():
    return list(_IMAGES[2])


# --------------------------------------------------------------
# Quant matrix table
# --------------------------------------------------------------
# Channel c, matrix m (0 intra, 1 non-intra), zig-zag index i:
# word 64*c + 32*m + i/2, even i in bits [7:0], odd i in bits [15:8].

def qmat_address(chan, non_intra, index):
    return 64 * chan + 32 * non_intra + index // 2


def qmat_words(matrix_zigzag):
    return [matrix_zigzag[2 * j] | (matrix_zigzag[2 * j + 1] << 8) for j in range(32)]


def qmat_in_image():
    image = [0] * 256
    for chan in range(3):
        for m, matrix in enumerate((DEFAULT_INTRA_ZIGZAG, DEFAULT_NON_INTRA_ZIGZAG)):
            for j, word in enumerate(qmat_words(matrix)):
                image[64 * chan + 32 * m + j] = word
    return image


def lookup(name, window_bits):
    """Decode one element from a bit string through the table image."""
    _, table, _, mode, zcap, ocap = next(e for e in ELEMENTS if e[0] == name)
    bits = window_bits + '0' * 32
    kind, count, shift = classify(bits, mode, zcap, ocap)
    entry = LAYOUT[name].get((kind, count))
    if entry is None:
        return _IMAGES[table][INVALID_ADDR]
    base, k, shift = entry
    index = int(bits[shift:shift + k], 2) if k else 0
    return _IMAGES[table][base + index]
