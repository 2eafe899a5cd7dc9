#!/usr/bin/env python3
# ==============================================================
# gen.py   Remapper test pictures and expected headers
# ==============================================================

import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), '..', '..', '..', 'model'))

from xcd_model import motion  # noqa: E402

PIC_I, PIC_P, PIC_B = 1, 2, 3


# --------------------------------------------------------------
# Record packing, most significant field first
# --------------------------------------------------------------
def pack(fields):
    value = 0
    for width, field in fields:
        value = (value << width) | (field & ((1 << width) - 1))
    return value


def pack_pic(p):
    return pack([(2, p['chan']), (2, p['coding_type']), (7, p['mb_width']), (7, p['mb_height']),
                 (4, p['f_code_fwd_h']), (4, p['f_code_fwd_v']), (4, p['f_code_bwd_h']),
                 (4, p['f_code_bwd_v']), (2, 0), (1, p['frame_pred_frame_dct']), (1, 0), (1, 0),
                 (1, 0), (10, 0), (8, 0), (1, 0), (1, 0), (1, p.get('concealment_motion_vectors', 0))])


def pack_mb(m):
    fields = [(7, m['mb_x']), (7, m['mb_y']), (1, m['slice_first']), (7, m['skip_run']),
              (1, m['intra']), (1, m['motion_fwd']), (1, m['motion_bwd']), (1, m['pattern']),
              (2, m['motion_type']), (1, 0), (5, 1), (6, 0), (4, m['field_select'])]
    fields += [(5, m['motion_code'][i]) for i in range(7, -1, -1)]
    fields += [(8, m['motion_residual'][i]) for i in range(7, -1, -1)]
    fields += [(1, (m['motion_code'][i] >> 5) & 1) for i in range(7, -1, -1)]
    return pack(fields)


def pack_mbh(h):
    return pack([(7, h['mb_x']), (7, h['mb_y']), (3, h['mb_type']), (1, h['residual']),
                 (14, h['mvd_l0_x']), (14, h['mvd_l0_y']), (14, h['mvd_l1_x']), (14, h['mvd_l1_y']),
                 (2, h['mvd_inc_l0_x']), (2, h['mvd_inc_l0_y']), (2, h['mvd_inc_l1_x']),
                 (2, h['mvd_inc_l1_y']), (1, h['pic_last'])])


# --------------------------------------------------------------
# Pictures
# --------------------------------------------------------------
def new_pic(coding, width, height, rng, fpfd=None):
    return {'chan': 0, 'coding_type': coding, 'mb_width': width, 'mb_height': height,
            'f_code_fwd_h': rng.randint(1, 9), 'f_code_fwd_v': rng.randint(1, 5),
            'f_code_bwd_h': rng.randint(1, 9), 'f_code_bwd_v': rng.randint(1, 5),
            'frame_pred_frame_dct': rng.randint(0, 1) if fpfd is None else fpfd,
            'concealment_motion_vectors': int(rng.random() < 0.3) if fpfd is None else 0}


def new_mb(x, y, first, skip_run):
    return {'mb_x': x, 'mb_y': y, 'slice_first': int(first), 'skip_run': skip_run, 'intra': 0,
            'motion_fwd': 0, 'motion_bwd': 0, 'pattern': 1, 'motion_type': 2, 'field_select': 0,
            'motion_code': [0] * 8, 'motion_residual': [0] * 8}


def random_motion(mb, pic, rng):
    coding = pic['coding_type']
    f = [pic['f_code_fwd_h'], pic['f_code_fwd_v'], pic['f_code_bwd_h'], pic['f_code_bwd_v']]
    if coding == PIC_I or rng.random() < 0.12:
        mb['intra'] = 1
        if pic['concealment_motion_vectors']:
            for t in range(2):
                mb['motion_code'][t] = rng.randint(-16, 16)
                if mb['motion_code'][t] and f[t] > 1:
                    mb['motion_residual'][t] = rng.randrange(1 << (f[t] - 1))
        return
    if coding == PIC_P:
        mb['motion_fwd'] = int(rng.random() < 0.9)
    else:
        mb['motion_fwd'], mb['motion_bwd'] = rng.choice([(1, 0), (0, 1), (1, 1), (1, 1)])
    if not pic['frame_pred_frame_dct'] and (mb['motion_fwd'] or mb['motion_bwd']):
        mb['motion_type'] = rng.choice([1, 2, 2])
    field = mb['motion_type'] == 1
    for s in range(2):
        if not (mb['motion_fwd'], mb['motion_bwd'])[s]:
            continue
        for r in range(2 if field else 1):
            if field:
                mb['field_select'] |= rng.randint(0, 1) << (2 * r + s)
            for t in range(2):
                i = 4 * r + 2 * s + t
                code = rng.choice([0, 0, 1, -1, 2, -2]) if rng.random() < 0.7 else rng.randint(-16, 16)
                mb['motion_code'][i] = code
                if code and f[2 * s + t] > 1:
                    mb['motion_residual'][i] = rng.randrange(1 << (f[2 * s + t] - 1))


def random_picture(rng, coding, width, height, skip_rate):
    pic = new_pic(coding, width, height, rng)
    mbs = []
    for y in range(height):
        x = 0
        last = -1
        first = True
        while x < width:
            can_skip = not first and x < width - 1 and coding != PIC_I
            if can_skip and rng.random() < skip_rate:
                x += 1
                continue
            mb = new_mb(x, y, first or rng.random() < 0.05, x - last - 1 if not first else 0)
            random_motion(mb, pic, rng)
            if coding == PIC_B and mb['intra'] and x + 1 < width:
                pass
            mbs.append(mb)
            last = x
            first = False
            x += 1
    # A skipped B macroblock may not follow an intra one
    if coding == PIC_B:
        coded = {(m['mb_x'], m['mb_y']): m for m in mbs}
        for m in mbs:
            nxt = coded.get((m['mb_x'] + 1, m['mb_y']))
            if m['intra'] and m['mb_x'] + 1 < width and nxt is None:
                m['intra'] = 0
                m['motion_fwd'] = 1
                m['motion_type'] = 2
    return pic, mbs


