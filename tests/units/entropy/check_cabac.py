# ==============================================================
# check_cabac.py   Coder alone against the model
# ==============================================================

import os
import random
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import cases  # noqa: E402,F401
import decode  # noqa: E402
from xcd_model import entropy, tables_entropy as te  # noqa: E402


def write_inputs(directory, slices):
    os.makedirs(directory, exist_ok=True)
    for name, image in (("image_i.hex", te.ctx_init_i_image()),
                        ("image_pb.hex", te.ctx_init_pb_image())):
        with open(os.path.join(directory, name), "w") as f:
            f.write("\n".join("%08x" % w for w in image) + "\n")
    with open(os.path.join(directory, "bins.txt"), "w") as f:
        for slice_params, _ in slices:
            f.write("0 %d %d 0 0\n" % (slice_params["slice_type"], slice_params["slice_qp"]))
        for _, bins in slices:
            for mode, value, ctx, last in bins:
                f.write("1 %d %d %d %d\n" % (mode, value, ctx, last))


def read_outputs(directory):
    pictures = [bytearray()]
    with open(os.path.join(directory, "bytes.txt")) as f:
        for line in f:
            value, last = line.split()
            pictures[-1].append(int(value, 16))
            if last == "1":
                pictures.append(bytearray())
    return [bytes(p) for p in pictures[:-1]]


def run_sim(binary, directory, gaps, stall):
    result = subprocess.run([binary, "+dir=" + directory, "+gaps=%d" % gaps, "+stall=%d" % stall],
                            capture_output=True, text=True, timeout=600)
    rate = None
    for line in result.stdout.splitlines():
        if line.startswith("bins"):
            parts = line.split()
            rate = (int(parts[1]), int(parts[3]))
        if "TIMEOUT" in line:
            print(line)
    return rate


def compare(slices, got, label):
    failures = 0
    if len(got) != len(slices):
        print("%s: %d slices out, %d expected" % (label, len(got), len(slices)))
        return 1
    for index, ((slice_params, bins), data) in enumerate(zip(slices, got)):
        expected = entropy.encode_bins(bins, entropy.slice_image(slice_params),
                                       slice_params["slice_qp"])
        if data != expected:
            failures += 1
            limit = next((k for k in range(min(len(data), len(expected)))
                          if data[k] != expected[k]), min(len(data), len(expected)))
            print("%s: slice %d differs at byte %d (%d out, %d expected)"
                  % (label, index, limit, len(data), len(expected)))
    return failures


def decode_bins(slice_params, bins, data):
    """Decode a free bin stream with the test's own decoder."""
    d = decode.ArithmeticDecoder(data, entropy.init_states(entropy.slice_image(slice_params),
                                                           slice_params["slice_qp"]))
    for mode, value, ctx, _ in bins:
        if mode == 0:
            got = d.decision(ctx)
        elif mode == 1:
            got = d.bypass()
        else:
            got = d.terminate()
        if got != value:
            return False
    return True


def main():
    binary = sys.argv[1]
    work = sys.argv[2]
    rng = random.Random(int(sys.argv[3]) if len(sys.argv) > 3 else 1)
    failures = 0
    for run, (gaps, stall) in enumerate([(0, 0), (30, 0), (0, 40), (20, 20)]):
        slices = []
        for _ in range(3):
            slice_params = {"slice_type": rng.choice([0, 1, 2]), "slice_qp": rng.randrange(0, 52)}
            used = sorted(set(range(436)) - {276})
            bins = cases.random_bins(rng, rng.randrange(500, 4000), used)
            slices.append((slice_params, bins))
        # A slice of bypass ones and zeros to grow long outstanding runs
        slices.append(({"slice_type": 0, "slice_qp": 30},
                       [(1, 1, 0, 0)] * 3 + [(1, 0, 0, 0)] * 5000 + [(1, 1, 0, 0)] * 4000
                       + [(2, 1, 276, 1)]))
        for slice_params, bins in slices:
            data = entropy.encode_bins(bins, entropy.slice_image(slice_params),
                                       slice_params["slice_qp"])
            if not decode_bins(slice_params, bins, data):
                failures += 1
                print("model: bins do not decode back")
        directory = os.path.join(work, "coder%d" % run)
        write_inputs(directory, slices)
        rate = run_sim(binary, directory, gaps, stall)
        got = read_outputs(directory)
        failures += compare(slices, got, "coder run %d" % run)
        if rate:
            print("coder run %d (gaps %d%%, byte stalls %d%%): %d bins in %d cycles"
                  % (run, gaps, stall, rate[0], rate[1]))
            if gaps == 0 and stall == 0 and rate[0] < 0.95 * rate[1]:
                failures += 1
                print("coder run %d: below one bin a cycle" % run)
    print("coder", "PASS" if failures == 0 else "FAIL")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
