#!/usr/bin/env python3
# ==============================================================
# correlation_parts.py   Stage error split into path parts
# ==============================================================
"""Usage: correlation_parts.py FOLDER

FOLDER is the correlation folder (endpoints.txt and a JSON file a stage,
as scripts/correlation.tcl writes them). For every endpoint, each
stage's path is cut into the launch clock (to the startpoint's clock
pin), the launch cell (clock pin to its output), the data wires and
cells after it, the capture clock, and setup with uncertainty. The mean
of each part's change from the stage to the routed path goes to
standard output; a part that makes the slack worse in the routed path
is positive. A stage file that is missing, or a path without a clock,
stops the script.
"""
import json
import os
import sys

STAGES = ["placed", "cts", "grt"]
PARTS = ["launch clock", "launch cell", "data path", "capture clock", "setup"]


def parts_of(check):
    launch = check["source_clock_path"]
    data = check["source_path"]
    capture = check["target_clock_path"]
    if not launch or not data or not capture:
        raise ValueError("path to %s has no clock or data points" % check["endpoint"])
    clock_pin = launch[-1]["arrival"]
    launch_output = data[0]["arrival"]
    arrival = check["data_arrival_time"]
    capture_pin = capture[-1]["arrival"]
    setup = capture_pin + check["crpr"] - check["required_time"]
    # Later arrivals at launch make the slack worse; a later capture
    # clock makes it better, so its sign is turned round
    return {
        "launch clock": clock_pin,
        "launch cell": launch_output - clock_pin,
        "data path": arrival - launch_output,
        "capture clock": -(capture_pin + check["crpr"]),
        "setup": setup,
    }


def read_stage(path):
    paths = {}
    for entry in json.load(open(path)):
        if "missing" in entry:
            continue
        for check in entry.get("checks", []):
            paths[check["endpoint"]] = parts_of(check)
    return paths


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    folder = sys.argv[1]
    endpoints = [line.strip() for line in open(os.path.join(folder, "endpoints.txt")) if line.strip()]
    routed = read_stage(os.path.join(folder, "routed.json"))
    missing = [name for name in endpoints if name not in routed]
    if missing:
        sys.exit("correlation_parts: no routed path to " + ", ".join(missing))

    heads = ["Stage".ljust(14)] + [part.rjust(14) for part in PARTS] + ["sum".rjust(10)]
    rule = "  ".join("=" * len(head) for head in heads)
    print(rule)
    print("  ".join(heads))
    print(rule)
    for stage in STAGES:
        paths = read_stage(os.path.join(folder, stage + ".json"))
        common = [name for name in endpoints if name in paths]
        if not common:
            sys.exit("correlation_parts: stage %s times none of the endpoints" % stage)
        means = []
        for part in PARTS:
            change = [(routed[name][part] - paths[name][part]) * 1e9 for name in common]
            means.append(sum(change) / len(change))
        cells = [stage.ljust(14)] + [("%+.3f" % mean).rjust(14) for mean in means]
        cells.append(("%+.3f" % sum(means)).rjust(10))
        print("  ".join(cells))
    print(rule)


if __name__ == "__main__":
    main()
