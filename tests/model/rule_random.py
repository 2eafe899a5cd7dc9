#!/usr/bin/env python3
# ==============================================================
# rule_random.py   Block budget on random blocks at every QP
# ==============================================================

import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))
import range_check  # noqa: E402
from xcd_model import residual  # noqa: E402
from xcd_model import tables_residual as tables  # noqa: E402

LOW, HIGH = range_check.LOW, range_check.HIGH


# --------------------------------------------------------------
# Random levels
# --------------------------------------------------------------
def near_limit(rng, count, scale_of):
    """Levels whose bound lies near the limit: a random shape, scaled."""
    shape = [rng.choice((0, 0, 1, 2, 3, 5, 8)) * rng.choice((-1, 1)) for _ in range(count)]
    unit = sum(scale_of(p, abs(v)) for p, v in enumerate(shape)) or 1
    target = rng.uniform(0.8, 1.4) * 4 * residual.RULE_LIMIT
    factor = max(1, int(target / unit))
    return [min(residual.LEVEL_MAX, abs(v) * factor) * (1 if v >= 0 else -1) for v in shape]


def random_level(rng):
    """Mostly zero, some small, some large and some at the level's limit."""
    pick = rng.random()
    if pick < 0.45:
        return 0
    if pick < 0.75:
        magnitude = rng.randint(1, 40)
    elif pick < 0.95:
        magnitude = rng.randint(40, 4000)
    else:
        magnitude = rng.choice((residual.LEVEL_MAX, rng.randint(4000, residual.LEVEL_MAX)))
    return magnitude if rng.random() < 0.5 else -magnitude


# --------------------------------------------------------------
# One luma block and one chroma component
# --------------------------------------------------------------
def luma_values(coder, levels, qp, clamp):
    m, q6 = qp % 6, qp // 6
    lv = list(levels)
    if clamp:
        total = coder._clamp_luma_ac(lv, m, q6, {}, "luma")
        coder._clamp_luma_dc(lv, total, m, q6, {}, "luma")
    d = [range_check.scale8(lv[p], qp, p >> 3, p & 7) for p in range(64)]
    return range_check.block_values(d, 8)


def chroma_values(coder, blocks, dc_levels, qpc, clamp):
    mc, qc6 = qpc % 6, qpc // 6
    blocks = [list(b) for b in blocks]
    dc_levels = list(dc_levels)
    if clamp:
        sums = [coder._clamp_chroma_ac(blocks[blk], blk & 1, mc, qc6, {}, "chroma") for blk in range(4)]
        coder._clamp_chroma_dc(dc_levels, max(sums), mc, qc6, {}, "chroma DC")
    mixed = residual.hadamard2(dc_levels)
    factor = 16 * tables.V4[mc][0]
    values = list(mixed)
    for blk in range(4):
        d = [range_check.scale4(blocks[blk][p], qpc, p >> 2, p & 3) for p in range(16)]
        d[0] = ((mixed[blk] * factor) << qc6) >> 5
        values += range_check.block_values(d, 4)
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--blocks", type=int, default=100, help="blocks of each kind at each QP")
    parser.add_argument("--no-clamp", action="store_true", help="leave the budget out (self-test)")
    args = parser.parse_args()

    rng = random.Random(args.seed)
    coder = residual.ResidualCoder({"mb_width": 1}, {"range_rule": 1})
    clamp = not args.no_clamp
    checked = 0
    outside = 0
    peak = 0
    first = None
    for qp in range(52):
        qpc = coder.image[tables.QPC_BASE + qp] & 63
        weight8 = lambda p, v: (residual.WEIGHT8[(p >> 3) & 1][p & 1]
                                * range_check.scale8(v, qp, p >> 3, p & 7))
        weight4 = lambda p, v: 4 * range_check.scale4(v, qpc, p >> 2, p & 3)
        for index in range(args.blocks):
            if index % 2:
                luma = near_limit(rng, 64, weight8)
                blocks = [[0] + near_limit(rng, 15, lambda p, v: weight4(p + 1, v)) for _ in range(4)]
                dc_levels = near_limit(rng, 4, lambda p, v: weight4(0, v))
            else:
                luma = [random_level(rng) for _ in range(64)]
                blocks = [[0] + [random_level(rng) for _ in range(15)] for _ in range(4)]
                dc_levels = [random_level(rng) for _ in range(4)]
            for kind, values in (("luma", luma_values(coder, luma, qp, clamp)),
                                 ("chroma", chroma_values(coder, blocks, dc_levels, qpc, clamp))):
                checked += 1
                low, high = min(values), max(values)
                peak = max(peak, -low, high)
                if low < LOW or high > HIGH:
                    outside += 1
                    first = first or f"QP {qp} {kind} block {index}: {low} to {high}"
    verdict = "FAIL" if outside or not checked else "PASS"
    print(f"{verdict} {checked} random blocks at QP 0 to 51 (seed {args.seed}), largest magnitude {peak}, "
          f"{outside} outside {LOW} to {HIGH}")
    if first:
        print(f"     first: {first}")
    return 1 if verdict == "FAIL" else 0


if __name__ == "__main__":
    sys.exit(main())
