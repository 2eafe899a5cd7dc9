# ==============================================================
# decode.py   Independent CABAC decoder for the entropy tests
# ==============================================================
"""Arithmetic decoder of clause 9.3.1.2 and 9.3.3.2 plus a parser of
the macroblock syntax this design writes. It returns the decoded
macroblocks so that a test can compare them with what was coded."""

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))

from xcd_model import tables_entropy as te  # noqa: E402
from xcd_model.entropy import init_states  # noqa: E402

SLICE_P, SLICE_B, SLICE_I = 0, 1, 2
P_SKIP, P_L0, B_L0, B_L1, B_BI, I_NXN = range(6)


class ArithmeticDecoder:
    def __init__(self, data, states):
        self.bits = []
        for byte in data:
            self.bits.extend((byte >> (7 - k)) & 1 for k in range(8))
        self.position = 0
        self.states = list(states)
        self.range = 510
        self.offset = self._read(9)

    def _read(self, count):
        value = 0
        for _ in range(count):
            bit = self.bits[self.position] if self.position < len(self.bits) else 0
            self.position += 1
            value = value << 1 | bit
        return value

    def _renorm(self):
        while self.range < 256:
            self.range <<= 1
            self.offset = self.offset << 1 | self._read(1)

    def decision(self, ctx):
        p, mps = self.states[ctx]
        lps = te.RANGE_LPS[p][(self.range >> 6) & 3]
        self.range -= lps
        if self.offset >= self.range:
            value = 1 - mps
            self.offset -= self.range
            self.range = lps
            if p == 0:
                mps = 1 - mps
            p = te.TRANS_LPS[p]
        else:
            value = mps
            p = min(p + 1, 62)
        self.states[ctx] = (p, mps)
        self._renorm()
        return value

    def bypass(self):
        self.offset = self.offset << 1 | self._read(1)
        if self.offset >= self.range:
            self.offset -= self.range
            return 1
        return 0

    def terminate(self):
        self.range -= 2
        if self.offset >= self.range:
            return 1
        self._renorm()
        return 0


