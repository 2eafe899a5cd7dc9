#!/usr/bin/env python3
# ==============================================================
# check_accuracy.py   Integer conversion against the float ideal
# ==============================================================

import random
import sys

from convert_ref import convert, error_bounds, ideal_mb, random_block

# Stated bounds (any input, in-range input) per set
STATED = {
    convert.SET_LUMA: (8.5, 4.5),
    convert.SET_CHROMA: (28.0, 7.0),
    convert.SET_FIELD_UPPER: (22.0, 8.0),
    convert.SET_FIELD_LOWER: (22.0, 8.0),
}


def main():
    failures = 0

    # Derived bounds
    for s, (any_bound, range_bound) in enumerate(error_bounds()):
        print("set %d: bound %.2f any input, %.2f in range" % (s, any_bound, range_bound))
        if any_bound > STATED[s][0] or range_bound > STATED[s][1]:
            print("FAIL derived bound of set %d above the stated one" % s)
            failures += 1

    rng = random.Random(11)
    cases = []
    for _ in range(120):
        kind = rng.choice(["intra", "inter"])
        cases.append(("range", [random_block(rng, kind) for _ in range(6)], rng.randint(0, 1)))
    for _ in range(40):
        kind = rng.choice(["dense", "sparse"])
        cases.append(("any", [random_block(rng, kind) for _ in range(6)], rng.randint(0, 1)))
    for sign in (1, -1):
        for dct_type in (0, 1):
            blocks = [[(2047 if sign > 0 else -2048) * (1 if (k // 8 + k) % 2 else -1) for k in range(64)]
                      for _ in range(6)]
            cases.append(("any", blocks, dct_type))

    worst = {"range": [0.0] * 4, "any": [0.0] * 4}
    exact = 0
    total = 0
    square = 0.0
    for kind, blocks, dct_type in cases:
        got = convert.convert_mb(blocks, dct_type)
        ideal = ideal_mb(blocks, dct_type)
        for b in range(6):
            s = convert.block_set(b, dct_type)
            limit = STATED[s][1 if kind == "range" else 0]
            for k in range(64):
                err = abs(got[b][k] - ideal[b][k])
                worst[kind][s] = max(worst[kind][s], err)
                if kind == "range":
                    total += 1
                    square += err * err
                    exact += got[b][k] == round(ideal[b][k])
                if err > limit:
                    failures += 1
                    if failures < 10:
                        print("FAIL block %d pos %d: %d against %.3f" % (b, k, got[b][k], ideal[b][k]))

    for kind in ("range", "any"):
        print("%-5s worst error per set: %s" % (kind, " ".join("%.2f" % w for w in worst[kind])))
    print("in range: %.1f%% rounded exactly, rms error %.3f" % (100.0 * exact / total, (square / total) ** 0.5))
    print("accuracy", "PASS" if failures == 0 else "FAIL")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
