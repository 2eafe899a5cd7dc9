# ==============================================================
# compare.py   Front-end records of the model against the RTL log
# ==============================================================

import sys

from xcd_model import cases, front
from xcd_model import tables_front as tf

PIC_FIELDS = ['chan', 'coding_type', 'mb_width', 'mb_height', 'f_code_fwd_h', 'f_code_fwd_v',
              'f_code_bwd_h', 'f_code_bwd_v', 'intra_dc_precision', 'frame_pred_frame_dct',
              'q_scale_type', 'intra_vlc_format', 'alternate_scan', 'temporal_reference',
              'frame_num', 'idr', 'gop_start', 'concealment_motion_vectors']

MB_FIELDS = ['mb_x', 'mb_y', 'slice_first', 'skip_run', 'intra', 'motion_fwd', 'motion_bwd',
             'pattern', 'motion_type', 'dct_type', 'qscale_code', 'cbp', 'field_select']


def write_tables(outdir):
    for name, image in (('vlc_mb', tf.vlc_mb_image()), ('vlc_coef0', tf.vlc_coef0_image()),
                        ('vlc_coef1', tf.vlc_coef1_image()), ('qmat_in', tf.qmat_in_image())):
        with open('%s/%s.hex' % (outdir, name), 'w') as f:
            f.write(''.join('%04x\n' % w for w in image))


def model_records(words):
    fe = front.FrontEnd()
    records = {'PIC': [], 'MB': [], 'ROW': [], 'EVENT': []}
    for chan, data, _ended in cases.words_to_runs(words):
        for picture in fe.feed_access_unit(chan, data):
            pic = picture.pic
            records['PIC'].append(' '.join(str(pic[k]) for k in PIC_FIELDS))
            for mb in picture.mbs:
                fields = [mb[k] for k in MB_FIELDS] + mb['motion_code'] + mb['motion_residual']
                records['MB'].append(' '.join(str(v) for v in fields))
                info = front.mbinfo(pic, mb)
                head = [info[k] for k in ('chan', 'mb_x', 'mb_y', 'intra', 'dct_type', 'cbp',
                                          'qscale_code', 'slice_first')]
                for block in range(6):
                    for row in range(8):
                        flags = (2 if block == 0 and row == 0 else 0) | (1 if block == 5 and row == 7 else 0)
                        values = mb['blocks'][block][8 * row:8 * row + 8]
                        records['ROW'].append(' '.join(str(v) for v in head + [block, row, flags] + values))
    records['EVENT'] = list(fe.events)
    return records


def rtl_records(path):
    records = {'PIC': [], 'MB': [], 'ROW': [], 'EVENT': []}
    stats = ''
    with open(path) as f:
        for line in f:
            line = line.strip()
            kind, _, rest = line.partition(' ')
            if kind in ('END', 'ERR'):
                records['EVENT'].append(kind)
            elif kind == 'STATS':
                stats = rest
            elif kind in records:
                records[kind].append(rest)
    return records, stats


def main(argv):
    if argv[1] == '--tables':
        write_tables(argv[2])
        return 0
    case_dir, log = argv[1], argv[2]
    words = cases.read_hex(case_dir + '/input.hex')
    expected = model_records(words)
    got, stats = rtl_records(log)
    failures = 0
    for kind in ('PIC', 'MB', 'ROW', 'EVENT'):
        e, g = expected[kind], got[kind]
        if e == g:
            continue
        failures += 1
        print('  %s: model %d, rtl %d records' % (kind, len(e), len(g)))
        for i, (a, b) in enumerate(zip(e, g)):
            if a != b:
                print('    first difference at %d\n      model %s\n      rtl   %s' % (i, a, b))
                break
    counts = ' '.join('%s %d' % (k, len(expected[k])) for k in ('PIC', 'MB', 'ROW'))
    print('  %s (%s)' % (counts, stats))
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main(sys.argv))
