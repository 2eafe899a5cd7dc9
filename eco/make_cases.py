#!/usr/bin/env python3
# ==============================================================
# make_cases.py   Generates eco/cases/*/expected.hex from the model
# ==============================================================

import argparse
import sys
from pathlib import Path

root = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(root / "model"))
from xcd_model import cases as model_cases  # noqa: E402
from xcd_model import transcode  # noqa: E402

ECO1_CFG = dict(transcode.DEFAULT_CFG, range_rule=1)


def eco1_outputs(cases_dir):
    """ECO 1 output lines of every case whose output differs from the
    release 1.0 expected output beside its input."""
    outputs = {}
    for case in sorted(path for path in cases_dir.iterdir() if (path / "input.hex").exists()):
        words = transcode.transcode(model_cases.read_hex(case / "input.hex"), ECO1_CFG)
        lines = ["%010x" % model_cases.pack_word(word) for word in words]
        released = case / "expected.hex"
        if not released.exists() or released.read_text().split() != lines:
            outputs[case.name] = lines
        print(f"{case.name:20s} {len(words):5d} words out, "
              f"{'differs from 1.0' if case.name in outputs else 'same as 1.0'}")
    return outputs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cases", type=Path, default=root / "tests" / "cases")
    parser.add_argument("--out", type=Path, default=root / "eco" / "cases")
    parser.add_argument("--check", action="store_true",
                        help="compare the written outputs with the model's, write nothing")
    args = parser.parse_args()

    outputs = eco1_outputs(args.cases)
    written = {path.parent.name for path in args.out.glob("*/expected.hex")}

    if args.check:
        problems = [f"{name}: no ECO 1 output written" for name in sorted(set(outputs) - written)]
        problems += [f"{name}: ECO 1 output written, but the model gives the 1.0 output"
                     for name in sorted(written - set(outputs))]
        problems += [f"{name}: written ECO 1 output differs from the model's" for name in sorted(set(outputs) & written)
                     if (args.out / name / "expected.hex").read_text().split() != outputs[name]]
        for problem in problems:
            print(f"FAIL {problem}")
        print("FAIL" if problems else f"PASS {len(outputs)} ECO 1 outputs match the model")
        return 1 if problems else 0

    for name in sorted(written - set(outputs)):
        (args.out / name / "expected.hex").unlink()
        (args.out / name).rmdir()
    for name, lines in outputs.items():
        (args.out / name).mkdir(parents=True, exist_ok=True)
        (args.out / name / "expected.hex").write_text("".join(line + "\n" for line in lines))
    print(f"{len(outputs)} ECO 1 outputs written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
