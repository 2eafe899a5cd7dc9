# ==============================================================
# check_entropy.py   Binarizer and coder against the model
# ==============================================================

import os
import random
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import cases  # noqa: E402
import decode  # noqa: E402
from check_cabac import read_outputs  # noqa: E402
from xcd_model import entropy, tables_entropy as te  # noqa: E402


def write_inputs(directory, pictures):
    os.makedirs(directory, exist_ok=True)
    for name, image in (("image_i.hex", te.ctx_init_i_image()),
                        ("image_pb.hex", te.ctx_init_pb_image())):
        with open(os.path.join(directory, name), "w") as f:
            f.write("\n".join("%08x" % w for w in image) + "\n")
    with open(os.path.join(directory, "slices.txt"), "w") as fs, \
            open(os.path.join(directory, "mbs.txt"), "w") as fm, \
            open(os.path.join(directory, "res.txt"), "w") as fr, \
            open(os.path.join(directory, "levels.hex"), "w") as fl:
        for slice_params, _, mbhs, residuals in pictures:
            fs.write("%d %d\n" % (slice_params["slice_type"], slice_params["slice_qp"]))
            for m in mbhs:
                fm.write(" ".join(str(m[k]) for k in (
                    "mb_x", "mb_y", "mb_type", "residual", "pic_last", "mvd_l0_x", "mvd_l0_y",
                    "mvd_l1_x", "mvd_l1_y", "mvd_inc_l0_x", "mvd_inc_l0_y", "mvd_inc_l1_x",
                    "mvd_inc_l1_y")) + " 0\n")
            for r in residuals:
                fr.write("%d %d %d %d %d 0\n" % (r["qp"], r["cbp_luma"], r["cbp_chroma"],
                                                 r["cbf_chroma_dc"], r["cbf_chroma_ac"]))
                levels = r["levels"]
                for w in range(128):
                    word = 0
                    for lane in range(3):
                        word |= (levels[3 * w + lane] & 0xFFFF) << (16 * lane)
                    fl.write("%012x\n" % word)


def read_bins(directory):
    bins = []
    with open(os.path.join(directory, "bins_out.txt")) as f:
        for line in f:
            bins.append(tuple(int(x) for x in line.split()))
    return bins


def decode_check(slice_params, pic, mbhs, residuals, data):
    width = pic["mb_width"]
    parser = decode.Parser(data, slice_params, entropy.slice_image(slice_params), width, len(mbhs))
    pending = iter(residuals)
    for address, mbh in enumerate(mbhs):
        incs = [mbh["mvd_inc_l0_x"], mbh["mvd_inc_l0_y"], mbh["mvd_inc_l1_x"], mbh["mvd_inc_l1_y"]]
        got = parser.macroblock(address, incs)
        res = next(pending) if mbh["residual"] else None
        if got["type"] != mbh["mb_type"]:
            return False
        if res is not None and (got["cbp_luma"] or got["cbp_chroma"]):
            if got["levels"] != res["levels"] or got["qp"] != res["qp"]:
                return False
        if parser.end_of_slice() != mbh["pic_last"]:
            return False
    return True


def run_case(binary, directory, pictures, gaps, stall, label):
    write_inputs(directory, pictures)
    result = subprocess.run([binary, "+dir=" + directory, "+gaps=%d" % gaps, "+stall=%d" % stall],
                            capture_output=True, text=True, timeout=1200)
    rate = None
    for line in result.stdout.splitlines():
        if line.startswith("bins"):
            parts = line.split()
            rate = (int(parts[1]), int(parts[3]))
        if "TIMEOUT" in line:
            print(label + ": timeout")
    failures = 0
    expected_bins = []
    for slice_params, pic, mbhs, residuals in pictures:
        expected_bins += entropy.slice_bins(slice_params, pic, mbhs, residuals)
    got_bins = read_bins(directory)
    if got_bins != [tuple(b) for b in expected_bins]:
        failures += 1
        limit = next((k for k in range(min(len(got_bins), len(expected_bins)))
                      if got_bins[k] != tuple(expected_bins[k])), None)
        print("%s: bins differ at %s of %d (%d out): got %s expected %s"
              % (label, limit, len(expected_bins), len(got_bins),
                 got_bins[limit] if limit is not None else None,
                 expected_bins[limit] if limit is not None else None))
    got = read_outputs(directory)
    if len(got) != len(pictures):
        print("%s: %d pictures out, %d expected" % (label, len(got), len(pictures)))
        return failures + 1, rate
    for index, (picture, data) in enumerate(zip(pictures, got)):
        expected = entropy.encode_slice(*picture)
        if data != expected:
            failures += 1
            print("%s: picture %d bytes differ" % (label, index))
        elif not decode_check(*picture, data):
            failures += 1
            print("%s: picture %d does not decode back" % (label, index))
    return failures, rate


def main():
    binary = sys.argv[1]
    work = sys.argv[2]
    rng = random.Random(int(sys.argv[3]) if len(sys.argv) > 3 else 2)
    failures = 0

    # Mixed pictures of every slice type, with gaps and back-pressure
    for run, (gaps, stall) in enumerate([(0, 0), (25, 0), (0, 30), (15, 15)]):
        pictures = []
        for slice_type in (2, 0, 1, 0):
            width, height = rng.randrange(1, 7), rng.randrange(1, 4)
            pictures.append(cases.random_slice(rng, slice_type, width, height,
                                               density=rng.choice([0.1, 0.4, 0.8])))
        label = "macroblocks run %d" % run
        result, rate = run_case(binary, os.path.join(work, "mb%d" % run), pictures, gaps, stall, label)
        failures += result
        if rate:
            print("%s (gaps %d%%, byte stalls %d%%): %d bins in %d cycles"
                  % (label, gaps, stall, rate[0], rate[1]))

    # Bin rate on dense intra macroblocks
    pictures = [cases.random_slice(rng, 2, 4, 2, density=0.6, dense=True),
                cases.random_slice(rng, 1, 4, 2, density=0.6, dense=True)]
    result, rate = run_case(binary, os.path.join(work, "dense"), pictures, 0, 0, "dense")
    failures += result
    if rate:
        print("dense I and B pictures: %d bins in %d cycles, %.2f bins a cycle"
              % (rate[0], rate[1], rate[0] / rate[1]))
        if rate[0] < 0.85 * rate[1]:
            failures += 1
            print("dense: bin rate below 0.85 a cycle")

    print("binarizer and coder", "PASS" if failures == 0 else "FAIL")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
