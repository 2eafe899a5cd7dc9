#!/usr/bin/env python3
# ==============================================================
# cases_check.py   Committed cases against their generators
# ==============================================================

import argparse
import filecmp
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]

# Cases written by a search script of their own rather than the generator
SEARCHED = ["dc_room_edge", "right_block_charge"]


def generate(out):
    steps = [[sys.executable, "-m", "xcd_model.cases", str(out)]]
    steps += [[sys.executable, str(ROOT / "tests" / "model" / (name + ".py")), "--write", str(out)]
              for name in SEARCHED]
    for step in steps:
        cwd = ROOT / "model" if "xcd_model.cases" in step else ROOT
        result = subprocess.run(step, cwd=cwd, capture_output=True, text=True)
        if result.returncode != 0:
            print(result.stdout[-2000:] + result.stderr[-2000:])
            print("FAIL: %s ended with %d" % (" ".join(step[1:3]), result.returncode))
            return False
    return True


def files(folder):
    return {p.relative_to(folder) for p in folder.rglob("*") if p.is_file() and p.name != "README.rst"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cases", type=Path, default=ROOT / "tests" / "cases")
    args = parser.parse_args()

    with tempfile.TemporaryDirectory() as scratch:
        out = Path(scratch)
        if not generate(out):
            return 1
        committed, generated = files(args.cases), files(out)
        if not committed:
            print("FAIL: no case files in %s" % args.cases)
            return 1
        problems = ["not generated: %s" % p for p in sorted(committed - generated)]
        problems += ["generated but not committed: %s" % p for p in sorted(generated - committed)]
        problems += ["differs from its generator: %s" % p for p in sorted(committed & generated)
                     if not filecmp.cmp(args.cases / p, out / p, shallow=False)]

    for line in problems:
        print(line)
    print("%d case files, %d problems" % (len(committed), len(problems)))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
