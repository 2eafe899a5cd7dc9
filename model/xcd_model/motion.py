# ==============================================================
# motion.py   Vector remapper model
# ==============================================================

"""Remapper(pic).remap_picture(mbs) -> one mbh dict a macroblock address."""

PIC_I, PIC_P, PIC_B = 1, 2, 3

MBT_P_SKIP, MBT_P_L0, MBT_B_L0, MBT_B_L1, MBT_B_BI, MBT_I_NXN = range(6)

MV_BITS = 14
ABS_LIMIT = 33


def wrap(value, bits=MV_BITS):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# --------------------------------------------------------------
# MPEG-2 vector reconstruction
# --------------------------------------------------------------
def reconstruct(code, residual, f_code, prediction):
    r_size = f_code - 1
    f = 1 << r_size
    if f == 1 or code == 0:
        delta = code
    else:
        delta = ((abs(code) - 1) << r_size) + (residual & (f - 1)) + 1
        if code < 0:
            delta = -delta
    vector = prediction + delta
    if vector < -16 * f:
        vector += 32 * f
    elif vector > 16 * f - 1:
        vector -= 32 * f
    return vector


class VectorState:
    """PMV[r][s][t] in MPEG-2 half-pel units, vertical in frame lines."""

    def __init__(self):
        self.pmv = [[[0, 0], [0, 0]], [[0, 0], [0, 0]]]
        self.last_lists = (1, 0)

    def reset(self):
        self.pmv = [[[0, 0], [0, 0]], [[0, 0], [0, 0]]]

    def decode(self, pic, mb):
        """H.264 frame vectors (quarter-pel) of the lists that mb uses."""
        codes = mb['motion_code']
        residuals = mb['motion_residual']
        f_codes = ((pic['f_code_fwd_h'], pic['f_code_fwd_v']),
                   (pic['f_code_bwd_h'], pic['f_code_bwd_v']))
        kind = 2 if pic['frame_pred_frame_dct'] or mb['motion_type'] == 0 else mb['motion_type']
        field = kind in (1, 3)
        lists = (mb['motion_fwd'], mb['motion_bwd'])
        mv = [(0, 0), (0, 0)]
        for s in range(2):
            if not lists[s]:
                continue
            vec = [[0, 0], [0, 0]]
            for r in range(2 if kind == 1 else 1):
                for t in range(2):
                    i = 4 * r + 2 * s + t
                    vertical_field = field and t == 1
                    prediction = self.pmv[r][s][t] >> 1 if vertical_field else self.pmv[r][s][t]
                    v = reconstruct(codes[i], residuals[i], f_codes[s][t], prediction)
                    vec[r][t] = v
                    self.pmv[r][s][t] = wrap(v * 2 if vertical_field else v)
                    if kind != 1:
                        self.pmv[1][s][t] = self.pmv[0][s][t]
            if kind == 2:
                mv[s] = (wrap(2 * vec[0][0]), wrap(2 * vec[0][1]))
            elif kind == 1:
                sel_top = (mb['field_select'] >> s) & 1
                sel_bottom = (mb['field_select'] >> (2 + s)) & 1
                mv[s] = (wrap(vec[0][0] + vec[1][0]),
                         wrap(2 * (vec[0][1] + vec[1][1] + sel_top + sel_bottom - 1)))
            else:
                mv[s] = (wrap(2 * vec[0][0]), wrap(4 * vec[0][1]))
        return mv


# --------------------------------------------------------------
# H.264 neighbours
# --------------------------------------------------------------
class Neighbour:
    """Motion of a decoded macroblock as H.264 prediction sees it."""

    def __init__(self, intra=False, pskip=False, pred=(0, 0), mv=((0, 0), (0, 0)),
                 absmvd=((0, 0), (0, 0))):
        self.intra = intra
        self.pskip = pskip
        self.pred = pred
        self.mv = mv
        self.absmvd = absmvd

    def ref(self, lst):
        return 0 if self.pred[lst] else -1

    def vector(self, lst):
        return self.mv[lst] if self.pred[lst] else (0, 0)


def median(a, b, c):
    return max(min(a, b), min(max(a, b), c))


def predict(lst, left, above, right):
    """16x16 median prediction; a neighbour is None where unavailable."""
    nbs = [left, above, right]
    if above is None and right is None and left is not None:
        nbs = [left, left, left]
    refs = [n.ref(lst) if n is not None else -1 for n in nbs]
    vectors = [n.vector(lst) if n is not None else (0, 0) for n in nbs]
    match = [r == 0 for r in refs]
    if sum(match) == 1:
        return vectors[match.index(True)]
    return (median(vectors[0][0], vectors[1][0], vectors[2][0]),
            median(vectors[0][1], vectors[1][1], vectors[2][1]))


def skip_forced_zero(left, above):
    if left is None or above is None:
        return True
    for n in (left, above):
        if n.ref(0) == 0 and n.vector(0) == (0, 0):
            return True
    return False


