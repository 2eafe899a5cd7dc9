#!/usr/bin/env python3
# ==============================================================
# gen.py   Core control and NAL packer test pictures
# ==============================================================

import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), '..', '..', '..', 'model'))

from xcd_model import cases, control, nal  # noqa: E402

PIC_I, PIC_P, PIC_B = 1, 2, 3
LEVEL = 40


def pack(fields):
    value = 0
    for width, field in fields:
        value = (value << width) | (field & ((1 << width) - 1))
    return value


def pack_pic(p):
    return pack([(2, p['chan']), (2, p['coding_type']), (7, p['mb_width']), (7, p['mb_height']),
                 (16, 0x1111), (2, 0), (1, 1), (1, 0), (1, 0), (1, 0),
                 (10, p['temporal_reference']), (8, p['frame_num']), (1, p['idr']),
                 (1, p['sequence_start']), (1, 0)])


def pack_slice(s):
    return pack([(2, s['chan']), (2, s['slice_type']), (6, s['slice_qp']), (8, s['frame_num']),
                 (10, s['poc_lsb']), (1, s['idr']), (1, s['sps_pps'])])


def slice_bytes(rng, kind):
    if kind == 'zeros':
        # Runs of zeros followed by small values, the emulation prevention cases
        data = []
        for _ in range(rng.randint(4, 40)):
            data += [0] * rng.randint(1, 4) + [rng.randint(0, 4)]
        data.append(0x80)
        return bytes(data)
    length = rng.randint(1, 300)
    data = [rng.choice([0, 0, 0, 1, 2, 3, rng.randrange(256)]) for _ in range(length - 1)]
    return bytes(data + [rng.randint(1, 255)])


def stream(rng, count):
    """Pictures of three channels in GOPs of I, P and B pictures."""
    pictures = []
    state = [{'frame_num': 0, 'started': False, 'tr': 0, 'gop': 0} for _ in range(3)]
    pattern = [(PIC_I, 2), (PIC_B, 0), (PIC_B, 1), (PIC_P, 5), (PIC_B, 3), (PIC_B, 4), (PIC_P, 8),
               (PIC_B, 6), (PIC_B, 7)]
    chan = 0
    for n in range(count):
        if rng.random() < 0.3:
            chan = rng.randrange(3)
        st = state[chan]
        coding, tr = pattern[st['gop'] % len(pattern)]
        if st['gop'] and st['gop'] % len(pattern) == 0 and rng.random() < 0.5:
            st['gop'] = 0
        sequence_start = not st['started'] or (coding == PIC_I and rng.random() < 0.2)
        idr = coding == PIC_I and sequence_start
        if idr:
            frame_num = 0
            st['frame_num'] = 1
        else:
            frame_num = st['frame_num']
            if coding != PIC_B:
                st['frame_num'] = (st['frame_num'] + 1) & 0xFF
        st['started'] = True
        st['gop'] += 1
        pictures.append({'chan': chan, 'coding_type': coding, 'mb_width': rng.choice([1, 7, 45, 120]),
                         'mb_height': rng.choice([1, 5, 68]), 'temporal_reference': tr,
                         'frame_num': frame_num, 'idr': int(idr), 'sequence_start': int(sequence_start)})
        # Only an I picture may start a channel
        if not st['started']:
            pictures[-1]['coding_type'] = PIC_I
    return pictures


def main():
    directory = sys.argv[1]
    seed = int(sys.argv[2]) if len(sys.argv) > 2 else 1
    rng = random.Random(seed)
    pictures = stream(rng, 24)
    packer = nal.NalPacker(level_idc=LEVEL)
    states = [{} for _ in range(3)]
    pic_lines, slice_lines, data_lines, len_lines, word_lines = [], [], [], [], []
    for n, pic in enumerate(pictures):
        sl = control.slice_params(pic, states[pic['chan']])
        data = slice_bytes(rng, 'zeros' if n % 3 == 1 else 'random')
        out = packer.pack(pic, sl, data)
        pic_lines.append('%016x' % pack_pic(pic))
        slice_lines.append('%08x' % pack_slice(sl))
        len_lines.append('%08x' % len(data))
        data_lines += ['%02x' % b for b in data]
        for chan, last, keep, value in cases.link_words(pic['chan'], out):
            word_lines.append('%010x' % ((chan << 37) | (last << 36) | (keep << 32) | value))
    os.makedirs(directory, exist_ok=True)
    for name, lines in (('pics', pic_lines), ('slices', slice_lines), ('lengths', len_lines),
                        ('data', data_lines), ('words', word_lines)):
        with open(os.path.join(directory, name + '.hex'), 'w') as f:
            f.write('\n'.join(lines) + '\n')
    print('%d pictures, %d words' % (len(pictures), len(word_lines)))


if __name__ == '__main__':
    main()
