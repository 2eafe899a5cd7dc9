#!/usr/bin/env python3
# ==============================================================
# gen_vectors.py   Stimulus and expected rows for the testbench
# ==============================================================

import argparse
import random
from pathlib import Path

from convert_ref import convert, random_block


def structured(rng):
    mbs = []

    # DC only, extremes included
    for dct_type in (0, 1):
        for dc in (1, -1, 2047, -2048, 1000, -777):
            mbs.append(([[dc if k == 0 else 0 for k in range(64)] for _ in range(6)], dct_type))

    # Single AC coefficient at every position of every block
    for dct_type in (0, 1):
        for pos in range(0, 64, 6):
            blocks = []
            for b in range(6):
                blk = [0] * 64
                blk[(pos + 11 * b) % 64] = (2047, -2048, 513, -1, 64, -300)[b]
                blocks.append(blk)
            mbs.append((blocks, dct_type))

    # Full scale in sign patterns
    patterns = [
        lambda v, u: 2047,
        lambda v, u: -2048,
        lambda v, u: 2047 if (v + u) % 2 == 0 else -2048,
        lambda v, u: 2047 if v % 2 == 0 else -2048,
        lambda v, u: 2047 if u < 4 else -2048,
        lambda v, u: -2048 if (v ^ u) & 1 else 2047,
    ]
    for dct_type in (0, 1):
        for p in range(len(patterns)):
            blocks = []
            for b in range(6):
                f = patterns[(p + b) % len(patterns)]
                blocks.append([f(v, u) for v in range(8) for u in range(8)])
            mbs.append((blocks, dct_type))

    # Worst-case signs for each output of block 0
    for dct_type in (0, 1):
        for target in range(0, 64, 9):
            i, j = divmod(target, 8)
            blocks = [[0] * 64 for _ in range(6)]
            for b in range(6):
                s = convert.block_set(b, dct_type)
                chroma = 1 if s == convert.SET_CHROMA else 0
                top, bottom = convert.block_sources(b, dct_type)
                for half, src in enumerate((top, bottom)):
                    if src is None or any(blocks[src]):
                        continue
                    for v in range(8):
                        for u in range(8):
                            a = convert.COLUMN_COEF[s][i][v + 8 * half]
                            c = convert.ROW_COEF[chroma][j][u]
                            blocks[src][v * 8 + u] = 2047 if a * c >= 0 else -2048
            mbs.append((blocks, dct_type))
    return mbs


def randomized(rng, count):
    kinds = ["zero", "dense", "sparse", "intra", "inter"]
    mbs = []
    for _ in range(count):
        dct_type = rng.randint(0, 1)
        kind = rng.choice(kinds)
        blocks = [random_block(rng, rng.choice(kinds) if rng.random() < 0.3 else kind) for _ in range(6)]
        mbs.append((blocks, dct_type))
    return mbs


def steady(rng, count):
    mbs = []
    for n in range(count):
        dct_type = 1 if n >= count // 2 else 0
        mbs.append(([random_block(rng, "sparse") for _ in range(6)], dct_type))
    return mbs


def info_word(rng, dct_type):
    fields = [(2, rng.randrange(3)), (7, rng.randrange(120)), (7, rng.randrange(68)),
              (1, rng.randint(0, 1)), (1, dct_type), (6, rng.randrange(64)),
              (5, rng.randrange(1, 32)), (1, rng.randint(0, 1))]
    word = 0
    for width, value in fields:
        word = (word << width) | value
    return word


def write(path, mbs, rng):
    path.mkdir(parents=True, exist_ok=True)
    stim = []
    expect = []
    info = []
    for blocks, dct_type in mbs:
        info.append("%08x" % info_word(rng, dct_type))
        out = convert.convert_mb(blocks, dct_type)
        for b in range(6):
            for r in range(8):
                data = 0
                for j in range(8):
                    data |= (blocks[b][r * 8 + j] & 0xFFF) << (12 * j)
                first = int(b == 0 and r == 0)
                last = int(b == 5 and r == 7)
                stim.append("%026x" % ((first << 103) | (last << 102) | (b << 99) | (r << 96) | data))
                data = 0
                for j in range(8):
                    data |= (out[b][r * 8 + j] & 0x3FFFF) << (18 * j)
                expect.append("%038x" % ((first << 151) | (last << 150) | (b << 147) | (r << 144) | data))
    (path / "stim.hex").write_text("\n".join(stim) + "\n")
    (path / "expect.hex").write_text("\n".join(expect) + "\n")
    (path / "info.hex").write_text("\n".join(info) + "\n")
    return len(mbs)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("set", choices=["structured", "random", "steady"])
    parser.add_argument("out")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--count", type=int, default=40)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    if args.set == "structured":
        mbs = structured(rng)
    elif args.set == "random":
        mbs = randomized(rng, args.count)
    else:
        mbs = steady(rng, args.count)
    print(write(Path(args.out), mbs, rng))


if __name__ == "__main__":
    main()