def ctx_inc(total):
    if total < 3:
        return 0
    return 2 if total > 32 else 1


# --------------------------------------------------------------
# Remapper
# --------------------------------------------------------------
class Remapper:
    def __init__(self, pic):
        self.pic = pic
        self.width = pic['mb_width']
        self.height = pic['mb_height']
        self.coding = pic['coding_type']

    def mpeg2_motion(self, mbs):
        """(skipped, intra, lists, vectors) for every address."""
        total = self.width * self.height
        coded = {}
        for mb in mbs:
            coded[mb['mb_y'] * self.width + mb['mb_x']] = mb
        state = VectorState()
        out = []
        for addr in range(total):
            mb = coded.get(addr)
            if mb is None:
                if self.coding == PIC_B:
                    lists = state.last_lists
                    mv = [(wrap(2 * state.pmv[0][s][0]), wrap(2 * state.pmv[0][s][1])) if lists[s]
                          else (0, 0) for s in range(2)]
                    out.append((True, False, lists, mv))
                else:
                    state.reset()
                    out.append((True, False, (1, 0), [(0, 0), (0, 0)]))
                continue
            if mb['slice_first']:
                state.reset()
            if mb['intra'] or self.coding == PIC_I:
                # Concealment vectors update the predictors like a frame vector
                if self.pic.get('concealment_motion_vectors'):
                    state.decode(self.pic, dict(mb, motion_fwd=1, motion_bwd=0, motion_type=2))
                else:
                    state.reset()
                out.append((False, True, (0, 0), [(0, 0), (0, 0)]))
                continue
            if self.coding == PIC_P:
                if not mb['motion_fwd']:
                    state.reset()
                    out.append((False, False, (1, 0), [(0, 0), (0, 0)]))
                    continue
                mv = state.decode(self.pic, dict(mb, motion_bwd=0))
                out.append((False, False, (1, 0), mv))
                continue
            lists = (mb['motion_fwd'], mb['motion_bwd'])
            if not any(lists):
                lists = (1, 0)
                out.append((False, False, lists, [(0, 0), (0, 0)]))
                continue
            mv = state.decode(self.pic, mb)
            state.last_lists = lists
            out.append((False, False, lists, mv))
        return out

    def remap_picture(self, mbs):
        width = self.width
        motion = self.mpeg2_motion(mbs)
        info = {}
        result = []
        for addr, (skipped, intra, lists, mv) in enumerate(motion):
            x, y = addr % width, addr // width
            left = info.get((x - 1, y)) if x > 0 else None
            above = info.get((x, y - 1)) if y > 0 else None
            right = None
            if y > 0:
                right = info.get((x + 1, y - 1)) if x + 1 < width else None
                if right is None and x > 0:
                    right = info.get((x - 1, y - 1))
            mbh = {'mb_x': x, 'mb_y': y, 'residual': int(not skipped),
                   'pic_last': int(addr == len(motion) - 1)}
            mvd = [(0, 0), (0, 0)]
            incs = [(0, 0), (0, 0)]
            pskip = False
            if intra:
                mbh['mb_type'] = MBT_I_NXN
                info[(x, y)] = Neighbour(intra=True)
            else:
                mvp = [predict(s, left, above, right) for s in range(2)]
                if self.coding == PIC_P:
                    pskip = skipped and (skip_forced_zero(left, above) or mvp[0] == (0, 0))
                    mbh['mb_type'] = MBT_P_SKIP if pskip else MBT_P_L0
                else:
                    mbh['mb_type'] = {(1, 0): MBT_B_L0, (0, 1): MBT_B_L1, (1, 1): MBT_B_BI}[tuple(lists)]
                absmvd = [(0, 0), (0, 0)]
                if not pskip:
                    for s in range(2):
                        if not lists[s]:
                            continue
                        d = (wrap(mv[s][0] - mvp[s][0]), wrap(mv[s][1] - mvp[s][1]))
                        mvd[s] = d
                        absmvd[s] = (min(abs(d[0]), ABS_LIMIT), min(abs(d[1]), ABS_LIMIT))
                        inc = []
                        for c in range(2):
                            total = 0
                            for n in (left, above):
                                if n is not None and n.pred[s]:
                                    total += n.absmvd[s][c]
                            inc.append(ctx_inc(total))
                        incs[s] = tuple(inc)
                info[(x, y)] = Neighbour(pskip=pskip, pred=tuple(lists), mv=mv, absmvd=absmvd)
            mbh['mvd_l0_x'], mbh['mvd_l0_y'] = mvd[0]
            mbh['mvd_l1_x'], mbh['mvd_l1_y'] = mvd[1]
            mbh['mvd_inc_l0_x'], mbh['mvd_inc_l0_y'] = incs[0]
            mbh['mvd_inc_l1_x'], mbh['mvd_inc_l1_y'] = incs[1]
            result.append(mbh)
        return result
