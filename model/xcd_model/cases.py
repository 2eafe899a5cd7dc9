# ==============================================================
# cases.py   Test streams of the project in the link format
# ==============================================================

"""python3 -m xcd_model.cases OUTDIR [CASE ...] writes OUTDIR/<name>/input.hex
for every case, or the cases named, and expected.hex where the whole model
chain runs. The tables are written only with every case."""

import os
import random
import sys

from . import mpeg2_writer
from . import tables_front as tf


# --------------------------------------------------------------
# Link words
# --------------------------------------------------------------
def link_words(chan, data):
    """Words of one tag run: (chan, last, keep, data)."""
    words = []
    for i in range(0, len(data), 4):
        chunk = data[i:i + 4]
        keep = (0xF0 >> len(chunk)) & 0xF
        value = int.from_bytes(chunk.ljust(4, b'\0'), 'big')
        words.append((chan, int(i + 4 >= len(data)), keep, value))
    return words


def pack_word(word):
    chan, last, keep, data = word
    return (chan << 37) | (last << 36) | (keep << 32) | data


def unpack_word(value):
    return ((value >> 37) & 3, (value >> 36) & 1, (value >> 32) & 0xF, value & 0xFFFFFFFF)


def words_to_runs(words):
    """(chan, bytes, ended_by_last) for each tag run."""
    runs = []
    current = None
    data = bytearray()
    for chan, last, keep, value in words:
        if current is not None and chan != current:
            runs.append((current, bytes(data), False))
            data = bytearray()
        current = chan
        raw = value.to_bytes(4, 'big')
        count = 4 if not last else bin(keep).count('1')
        data.extend(raw[:count])
        if last:
            runs.append((chan, bytes(data), True))
            data = bytearray()
            current = None
    if current is not None:
        runs.append((current, bytes(data), False))
    return runs


def write_hex(path, words):
    with open(path, 'w') as f:
        for word in words:
            f.write('%010x\n' % pack_word(word))


def read_hex(path):
    with open(path) as f:
        return [unpack_word(int(line, 16)) for line in f if line.strip()]


# --------------------------------------------------------------
# Level range
# --------------------------------------------------------------
COEF_LIMIT = 1023


def limit_levels(desc):
    """Clamp every level whose coefficient would exceed COEF_LIMIT after
    inverse quantization, except in blocks marked 'saturate'.

    Near the MPEG-2 saturation bound the FFmpeg decoders used by the decode
    check go wrong (no saturation in MPEG-2, 16-bit overflow in the H.264
    8x8 transform), so only the escapes case keeps one full-range block."""
    matrices = [desc.get('intra_matrix') or tf.DEFAULT_INTRA_ZIGZAG,
                desc.get('non_intra_matrix') or tf.DEFAULT_NON_INTRA_ZIGZAG]
    for pic in desc['pictures']:
        scan = tf.ALTERNATE if pic.get('alternate_scan') else tf.ZIGZAG
        q_scale_type = pic.get('q_scale_type', 0)
        for sl in pic.get('slices', []):
            code = sl['qscale_code']
            for mb in sl['mbs']:
                if mb.get('quant'):
                    code = mb['qscale_code']
                intra = 1 if mb.get('intra') else 0
                qscale = tf.quantiser_scale(code, q_scale_type)
                for block in mb.get('blocks', []):
                    if block.get('saturate'):
                        continue
                    index = intra
                    coefs = []
                    for run, level in block['coefs']:
                        index += run
                        weight = matrices[1 - intra][tf.ZIGZAG_INDEX[scan[index & 63]]]
                        top = abs(level)
                        while top > 1 and ((2 * top + 1 - intra) * qscale * weight) >> 5 > COEF_LIMIT:
                            top -= 1
                        coefs.append((run, top if level > 0 else -top))
                        index += 1
                    block['coefs'] = coefs
    return desc


# --------------------------------------------------------------
# Vector range
# --------------------------------------------------------------
def _delta_code(delta, f_code):
    """(motion_code, motion_residual) that give a vector difference."""
    r_size = f_code - 1
    f = 1 << r_size
    delta = (delta + 16 * f) % (32 * f) - 16 * f
    if delta == 0:
        return 0, 0
    code = ((abs(delta) - 1) >> r_size) + 1
    residual = (abs(delta) - 1) & (f - 1)
    return (code if delta > 0 else -code), residual


def _inside(value, position, size, limit):
    """A half-pel vector keeps a block of size samples in [0, limit)."""
    start = position + (value >> 1)
    return start >= 0 and start + size + (value & 1) <= limit


def _clamped(value, position, size, limit):
    low = -2 * position
    high = 2 * (limit - size - position)
    return min(max(value, low), high)


def _no_skip_after_intra(sl):
    """A B picture must not skip the macroblock after an intra one, so
    code it with a zero forward vector difference."""
    mbs = sl['mbs']
    for n in range(len(mbs) - 1, -1, -1):
        mb = mbs[n]
        if mb.get('intra') and n + 1 < len(mbs) and mbs[n + 1]['mb_x'] > mb['mb_x'] + 1:
            zero = [[[0, 0], [0, 0]], [[0, 0], [0, 0]]]
            mbs.insert(n + 1, {'mb_x': mb['mb_x'] + 1, 'fwd': 1, 'motion_type': 2,
                               'motion_code': zero, 'motion_residual': [[[0, 0], [0, 0]], [[0, 0], [0, 0]]],
                               'field_select': [[0, 0], [0, 0]]})