class Parser:
    def __init__(self, data, slice_params, image, mb_width, mb_count):
        self.d = ArithmeticDecoder(data, init_states(image, slice_params["slice_qp"]))
        self.slice_type = slice_params["slice_type"]
        self.qp = slice_params["slice_qp"]
        self.mb_width = mb_width
        self.mb_count = mb_count
        self.info = {}
        self.prev_qpd = 0

    def _neighbour(self, address, dx, dy):
        x = address % self.mb_width + dx
        y = address // self.mb_width + dy
        if x < 0 or y < 0:
            return None
        return self.info.get(y * self.mb_width + x)

    def _unary_exp_golomb(self, ctx_of, cutoff, k):
        prefix = 0
        while prefix < cutoff and self.d.decision(ctx_of(prefix)):
            prefix += 1
        value = prefix
        if prefix == cutoff:
            while self.d.bypass():
                value += 1 << k
                k += 1
            suffix = 0
            for _ in range(k):
                suffix = suffix << 1 | self.d.bypass()
            value += suffix
        return value

    def _block(self, count, cat):
        coeffs = [0] * count
        significant = []
        k = 0
        while k < count - 1:
            if cat == 5:
                sig_ctx, last_ctx = 402 + te.SIG_8X8[k], 417 + te.LAST_8X8[k]
            elif cat == 3:
                sig_ctx, last_ctx = 149 + min(k, 2), 210 + min(k, 2)
            else:
                sig_ctx, last_ctx = 152 + k, 213 + k
            if self.d.decision(sig_ctx):
                significant.append(k)
                if self.d.decision(last_ctx):
                    break
            k += 1
        else:
            significant.append(count - 1)
        base = {5: 426, 3: 257, 4: 266}[cat]
        ones = 0
        greater = 0
        for position in reversed(significant):
            first = base + (0 if greater else min(4, 1 + ones))
            rest = base + 5 + min(4 - (cat == 3), greater)
            minus1 = self._unary_exp_golomb(lambda j: first if j == 0 else rest, 14, 0)
            sign = self.d.bypass()
            coeffs[position] = -(minus1 + 1) if sign else minus1 + 1
            if minus1:
                greater += 1
            else:
                ones += 1
        return coeffs

    def _mvd(self, base, inc0):
        increments = [inc0, 3, 4, 5, 6, 6, 6, 6, 6]
        magnitude = self._unary_exp_golomb(lambda j: base + increments[j], 9, 3)
        if magnitude and self.d.bypass():
            return -magnitude
        return magnitude

    def macroblock(self, address, mvd_incs):
        left = self._neighbour(address, -1, 0)
        above = self._neighbour(address, 0, -1)
        mb = {"address": address}

        # Skip flag and type
        if self.slice_type != SLICE_I:
            inc = sum(1 for n in (left, above) if n is not None and not n["skip"])
            base = 11 if self.slice_type == SLICE_P else 24
            if self.d.decision(base + inc):
                mb.update(type=P_SKIP, skip=1, t8x8=0, cbp_luma=0, cbp_chroma=0,
                          cbf_dc=0, cbf_ac=0)
                self.prev_qpd = 0
                self.info[address] = mb
                return mb
        mb["skip"] = 0
        if self.slice_type == SLICE_I:
            mb["type"] = I_NXN
            assert self.d.decision(3) == 0
        elif self.slice_type == SLICE_P:
            if self.d.decision(14):
                assert self.d.decision(17) == 0
                mb["type"] = I_NXN
            else:
                assert self.d.decision(15) == 0 and self.d.decision(16) == 0
                mb["type"] = P_L0
        else:
            inc = sum(1 for n in (left, above) if n is not None and not n["skip"])
            assert self.d.decision(27 + inc) == 1
            b1 = self.d.decision(30)
            b2 = self.d.decision(31 if b1 else 32)
            if not b1:
                mb["type"] = B_L1 if b2 else B_L0
            else:
                rest = [self.d.decision(32) for _ in range(3)]
                if not b2 and rest == [0, 0, 0]:
                    mb["type"] = B_BI
                else:
                    assert b2 == 1 and rest == [1, 0, 1]
                    assert self.d.decision(32) == 0
                    mb["type"] = I_NXN
        intra = mb["type"] == I_NXN
        t8x8_inc = sum(1 for n in (left, above) if n is not None and n["t8x8"])

        # Prediction
        mb["mvd"] = []
        if intra:
            assert self.d.decision(399 + t8x8_inc) == 1
            for _ in range(4):
                assert self.d.decision(68) == 1
            assert self.d.decision(64) == 0
        else:
            lists = {P_L0: [0], B_L0: [0], B_L1: [1], B_BI: [0, 1]}[mb["type"]]
            for lst in lists:
                mb["mvd"].append(self._mvd(40, mvd_incs[2 * lst]))
                mb["mvd"].append(self._mvd(47, mvd_incs[2 * lst + 1]))

        # Coded block pattern
        luma = 0
        for b8 in range(4):
            if b8 in (1, 3):
                a = 0 if (luma >> (b8 - 1)) & 1 else 1
            else:
                a = 0 if left is None or (left["cbp_luma"] >> (b8 + 1)) & 1 else 1
            if b8 in (2, 3):
                b = 0 if (luma >> (b8 - 2)) & 1 else 1
            else:
                b = 0 if above is None or (above["cbp_luma"] >> (b8 + 2)) & 1 else 1
            luma |= self.d.decision(73 + a + 2 * b) << b8
        a = 1 if left is not None and left["cbp_chroma"] else 0
        b = 1 if above is not None and above["cbp_chroma"] else 0
        chroma = 0
        if self.d.decision(77 + a + 2 * b):
            a = 1 if left is not None and left["cbp_chroma"] == 2 else 0
            b = 1 if above is not None and above["cbp_chroma"] == 2 else 0
            chroma = 2 if self.d.decision(81 + a + 2 * b) else 1
        mb["cbp_luma"] = luma
        mb["cbp_chroma"] = chroma
        mb["t8x8"] = 1 if intra or luma else 0
        if not intra and luma:
            assert self.d.decision(399 + t8x8_inc) == 1

        # Residual
        mb["levels"] = [0] * 384
        mb["cbf_dc"] = 0
        mb["cbf_ac"] = 0
        if luma or chroma:
            mapped = 0
            while self.d.decision(60 + (self.prev_qpd if mapped == 0 else min(mapped + 1, 3))):
                mapped += 1
            delta = (mapped + 1) // 2 if mapped & 1 else -(mapped // 2)
            self.qp = (self.qp + delta + 52) % 52
            self.prev_qpd = 1 if delta else 0
            mb["qp"] = self.qp
            for b8 in range(4):
                if (luma >> b8) & 1:
                    mb["levels"][64 * b8:64 * b8 + 64] = self._block(64, 5)
            if chroma:
                for c in range(2):
                    na = (left["cbf_dc"] >> c) & 1 if left else (1 if intra else 0)
                    nb = (above["cbf_dc"] >> c) & 1 if above else (1 if intra else 0)
                    if self.d.decision(97 + na + 2 * nb):
                        mb["cbf_dc"] |= 1 << c
                        mb["levels"][256 + 4 * c:260 + 4 * c] = self._block(4, 3)
            if chroma == 2:
                for c in range(2):
                    for blk in range(4):
                        index = 4 * c + blk
                        if blk & 1:
                            na = (mb["cbf_ac"] >> (index - 1)) & 1
                        else:
                            na = (left["cbf_ac"] >> (index + 1)) & 1 if left else (1 if intra else 0)
                        if blk & 2:
                            nb = (mb["cbf_ac"] >> (index - 2)) & 1
                        else:
                            nb = (above["cbf_ac"] >> (index + 2)) & 1 if above else (1 if intra else 0)
                        if self.d.decision(101 + na + 2 * nb):
                            mb["cbf_ac"] |= 1 << index
                            start = 264 + 15 * index
                            mb["levels"][start:start + 15] = self._block(15, 4)
        else:
            self.prev_qpd = 0
        self.info[address] = mb
        return mb

    def end_of_slice(self):
        return self.d.terminate()
