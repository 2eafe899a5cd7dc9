# ==============================================================
# cases.py   Random slices and bin streams for the entropy tests
# ==============================================================

import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))

from xcd_model import entropy  # noqa: E402
from xcd_model.entropy import (SLICE_I, SLICE_P, SLICE_B, MBT_P_SKIP, MBT_P_L0,  # noqa: E402
                               MBT_B_L0, MBT_B_L1, MBT_B_BI, MBT_I_NXN)


def _sparse_level(rng, position, density):
    if rng.random() > density * (1.0 - position / 80.0):
        return 0
    magnitude = 1 if rng.random() < 0.6 else rng.choice([2, 3, 4, 7, 14, 15, 16, 40, 300, 2047])
    return -magnitude if rng.random() < 0.5 else magnitude


def random_residual(rng, density, dense=False):
    levels = [0] * 384
    for b8 in range(4):
        if dense or rng.random() < 0.7:
            for k in range(64):
                levels[64 * b8 + k] = _sparse_level(rng, k, density)
            if rng.random() < 0.1:
                levels[64 * b8 + 63] = rng.choice([1, -1, 5])
    for c in range(2):
        if dense or rng.random() < 0.6:
            for k in range(4):
                levels[256 + 4 * c + k] = _sparse_level(rng, 10 * k, 0.7)
    for index in range(8):
        if dense or rng.random() < 0.4:
            for k in range(15):
                levels[264 + 15 * index + k] = _sparse_level(rng, 4 * k, density)
    cbp_luma = 0
    for b8 in range(4):
        if any(levels[64 * b8:64 * b8 + 64]):
            cbp_luma |= 1 << b8
    cbf_dc = sum(1 << c for c in range(2) if any(levels[256 + 4 * c:260 + 4 * c]))
    cbf_ac = sum(1 << i for i in range(8) if any(levels[264 + 15 * i:279 + 15 * i]))
    cbp_chroma = 2 if cbf_ac else (1 if cbf_dc else 0)
    if cbp_chroma != 2:
        for i in range(8):
            for k in range(15):
                levels[264 + 15 * i + k] = 0
        cbf_ac = 0
    return {"levels": levels, "qp": rng.randrange(0, 52), "cbp_luma": cbp_luma,
            "cbp_chroma": cbp_chroma, "cbf_chroma_dc": cbf_dc, "cbf_chroma_ac": cbf_ac}


def random_mvd(rng):
    r = rng.random()
    if r < 0.3:
        return 0
    if r < 0.7:
        return rng.randrange(-8, 9)
    if r < 0.95:
        return rng.randrange(-200, 201)
    return rng.choice([-8192, 8191, 4000, -3000])


def random_slice(rng, slice_type, width, height, density=0.4, dense=False):
    """One picture: (slice, pic, mbhs, residuals)."""
    mbhs = []
    residuals = []
    count = width * height
    for address in range(count):
        if slice_type == SLICE_I:
            mb_type = MBT_I_NXN
        elif slice_type == SLICE_P:
            mb_type = rng.choice([MBT_P_SKIP, MBT_P_SKIP, MBT_P_L0, MBT_P_L0, MBT_I_NXN])
        else:
            mb_type = rng.choice([MBT_B_L0, MBT_B_L1, MBT_B_BI, MBT_I_NXN])
        if dense:
            mb_type = MBT_I_NXN if slice_type == SLICE_I else mb_type
        residual = 0
        if mb_type == MBT_I_NXN:
            residual = 1
        elif mb_type != MBT_P_SKIP:
            residual = 1 if (dense or rng.random() < 0.6) else 0
        mbh = {"mb_x": address % width, "mb_y": address // width, "mb_type": mb_type,
               "residual": residual, "pic_last": 1 if address == count - 1 else 0}
        for name in ("l0_x", "l0_y", "l1_x", "l1_y"):
            mbh["mvd_" + name] = random_mvd(rng) if mb_type not in (MBT_P_SKIP, MBT_I_NXN) else 0
            mbh["mvd_inc_" + name] = rng.randrange(0, 3)
        if mb_type == MBT_P_L0 or mb_type == MBT_B_L0:
            mbh["mvd_l1_x"] = mbh["mvd_l1_y"] = 0
        if mb_type == MBT_B_L1:
            mbh["mvd_l0_x"] = mbh["mvd_l0_y"] = 0
        mbhs.append(mbh)
        if residual:
            residuals.append(random_residual(rng, density, dense))
    slice_params = {"chan": 0, "slice_type": slice_type, "slice_qp": rng.randrange(0, 52),
                    "frame_num": 0, "poc_lsb": 0, "idr": 0, "sps_pps": 0}
    pic = {"mb_width": width, "mb_height": height}
    return slice_params, pic, mbhs, residuals


