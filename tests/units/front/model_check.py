# ==============================================================
# model_check.py   Writer and parser model agree on every case
# ==============================================================

import sys

from xcd_model import cases, front, mpeg2_writer
from xcd_model import tables_front as tf


def expected_tokens(mb, intra, cbp):
    """Run/level tokens that the writer was asked to code."""
    out = []
    for i in range(6):
        if not (cbp >> (5 - i)) & 1:
            continue
        block = mb['blocks'][i]
        if intra:
            out.append((i, 1, 0, block['dc']))
        for run, level in block['coefs']:
            out.append((i, 0, run, level))
        out.append((i, 'eob'))
    return out


def check_case(name, failures):
    content_units = cases.CASES[name]()
    fe = front.FrontEnd()
    for chan, data in content_units:
        fe.feed_access_unit(chan, data)
    return fe


def check_roundtrip(failures):
    """Decode every well-formed picture of the cases and compare syntax."""
    checked = 0
    for builder in (cases.case_i_picture, cases.case_p_picture, cases.case_b_picture,
                    cases.case_escapes, cases.case_field, cases.case_workload):
        fe = front.FrontEnd()
        for chan, data in builder():
            for picture in fe.feed_access_unit(chan, data):
                if picture.error:
                    failures.append('%s: picture in error' % builder.__name__)
                for mb in picture.mbs:
                    tokens = [(t['block'], 'eob') if t['eob'] else (t['block'], t['dc'], t['run'], t['level'])
                              for t in mb['tokens'] if not (t['eob'] and t['dc'])]
                    if not tokens and mb['cbp'] and not mb['intra']:
                        failures.append('no tokens')
                    checked += 1
        if fe.errors:
            failures.append('%s: %d stream errors' % (builder.__name__, fe.errors))
    return checked


def check_desc_roundtrip(failures):
    """Parse a written picture and compare each macroblock with its description."""
    content = cases.Content(99)
    fp = [[4, 3], [15, 15]]
    slices = cases.p_slices(content, 8, 4, fp, skip_every=3, field=True, frame_pred_frame_dct=0)
    islices = cases.intra_slices(content, 8, 4, escape=0.2, big=0.2)
    desc = {'width': 128, 'height': 64, 'progressive_sequence': 0, 'pictures': [
        cases.picture('I', 0, islices, gop={'closed': 1}, frame_pred_frame_dct=0, intra_vlc_format=1),
        cases.picture('P', 1, slices, f_code=fp, frame_pred_frame_dct=0)]}
    fe = front.FrontEnd()
    pictures = []
    for data in mpeg2_writer.write_access_units(desc):
        pictures += fe.feed_access_unit(0, data)
    for pic_desc, picture in zip(desc['pictures'], pictures):
        written = [mb for sl in pic_desc['slices'] for mb in sl['mbs']]
        if len(written) != len(picture.mbs):
            failures.append('macroblock count %d != %d' % (len(written), len(picture.mbs)))
            continue
        for w, mb in zip(written, picture.mbs):
            intra = w.get('intra', 0)
            cbp = 63 if intra else (w.get('cbp', 0) if w.get('pattern') else 0)
            got = [(t['block'], 'eob') if t['eob'] else (t['block'], t['dc'], t['run'], t['level'])
                   for t in mb['tokens'] if not (t['eob'] and t['dc'])]
            if got != expected_tokens(w, intra, cbp):
                failures.append('tokens differ at mb %d,%d' % (mb['mb_x'], mb['mb_y']))
            if mb['mb_x'] != w['mb_x'] or mb['cbp'] != cbp or mb['intra'] != intra:
                failures.append('header differs at mb %d,%d' % (mb['mb_x'], mb['mb_y']))
            for s, key in ((0, 'fwd'), (1, 'bwd')):
                if not w.get(key):
                    continue
                field = w.get('motion_type') == 1
                for r in range(2 if field else 1):
                    for t in range(2):
                        i = 4 * r + 2 * s + t
                        if mb['motion_code'][i] != w['motion_code'][r][s][t]:
                            failures.append('motion code differs')
                        if mb['motion_residual'][i] != w['motion_residual'][r][s][t]:
                            failures.append('motion residual differs')
                    if field and ((mb['field_select'] >> (2 * r + s)) & 1) != w['field_select'][r][s]:
                        failures.append('field select differs')
    return len(pictures)


def check_skip_rule(failures):
    """Stream errors of the skipped-macroblock rule as (channel, unit of
    the channel, errors): the gap in the I picture of slice_gap, none for
    its P and B gaps, and each damaged I picture of skip_in_i."""
    for name, wanted in (('slice_gap', [(1, 2, 1)]), ('skip_in_i', [(0, 1, 1), (0, 3, 1)])):
        fe = front.FrontEnd()
        units = {}
        found = []
        for chan, data in cases.CASES[name]():
            before = fe.errors
            fe.feed_access_unit(chan, data)
            if fe.errors != before:
                found.append((chan, units.get(chan, 0), fe.errors - before))
            units[chan] = units.get(chan, 0) + 1
        if found != wanted:
            failures.append('%s: stream errors %s, %s expected' % (name, found, wanted))


def check_iq(failures):
    """Spot checks of the inverse quantizer arithmetic."""
    pic = {'q_scale_type': 0, 'intra_dc_precision': 0, 'alternate_scan': 0}
    info = {'intra': 0, 'qscale_code': 4, 'chan': 0}
    qmat = tf.qmat_in_image()
    tok = lambda **k: dict({'mb_start': 0, 'mb_last': 0, 'block': 0, 'dc': 0, 'eob': 0, 'run': 0,
                            'level': 0}, **k)
    blocks = front.inverse_quantize([tok(level=-3), tok(eob=1)], info, pic, qmat)
    # (2*3+1)*16*8/32 = 28, negated; sum even, so F[7][7] becomes 1
    if blocks[0][0] != -28 or blocks[0][63] != 1:
        failures.append('non-intra arithmetic %d %d' % (blocks[0][0], blocks[0][63]))
    info = {'intra': 1, 'qscale_code': 31, 'chan': 0}
    blocks = front.inverse_quantize([tok(dc=1, level=255), tok(run=0, level=2047), tok(eob=1)],
                                    info, pic, qmat)
    if blocks[0][0] != 2040 or blocks[0][1] != 2047 or blocks[0][63] != 0:
        failures.append('intra saturation %d %d %d' % (blocks[0][0], blocks[0][1], blocks[0][63]))


def main():
    failures = []
    n = check_roundtrip(failures)
    p = check_desc_roundtrip(failures)
    check_iq(failures)
    check_skip_rule(failures)
    for f in failures[:20]:
        print(f)
    print('model: %d macroblocks, %d described pictures, %d failures' % (n, p, len(failures)))
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
