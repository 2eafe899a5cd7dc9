# ==============================================================
# control.py   Slice parameters of the core control
# ==============================================================

"""slice_params(pic, channel_state) -> slice_t fields.

channel_state is a dict kept by the caller for each channel; it holds the
picture order base and is updated by every call. Only an IDR picture or the
first picture of the channel sets the base to 0; a change of the
configuration keeps it."""

PIC_I, PIC_P, PIC_B = 1, 2, 3

SLICE_P, SLICE_B, SLICE_I = 0, 1, 2

SLICE_QP = 26
POC_LSB_BITS = 10
TR_BITS = 10


def slice_params(pic, channel_state):
    coding = pic['coding_type']
    tr = pic['temporal_reference']
    idr = bool(pic['idr'])
    state = channel_state
    if idr or not state.get('started'):
        state['started'] = True
        state['base'] = 0
        state['top'] = tr
        state['last_ref_tr'] = tr
    elif pic.get('gop_start') or (coding != PIC_B and tr <= state['last_ref_tr']):
        # A GOP header opens a new GOP, and so does a reference picture that
        # goes back in temporal_reference in a stream without GOP headers
        state['base'] = (state['base'] + state['top'] + 1) & ((1 << TR_BITS) - 1)
        state['top'] = tr
    if coding != PIC_B:
        state['last_ref_tr'] = tr
    state['top'] = max(state['top'], tr)
    poc = (2 * (state['base'] + tr)) & ((1 << POC_LSB_BITS) - 1)
    slice_type = {PIC_P: SLICE_P, PIC_B: SLICE_B}.get(coding, SLICE_I)
    return {'chan': pic['chan'], 'slice_type': slice_type, 'slice_qp': SLICE_QP,
            'frame_num': pic['frame_num'] & 0xFF, 'poc_lsb': poc, 'idr': int(idr),
            'sps_pps': int(idr)}