def random_bins(rng, count, contexts=None):
    """Free bin stream for the coder alone, with runs that stress it."""
    bins = []
    contexts = contexts or list(range(0, 460))
    k = 0
    while k < count:
        style = rng.random()
        if style < 0.25:
            ctx = rng.choice(contexts)
            run = rng.randrange(2, 12)
            for _ in range(run):
                bins.append((0, 1 if rng.random() < 0.8 else 0, ctx, 0))
        elif style < 0.35:
            for _ in range(rng.randrange(8, 64)):
                bins.append((1, 1, 0, 0))
        elif style < 0.4:
            pattern = rng.randrange(0, 2)
            for _ in range(rng.randrange(8, 200)):
                bins.append((1, pattern, 0, 0))
        elif style < 0.45:
            bins.append((2, 0, 276, 0))
        elif style < 0.75:
            ctx_a, ctx_b = rng.sample(contexts, 2)
            for _ in range(rng.randrange(2, 10)):
                bins.append((0, rng.randrange(2), rng.choice([ctx_a, ctx_b, ctx_a ^ 1]), 0))
        else:
            bins.append((0, rng.randrange(2), rng.choice(contexts), 0))
        k = len(bins)
    bins.append((2, 1, 276, 1))
    return bins


def check_model(seed):
    import decode
    rng = random.Random(seed)
    failures = 0
    for slice_type in (SLICE_I, SLICE_P, SLICE_B):
        width, height = rng.randrange(1, 6), rng.randrange(1, 4)
        slice_params, pic, mbhs, residuals = random_slice(rng, slice_type, width, height)
        data = entropy.encode_slice(slice_params, pic, mbhs, residuals)
        parser = decode.Parser(data, slice_params, entropy.slice_image(slice_params),
                               width, width * height)
        pending = iter(residuals)
        qp = slice_params["slice_qp"]
        for address, mbh in enumerate(mbhs):
            incs = [mbh["mvd_inc_l0_x"], mbh["mvd_inc_l0_y"],
                    mbh["mvd_inc_l1_x"], mbh["mvd_inc_l1_y"]]
            got = parser.macroblock(address, incs)
            res = next(pending) if mbh["residual"] else None
            if got["type"] != mbh["mb_type"]:
                failures += 1
                print("type mismatch", seed, slice_type, address, got["type"], mbh["mb_type"])
                break
            expected_mvd = []
            if mbh["mb_type"] in (MBT_P_L0, MBT_B_L0, MBT_B_BI):
                expected_mvd += [mbh["mvd_l0_x"], mbh["mvd_l0_y"]]
            if mbh["mb_type"] in (MBT_B_L1, MBT_B_BI):
                expected_mvd += [mbh["mvd_l1_x"], mbh["mvd_l1_y"]]
            if mbh["mb_type"] != MBT_P_SKIP and got["mvd"] != expected_mvd:
                failures += 1
                print("mvd mismatch", seed, address)
            if res is not None:
                if (got["cbp_luma"], got["cbp_chroma"]) != (res["cbp_luma"], res["cbp_chroma"]):
                    failures += 1
                    print("cbp mismatch", seed, address)
                elif got["cbp_luma"] or got["cbp_chroma"]:
                    qp = res["qp"]
                    if got["qp"] != qp or got["levels"] != res["levels"]:
                        failures += 1
                        print("residual mismatch", seed, address)
            end = parser.end_of_slice()
            if end != mbh["pic_last"]:
                failures += 1
                print("end_of_slice mismatch", seed, address)
    return failures


if __name__ == "__main__":
    sys.path.insert(0, os.path.dirname(__file__))
    total = 0
    for seed in range(int(sys.argv[1]) if len(sys.argv) > 1 else 50):
        total += check_model(seed)
    print("model round trip", "PASS" if total == 0 else "FAIL")
    sys.exit(1 if total else 0)
