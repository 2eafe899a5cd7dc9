# ==============================================================
# mpeg2_writer.py   MPEG-2 elementary-stream writer for test streams
# ==============================================================

"""Writes MPEG-2 video syntax from a description of its elements.

The description gives syntax values, not pixels: macroblock positions,
types, motion codes and residuals, coded block patterns, intra DC values
and run/level pairs. See write_access_units() for the fields.
"""

from . import tables_front as tf


class BitWriter:
    def __init__(self):
        self.bits = []

    def put(self, value, width):
        for i in range(width - 1, -1, -1):
            self.bits.append((value >> i) & 1)

    def put_code(self, code):
        self.bits.extend(int(c) for c in code)

    def align(self):
        while len(self.bits) % 8:
            self.bits.append(0)

    def start_code(self, code):
        self.align()
        self.put(0x000001, 24)
        self.put(code, 8)

    def data(self):
        self.align()
        out = bytearray()
        for i in range(0, len(self.bits), 8):
            byte = 0
            for b in self.bits[i:i + 8]:
                byte = (byte << 1) | b
            out.append(byte)
        return bytes(out)


def _code_of(table, value):
    for code, v in table:
        if v == value:
            return code
    raise KeyError(value)


_B14 = {(r, l): c for c, r, l in tf.COEF_B14}
_B15 = {(r, l): c for c, r, l in tf.COEF_B15}


# --------------------------------------------------------------
# Headers
# --------------------------------------------------------------
def _sequence_header(w, desc):
    width = desc['width']
    height = desc['height']
    w.start_code(0xB3)
    w.put(width & 0xFFF, 12)
    w.put(height & 0xFFF, 12)
    w.put(desc.get('aspect_ratio', 1), 4)
    w.put(desc.get('frame_rate_code', 4), 4)
    w.put(desc.get('bit_rate', 0x3FFFF) & 0x3FFFF, 18)
    w.put(1, 1)
    w.put(desc.get('vbv_buffer_size', 112), 10)
    w.put(0, 1)
    for key in ('intra_matrix', 'non_intra_matrix'):
        matrix = desc.get(key)
        if matrix is None:
            w.put(0, 1)
        else:
            w.put(1, 1)
            for value in matrix:
                w.put(value, 8)
    if desc.get('mpeg1'):
        return
    w.start_code(0xB5)
    w.put(1, 4)
    w.put(desc.get('profile_and_level', 0x48), 8)
    w.put(desc.get('progressive_sequence', 1), 1)
    w.put(desc.get('chroma_format', 1), 2)
    w.put(width >> 12, 2)
    w.put(height >> 12, 2)
    w.put(0, 12)
    w.put(1, 1)
    w.put(0, 8)
    w.put(desc.get('low_delay', 0), 1)
    w.put(0, 2)
    w.put(0, 5)


def _gop_header(w, gop):
    w.start_code(0xB8)
    w.put(gop.get('time_code', 1 << 12), 25)
    w.put(gop.get('closed', 0), 1)
    w.put(gop.get('broken_link', 0), 1)


def _picture_header(w, pic):
    coding = {'I': 1, 'P': 2, 'B': 3}.get(pic['type'], pic['type'])
    w.start_code(0x00)
    w.put(pic.get('temporal_reference', 0), 10)
    w.put(coding, 3)
    w.put(0xFFFF, 16)
    if coding in (2, 3):
        w.put(0, 1)
        w.put(7, 3)
    if coding == 3:
        w.put(0, 1)
        w.put(7, 3)
    w.put(0, 1)
    if pic.get('no_coding_extension'):
        return
    f = pic.get('f_code', [[15, 15], [15, 15]])
    w.start_code(0xB5)
    w.put(8, 4)
    for s in range(2):
        for t in range(2):
            w.put(f[s][t], 4)
    w.put(pic.get('intra_dc_precision', 0), 2)
    w.put(pic.get('picture_structure', 3), 2)
    w.put(pic.get('top_field_first', 0), 1)
    w.put(pic.get('frame_pred_frame_dct', 1), 1)
    w.put(pic.get('concealment_motion_vectors', 0), 1)
    w.put(pic.get('q_scale_type', 0), 1)
    w.put(pic.get('intra_vlc_format', 0), 1)
    w.put(pic.get('alternate_scan', 0), 1)
    w.put(0, 1)
    w.put(1, 1)
    w.put(pic.get('progressive_frame', 1), 1)
    w.put(0, 1)


# --------------------------------------------------------------
# Macroblock layer
# --------------------------------------------------------------
def _addr_increment(w, inc):
    while inc > 33:
        w.put_code('00000001000')
        inc -= 33
    w.put_code(_code_of(tf.ADDR_INC, inc))


def _motion_vectors(w, pic, mb, s):
    f_code = pic['f_code'][s]
    motion_type = mb.get('motion_type', 2)
    field = (not pic.get('frame_pred_frame_dct', 1)) and motion_type == 1
    count = 2 if field else 1
    for r in range(count):
        if field:
            w.put(mb['field_select'][r][s], 1)
        for t in range(2):
            code = mb['motion_code'][r][s][t]
            w.put_code(_code_of(tf.MOTION_CODE, abs(code)))
            if code:
                w.put(1 if code < 0 else 0, 1)
                if f_code[t] > 1:
                    w.put(mb['motion_residual'][r][s][t], f_code[t] - 1)