# --------------------------------------------------------------
# Directed pictures
# --------------------------------------------------------------
def vector_mb(x, y, first, dx, dy):
    """Frame-predicted forward macroblock with a half-pel delta (dx, dy) at f_code 1."""
    mb = new_mb(x, y, first, 0)
    mb['motion_fwd'] = 1
    mb['motion_code'][0] = dx
    mb['motion_code'][1] = dy
    return mb


def case_skip_difference(width=8, height=3):
    """Neighbours all at (40,0) quarter-pel: the skip is P_L0_16x16 with mvd (-40,0)."""
    pic = new_pic(PIC_P, width, height, random.Random(0), fpfd=1)
    pic['f_code_fwd_h'] = 2
    pic['f_code_fwd_v'] = 1
    mbs = []
    # 20 half-pels at f_code 2 is motion_code 10 with residual 1
    for y, columns in ((0, range(width)), (1, [0, 1, 2] + list(range(4, width))), (2, range(width))):
        for x in columns:
            mb = vector_mb(x, y, x == 0, 0, 0)
            if x == 0 and y < 2:
                mb['motion_code'][0] = 10
                mb['motion_residual'][0] = 1
            mbs.append(mb)
    return pic, mbs


def case_intra_edges(width=8, height=3):
    """Intra row, then inter, intra, inter in the next row."""
    pic = new_pic(PIC_P, width, height, random.Random(1), fpfd=1)
    mbs = []
    for x in range(width):
        mb = new_mb(x, 0, x == 0, 0)
        mb['intra'] = 1
        mbs.append(mb)
    for x in range(width):
        if x % 2 == 0:
            mb = vector_mb(x, 1, x == 0, 3, -2)
        else:
            mb = new_mb(x, 1, False, 0)
            mb['intra'] = 1
        mbs.append(mb)
    for x in range(width):
        mb = new_mb(x, 2, x == 0, 0)
        mb['intra'] = int(x % 3 == 0)
        if not mb['intra']:
            mb['motion_fwd'] = 1
        mbs.append(mb)
    return pic, mbs


def case_skip_row(coding, width):
    """Row 1 skipped from x = 1 to width - 2; row 0 coded (P) or intra (B)."""
    rng = random.Random(2)
    pic = new_pic(coding, width, 2, rng, fpfd=1)
    mbs = []
    for x in range(width):
        mb = new_mb(x, 0, x == 0, 0)
        if coding == PIC_P:
            mb['motion_fwd'] = 1
        else:
            mb['intra'] = 1
        mbs.append(mb)
    first = new_mb(0, 1, True, 0)
    first['motion_fwd'] = 1
    if coding == PIC_B:
        first['motion_code'][0] = 3
    mbs.append(first)
    last = new_mb(width - 1, 1, False, width - 2)
    last['motion_fwd'] = 1
    mbs.append(last)
    return pic, mbs


# --------------------------------------------------------------
# Output
# --------------------------------------------------------------
def write(directory, pictures):
    pics, counts, mb_lines, exp_lines = [], [], [], []
    for pic, mbs in pictures:
        mbhs = motion.Remapper(pic).remap_picture(mbs)
        pics.append('%016x' % pack_pic(pic))
        counts.append('%08x' % ((len(mbs) << 16) | len(mbhs)))
        mb_lines += ['%039x' % pack_mb(m) for m in mbs]
        exp_lines += ['%021x' % pack_mbh(h) for h in mbhs]
    os.makedirs(directory, exist_ok=True)
    for name, lines in (('pics', pics), ('counts', counts), ('mbs', mb_lines), ('exp', exp_lines)):
        with open(os.path.join(directory, name + '.hex'), 'w') as f:
            f.write('\n'.join(lines) + '\n')
    return pictures


def main():
    directory, mode = sys.argv[1], sys.argv[2]
    seed = int(sys.argv[3]) if len(sys.argv) > 3 else 1
    rng = random.Random(seed)
    if mode == 'random':
        pictures = []
        for n in range(12):
            coding = [PIC_I, PIC_P, PIC_B][n % 3]
            width = rng.choice([3, 5, 9, 16, 22])
            pictures.append(random_picture(rng, coding, width, rng.randint(2, 5), rng.choice([0.2, 0.5, 0.8])))
    elif mode == 'skipdiff':
        pictures = [case_skip_difference()]
        mbhs = motion.Remapper(pictures[0][0]).remap_picture(pictures[0][1])
        skipped = mbhs[8 + 3]
        below = mbhs[16 + 3]
        assert skipped['mb_type'] == motion.MBT_P_L0 and skipped['residual'] == 0, skipped
        assert (skipped['mvd_l0_x'], skipped['mvd_l0_y']) == (-40, 0), skipped
        assert below['mvd_inc_l0_x'] >= 1, below
    elif mode == 'intraedge':
        pictures = [case_intra_edges(), case_intra_edges(width=12)]
    elif mode == 'skiprow_p':
        pictures = [case_skip_row(PIC_P, 120)]
    elif mode == 'skiprow_b':
        pictures = [case_skip_row(PIC_B, 120)]
    else:
        raise SystemExit('unknown mode ' + mode)
    write(directory, pictures)
    print('%d pictures' % len(pictures))


if __name__ == '__main__':
    main()
