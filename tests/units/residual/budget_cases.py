# ==============================================================
# budget_cases.py   Residual unit cases with the block budget on
# ==============================================================

import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.join(HERE, "..", "..", "..")
sys.path.insert(0, os.path.join(ROOT, "model"))
sys.path.insert(0, os.path.join(ROOT, "tests", "units", "residual"))

from xcd_model import residual  # noqa: E402
from xcd_model import tables_residual as tr  # noqa: E402


class BudgetCoder(residual.ResidualCoder):
    """The model with the block budget on, as the patched RTL has it."""

    def __init__(self, pic, cfg):
        cfg = dict(cfg or {})
        cfg.setdefault("range_rule", 1)
        super().__init__(pic, cfg)
        if getattr(self, "range_rule", 0) != 1:
            raise SystemExit("the model has no block budget (cfg range_rule)")


# The release tests take the coder by name, so it is replaced before they
# are imported.
residual.ResidualCoder = BudgetCoder

import cases  # noqa: E402
import decoder_check  # noqa: E402
import store_cases  # noqa: E402


# --------------------------------------------------------------
# Levels back to converted coefficients
# --------------------------------------------------------------
def coef_for_level(level, factor, qbits, offset, q6):
    """Smallest converted magnitude that quantizes to the level, signed."""
    if level == 0:
        return 0
    mag = abs(level)
    need = (mag << (qbits + q6)) - (offset << q6)
    coef = max(1, -(-need // factor))
    while residual.quant(coef, factor, qbits, offset, q6, residual.AC_MAG_MAX) < mag:
        coef += 1
    if coef > residual.AC_MAG_MAX:
        return None
    return -coef if level < 0 else coef


def largest_level(factor, qbits, offset, q6):
    return residual.quant(residual.AC_MAG_MAX, factor, qbits, offset, q6, residual.AC_MAG_MAX)


def luma_cost(level, row, col, m, q6):
    factor = 16 * tr.NA8[m][tr.class8(row, col)]
    return residual.WEIGHT8[row & 1][col & 1] * residual.scaled8(abs(level), factor, q6)


def chroma_cost(level, row, col, mc, qc6):
    return 4 * residual.scaled4(abs(level), 16 * tr.V4[mc][tr.class4(row, col)], qc6)


def judge_groups(size, half=0):
    """A block's AC positions in the groups the lanes give them, in order."""
    groups = []
    for row in range(size):
        for group in residual.LANE_GROUPS:
            members = []
            for column in group:
                if size == 4 and column >> 2 != half:
                    continue
                col = column & (size - 1)
                if row or col:
                    members.append((row, col))
            if members:
                groups.append(members)
    return groups


def edge_levels(rng, size, half, cost_of, level_max, beyond):
    """Levels whose running cost meets the AC budget exactly at one group,
    after a shift of 0 to 15, or passes it by one unit of the cost of one
    of its levels, with levels after it. Costs are linear in the level here
    (luma QP 12 and above, chroma)."""
    groups = judge_groups(size, half)
    budget = residual.AC_BUDGET
    for _ in range(600):
        stop = rng.randrange(len(groups) // 3, len(groups) - 1)
        earlier = [pos for group in groups[:stop] for pos in group]
        row, col = rng.choice(groups[stop])
        unit = cost_of(1, row, col)
        share = rng.uniform(0.5, 0.98) * budget
        mags = {}
        total = 0
        for r, c in earlier:
            limit = min(int(share / len(earlier) / cost_of(1, r, c)), level_max(r, c))
            mags[(r, c)] = rng.randrange(limit + 1)
            total += cost_of(mags[(r, c)], r, c)
        room = budget - total

        # The other levels of the group add a little of their own
        others = {pos: rng.choice([0, 0, 1, 2, 5, 30]) for pos in groups[stop] if pos != (row, col)}
        extra = sum(cost_of(mag, r, c) for (r, c), mag in others.items())

        # One earlier level takes up the remainder modulo the unit
        for r, c in rng.sample(earlier, len(earlier)):
            step = cost_of(1, r, c)
            delta = next((d for d in range(unit) if (room - extra - d * step) % unit == 0), None)
            if delta is not None and mags[(r, c)] + delta <= level_max(r, c) and room - delta * step >= 2 * unit:
                mags[(r, c)] += delta
                room -= delta * step
                break
        level = None
        for shift in range(16):
            guess = max(1, -(-((room << shift) - extra) // unit))
            if (extra + guess * unit) >> shift == room and guess + 1 <= level_max(row, col):
                level = guess + (1 if beyond else 0)
                break
        if level is None or room <= 0 or cost_of(level, row, col) != level * unit:
            continue
        mags.update(others)
        levels = {pos: (mag if rng.random() < 0.5 else -mag) for pos, mag in mags.items()}
        levels[(row, col)] = level if rng.random() < 0.5 else -level
        for group in groups[stop + 1:]:
            for r, c in group:
                levels[(r, c)] = rng.choice([0, 1, -1, 3, 40, -200, 3000, -30000])
                levels[(r, c)] = max(-level_max(r, c), min(level_max(r, c), levels[(r, c)]))
        return levels
    return None


def edge_mb(rng, intra, qp, qpc):
    """Converted coefficients of a macroblock whose blocks meet the budget
    at its edge or one unit beyond it, and a DC that wants more room."""
    m, q6 = qp % 6, qp // 6
    mc, qc6 = qpc % 6, qpc // 6
    blocks = [[0] * 64 for _ in range(6)]
    spare = heavy_mb(rng, intra)
    for b in range(4):
        levels = edge_levels(rng, 8, 0, lambda lv, r, c: luma_cost(lv, r, c, m, q6),
                             lambda r, c: largest_level(tr.MF8[m][tr.class8(r, c)], 16, residual.ROUND8[intra], q6),
                             b & 1)
        if levels is None:
            blocks[b] = spare[b]
            continue
        for (row, col), level in levels.items():
            coef = coef_for_level(level, tr.MF8[m][tr.class8(row, col)], 16, residual.ROUND8[intra], q6)
            blocks[b][8 * row + col] = 0 if coef is None else coef
        blocks[b][0] = rng.choice([1, -1]) * rng.randrange(3000, 120000)
    for comp in range(2):
        for blk in range(4):
            levels = edge_levels(rng, 4, blk & 1, lambda lv, r, c: chroma_cost(lv, r, c, mc, qc6),
                                 lambda r, c: largest_level(tr.MF4[mc][tr.class4(r, c)], 15, residual.ROUND4[intra],
                                                            qc6),
                                 (blk >> 1) ^ comp)
            if levels is None:
                levels = {}
            for (row, col), level in levels.items():
                coef = coef_for_level(level, tr.MF4[mc][tr.class4(row, col)], 15, residual.ROUND4[intra], qc6)
                raster = 8 * (4 * (blk >> 1) + row) + 4 * (blk & 1) + col
                blocks[4 + comp][raster] = 0 if coef is None else coef
            blocks[4 + comp][8 * 4 * (blk >> 1) + 4 * (blk & 1)] = rng.choice([1, -1]) * rng.randrange(500, 60000)
    return blocks


def heavy_mb(rng, intra):
    """Blocks with a few large coefficients beside smooth ones."""
    blocks = cases.converted_mb(rng, intra, 10)
    for b in range(6):
        if rng.random() < 0.7:
            for _ in range(rng.randrange(2, 24)):
                pos = rng.randrange(64)
                blocks[b][pos] = rng.choice([1, -1]) * rng.choice([rng.randrange(500, 4000),
                                                                    rng.randrange(4000, 40000),
                                                                    rng.randrange(40000, 131072)])
    return blocks


def saturated_mb(rng, intra):
    """Every coefficient at full scale, so that every AC level is large."""
    top = residual.AC_MAG_MAX
    return [[rng.choice([top, -top]) for _ in range(64)] for _ in range(6)]


def chroma_dc_mb(rng, intra):
    """Smooth blocks whose chroma DC values are all large."""
    blocks = cases.converted_mb(rng, intra, 0)
    for comp in range(4, 6):
        for blk in range(4):
            raster = 8 * 4 * (blk >> 1) + 4 * (blk & 1)
            blocks[comp][raster] = rng.choice([1, -1]) * rng.randrange(60000, 131072)
    return blocks


def block0_mb(rng, intra):
    """Smooth blocks but for luma block 0, whose AC levels pass the budget."""
    blocks = cases.converted_mb(rng, intra, 0)
    for pos in range(1, 64):
        blocks[0][pos] = rng.choice([1, -1]) * rng.randrange(20000, 131072)
    return blocks


def budget_picture(rng, width, height, kind, qcodes, offset, fill="random"):
    mbs = []
    for y in range(height):
        for x in range(width):
            intra = kind == "I" or (kind == "mixed" and rng.random() < 0.5)
            code = rng.choice(qcodes)
            info = {"intra": int(intra), "mb_x": x, "mb_y": y, "qscale_code": code,
                    "chan": 0, "dct_type": 0, "cbp": 63, "slice_first": int(x == 0)}
            qp = min(max(tr.qp_base(0, code) + offset, 0), 51)
            roll = rng.random()
            if fill == "edge" and qp >= 12:
                conv = edge_mb(rng, intra, qp, tr.qpc_of(qp))
            elif fill == "saturated":
                conv = saturated_mb(rng, intra)
            elif fill == "chroma_dc":
                conv = chroma_dc_mb(rng, intra)
            elif fill == "block0":
                conv = block0_mb(rng, intra)
            elif fill == "random" and roll < 0.4 and qp >= 12:
                conv = edge_mb(rng, intra, qp, tr.qpc_of(qp))
            elif fill == "random" and roll < 0.8:
                conv = heavy_mb(rng, intra)
            else:
                conv = cases.converted_mb(rng, intra, 10)
            mbs.append((info, conv))
    return mbs


# --------------------------------------------------------------
# Cases of blocks that the budget changes
# --------------------------------------------------------------
BUDGET_CASES = [
    # name, seed, width, pictures (height, kind, codes, fill), qp_offset, stall
    ("b_intra", 21, 3, [(3, "I", [2, 4, 8], "random")], 0, 0),
    ("b_inter", 22, 3, [(3, "P", [3, 6, 12], "random")], 0, 20),
    ("b_mixed", 23, 4, [(3, "mixed", [2, 5, 9, 16], "random")], 0, 40),
    ("b_fine", 24, 3, [(2, "mixed", [1, 2], "random")], -10, 30),
    ("b_coarse", 25, 3, [(2, "mixed", [20, 31], "random")], 12, 30),
    ("b_stall", 26, 5, [(3, "mixed", [3, 7], "random")], 0, 60),
    ("b_edge", 27, 3, [(2, "mixed", [2, 4, 8, 12], "edge")], 0, 20),
    ("b_full", 28, 3, [(2, "mixed", [1, 6, 20, 31], "saturated")], 0, 10),
    ("b_cdc", 29, 3, [(2, "mixed", [2, 6, 12], "chroma_dc")], 0, 10),
    ("b_block0", 30, 4, [(3, "I", [2, 5, 9], "block0")], 0, 0),
    ("b_held", 31, 4, [(3, "I", [2, 5, 9], "block0")], 0, 40),
]


def run_budget_case(sim, build, case):
    name, seed, width, pics, offset, stall = case
    rng = random.Random(seed)
    rows = []
    expected = []
    changed = {}
    for height, kind, qcodes, fill in pics:
        coder = BudgetCoder({"q_scale_type": 0, "mb_width": width}, {"qp_offset": offset})
        for info, conv in budget_picture(rng, width, height, kind, qcodes, offset, fill):
            result = coder.code_mb(info, conv)
            for block, count in result.get("clamped", {}).items():
                changed[block] = changed.get(block, 0) + count
            expected.append(result)
            rows += cases.encode_rows(info, conv)
    work = cases.write_inputs(build, name, rows)
    cases.simulate(sim, work, rows, stall, seed, width, 0, offset)
    ok = cases.compare(name, work, expected)
    total = sum(changed.values())
    dc = sum(count for block, count in changed.items() if "DC" in block)
    print("%-8s %d levels changed by the budget, %d of them chroma DC" % (name, total, dc))
    if total == 0:
        print("%s: the budget changed no level, so the case tests nothing of it" % name)
        ok = False
    return ok


# Steady-state interval of intra pictures whose block 0 the budget changes
# in every macroblock, as cases.STEADY measures it
def steady_block0(sim, build, stall, check=True):
    cycles = []
    ok = True
    for height in (3, 9):
        rng = random.Random(41)
        rows = []
        expected = []
        coder = BudgetCoder({"q_scale_type": 0, "mb_width": 4}, {"qp_offset": 0})
        for info, conv in budget_picture(rng, 4, height, "I", [3, 6, 10], 0, "block0"):
            expected.append(coder.code_mb(info, conv))
            rows += cases.encode_rows(info, conv)
        work = cases.write_inputs(build, "steady_block0_%d_%d" % (stall, height), rows)
        cases.simulate(sim, work, rows, stall, 1, 4, 0, 0)
        with open(os.path.join(work, "out.txt")) as f:
            cycles.append(int(f.read().split("CYCLES")[1].split()[0]))
        if check:
            ok = cases.compare("block0_%d" % height, work, expected) and ok
    print("steady   intra pictures, block 0 changed, %2d percent backpressure: %.1f cycles a macroblock" %
          (stall, (cycles[1] - cycles[0]) / 24.0))
    return ok


# A reset while the lanes hold a macroblock that the budget changes, and
# a new picture after it whose first block the budget changes too
RESET_POINTS = (200, 290)


def reset_case(sim, build, reset_at):
    rng = random.Random(51)
    before = [cases.encode_rows(info, conv) for info, conv in budget_picture(rng, 4, 1, "I", [2, 5, 9], 0, "block0")]
    rows = [row for mb in before for row in mb]
    restart = len(rows)
    coder = BudgetCoder({"q_scale_type": 0, "mb_width": 4}, {"qp_offset": 0})
    expected = []
    changed = 0
    for info, conv in budget_picture(rng, 4, 2, "mixed", [2, 5, 9], 0, "block0"):
        result = coder.code_mb(info, conv)
        changed += sum(result["clamped"].values())
        expected.append(result)
        rows += cases.encode_rows(info, conv)
    name = "reset_%d" % reset_at
    work = cases.write_inputs(build, name, rows)
    cases.simulate(sim, work, rows, 20, 5, 4, 0, 0, ["+reset_at=%d" % reset_at, "+restart=%d" % restart])
    with open(os.path.join(work, "out.txt")) as f:
        lines = f.readlines()
    marks = [n for n, line in enumerate(lines) if line.startswith("RESET")]
    if not marks:
        print("%s: no reset in the run" % name)
        return False
    with open(os.path.join(work, "out.txt"), "w") as f:
        f.writelines(lines[marks[-1] + 1:])
    print("%-8s reset at cycle %s, %d macroblocks out before it, %d levels changed after it" %
          (name, lines[marks[-1]].split()[1], sum(line.startswith("MB") for line in lines[:marks[-1]]), changed))
    return cases.compare(name, work, expected) and changed > 0


def decoder_budget(name, seed, width, height, kind, qcodes, offset):
    rng = random.Random(seed)
    coder = BudgetCoder({"q_scale_type": 0, "mb_width": width}, {"qp_offset": offset})
    dec = decoder_check.Decoder(width, height)
    errors = 0
    intra_count = 0
    for info, conv in budget_picture(rng, width, height, kind, qcodes, offset):
        res = coder.code_mb(info, conv)
        preds = dec.decode(info["mb_x"], info["mb_y"], info["intra"], res)
        if preds is None:
            continue
        intra_count += 1
        if preds != res["pred"] or dec.edges(info["mb_x"], info["mb_y"]) != res["edges"]:
            print("%s: mb %d,%d differs from the decoder" % (name, info["mb_x"], info["mb_y"]))
            errors += 1
    print("decoder %-8s %3d intra macroblocks, %s" % (name, intra_count, "ok" if errors == 0 else "%d errors" % errors))
    return errors == 0


def main():
    what = sys.argv[1]
    if what == "decoder":
        ok = decoder_check.main() == 0
        ok = decoder_budget("b_intra", 31, 4, 3, "I", [2, 4, 8], 0) and ok
        ok = decoder_budget("b_mixed", 32, 4, 3, "mixed", [3, 9, 16], 0) and ok
        return 0 if ok else 1
    sim, build = sys.argv[2], sys.argv[3]
    only = sys.argv[4:] or None
    if what == "store":
        return run_store(sim, build)
    if what == "reset":
        ok = True
        for point in RESET_POINTS:
            ok = reset_case(sim, build, point) and ok
        return 0 if ok else 1
    if what == "cycles":
        for stall in (0, 20):
            steady_block0(sim, build, stall, check=False)
        return 0
    ok = True
    for case in cases.CASES:
        if not only or case[0] in only:
            ok = cases.run_case(sim, build, case) and ok
    for case in BUDGET_CASES:
        if not only or case[0] in only:
            ok = run_budget_case(sim, build, case) and ok
    if not only:
        for entry in cases.STEADY:
            ok = cases.steady_state(sim, build, entry) and ok
        for stall in (0, 20):
            ok = steady_block0(sim, build, stall) and ok
    return 0 if ok else 1


def run_store(sim, build):
    ok = True
    for case in store_cases.CASES:
        ok = store_cases.run(sim, build, case) and ok
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
