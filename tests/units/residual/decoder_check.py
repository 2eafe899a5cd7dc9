# ==============================================================
# decoder_check.py   Model intra edges against a frame decoder
# ==============================================================

"""Decodes the model's levels with a frame-buffer reconstruction in the
manner of an H.264 decoder (full inverse transforms, Intra_8x8 DC with
reference filtering, chroma DC prediction, constrained intra prediction)
and compares its predictions and edge pixels with the model's."""

import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))
sys.path.insert(0, HERE)

from xcd_model.residual import ResidualCoder  # noqa: E402
from xcd_model import tables_residual as tr  # noqa: E402
import cases  # noqa: E402


def zigzag(n):
    order = sorted(((i, j) for i in range(n) for j in range(n)),
                   key=lambda p: (p[0] + p[1], p[0] if (p[0] + p[1]) % 2 else -p[0]))
    return [n * i + j for i, j in order]


def transform_1d(d):
    if len(d) == 4:
        e = [d[0] + d[2], d[0] - d[2], (d[1] >> 1) - d[3], d[1] + (d[3] >> 1)]
        return [e[0] + e[3], e[1] + e[2], e[1] - e[2], e[0] - e[3]]
    e0, e1 = d[0] + d[4], -d[3] + d[5] - d[7] - (d[7] >> 1)
    e2, e3 = d[0] - d[4], d[1] + d[7] - d[3] - (d[3] >> 1)
    e4, e5 = (d[2] >> 1) - d[6], -d[1] + d[7] + d[5] + (d[5] >> 1)
    e6, e7 = d[2] + (d[6] >> 1), d[3] + d[5] + d[1] + (d[1] >> 1)
    f0, f1 = e0 + e6, e1 + (e7 >> 2)
    f2, f3 = e2 + e4, e3 + (e5 >> 2)
    f4, f5 = e2 - e4, (e3 >> 2) - e5
    f6, f7 = e0 - e6, e7 - (e1 >> 2)
    return [f0 + f7, f2 + f5, f4 + f3, f6 + f1, f6 - f1, f4 - f3, f2 - f5, f0 - f7]


def residual_block(coefs, n):
    rows = [transform_1d(coefs[n * r:n * r + n]) for r in range(n)]
    cols = [transform_1d([rows[r][c] for r in range(n)]) for c in range(n)]
    return [[(cols[c][r] + 32) >> 6 for c in range(n)] for r in range(n)]