def _dc(w, diff, chroma):
    size = abs(diff).bit_length()
    w.put_code(_code_of(tf.DC_SIZE_CHROMA if chroma else tf.DC_SIZE_LUMA, size))
    if size:
        w.put(diff if diff > 0 else diff + (1 << size) - 1, size)


def _coefficients(w, block, intra, intra_vlc_format):
    table = _B15 if (intra and intra_vlc_format) else _B14
    forced = set(block.get('escape', ()))
    first = not intra
    for n, (run, level) in enumerate(block['coefs']):
        code = table.get((run, abs(level)))
        if n in forced or code is None:
            w.put_code('000001')
            w.put(run, 6)
            w.put(level & 0xFFF, 12)
        elif first and run == 0 and abs(level) == 1 and table is _B14:
            w.put(1, 1)
            w.put(1 if level < 0 else 0, 1)
        else:
            w.put_code(code)
            w.put(1 if level < 0 else 0, 1)
        first = False
    w.put_code('0110' if table is _B15 else '10')


def _slice(w, pic, sl, mb_width):
    w.start_code(sl['mb_y'] + 1)
    w.put(sl['qscale_code'], 5)
    if sl.get('intra_slice') is not None:
        w.put(1, 1)
        w.put(sl['intra_slice'], 1)
        w.put(0, 7)
    w.put(0, 1)
    precision = pic.get('intra_dc_precision', 0)
    reset = 128 << precision
    pred = [reset] * 3
    coding = {'I': 1, 'P': 2, 'B': 3}[pic['type']]
    mbtype_table = {1: tf.MBTYPE_I, 2: tf.MBTYPE_P, 3: tf.MBTYPE_B}[coding]
    previous_x = -1
    for n, mb in enumerate(sl['mbs']):
        if 'raw' in mb:
            w.put_code(mb['raw'])
            continue
        inc = mb['mb_x'] - previous_x if n else mb['mb_x'] + 1
        if n and inc > 1:
            pred = [reset] * 3
        previous_x = mb['mb_x']
        _addr_increment(w, mb.get('addr_inc', inc))
        intra = mb.get('intra', 0)
        flags = 0
        for key, bit in (('intra', tf.MBF_INTRA), ('quant', tf.MBF_QUANT), ('fwd', tf.MBF_FWD),
                         ('bwd', tf.MBF_BWD), ('pattern', tf.MBF_PATTERN)):
            if mb.get(key):
                flags |= bit
        w.put_code(_code_of(mbtype_table, flags))
        fpfd = pic.get('frame_pred_frame_dct', 1)
        if (mb.get('fwd') or mb.get('bwd')) and not fpfd:
            w.put(mb.get('motion_type', 2), 2)
        if not fpfd and (intra or mb.get('pattern')):
            w.put(mb.get('dct_type', 0), 1)
        if mb.get('quant'):
            w.put(mb['qscale_code'], 5)
        concealment = intra and pic.get('concealment_motion_vectors', 0)
        if mb.get('fwd') or concealment:
            _motion_vectors(w, pic, mb, 0)
            if concealment:
                w.put(1, 1)
        if mb.get('bwd'):
            _motion_vectors(w, pic, mb, 1)
        if intra:
            cbp = 63
        elif mb.get('pattern'):
            cbp = mb['cbp']
            w.put_code(_code_of(tf.CBP, cbp))
        else:
            cbp = 0
        if not intra:
            pred = [reset] * 3
        for i in range(6):
            if not (cbp >> (5 - i)) & 1:
                continue
            block = mb['blocks'][i]
            if intra:
                cc = 0 if i < 4 else i - 3
                _dc(w, block['dc'] - pred[cc], i >= 4)
                pred[cc] = block['dc']
            _coefficients(w, block, intra, pic.get('intra_vlc_format', 0))
        if 'tail' in mb:
            w.put_code(mb['tail'])


def write_access_units(desc):
    """One byte string for each picture, with the headers ahead of it.

    desc: width, height, progressive_sequence, intra_matrix and
    non_intra_matrix (zig-zag order or None), and pictures, a list of
    dicts with sequence_header, gop ({'closed': ...}), type ('I', 'P',
    'B' or a number), temporal_reference, f_code [[fh, fv], [bh, bv]],
    intra_dc_precision, picture_structure, frame_pred_frame_dct,
    concealment_motion_vectors, q_scale_type, intra_vlc_format,
    alternate_scan, sequence_end, user_data, and slices: dicts with
    mb_y, qscale_code and mbs. A macroblock dict has mb_x, intra, quant,
    qscale_code, fwd, bwd, pattern, motion_type, dct_type, field_select
    [r][s], motion_code [r][s][t], motion_residual [r][s][t], cbp and
    blocks (6 dicts with dc, coefs as (run, level) pairs, escape as a
    set of coefficient numbers to code with the escape).
    """
    units = []
    for n, pic in enumerate(desc['pictures']):
        w = BitWriter()
        if pic.get('sequence_header', n == 0):
            _sequence_header(w, desc)
        if pic.get('gop') is not None:
            _gop_header(w, pic['gop'])
        if pic.get('user_data'):
            w.start_code(0xB2)
            for byte in pic['user_data']:
                w.put(byte, 8)
        _picture_header(w, pic)
        mb_width = (desc['width'] + 15) // 16
        for sl in pic.get('slices', []):
            _slice(w, pic, sl, mb_width)
        if pic.get('sequence_end'):
            w.start_code(0xB7)
        units.append(w.data())
    return units


def write_stream(desc):
    return b''.join(write_access_units(desc))
