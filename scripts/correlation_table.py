#!/usr/bin/env python3
"""Table of the worst routed endpoints' slack at each stage of the flow.

Usage: correlation_table.py FOLDER

FOLDER holds endpoints.txt and one JSON file per stage (placed, cts,
grt, routed), as scripts/correlation.tcl writes them. The table goes to
standard output as reStructuredText, each stage's slack with its error
against the routed slack, then the largest and the mean error of each
stage. A missing stage file, or a routed endpoint without a path, fails.
"""
import json
import os
import sys

STAGES = [("placed", "Placed"), ("cts", "Tree"), ("grt", "Global route"), ("routed", "Routed")]


def read_stage(path):
    slacks = {}
    for entry in json.load(open(path)):
        if "missing" in entry:
            slacks[entry["missing"]] = None
            continue
        for check in entry.get("checks", []):
            slacks[check["endpoint"]] = check["slack"] * 1e9
    return slacks


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    folder = sys.argv[1]
    endpoints = [line.strip() for line in open(os.path.join(folder, "endpoints.txt")) if line.strip()]
    stages = {key: read_stage(os.path.join(folder, key + ".json")) for key, _ in STAGES}
    routed = stages["routed"]
    missing = [name for name in endpoints if routed.get(name) is None]
    if missing:
        sys.exit("correlation_table: no routed path to " + ", ".join(missing))

    width = max(len(name) for name in endpoints)
    heads = ["Endpoint".ljust(width)] + [title.rjust(15) for _, title in STAGES]
    rule = "  ".join("=" * len(head) for head in heads)
    lines = [rule, "  ".join(heads), rule]
    errors = {key: [] for key, _ in STAGES}
    for name in endpoints:
        cells = [name.ljust(width)]
        for key, _ in STAGES:
            slack = stages[key].get(name)
            if slack is None:
                cells.append("n/a".rjust(15))
                continue
            error = slack - routed[name]
            errors[key].append(error)
            cells.append(("%.3f" % slack if key == "routed" else "%.3f (%+.3f)" % (slack, error)).rjust(15))
        lines.append("  ".join(cells))
    for label, measure in (("largest error", lambda e: max(e, key=abs)), ("mean error", lambda e: sum(e) / len(e))):
        cells = [label.ljust(width)]
        for key, _ in STAGES:
            cells.append(("%+.3f" % measure(errors[key]) if errors[key] and key != "routed" else "").rjust(15))
        lines.append("  ".join(cells))
    lines.append(rule)
    print("\n".join(lines))


if __name__ == "__main__":
    main()