class Decoder:
    def __init__(self, width, height):
        self.w, self.h = width, height
        self.luma = [[None] * (16 * width) for _ in range(16 * height)]
        self.chroma = [[[None] * (8 * width) for _ in range(8 * height)] for _ in range(2)]
        self.intra = {}

    def mb_avail(self, x, y):
        return 0 <= x < self.w and 0 <= y < self.h and self.intra.get((x, y), False)

    def luma_sample(self, cx, cy, mx, my):
        """Neighbouring sample of macroblock (mx, my) at picture position (cx, cy)."""
        nx, ny = cx // 16, cy // 16
        if cx < 0 or cy < 0 or cx >= 16 * self.w:
            return None
        if (nx, ny) == (mx, my):
            return self.luma[cy][cx]
        if ny > my or (ny == my and nx > mx):
            return None
        return self.luma[cy][cx] if self.mb_avail(nx, ny) else None

    def intra8_pred(self, mx, my, b):
        x0, y0 = 16 * mx + 8 * (b & 1), 16 * my + 8 * (b >> 1)
        top = [self.luma_sample(x0 + i, y0 - 1, mx, my) for i in range(16)]
        if b == 3:
            top[8:] = [None] * 8
        left = [self.luma_sample(x0 - 1, y0 + i, mx, my) for i in range(8)]
        corner = self.luma_sample(x0 - 1, y0 - 1, mx, my)
        if top[7] is not None and top[8] is None:
            top[8:] = [top[7]] * 8
        ft = fl = None
        if top[0] is not None:
            ft = [0] * 8
            ft[0] = ((corner if corner is not None else top[0]) + 2 * top[0] + top[1] + 2) >> 2
            for i in range(1, 8):
                ft[i] = (top[i - 1] + 2 * top[i] + top[i + 1] + 2) >> 2
        if left[0] is not None:
            fl = [0] * 8
            fl[0] = ((corner if corner is not None else left[0]) + 2 * left[0] + left[1] + 2) >> 2
            for i in range(1, 7):
                fl[i] = (left[i - 1] + 2 * left[i] + left[i + 1] + 2) >> 2
            fl[7] = (left[6] + 3 * left[7] + 2) >> 2
        if ft and fl:
            return (sum(ft) + sum(fl) + 8) >> 4
        if fl:
            return (sum(fl) + 4) >> 3
        if ft:
            return (sum(ft) + 4) >> 3
        return 128

    def chroma_pred(self, comp, mx, my, blk):
        plane = self.chroma[comp]
        xo, yo = 4 * (blk & 1), 4 * (blk >> 1)
        top = [plane[8 * my - 1][8 * mx + xo + i] for i in range(4)] if self.mb_avail(mx, my - 1) else None
        left = [plane[8 * my + yo + i][8 * mx - 1] for i in range(4)] if self.mb_avail(mx - 1, my) else None
        if blk in (0, 3) and top and left:
            return (sum(top) + sum(left) + 4) >> 3
        if blk == 1:
            order = (top, left)
        else:
            order = (left, top)
        for side in order:
            if side:
                return (sum(side) + 2) >> 2
        return 128

    def decode(self, x, y, intra, res):
        self.intra[(x, y)] = bool(intra)
        if not intra:
            return None
        qp = res["qp"]
        levels = res["levels"]
        preds = []
        z8, z4 = zigzag(8), zigzag(4)
        for b in range(4):
            coefs = [0] * 64
            for i in range(64):
                coefs[z8[i]] = levels[64 * b + i]
            for pos in range(64):
                ls = 16 * tr.NA8[qp % 6][tr.class8(pos >> 3, pos & 7)]
                v = coefs[pos] * ls
                coefs[pos] = v << (qp // 6 - 6) if qp >= 36 else (v + (1 << (5 - qp // 6))) >> (6 - qp // 6)
            pred = self.intra8_pred(x, y, b)
            preds.append(pred)
            res_blk = residual_block(coefs, 8)
            for r in range(8):
                for c in range(8):
                    self.luma[16 * y + 8 * (b >> 1) + r][16 * x + 8 * (b & 1) + c] = \
                        min(255, max(0, pred + res_blk[r][c]))
        qpc = tr.qpc_of(qp)
        for comp in range(2):
            c = levels[256 + 4 * comp:260 + 4 * comp]
            f = [c[0] + c[1] + c[2] + c[3], c[0] - c[1] + c[2] - c[3],
                 c[0] + c[1] - c[2] - c[3], c[0] - c[1] - c[2] + c[3]]
            ls0 = 16 * tr.V4[qpc % 6][0]
            dcs = [((v * ls0) << (qpc // 6)) >> 5 for v in f]
            cp = [self.chroma_pred(comp, x, y, blk) for blk in range(4)]
            preds.extend(cp)
            for blk in range(4):
                coefs = [0] * 16
                coefs[0] = dcs[blk]
                for k in range(1, 16):
                    pos = z4[k]
                    ls = 16 * tr.V4[qpc % 6][tr.class4(pos >> 2, pos & 3)]
                    v = levels[264 + 60 * comp + 15 * blk + k - 1] * ls
                    coefs[pos] = v << (qpc // 6 - 4) if qpc >= 24 else (v + (1 << (3 - qpc // 6))) >> (4 - qpc // 6)
                res_blk = residual_block(coefs, 4)
                for r in range(4):
                    for cc in range(4):
                        self.chroma[comp][8 * y + 4 * (blk >> 1) + r][8 * x + 4 * (blk & 1) + cc] = \
                            min(255, max(0, cp[blk] + res_blk[r][cc]))
        return preds

    def edges(self, x, y):
        return {"bottom": [self.luma[16 * y + 15][16 * x + i] for i in range(16)],
                "right": [self.luma[16 * y + i][16 * x + 15] for i in range(16)],
                "chroma_bottom": [[self.chroma[k][8 * y + 7][8 * x + i] for i in range(8)] for k in range(2)],
                "chroma_right": [[self.chroma[k][8 * y + i][8 * x + 7] for i in range(8)] for k in range(2)]}


def check(name, seed, width, height, kind, qcodes, offset):
    rng = random.Random(seed)
    coder = ResidualCoder({"q_scale_type": 0, "mb_width": width}, {"qp_offset": offset})
    dec = Decoder(width, height)
    errors = 0
    intra_count = 0
    for info, conv in cases.picture(rng, width, height, kind, qcodes):
        res = coder.code_mb(info, conv)
        x, y = info["mb_x"], info["mb_y"]
        preds = dec.decode(x, y, info["intra"], res)
        if preds is None:
            continue
        intra_count += 1
        if preds != res["pred"]:
            print("%s: mb %d,%d predictions %s, model %s" % (name, x, y, preds, res["pred"]))
            errors += 1
        if dec.edges(x, y) != res["edges"]:
            print("%s: mb %d,%d edge pixels differ" % (name, x, y))
            errors += 1
    print("decoder %-8s %3d intra macroblocks, %s" % (name, intra_count, "ok" if errors == 0 else "%d errors" % errors))
    return errors == 0


def main():
    ok = True
    ok = check("intra", 11, 6, 4, "I", [2, 5, 9], 0) and ok
    ok = check("fine", 12, 5, 3, "I", [1], -12) and ok
    ok = check("coarse", 13, 5, 3, "I", [31], 31) and ok
    ok = check("mixed", 14, 7, 4, "P", [3, 12], 0) and ok
    ok = check("review", 15, 7, 4, "review", [6], 0) and ok
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
