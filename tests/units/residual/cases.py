# ==============================================================
# cases.py   Residual unit test pictures and the RTL comparison
# ==============================================================

import os
import random
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))

from xcd_model.residual import ResidualCoder  # noqa: E402
from xcd_model.tables_residual import qmat_out_image  # noqa: E402

C8 = [[8, 8, 8, 8, 8, 8, 8, 8],
      [12, 10, 6, 3, -3, -6, -10, -12],
      [8, 4, -4, -8, -8, -4, 4, 8],
      [10, -3, -12, -6, 6, 12, 3, -10],
      [8, -8, -8, 8, 8, -8, -8, 8],
      [6, -12, 3, 10, -10, -3, 12, -6],
      [4, -8, 8, -4, -4, 8, -8, 4],
      [3, -6, 10, -12, 12, -10, 6, -3]]
C4 = [[1, 1, 1, 1], [2, 1, -1, -2], [1, -1, -1, 1], [1, -2, 2, -1]]


def forward(block, matrix, scale):
    n = len(matrix)
    tmp = [[sum(matrix[i][k] * block[k][j] for k in range(n)) for j in range(n)] for i in range(n)]
    return [[(sum(tmp[i][k] * matrix[j][k] for k in range(n)) + scale // 2) // scale
             for j in range(n)] for i in range(n)]


def smooth_block(rng, size, base, spread):
    gx, gy = rng.uniform(-spread, spread), rng.uniform(-spread, spread)
    return [[max(0, min(255, int(base + gx * j + gy * i + rng.gauss(0, spread))))
             for j in range(size)] for i in range(size)]


def converted_mb(rng, intra, zero_pct):
    """H.264 transform coefficients of a synthetic macroblock."""
    blocks = []
    for b in range(6):
        if rng.randrange(100) < zero_pct:
            blocks.append([0] * 64)
            continue
        if b < 4:
            pix = smooth_block(rng, 8, rng.randrange(20, 235), rng.uniform(0.5, 12))
            if not intra:
                pix = [[p - 128 for p in row] for row in pix]
            coef = forward(pix, C8, 64)
            blocks.append([coef[i][j] for i in range(8) for j in range(8)])
        else:
            out = [0] * 64
            for q in range(4):
                pix = smooth_block(rng, 4, rng.randrange(40, 215), rng.uniform(0.5, 8))
                if not intra:
                    pix = [[p - 128 for p in row] for row in pix]
                coef = forward(pix, C4, 1)
                for i in range(4):
                    for j in range(4):
                        out[8 * (4 * (q >> 1) + i) + 4 * (q & 1) + j] = coef[i][j]
            blocks.append(out)
    return blocks


def extreme_mb(rng):
    blocks = []
    for b in range(6):
        blocks.append([rng.choice([-131072, 131071, -70000, 90000, 0, 1, -1]) for _ in range(64)])
    return blocks


def picture(rng, width, height, kind, qcodes, zero_pct=10):
    """List of (mbinfo, converted) in coded order; skipped addresses left out."""
    mbs = []
    for y in range(height):
        for x in range(width):
            if kind == "I":
                intra, coded = True, True
            elif kind == "review":
                intra = (y == 0) or (x % 3 == 1)
                coded = True
            elif kind == "extreme":
                intra, coded = rng.random() < 0.5, True
            else:
                coded = x == 0 or rng.random() < 0.7
                intra = rng.random() < 0.4
            if not coded:
                continue
            info = {"intra": int(intra), "mb_x": x, "mb_y": y, "qscale_code": rng.choice(qcodes),
                    "chan": 0, "dct_type": 0, "cbp": 63, "slice_first": int(x == 0)}
            conv = extreme_mb(rng) if kind == "extreme" else converted_mb(rng, intra, zero_pct)
            mbs.append((info, conv))
    return mbs


CASES = [
    # name, seed, width, pictures, q_scale_type, qp_offset, stall
    ("intra", 1, 4, [(3, "I", [3, 6, 10])], 0, 0, 0),
    ("mixed", 2, 5, [(3, "P", [2, 8, 20])], 1, 0, 30),
    ("review", 3, 6, [(3, "review", [4])], 0, 0, 20),
    ("qp_low", 4, 3, [(2, "I", [1]), (2, "P", [1])], 0, -32, 25),
    ("qp_high", 5, 3, [(2, "I", [31]), (2, "P", [31])], 1, 31, 25),
    ("extreme", 6, 2, [(2, "extreme", [1, 31])], 0, 0, 10),
    ("zeros", 7, 3, [(2, "I", [5]), (1, "P", [5])], 0, 4, 40),
    ("stress", 8, 7, [(3, "P", [2, 9]), (2, "I", [3])], 0, 2, 60),
]


def run_case(sim, build, case):
    name, seed, width, pics, qst, offset, stall = case
    rng = random.Random(seed)
    rows = []
    expected = []
    for height, kind, qcodes in pics:
        pic = {"q_scale_type": qst, "mb_width": width}
        coder = ResidualCoder(pic, {"qp_offset": offset})
        for info, conv in picture(rng, width, height, kind, qcodes, 30 if name == "zeros" else 10):
            if name == "zeros" and rng.random() < 0.5:
                conv = [[0] * 64 for _ in range(6)]
            expected.append(coder.code_mb(info, conv))
            rows += encode_rows(info, conv)
    work = write_inputs(build, name, rows)
    simulate(sim, work, rows, stall, seed, width, qst, offset)
    return compare(name, work, expected)


def encode_rows(info, conv):
    rows = []
    for b in range(6):
        for r in range(8):
            word = 0
            for c in range(8):
                word |= (conv[b][8 * r + c] & 0x3FFFF) << (18 * c)
            word |= r << 144
            word |= b << 147
            word |= int(b == 5 and r == 7) << 150
            word |= int(b == 0 and r == 0) << 151
            word |= info["intra"] << 160
            word |= info["mb_x"] << 161
            word |= info["mb_y"] << 168
            word |= info["qscale_code"] << 175
            rows.append(word)
    return rows


def write_inputs(build, name, rows):
    work = os.path.join(build, name)
    os.makedirs(work, exist_ok=True)
    with open(os.path.join(work, "rows.hex"), "w") as f:
        f.write("\n".join("%048x" % w for w in rows) + "\n")
    with open(os.path.join(work, "table.hex"), "w") as f:
        f.write("\n".join("%08x" % w for w in qmat_out_image()) + "\n")
    return work


def simulate(sim, work, rows, stall, seed, width, qst, offset, extra=()):
    subprocess.run([sim, "+rows=%d" % len(rows), "+stall=%d" % stall, "+seed=%d" % seed,
                    "+width=%d" % width, "+qst=%d" % qst, "+offset=%d" % (offset & 63)] + list(extra),
                   cwd=work, check=True, stdout=subprocess.DEVNULL)


def compare(name, work, expected):
    got = []
    cycles = 0
    with open(os.path.join(work, "out.txt")) as f:
        for line in f:
            part = line.split()
            if part[0] == "MB":
                got.append({"slot": int(part[1]), "qp": int(part[2]), "cbp_luma": int(part[3]),
                            "cbp_chroma": int(part[4]), "cbf_chroma_dc": int(part[5]),
                            "cbf_chroma_ac": int(part[6]), "words": {}})
            elif part[0] == "W":
                got[-1]["words"][int(part[1])] = int(part[2], 16)
            elif part[0] == "CYCLES":
                cycles = int(part[1])
    errors = 0
    if len(got) != len(expected):
        print("%s: %d macroblocks out, %d expected" % (name, len(got), len(expected)))
        errors += 1
    for n, (g, e) in enumerate(zip(got, expected)):
        if g["slot"] != n % 4:
            errors += 1
        for key in ("qp", "cbp_luma", "cbp_chroma", "cbf_chroma_dc", "cbf_chroma_ac"):
            if g[key] != e[key]:
                if errors < 10:
                    print("%s: mb %d %s %d, expected %d" % (name, n, key, g[key], e[key]))
                errors += 1
        for w in range(128):
            word = g["words"].get(w, -1)
            for lane in range(3):
                lv = (word >> (16 * lane)) & 0xFFFF
                lv = lv - 0x10000 if lv & 0x8000 else lv
                want = e["levels"][3 * w + lane]
                if word < 0 or lv != want:
                    if errors < 10:
                        print("%s: mb %d level %d is %d, expected %d" % (name, n, 3 * w + lane, lv, want))
                    errors += 1
    per_mb = cycles / max(len(expected), 1)
    print("%-8s %3d macroblocks, %6d cycles (%.0f a macroblock), %s" %
          (name, len(expected), cycles, per_mb, "ok" if errors == 0 else "%d errors" % errors))
    return errors == 0


# Steady-state interval of dense intra pictures: the difference between
# pictures of 9 and 3 macroblock rows, four macroblocks wide
STEADY = [("steady", 1, 4, "I", [3, 6, 10], 0), ("steady", 1, 4, "I", [3, 6, 10], 20)]


def steady_state(sim, build, entry):
    name, seed, width, kind, qcodes, stall = entry
    cycles = []
    ok = True
    for height in (3, 9):
        rng = random.Random(seed)
        rows = []
        expected = []
        coder = ResidualCoder({"q_scale_type": 0, "mb_width": width}, {"qp_offset": 0})
        for info, conv in picture(rng, width, height, kind, qcodes):
            expected.append(coder.code_mb(info, conv))
            rows += encode_rows(info, conv)
        work = write_inputs(build, "%s_%d_%d" % (name, stall, height), rows)
        simulate(sim, work, rows, stall, seed, width, 0, 0)
        with open(os.path.join(work, "out.txt")) as f:
            cycles.append(int(f.read().split("CYCLES")[1].split()[0]))
        ok = compare("%s_%d" % (name, height), work, expected) and ok
    print("steady   intra pictures, %2d percent backpressure: %.1f cycles a macroblock" %
          (stall, (cycles[1] - cycles[0]) / (6.0 * width)))
    return ok


def main():
    sim, build = sys.argv[1], sys.argv[2]
    only = sys.argv[3:] or None
    ok = True
    for case in CASES:
        if only and case[0] not in only:
            continue
        ok = run_case(sim, build, case) and ok
    if not only:
        for entry in STEADY:
            ok = steady_state(sim, build, entry) and ok
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
