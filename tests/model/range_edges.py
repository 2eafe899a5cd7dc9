#!/usr/bin/env python3
# ==============================================================
# range_edges.py   Finds the levels of the range-edge test cases
# ==============================================================

import argparse
import itertools
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))
import range_check  # noqa: E402
from xcd_model import cases as model_cases  # noqa: E402

# Starting blocks: sign of the edge, DC of intra blocks, relative levels
# by scan index, the control level's index and the trimmed indices
SEARCHES = {
    "luma_intra": (1, 255, {1: 2, 2: 4, 3: 3, 4: 3, 5: 4}, 1, (9, 14, 20)),
    "luma_inter": (-1, None, {0: 2, 1: 3, 2: 3, 3: 2, 4: 2}, 0, (9, 14, 20)),
    "chroma_intra": (-1, 0, {1: 2, 2: 4, 3: 4, 4: 3}, 1, (9, 14, 20)),
    "chroma_inter": (1, None, {0: 2, 1: 4, 2: 4, 3: 3}, 0, (4, 12, 24)),
}
LEVEL_TOP = 1023
TRIM_SPAN = 3


def values(kind, levels, dc):
    words = []
    for data in model_cases.edge_units(kind, levels, dc):
        words.extend(model_cases.link_words(0, data))
    found = range_check.check_words(words)
    return found["lowest"], found["highest"]


def inside(low, high):
    return low >= range_check.LOW and high <= range_check.HIGH


def search(kind, verbose):
    sign, dc, relative, control, trims = SEARCHES[kind]
    target = range_check.HIGH if sign > 0 else range_check.LOW

    # Amplitude at which the control level crosses the range
    for amplitude in range(20, 400, 20):
        base = {index: sign * amplitude * weight for index, weight in relative.items()}
        base[control] = sign
        if not inside(*values(kind, base, dc)):
            print(f"{kind}: no amplitude below {amplitude} crosses the range")
            return None
        base[control] = sign * LEVEL_TOP
        if not inside(*values(kind, base, dc)):
            break
    else:
        print(f"{kind}: the range is not reached")
        return None

    # Trims, with the last control level inside the range for each
    for trim in itertools.product(range(-TRIM_SPAN, TRIM_SPAN + 1), repeat=len(trims)):
        levels = dict(base)
        for index, step in zip(trims, trim):
            levels[index] = levels.get(index, 0) + step
        good, bad = 1, LEVEL_TOP
        while bad - good > 1:
            middle = (good + bad) // 2
            levels[control] = sign * middle
            if inside(*values(kind, levels, dc)):
                good = middle
            else:
                bad = middle
        levels[control] = sign * good
        at_edge = values(kind, levels, dc)
        levels[control] = sign * (good + 1)
        beyond = values(kind, levels, dc)
        if verbose:
            print(f"{kind}: trims {trim} control {sign * good}: {at_edge}, beyond {beyond}")
        if target in at_edge and not inside(*beyond):
            levels[control] = sign * good
            return {"dc": dc, "control": control, "levels": levels, "edge": target, "beyond": beyond}
    print(f"{kind}: no trim reaches {target} exactly")
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kinds", nargs="*", default=list(SEARCHES))
    parser.add_argument("--verbose", action="store_true")
    args = parser.parse_args()
    status = 0
    for kind in args.kinds:
        found = search(kind, args.verbose)
        if found is None:
            status = 1
            continue
        levels = ", ".join(f"{index}: {level}" for index, level in sorted(found["levels"].items()) if level)
        dc = f"'dc': {found['dc']}, " if found["dc"] is not None else ""
        print(f"    '{kind}': {{{dc}'control': {found['control']}, 'edge': {found['edge']},\n"
              f"        'levels': {{{levels}}}}},  # beyond: {found['beyond'][0]} to {found['beyond'][1]}")
    return status


if __name__ == "__main__":
    sys.exit(main())
