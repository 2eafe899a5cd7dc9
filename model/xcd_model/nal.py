# ==============================================================
# nal.py   Parameter sets, slice header and Annex B packing
# ==============================================================

"""NalPacker().pack(pic, slice, slice_data) -> Annex B bytes of one picture."""

SLICE_P, SLICE_B, SLICE_I = 0, 1, 2

PROFILE_HIGH = 100
LOG2_MAX_FRAME_NUM = 8
LOG2_MAX_POC_LSB = 10
NUM_REF_FRAMES = 2
START_CODE = b'\x00\x00\x00\x01'


class BitWriter:
    def __init__(self):
        self.bits = []

    def u(self, n, value):
        for i in range(n - 1, -1, -1):
            self.bits.append((value >> i) & 1)

    def ue(self, value):
        code = value + 1
        length = code.bit_length()
        self.u(length - 1, 0)
        self.u(length, code)

    def se(self, value):
        self.ue(2 * value - 1 if value > 0 else -2 * value)

    def trailing(self):
        self.bits.append(1)
        self.align(0)

    def align(self, bit):
        while len(self.bits) % 8:
            self.bits.append(bit)

    def data(self):
        out = bytearray()
        for i in range(0, len(self.bits), 8):
            value = 0
            for b in self.bits[i:i + 8]:
                value = (value << 1) | b
            out.append(value)
        return bytes(out)


def emulation_prevention(payload):
    out = bytearray()
    zeros = 0
    for b in payload:
        if zeros >= 2 and b <= 3:
            out.append(3)
            zeros = 0
        out.append(b)
        zeros = zeros + 1 if b == 0 else 0
    return bytes(out)


def nal_unit(header, payload):
    return START_CODE + bytes([header]) + emulation_prevention(payload)


def sps(pic, level_idc):
    w = BitWriter()
    w.u(8, PROFILE_HIGH)
    w.u(8, 0)
    w.u(8, level_idc)
    w.ue(0)
    w.ue(1)
    w.ue(0)
    w.ue(0)
    w.u(1, 0)
    w.u(1, 0)
    w.ue(LOG2_MAX_FRAME_NUM - 4)
    w.ue(0)
    w.ue(LOG2_MAX_POC_LSB - 4)
    w.ue(NUM_REF_FRAMES)
    w.u(1, 0)
    w.ue(pic['mb_width'] - 1)
    w.ue(pic['mb_height'] - 1)
    w.u(1, 1)
    w.u(1, 1)
    w.u(1, 0)
    w.u(1, 0)
    w.trailing()
    return w.data()


def pps():
    w = BitWriter()
    w.ue(0)
    w.ue(0)
    w.u(1, 1)
    w.u(1, 0)
    w.ue(0)
    w.ue(0)
    w.ue(0)
    w.u(1, 0)
    w.u(2, 0)
    w.se(0)
    w.se(0)
    w.se(0)
    w.u(1, 1)
    w.u(1, 1)
    w.u(1, 0)
    w.u(1, 1)
    w.u(1, 0)
    w.se(0)
    w.trailing()
    return w.data()


def slice_header(sl, idr_pic_id):
    slice_type = sl['slice_type']
    reference = slice_type != SLICE_B
    w = BitWriter()
    w.ue(0)
    w.ue(slice_type)
    w.ue(0)
    w.u(LOG2_MAX_FRAME_NUM, sl['frame_num'])
    if sl['idr']:
        w.ue(idr_pic_id)
    w.u(LOG2_MAX_POC_LSB, sl['poc_lsb'])
    if slice_type == SLICE_B:
        w.u(1, 1)
    if slice_type != SLICE_I:
        w.u(1, 0)
        w.u(1, 0)
    if slice_type == SLICE_B:
        w.u(1, 0)
    if reference:
        if sl['idr']:
            w.u(1, 0)
            w.u(1, 0)
        else:
            w.u(1, 0)
    if slice_type != SLICE_I:
        w.ue(0)
    w.se(sl['slice_qp'] - 26)
    w.ue(1)
    w.align(1)
    return w.data()


def nal_header(sl):
    if sl['idr']:
        return 0x65
    return 0x01 if sl['slice_type'] == SLICE_B else 0x61


class NalPacker:
    def __init__(self, level_idc=40):
        self.level_idc = level_idc
        self.idr_pic_id = [0, 0, 0, 0]

    def pack(self, pic, sl, slice_data):
        out = bytearray()
        chan = sl['chan']
        if sl['sps_pps']:
            out += nal_unit(0x67, sps(pic, self.level_idc))
            out += nal_unit(0x68, pps())
        idr_pic_id = 0
        if sl['idr']:
            idr_pic_id = self.idr_pic_id[chan]
            self.idr_pic_id[chan] ^= 1
        out += nal_unit(nal_header(sl), slice_header(sl, idr_pic_id) + bytes(slice_data))
        return bytes(out)
