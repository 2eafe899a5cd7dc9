#!/usr/bin/env python3
# ==============================================================
# rule_cases.py   Generates tests/cases_rule/*/expected.hex from the model
# ==============================================================

import argparse
import sys
from pathlib import Path

root = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(root / "model"))
from xcd_model import cases as model_cases  # noqa: E402
from xcd_model import transcode  # noqa: E402

RULE_CFG = dict(transcode.DEFAULT_CFG, range_rule=1)


def rule_outputs(cases_dir):
    """Output lines with the block budget of every case whose output differs
    from the expected output without it beside its input."""
    outputs = {}
    for case in sorted(path for path in cases_dir.iterdir() if (path / "input.hex").exists()):
        words = model_cases.case_output(case.name, model_cases.read_hex(case / "input.hex"), RULE_CFG)
        lines = ["%010x" % model_cases.pack_word(word) for word in words]
        released = case / "expected.hex"
        if not released.exists() or released.read_text().split() != lines:
            outputs[case.name] = lines
        print(f"{case.name:20s} {len(words):5d} words out, "
              f"{'differs without the budget' if case.name in outputs else 'same without the budget'}")
    return outputs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cases", type=Path, default=root / "tests" / "cases")
    parser.add_argument("--out", type=Path, default=root / "tests" / "cases_rule")
    parser.add_argument("--check", action="store_true",
                        help="compare the written outputs with the model's, write nothing")
    args = parser.parse_args()

    outputs = rule_outputs(args.cases)
    written = {path.parent.name for path in args.out.glob("*/expected.hex")}

    if args.check:
        problems = [f"{name}: no output with the budget written" for name in sorted(set(outputs) - written)]
        problems += [f"{name}: output with the budget written, but the model gives the output without it"
                     for name in sorted(written - set(outputs))]
        problems += [f"{name}: written output with the budget differs from the model's" for name in sorted(set(outputs) & written)
                     if (args.out / name / "expected.hex").read_text().split() != outputs[name]]
        for problem in problems:
            print(f"FAIL {problem}")
        print("FAIL" if problems else f"PASS {len(outputs)} outputs with the budget match the model")
        return 1 if problems else 0

    for name in sorted(written - set(outputs)):
        (args.out / name / "expected.hex").unlink()
        (args.out / name).rmdir()
    for name, lines in outputs.items():
        (args.out / name).mkdir(parents=True, exist_ok=True)
        (args.out / name / "expected.hex").write_text("".join(line + "\n" for line in lines))
    print(f"{len(outputs)} outputs with the budget written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