def legal_vectors(desc):
    """Rewrite the motion codes of every vector that points outside the
    reference picture, and code the macroblock after an intra one in B
    pictures, because MPEG-2 allows neither.

    The predictors follow clause 7.6.3 for frame pictures. In B pictures
    a vector must also suit the skipped macroblocks that copy it."""
    from .motion import reconstruct
    width = desc['width']
    height = desc['height']
    mb_width = (width + 15) // 16
    for pic in desc['pictures']:
        if pic['type'] not in ('P', 'B') or pic.get('picture_structure', 3) != 3:
            continue
        frame_only = pic.get('frame_pred_frame_dct', 1)
        for sl in pic.get('slices', []):
            y = sl['mb_y']
            if pic['type'] == 'B':
                _no_skip_after_intra(sl)
            pmv = [[[0, 0], [0, 0]], [[0, 0], [0, 0]]]
            mbs = sl['mbs']
            for n, mb in enumerate(mbs):
                if n and pic['type'] == 'P' and mb['mb_x'] - mbs[n - 1]['mb_x'] > 1:
                    pmv = [[[0, 0], [0, 0]], [[0, 0], [0, 0]]]
                lists = [s for s in (0, 1) if mb.get(('fwd', 'bwd')[s])]
                if mb.get('intra') or not lists:
                    pmv = [[[0, 0], [0, 0]], [[0, 0], [0, 0]]]
                    continue
                last_x = mb['mb_x']
                if pic['type'] == 'B':
                    following = mbs[n + 1]['mb_x'] - 1 if n + 1 < len(mbs) else mb_width - 1
                    last_x = max(last_x, following)
                field = not frame_only and mb.get('motion_type', 2) == 1
                for s in lists:
                    f_code = pic['f_code'][s]
                    for r in range(2 if field else 1):
                        for t in range(2):
                            prediction = pmv[r][s][t] >> 1 if field and t else pmv[r][s][t]
                            code = mb['motion_code'][r][s][t]
                            residual = mb['motion_residual'][r][s][t]
                            vector = reconstruct(code, residual, f_code[t], prediction)
                            if t == 0:
                                fits = all(_inside(vector, 16 * x, 16, width)
                                           for x in range(mb['mb_x'], last_x + 1))
                                wanted = _clamped(_clamped(vector, 16 * mb['mb_x'], 16, width),
                                                  16 * last_x, 16, width)
                            elif field:
                                fits = _inside(vector, 8 * y, 8, height // 2)
                                wanted = _clamped(vector, 8 * y, 8, height // 2)
                            else:
                                fits = _inside(vector, 16 * y, 16, height)
                                wanted = _clamped(vector, 16 * y, 16, height)
                            if not fits:
                                code, residual = _delta_code(wanted - prediction, f_code[t])
                                mb['motion_code'][r][s][t] = code
                                mb['motion_residual'][r][s][t] = residual
                                vector = reconstruct(code, residual, f_code[t], prediction)
                            pmv[r][s][t] = vector * 2 if field and t else vector
                            if not field:
                                pmv[1][s][t] = pmv[0][s][t]
    return desc


def write_units(desc):
    return mpeg2_writer.write_access_units(legal_vectors(limit_levels(desc)))


# --------------------------------------------------------------
# Macroblock content
# --------------------------------------------------------------
def random_block(rng, intra, max_coefs, big=0.05, escape=0.0):
    coefs = []
    index = 1 if intra else 0
    count = rng.randint(0 if intra else 1, max_coefs)
    for _ in range(count):
        run = min(rng.choice([0, 0, 0, 1, 1, 2, 3, 5, 9]), 63 - index)
        if index + run > 63:
            break
        if rng.random() < big:
            level = rng.randint(1, 300)
        else:
            level = rng.choice([1, 1, 1, 1, 2, 2, 3, 4, 6])
        level = -level if rng.random() < 0.5 else level
        coefs.append((run, level))
        index += run + 1
        if index > 63:
            break
    block = {'coefs': coefs}
    if escape:
        block['escape'] = {n for n in range(len(coefs)) if rng.random() < escape}
    return block


def dense_block(rng, count):
    coefs = []
    for _ in range(count):
        level = rng.choice([1, 1, 1, 1, 2])
        coefs.append((rng.choice([0, 0, 0, 1, 2]), -level if rng.random() < 0.5 else level))
    return {'coefs': coefs}


class Content:
    def __init__(self, seed, precision=0):
        self.rng = random.Random(seed)
        self.precision = precision

    def intra_mb(self, x, max_coefs=4, quant=None, dct_type=0, escape=0.0, big=0.05, dc_spread=None):
        rng = self.rng
        top = (256 << self.precision) - 1
        blocks = []
        for i in range(6):
            if dc_spread is None:
                block = random_block(rng, True, max_coefs, big=big, escape=escape)
            else:
                block = dense_block(rng, rng.randint(1, max_coefs))
            if dc_spread is None:
                block['dc'] = rng.randint(top // 4, 3 * top // 4)
            else:
                block['dc'] = (top + 1) // 2 + rng.randint(-dc_spread, dc_spread)
            blocks.append(block)
        mb = {'mb_x': x, 'intra': 1, 'blocks': blocks, 'dct_type': dct_type}
        if quant:
            mb['quant'] = 1
            mb['qscale_code'] = quant
        return mb

    def motion(self, mb, f_code, directions, field=False):
        rng = self.rng
        codes = [[[0, 0], [0, 0]], [[0, 0], [0, 0]]]
        residuals = [[[0, 0], [0, 0]], [[0, 0], [0, 0]]]
        select = [[0, 0], [0, 0]]
        for s in directions:
            for r in range(2 if field else 1):
                select[r][s] = rng.randint(0, 1)
                for t in range(2):
                    code = rng.choice([0, 0, 1, -1, 2, -3, 5, -8, 16, -16, 11])
                    codes[r][s][t] = code
                    if code and f_code[s][t] > 1:
                        residuals[r][s][t] = rng.randint(0, (1 << (f_code[s][t] - 1)) - 1)
        mb['motion_code'] = codes
        mb['motion_residual'] = residuals
        mb['field_select'] = select
        mb['motion_type'] = 1 if field else 2

    def inter_mb(self, x, kind, f_code, cbp=None, field=False, dct_type=0, quant=None,
                 max_coefs=3, big=0.05):
        rng = self.rng
        mb = {'mb_x': x}
        directions = {'fwd': [0], 'bwd': [1], 'bi': [0, 1], 'none': []}[kind]
        if 0 in directions:
            mb['fwd'] = 1
        if 1 in directions:
            mb['bwd'] = 1
        if directions:
            self.motion(mb, f_code, directions, field)
        if cbp is None:
            cbp = rng.choice([0, rng.randint(1, 63)])
        if not directions and cbp == 0:
            cbp = rng.randint(1, 63)
        if cbp:
            mb['pattern'] = 1
            mb['cbp'] = cbp
            mb['dct_type'] = dct_type
            mb['blocks'] = [random_block(rng, False, max_coefs, big=big) for _ in range(6)]
        if quant and cbp:
            mb['quant'] = 1
            mb['qscale_code'] = quant
        return mb


# Dense I-pictures: every block coded, about 80 coded bits a macroblock
DENSE_COEFS = 2
DENSE_DC_SPREAD = 2


def intra_slices(content, mb_width, mb_height, qscale=8, **kwargs):
    slices = []
    for y in range(mb_height):
        mbs = [content.intra_mb(x, **kwargs) for x in range(mb_width)]
        slices.append({'mb_y': y, 'qscale_code': qscale, 'mbs': mbs})
    return slices


def picture(kind, tr, slices, **fields):
    pic = {'type': kind, 'temporal_reference': tr, 'slices': slices}
    if kind == 'P':
        pic['f_code'] = [[3, 2], [15, 15]]
    elif kind == 'B':
        pic['f_code'] = [[2, 3], [4, 1]]
    pic.update(fields)
    return pic


def p_slices(content, mb_width, mb_height, f_code, skip_every=None, field=False,
             frame_pred_frame_dct=1, kinds=('fwd', 'none'), qscale=10, big=0.05):
    rng = content.rng
    slices = []
    for y in range(mb_height):
        xs = [0]
        x = 0
        while True:
            step = rng.randint(1, skip_every) if skip_every else 1
            x += step
            if x >= mb_width - 1:
                break
            xs.append(x)
        if xs[-1] != mb_width - 1:
            xs.append(mb_width - 1)
        mbs = []
        for x in xs:
            if rng.random() < 0.1:
                mbs.append(content.intra_mb(x, max_coefs=2,
                                            dct_type=0 if frame_pred_frame_dct else rng.randint(0, 1)))
                continue
            kind = rng.choice(kinds)
            use_field = field and rng.random() < 0.6
            dct = 0 if frame_pred_frame_dct else rng.randint(0, 1)
            quant = rng.choice([None, None, None, rng.randint(1, 31)])
            mbs.append(content.inter_mb(x, kind, f_code, field=use_field, dct_type=dct, quant=quant, big=big))
        slices.append({'mb_y': y, 'qscale_code': qscale, 'mbs': mbs})
    return slices


# --------------------------------------------------------------
# Cases
# --------------------------------------------------------------
def case_i_picture():
    content = Content(1)
    desc = {'width': 64, 'height': 48,
            'pictures': [picture('I', 0, intra_slices(content, 4, 3), gop={'closed': 1})]}
    return [(0, au) for au in write_units(desc)]


def case_p_picture():
    content = Content(2)
    f_code = [[3, 2], [15, 15]]
    desc = {'width': 256, 'height': 32, 'pictures': [
        picture('I', 0, intra_slices(content, 16, 2, max_coefs=2), gop={'closed': 1}),
        picture('P', 1, p_slices(content, 16, 2, f_code, skip_every=12)),
    ]}
    return [(0, au) for au in write_units(desc)]


def case_b_picture():
    content = Content(3)
    fp = [[3, 2], [15, 15]]
    fb = [[2, 3], [4, 1]]
    desc = {'width': 96, 'height': 64, 'pictures': [
        picture('I', 0, intra_slices(content, 6, 4), gop={'closed': 1}, intra_vlc_format=1),
        picture('P', 3, p_slices(content, 6, 4, fp, skip_every=3), alternate_scan=1),
        picture('B', 1, p_slices(content, 6, 4, fb, skip_every=2, kinds=('fwd', 'bwd', 'bi')),
                intra_vlc_format=1, alternate_scan=1),
        picture('B', 2, p_slices(content, 6, 4, fb, skip_every=4, kinds=('fwd', 'bwd', 'bi'))),
    ]}
    return [(0, au) for au in write_units(desc)]


def case_escapes():
    content = Content(4)
    f_code = [[9, 9], [15, 15]]
    slices = intra_slices(content, 40, 2, max_coefs=6, escape=0.3, big=0.3)
    # Full-range escape levels in the first macroblock
    first = slices[0]['mbs'][0]['blocks'][0]
    first['coefs'] = [(0, 2047), (0, -2047), (62 - 2, 1)]
    first['escape'] = {0, 1, 2}
    first['saturate'] = True
    pslices = []
    for y in range(2):
        mbs = [content.inter_mb(0, 'fwd', f_code), content.inter_mb(36, 'fwd', f_code),
               content.inter_mb(39, 'none', f_code)]
        pslices.append({'mb_y': y, 'qscale_code': 31, 'mbs': mbs})
    # Concealment vectors in the I picture
    f_conceal = [[5, 4], [15, 15]]
    for sl in slices:
        for mb in sl['mbs']:
            content.motion(mb, f_conceal, [0])
    desc = {'width': 640, 'height': 32, 'pictures': [
        picture('I', 0, slices, gop={'closed': 1}, intra_dc_precision=3,
                concealment_motion_vectors=1, f_code=f_conceal),
        picture('P', 1, pslices, f_code=f_code),
    ]}
    return [(0, au) for au in write_units(desc)]


def case_field():
    content = Content(5, precision=1)
    fp = [[3, 3], [15, 15]]
    fb = [[3, 2], [2, 3]]
    matrix_intra = [min(255, 8 + 3 * i) for i in range(64)]
    matrix_inter = [min(255, 16 + (i * 7) % 40) for i in range(64)]
    common = {'frame_pred_frame_dct': 0, 'progressive_frame': 0, 'intra_dc_precision': 1}
    islices = []
    for y in range(4):
        mbs = [content.intra_mb(x, dct_type=content.rng.randint(0, 1)) for x in range(4)]
        islices.append({'mb_y': y, 'qscale_code': 6, 'mbs': mbs})
    desc = {'width': 64, 'height': 64, 'progressive_sequence': 0,
            'intra_matrix': matrix_intra, 'non_intra_matrix': matrix_inter, 'pictures': [
                picture('I', 0, islices, gop={'closed': 1}, q_scale_type=1, **common),
                picture('P', 3, p_slices(content, 4, 4, fp, skip_every=2, field=True,
                                         frame_pred_frame_dct=0), f_code=fp, q_scale_type=1, **common),
                picture('B', 1, p_slices(content, 4, 4, fb, skip_every=2, field=True,
                                         frame_pred_frame_dct=0, kinds=('fwd', 'bwd', 'bi')),
                        f_code=fb, alternate_scan=1, **common),
            ]}
    return [(0, au) for au in write_units(desc)]


def _channel_units(seed, kinds, width=64, height=48, dense=False):
    content = Content(seed)
    w = width // 16
    h = height // 16
    fp = [[3, 2], [15, 15]]
    fb = [[2, 3], [4, 1]]
    # Display order: an anchor follows the B pictures coded after it
    display = []
    pending = None
    for n, kind in enumerate(kinds):
        if kind == 'B':
            display.append(n)
        else:
            if pending is not None:
                display.append(pending)
            pending = n
    if pending is not None:
        display.append(pending)
    pictures = []
    for n, kind in enumerate(kinds):
        tr = display.index(n)
        if kind == 'I':
            if dense:
                slices = intra_slices(content, w, h, max_coefs=DENSE_COEFS, dc_spread=DENSE_DC_SPREAD)
            else:
                slices = intra_slices(content, w, h)
            pictures.append(picture('I', tr, slices, gop={'closed': 1} if n == 0 else None,
                                    sequence_header=(n == 0) or dense))
        elif kind == 'P':
            pictures.append(picture('P', tr, p_slices(content, w, h, fp, skip_every=3), sequence_header=False))
        else:
            pictures.append(picture('B', tr, p_slices(content, w, h, fb, skip_every=3,
                                                     kinds=('fwd', 'bwd', 'bi')), sequence_header=False))
    desc = {'width': width, 'height': height, 'pictures': pictures}
    return write_units(desc)


def case_three_channels():
    units = [_channel_units(10 + c, kinds) for c, kinds in
             enumerate([('I', 'P', 'B'), ('I', 'P', 'P'), ('I', 'I', 'P')])]
    out = []
    for n in range(3):
        for c in range(3):
            out.append((c, units[c][n]))
    return out


def case_truncated():
    content = Content(6)
    desc = {'width': 64, 'height': 48, 'pictures': [
        picture('I', 0, intra_slices(content, 4, 3), gop={'closed': 1}),
        picture('I', 1, intra_slices(content, 4, 3), sequence_header=True, gop={'closed': 0}),
    ]}
    units = write_units(desc)
    cut = units[0][:len(units[0]) * 3 // 5]
    other = _channel_units(8, ('I',))[0]
    # The second run loses its last flag to a tag change
    return [(0, cut), (0, units[1]), (0, units[0][:len(units[0]) // 8 * 4], False),
            (1, other)]


def case_malformed():
    content = Content(7)
    good = {'width': 64, 'height': 48, 'pictures': [
        picture('I', 0, intra_slices(content, 4, 3), gop={'closed': 1}),
    ]}
    field = {'width': 64, 'height': 48, 'pictures': [
        picture('I', 1, intra_slices(content, 4, 3), picture_structure=1),
    ]}
    bad_vlc_slices = intra_slices(content, 4, 3)
    bad_vlc_slices[1]['mbs'][2]['blocks'][3]['coefs'] = []
    bad_vlc_slices[1]['mbs'][2]['tail'] = '0000000000000001'
    bad_vlc = {'width': 64, 'height': 48, 'pictures': [
        picture('I', 2, bad_vlc_slices, gop={'closed': 1}),
    ]}
    mpeg1 = {'width': 64, 'height': 48, 'mpeg1': True, 'pictures': [
        picture('I', 3, intra_slices(content, 4, 3)),
    ]}
    after = {'width': 64, 'height': 48, 'pictures': [
        picture('I', 4, intra_slices(content, 4, 3), gop={'closed': 1}),
    ]}
    out = []
    for desc in (good, field, bad_vlc, mpeg1, after):
        out.extend((0, au) for au in write_units(desc))
    # A run on the unused channel tag
    out.append((3, out[0][1]))
    return out


def case_workload():
    units = [_channel_units(20 + c, ('I',) * 4, width=96, height=64, dense=True) for c in range(3)]
    out = []
    for n in range(4):
        for c in range(3):
            out.append((c, units[c][n]))
    return out


def case_neighbours():
    content = Content(9)
    w = 6
    f_code = [[3, 2], [15, 15]]

    # Flat intra macroblocks whose bottom pixels alternate between columns
    def flat_mb(x, level):
        mb = content.intra_mb(x, max_coefs=1)
        for block in mb['blocks']:
            block['dc'] = level
            block['coefs'] = []
        return mb

    def dense_mb(x):
        return content.intra_mb(x, max_coefs=DENSE_COEFS, dc_spread=DENSE_DC_SPREAD)

    def moving_mb(x):
        return content.inter_mb(x, 'fwd', f_code, cbp=0)

    # Intra macroblocks right of an inter one take the above-left edge
    # from the store, under a row with different bottom pixels a column
    rows = [
        [flat_mb(x, (40, 215, 120)[x % 3]) for x in range(w)],
        [moving_mb(x) if x % 2 == 0 else dense_mb(x) for x in range(w)],
        [dense_mb(x) for x in range(w)],
        [moving_mb(x) for x in range(w)],
        [moving_mb(x) if x % 3 else flat_mb(x, (30, 225)[x % 2]) for x in range(w)],
        [moving_mb(x) if x % 2 == 0 else dense_mb(x) for x in range(w)],
    ]
    slices = [{'mb_y': y, 'qscale_code': 6, 'mbs': mbs} for y, mbs in enumerate(rows)]
    desc = {'width': 16 * w, 'height': 16 * len(rows), 'pictures': [
        picture('I', 0, intra_slices(content, w, len(rows), max_coefs=2), gop={'closed': 1}),
        picture('P', 1, slices),
    ]}
    wide = write_units(desc)

    # One macroblock wide, so that the remapper queues the list 1 word of a
    # bidirectional macroblock in the cycle in which the intra macroblock
    # above writes the same word
    f_back = [[2, 3], [4, 1]]
    rows = []
    for y in range(24):
        if y % 3 == 0:
            rows.append([dense_mb(0)])
        else:
            rows.append([content.inter_mb(0, 'bi', f_back, cbp=0)])
    slices = [{'mb_y': y, 'qscale_code': 6, 'mbs': mbs} for y, mbs in enumerate(rows)]
    anchors = [{'mb_y': y, 'qscale_code': 6, 'mbs': [moving_mb(0)]} for y in range(len(rows))]
    desc = {'width': 16, 'height': 16 * len(rows), 'pictures': [
        picture('I', 0, intra_slices(content, 1, len(rows), max_coefs=2), gop={'closed': 1}),
        picture('P', 2, anchors),
        picture('B', 1, slices),
    ]}
    narrow = write_units(desc)
    out = []
    for n in range(max(len(wide), len(narrow))):
        out.extend((chan, units[n]) for chan, units in ((0, wide), (1, narrow)) if n < len(units))
    return out


# --------------------------------------------------------------
# Blocks at the edge of the decoder's range
# --------------------------------------------------------------
# Levels by scan index of one block of macroblock (0, 0) at the finest
# step, q_scale_type 1 and quantiser_scale_code 1 (QP 4). Release 1.0
# gives the block the value 'edge' in the range check, and one more on
# the control level takes it beyond the range. The levels are found by
# tests/model/range_edges.py.
EDGE_BLOCKS = {
    'luma_intra': {'dc': 255, 'control': 1, 'edge': 32767,
                   'levels': {1: 947, 2: 320, 3: 240, 4: 240, 5: 320, 9: -3, 14: -1, 20: -1}},
    'luma_inter': {'control': 0, 'edge': -32768,
                   'levels': {0: -837, 1: -660, 2: -660, 3: -440, 4: -440, 9: -2, 14: -3, 20: -2}},
    'chroma_intra': {'dc': 0, 'control': 1, 'edge': -32768,
                     'levels': {1: -942, 2: -400, 3: -400, 4: -300, 9: -3, 14: -3, 20: -2}},
    'chroma_inter': {'control': 0, 'edge': 32767,
                     'levels': {0: 801, 1: 880, 2: 880, 3: 660, 4: -3, 12: -3, 24: 1}},
}

EDGE_F_CODE = [[3, 2], [15, 15]]


def scan_coefs(levels, intra):
    """(run, level) pairs of levels given by scan index."""
    coefs = []
    previous = 0 if intra else -1
    for index in sorted(levels):
        if levels[index]:
            coefs.append((index - previous - 1, levels[index]))
            previous = index
    return coefs


def edge_units(kind, levels, dc=None, seed=30):
    """Access units of a range-edge case: an I picture of 3 by 2
    macroblocks, and for inter kinds a P picture, whose macroblock
    (0, 0) carries the block."""
    intra = kind.endswith('intra')
    index = 0 if kind.startswith('luma') else 4
    content = Content(seed)
    islices = intra_slices(content, 3, 2, qscale=1)
    pictures = [picture('I', 0, islices, gop={'closed': 1}, q_scale_type=1)]
    block = {'coefs': scan_coefs(levels, intra)}
    if intra:
        block['dc'] = dc
        islices[0]['mbs'][0]['blocks'][index] = block
    else:
        pslices = p_slices(content, 3, 2, EDGE_F_CODE, qscale=1)
        mb = content.inter_mb(0, 'fwd', EDGE_F_CODE, cbp=1 << (5 - index))
        mb['motion_code'] = [[[0, 0], [0, 0]], [[0, 0], [0, 0]]]
        mb['motion_residual'] = [[[0, 0], [0, 0]], [[0, 0], [0, 0]]]
        mb['blocks'][index] = block
        pslices[0]['mbs'][0] = mb
        pictures.append(picture('P', 1, pslices, q_scale_type=1))
    return write_units({'width': 48, 'height': 32, 'pictures': pictures})


def edge_case(kind, beyond):
    edge = EDGE_BLOCKS[kind]
    levels = dict(edge['levels'])
    control = edge['control']
    if beyond:
        levels[control] += 1 if levels[control] > 0 else -1
    return [(0, au) for au in edge_units(kind, levels, edge.get('dc'))]


def case_large_levels():
    content = Content(31)
    f_code = [[3, 2], [15, 15]]
    desc = {'width': 64, 'height': 48, 'pictures': [
        picture('I', 0, intra_slices(content, 4, 3, qscale=4, max_coefs=8, big=0.5), gop={'closed': 1}),
        picture('P', 1, p_slices(content, 4, 3, f_code, qscale=4, big=0.5)),
    ]}
    return [(0, au) for au in write_units(desc)]


# --------------------------------------------------------------
# Picture control and status
# --------------------------------------------------------------
def _gop_units(seed, width, height, pictures, **desc_fields):
    """Access units of one sequence from (type, temporal_reference, fields)."""
    content = Content(seed)
    w = width // 16
    h = height // 16
    out = []
    for kind, tr, fields in pictures:
        if kind == 'I':
            slices = intra_slices(content, w, h)
        elif kind == 'P':
            slices = p_slices(content, w, h, [[3, 2], [15, 15]], skip_every=3)
        else:
            slices = p_slices(content, w, h, [[2, 3], [4, 1]], skip_every=3, kinds=('fwd', 'bwd', 'bi'))
        out.append(picture(kind, tr, slices, **fields))
    return write_units(dict(desc_fields, width=width, height=height, pictures=out))


def case_open_gops():
    """A closed GOP, then open GOPs whose first I picture lies at or above
    the last reference picture's temporal_reference."""
    closed = {'gop': {'closed': 1}}
    opened = {'gop': {'closed': 0}}
    units = _gop_units(40, 48, 32, [('I', 0, closed), ('P', 1, {}),
                                    ('I', 1, opened), ('B', 0, {}),
                                    ('I', 2, opened), ('B', 0, {}), ('B', 1, {})])
    return [(0, au) for au in units]


ORDER_RESTART_UNITS = 4


def case_order_restart():
    """Channel 1: a closed GOP, then an open GOP. The bench lowers the
    channel's enable bit or ENABLE between the two."""
    units = _gop_units(41, 48, 32, [('I', 0, {'gop': {'closed': 1}}), ('P', 3, {}), ('B', 1, {}), ('B', 2, {}),
                                    ('I', 2, {'gop': {'closed': 0}}), ('B', 0, {}), ('B', 1, {}), ('P', 5, {})])
    return [(1, au) for au in units]


def case_sequence_change():
    """Channel 0: a 2x2 sequence that ends, a 3x1 sequence behind an open GOP
    with a broken link, the same 3x1 header again without an end code, then a
    2x1 header without an end code. Only the repeated header keeps the GOP's
    leading B picture."""
    first = _gop_units(42, 32, 32, [('I', 0, {'gop': {'closed': 1}}), ('P', 2, {}),
                                    ('B', 1, {'sequence_end': 1})])
    broken = {'gop': {'closed': 0, 'broken_link': 1}}
    second = _gop_units(43, 48, 16, [('I', 0, broken), ('P', 1, {}),
                                     ('I', 1, {'gop': {'closed': 0}, 'sequence_header': 1}), ('B', 0, {})])
    third = _gop_units(44, 32, 16, [('I', 1, broken), ('B', 0, {}), ('P', 2, {})])
    return [(0, au) for au in first + second + third]


def case_in_flight():
    """An 8x4 IDR picture long enough to be in flight for thousands of
    cycles after its input is taken, and a P picture behind it."""
    content = Content(45)
    desc = {'width': 128, 'height': 64, 'pictures': [
        picture('I', 0, intra_slices(content, 8, 4, max_coefs=10), gop={'closed': 1}),
        picture('P', 1, p_slices(content, 8, 4, [[3, 2], [15, 15]], skip_every=2)),
    ]}
    return [(0, au) for au in write_units(desc)]


def case_pd_report():
    """A 2x2 IDR picture, then a run cut 7 bytes into a sequence header,
    which is one stream error without output."""
    unit = _gop_units(46, 32, 32, [('I', 0, {'gop': {'closed': 1}})])[0]
    return [(0, unit), (0, unit[:7])]


# An update before access unit 1, with the IDR picture still in flight
QP_NEXT_OFFSET = -5

# Fields that an update sets ahead of an access unit, by case and unit
CFG_UPDATES = {
    'qp_next_picture': {1: {'qp_offset': QP_NEXT_OFFSET}},
}


def case_output(name, words, cfg=None):
    """The model's output for the words of a case, with the updates of
    CFG_UPDATES taking effect at the access units they name."""
    from . import transcode
    updates = CFG_UPDATES.get(name)
    if not updates:
        return transcode.transcode(words, cfg)
    block = transcode.Transcoder(cfg)
    out = []
    start = 0
    unit = 0
    for n, word in enumerate(words):
        if word[1]:
            block.cfg.update(updates.get(unit, {}))
            out += block.feed(words[start:n + 1])
            start = n + 1
            unit += 1
    return out + block.feed(words[start:])


def check_cfg_update(name, words, out):
    """The output ahead of the first update must equal the output without
    updates, and the output after it must differ, or the case tests
    nothing."""
    from . import transcode
    ends = [n for n, word in enumerate(words) if word[1]]
    first = min(CFG_UPDATES[name])
    plain = transcode.transcode(words)
    ahead = len(transcode.transcode(words[:ends[first - 1] + 1]))
    if out[:ahead] != plain[:ahead]:
        raise ValueError('%s: the output ahead of the update changed' % name)
    if out[ahead:] == plain[ahead:]:
        raise ValueError('%s: the update leaves the output after it unchanged' % name)


def check_order_restart(words):
    """The output of order_restart with channel 1 disabled over a resent
    first access unit must equal the output of the stream alone."""
    from . import transcode
    ends = [n for n, word in enumerate(words) if word[1]]
    split = ends[ORDER_RESTART_UNITS - 1] + 1
    first_unit = words[:ends[0] + 1]
    block = transcode.Transcoder()
    out = block.feed(words[:split])
    block.cfg['chan_enable'] = 0b101
    out += block.feed(first_unit)
    block.cfg['chan_enable'] = 0b111
    out += block.feed(words[split:])
    if out != transcode.transcode(words):
        raise ValueError('order_restart: a disabled channel or ENABLE 0 changed the output')


CASES = {
    'i_picture': case_i_picture,
    'p_picture': case_p_picture,
    'b_picture': case_b_picture,
    'escapes': case_escapes,
    'field': case_field,
    'three_channels': case_three_channels,
    'truncated': case_truncated,
    'malformed': case_malformed,
    'workload': case_workload,
    'neighbours': case_neighbours,
    'large_levels': case_large_levels,
    'open_gops': case_open_gops,
    'order_restart': case_order_restart,
    'sequence_change': case_sequence_change,
    'in_flight': case_in_flight,
    'qp_next_picture': case_in_flight,
    'pd_report': case_pd_report,
}
for _kind in EDGE_BLOCKS:
    CASES['edge_' + _kind] = lambda kind=_kind: edge_case(kind, False)
    CASES['beyond_' + _kind] = lambda kind=_kind: edge_case(kind, True)



# --------------------------------------------------------------
# Front-end rules and above-row order
# --------------------------------------------------------------
def _dc_extremes(mb, luma, chroma):
    for i, dc in enumerate(luma + chroma):
        mb['blocks'][i]['dc'] = dc


def case_dc_size11():
    """Intra DC differentials of dct_dc_size 11 at intra_dc_precision 3,
    negative and positive, in luma and chroma."""
    single = Content(40, precision=3)
    mb = single.intra_mb(0, max_coefs=3)
    _dc_extremes(mb, [0, 2047, 0, 1024], [0, 2047])
    first = {'width': 16, 'height': 16, 'pictures': [
        picture('I', 0, [{'mb_y': 0, 'qscale_code': 8, 'mbs': [mb]}], gop={'closed': 1}, intra_dc_precision=3),
    ]}

    # Every later differential of a slice lies in -2047 to -1024 or 1024 to 2047
    content = Content(41, precision=3)
    slices = intra_slices(content, 3, 3, max_coefs=3)
    for sl in slices:
        for mb in sl['mbs']:
            low = 3 + mb['mb_x'] + 4 * sl['mb_y']
            high = 2044 - mb['mb_x'] - 4 * sl['mb_y']
            flip = mb['mb_x'] & 1
            _dc_extremes(mb, [low, high, low, high], [high, low] if flip else [low, high])
    larger = {'width': 48, 'height': 48, 'pictures': [
        picture('I', 0, slices, gop={'closed': 1}, intra_dc_precision=3),
        picture('P', 1, p_slices(content, 3, 3, [[3, 2], [15, 15]], skip_every=2)),
    ]}
    return [(0, au) for au in write_units(first)] + [(1, au) for au in write_units(larger)]


def _restarted_row(content, mb_width, row):
    """Intra slices of a picture whose row is in two slices, the second
    starting at column 0 again."""
    slices = intra_slices(content, mb_width, 3)
    slices[row:row + 1] = [{'mb_y': row, 'qscale_code': 8, 'mbs': [content.intra_mb(0)]},
                           {'mb_y': row, 'qscale_code': 8, 'mbs': [content.intra_mb(x) for x in range(mb_width)]}]
    return slices


def _two_pictures(seed, width, height):
    content = Content(seed)
    fp = [[3, 2], [15, 15]]
    return write_units({'width': width, 'height': height, 'pictures': [
        picture('I', 0, intra_slices(content, width // 16, height // 16), gop={'closed': 1}),
        picture('P', 1, p_slices(content, width // 16, height // 16, fp, skip_every=2)),
    ]})


def case_slice_restart_a():
    """Channel 1 restarts row 1 of an I picture at column 0, then opens a
    closed GOP; channels 0 and 2 send pictures around it."""
    content = Content(42)
    fp = [[3, 2], [15, 15]]
    damaged = {'width': 32, 'height': 48, 'pictures': [
        picture('I', 0, intra_slices(content, 2, 3), gop={'closed': 1}),
        picture('P', 1, p_slices(content, 2, 3, fp, skip_every=2)),
        picture('I', 2, _restarted_row(content, 2, 1), sequence_header=False),
        picture('I', 0, intra_slices(content, 2, 3), sequence_header=False, gop={'closed': 1}),
        picture('P', 1, p_slices(content, 2, 3, fp, skip_every=2), sequence_header=False),
    ]}
    units = write_units(damaged)
    other = {0: _two_pictures(43, 48, 32), 2: _two_pictures(44, 32, 32)}
    return [(1, units[0]), (1, units[1]), (0, other[0][0]), (1, units[2]), (2, other[2][0]),
            (0, other[0][1]), (1, units[3]), (2, other[2][1]), (1, units[4])]


def case_slice_restart_b():
    """Row 1 of an I picture restarts at column 0 in a slice whose first
    macroblock holds a coefficient code with no table entry after its DC,
    where the run ends; then an IDR picture."""
    content = Content(45)
    fb = [[2, 3], [4, 1]]
    fp = [[3, 2], [15, 15]]
    slices = intra_slices(content, 2, 2)
    # Address increment 1, intra, DC size 0, then 16 bits outside table B-14
    slices[1:2] = [{'mb_y': 1, 'qscale_code': 8, 'mbs': [content.intra_mb(0)]},
                   {'mb_y': 1, 'qscale_code': 8, 'mbs': [{'raw': '1' + '1' + '100' + '0000000000000001'}]}]
    desc = {'width': 32, 'height': 32, 'pictures': [
        picture('I', 0, intra_slices(content, 2, 2), gop={'closed': 1}),
        picture('P', 2, p_slices(content, 2, 2, fp, skip_every=2)),
        picture('B', 1, p_slices(content, 2, 2, fb, skip_every=2, kinds=('fwd', 'bwd', 'bi'))),
        picture('I', 3, slices, sequence_header=False),
        picture('I', 0, intra_slices(content, 2, 2), sequence_header=False, gop={'closed': 1}),
        picture('P', 1, p_slices(content, 2, 2, fp, skip_every=2), sequence_header=False),
    ]}
    units = write_units(desc)
    other = _two_pictures(46, 32, 32)
    return [(0, au) for au in units[:5]] + [(2, other[0]), (0, units[5]), (2, other[1])]


# Row: (last column of its first slice, first column of the second)
SLICE_GAPS = {'I': {1: (1, 4)}, 'P': {1: (1, 4), 2: (0, 2)}, 'B': {0: (2, 4), 1: (0, 3)}}


def _gap_slices(make_mb, mb_width, mb_height, gaps, qscale=8):
    """Slices of a picture whose rows in gaps continue in a second slice
    that leaves the columns between the two uncoded."""
    slices = []
    for y in range(mb_height):
        last, start = gaps.get(y, (mb_width - 1, mb_width))
        slices.append({'mb_y': y, 'qscale_code': qscale, 'mbs': [make_mb(x) for x in range(last + 1)]})
        if start < mb_width:
            slices.append({'mb_y': y, 'qscale_code': qscale,
                           'mbs': [make_mb(x) for x in range(start, mb_width)]})
    return slices


def case_slice_gap():
    """Channel 1 continues row 1 of a 5x3 I picture past a gap, which is
    a stream error, then opens a closed GOP whose P and B pictures
    continue rows past gaps; channels 0 and 2 send pictures around it."""
    content = Content(52)
    fp = [[3, 2], [15, 15]]
    fb = [[2, 3], [4, 1]]
    width, height = 5, 3
    kinds = ('fwd', 'bwd', 'bi')
    gapped = {'width': 16 * width, 'height': 16 * height, 'pictures': [
        picture('I', 0, intra_slices(content, width, height), gop={'closed': 1}),
        picture('P', 1, p_slices(content, width, height, fp, skip_every=2)),
        picture('I', 2, _gap_slices(content.intra_mb, width, height, SLICE_GAPS['I']), sequence_header=False),
        picture('I', 0, intra_slices(content, width, height), sequence_header=False, gop={'closed': 1}),
        picture('P', 2, _gap_slices(lambda x: content.inter_mb(x, 'fwd', fp), width, height, SLICE_GAPS['P'],
                                    qscale=10), sequence_header=False),
        picture('B', 1, _gap_slices(lambda x: content.inter_mb(x, kinds[x % 3], fb), width, height,
                                    SLICE_GAPS['B'], qscale=10), sequence_header=False),
    ]}
    units = write_units(gapped)
    other = {0: _two_pictures(49, 48, 32), 2: _two_pictures(50, 32, 32)}
    return [(1, units[0]), (1, units[1]), (0, other[0][0]), (1, units[2]), (2, other[2][0]),
            (0, other[0][1]), (1, units[3]), (2, other[2][1]), (1, units[4]), (1, units[5])]


def case_skip_in_i():
    """Channel 0 skips column 1 inside the slice of row 1 of a 4x2 I
    picture, sends an IDR picture, then starts row 1 of an I picture at
    column 1, and sends an IDR and a P picture; channel 2 sends pictures
    between them. Both damaged pictures are stream errors."""
    content = Content(53)
    fp = [[3, 2], [15, 15]]
    width, height = 4, 2
    skipped = intra_slices(content, width, height)
    del skipped[1]['mbs'][1]
    late_row = intra_slices(content, width, height)
    del late_row[1]['mbs'][0]
    idr = {'gop': {'closed': 1}, 'sequence_header': False}
    units = write_units({'width': 16 * width, 'height': 16 * height, 'pictures': [
        picture('I', 0, intra_slices(content, width, height), gop={'closed': 1}),
        picture('I', 1, skipped, sequence_header=False),
        picture('I', 0, intra_slices(content, width, height), **idr),
        picture('I', 1, late_row, sequence_header=False),
        picture('I', 0, intra_slices(content, width, height), **idr),
        picture('P', 1, p_slices(content, width, height, fp, skip_every=2), sequence_header=False),
    ]})
    other = _two_pictures(54, 32, 32)
    return [(0, units[0]), (0, units[1]), (2, other[0]), (0, units[2]), (0, units[3]), (0, units[4]),
            (2, other[1]), (0, units[5])]


def _long_skip_row(content, kind, f_code, mb_width):
    """Row 0 forward in every column with motion codes -3 to 3; row 1
    forward at column 0, skipped up to the intra macroblock at
    mb_width - 2, and forward at the last column."""
    rng = content.rng

    def forward(x):
        mb = content.inter_mb(x, 'fwd', f_code)
        for t in range(2):
            mb['motion_code'][0][0][t] = rng.randint(-3, 3)
        return mb

    top = [forward(x) for x in range(mb_width)]
    bottom = [forward(0), content.intra_mb(mb_width - 2, max_coefs=4), forward(mb_width - 1)]
    return picture(kind, {'P': 2, 'B': 1}[kind],
                   [{'mb_y': 0, 'qscale_code': 6, 'mbs': top}, {'mb_y': 1, 'qscale_code': 6, 'mbs': bottom}],
                   f_code=f_code, sequence_header=False)


SKIP_RUN_F_CODE = {'P': [[3, 2], [15, 15]], 'B': [[2, 3], [4, 1]]}


def skip_run_units(seed, kinds):
    content = Content(seed)
    width = 40
    pictures = [picture('I', 0, intra_slices(content, width, 2, max_coefs=2), gop={'closed': 1})]
    pictures += [_long_skip_row(content, kind, SKIP_RUN_F_CODE[kind], width) for kind in kinds]
    return [(0, au) for au in write_units({'width': 16 * width, 'height': 32, 'pictures': pictures})]


CASES.update({
    'dc_size11': case_dc_size11,
    'slice_restart_a': case_slice_restart_a,
    'slice_restart_b': case_slice_restart_b,
    'slice_gap': case_slice_gap,
    'skip_in_i': case_skip_in_i,
    'skip_run_p': lambda: skip_run_units(51, ('P',)),
    'skip_run_b': lambda: skip_run_units(47, ('P', 'B')),
})


def case_words(name):
    words = []
    for chan, data, *rest in CASES[name]():
        run = link_words(chan, data)
        # A run without its last word ends where the next tag begins
        if rest and not rest[0]:
            chan, _, keep, value = run[-1]
            run[-1] = (chan, 0, 0xF, value)
        words.extend(run)
    return words


def main(argv):
    if len(argv) < 2 or any(name not in CASES for name in argv[2:]):
        print('usage: python3 -m xcd_model.cases OUTDIR [CASE ...]')
        return 2
    outdir = argv[1]
    from . import tables, transcode
    if len(argv) == 2:
        tables.write_images(os.path.join(outdir, 'tables'))
    for name in argv[2:] or CASES:
        path = os.path.join(outdir, name)
        os.makedirs(path, exist_ok=True)
        words = case_words(name)
        if name == 'order_restart':
            check_order_restart(words)
        write_hex(os.path.join(path, 'input.hex'), words)
        expected = os.path.join(path, 'expected.hex')
        try:
            out = case_output(name, words)
        except transcode.ModelMissing as missing:
            if os.path.exists(expected):
                os.remove(expected)
            print('%-20s %5d words in, no expected output (%s)' % (name, len(words), missing))
            continue
        if name in CFG_UPDATES:
            check_cfg_update(name, words, out)
        write_hex(expected, out)
        print('%-20s %5d words in, %5d words out' % (name, len(words), len(out)))
    return 0


if __name__ == '__main__':
    sys.exit(main(sys.argv))
