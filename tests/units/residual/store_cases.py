# ==============================================================
# store_cases.py   Intra edges through the real above-row store
# ==============================================================

import os
import random
import sys

from cases import ResidualCoder, converted_mb, encode_rows, write_inputs, simulate, compare

FLAT = 200


def flat_mb(value):
    """Coefficients of a macroblock of one flat value."""
    blocks = [[0] * 64 for _ in range(6)]
    for b in range(4):
        blocks[b][0] = 64 * value
    for b in (4, 5):
        for q in range(4):
            blocks[b][8 * 4 * (q >> 1) + 4 * (q & 1)] = 16 * value
    return blocks


def review_picture(rng, width):
    """Row 0 intra and flat, row 1 intra only at x = 1 mod 3, then a mix."""
    mbs = []
    for y in range(4):
        for x in range(width):
            if y == 0:
                kind = "intra"
            elif y == 1:
                kind = "intra" if x % 3 == 1 else "inter"
            else:
                kind = rng.choice(["intra", "intra", "inter", "skip"]) if x else "intra"
            mbs.append((x, y, kind))
    return mbs


def random_picture(rng, width, height):
    mbs = []
    for y in range(height):
        for x in range(width):
            roll = rng.random()
            kind = "skip" if x and roll < 0.3 else ("intra" if roll < 0.65 else "inter")
            mbs.append((x, y, kind))
    return mbs


CASES = [
    # name, seed, width, pictures, stall
    ("store", 11, 6, ["review", ("random", 4), "review"], 20),
    ("store_fast", 12, 5, [("random", 3), "review"], 0),
    ("store_narrow", 13, 1, [("random", 4), ("random", 3)], 30),
    ("store_wide", 14, 9, [("random", 3), "review"], 50),
]


def run(sim, build, case):
    name, seed, width, pictures, stall = case
    rng = random.Random(seed)
    rows, expected, mb_words, intra_seq = [], [], [], []
    for pic_index, kind in enumerate(pictures):
        layout = review_picture(rng, width) if kind == "review" else random_picture(rng, width, kind[1])
        coder = ResidualCoder({"q_scale_type": 0, "mb_width": width}, {"qp_offset": 0})
        left_intra = False
        for x, y, mb_kind in layout:
            intra = mb_kind == "intra"
            lists = 0 if intra else rng.choice([0, 1, 2, 3] if mb_kind == "skip" else [1, 2, 3])
            mb_words.append((lists << 15) | (int(intra) << 14) | (y << 7) | x)
            if mb_kind == "skip":
                left_intra = False
                continue
            info = {"intra": int(intra), "mb_x": x, "mb_y": y, "qscale_code": 2,
                    "chan": 0, "dct_type": 0, "cbp": 63, "slice_first": int(x == 0)}
            flat = kind == "review" and y == 0
            conv = flat_mb(FLAT) if flat else converted_mb(rng, intra, 10)
            expected.append(coder.code_mb(info, conv))
            rows += encode_rows(info, conv)
            if intra:
                intra_seq.append((coder, x, y, left_intra and x > 0))
            left_intra = intra
        if kind == "review":
            bottom = coder.edges[(1, 0)]["bottom"]
            if bottom != [FLAT] * 16:
                print("%s: flat row rebuilt as %s" % (name, bottom))
                return False
    work = write_inputs(build, name, rows)
    with open(os.path.join(work, "mbs.hex"), "w") as f:
        f.write("\n".join("%05x" % w for w in mb_words) + "\n")
    simulate(sim, work, rows, stall, seed, width, 0, 0, ["+mbs=%d" % len(mb_words)])
    ok = compare(name, work, expected)
    return check_accesses(name, work, width, intra_seq) and ok


def word_fields(edges):
    """The two words that the intra predictor keeps for a column."""
    p = edges["bottom"]
    filt = [(p[i - 1] + 2 * p[i] + p[i + 1] + 2) >> 2 for i in range(1, 15)]
    even = (sum(filt[0:7]) | (sum(filt[7:14]) << 11) | (p[0] << 22) | (p[1] << 30) |
            (p[7] << 38) | (p[14] << 46) | (p[15] << 54))
    odd = 0
    for k, comp in enumerate(edges["chroma_bottom"]):
        odd |= sum(comp[0:4]) << (20 * k)
        odd |= sum(comp[4:8]) << (20 * k + 10)
    return even, odd


def check_accesses(name, work, width, intra_seq):
    """Reads and writes of each intra macroblock, and the pixels it read."""
    groups = []
    with open(os.path.join(work, "above.txt")) as f:
        for line in f:
            part = line.split()
            if part[0] not in ("R", "W"):
                continue
            key = (int(part[1]), int(part[2]))
            if not groups or groups[-1][0] != key or len(groups[-1][2]) == 2:
                groups.append((key, [], []))
            groups[-1][1 if part[0] == "R" else 2].append((int(part[3]), int(part[4], 16)))
    errors = 0
    checked = 0
    if len(groups) != len(intra_seq):
        print("%s: %d intra macroblocks at the store, %d expected" % (name, len(groups), len(intra_seq)))
        errors += 1
    for (key, reads, writes), (coder, x, y, left_intra) in zip(groups, intra_seq):
        if key != (x, y):
            print("%s: store access for %s, expected %s" % (name, key, (x, y)))
            errors += 1
            break
        if [a for a, _ in writes] != [2 * x, 2 * x + 1]:
            print("%s: mb %s writes %s" % (name, key, [a for a, _ in writes]))
            errors += 1
        want = set()
        if y > 0:
            want = {2 * x, 2 * x + 1}
            if x + 1 < width:
                want.add(2 * x + 2)
            if x > 0 and not left_intra:
                want.add(2 * x - 2)
        if sorted(a for a, _ in reads) != sorted(want):
            print("%s: mb %s reads %s, expected %s" % (name, key, sorted(a for a, _ in reads), sorted(want)))
            errors += 1
        for addr, data in reads:
            col = addr >> 1
            above = coder.edges.get((col, y - 1))
            if above is None:
                continue
            even, odd = word_fields(above)
            if addr == 2 * x - 2:
                pairs = [("p15", data >> 54 & 0xFF, even >> 54 & 0xFF)]
            elif addr == 2 * x + 2:
                pairs = [("p0", data >> 22 & 0xFF, even >> 22 & 0xFF)]
            elif addr == 2 * x:
                pairs = [("word", data & ((1 << 62) - 1), even)]
            else:
                pairs = [("chroma", data & ((1 << 40) - 1), odd)]
            for field, got, exp in pairs:
                checked += 1
                if got != exp:
                    if errors < 10:
                        print("%s: mb %s read %d %s %x, decoder uses %x" % (name, key, addr, field, got, exp))
                    errors += 1
    print("%-8s %3d intra macroblocks, %d neighbour fields, %s" %
          (name, len(intra_seq), checked, "ok" if errors == 0 else "%d errors" % errors))
    return errors == 0


def main():
    sim, build = sys.argv[1], sys.argv[2]
    ok = True
    for case in CASES:
        ok = run(sim, build, case) and ok
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
