# ==============================================================
# corrupt.py   Streams with flipped bits for the error paths
# ==============================================================

import os
import random
import sys

from xcd_model import cases


def corrupt(seed, outdir):
    rng = random.Random(seed)
    name = rng.choice(['b_picture', 'field', 'three_channels', 'escapes'])
    runs = []
    for chan, data in cases.CASES[name]():
        data = bytearray(data)
        first_slice = data.find(b'\x00\x00\x01\x01')
        if first_slice >= 0 and rng.random() < 0.7:
            for _ in range(rng.randint(1, 3)):
                pos = rng.randrange(first_slice + 4, len(data))
                data[pos] ^= 1 << rng.randrange(8)
        runs.append((chan, bytes(data)))
    words = []
    for chan, data in runs:
        words.extend(cases.link_words(chan, data))
    os.makedirs(outdir, exist_ok=True)
    cases.write_hex(os.path.join(outdir, 'input.hex'), words)
    return name


if __name__ == '__main__':
    print(corrupt(int(sys.argv[1]), sys.argv[2]))
