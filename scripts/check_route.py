#!/usr/bin/env python3
"""Routed-layout gate of CI: router violations and routed slack.

Usage: check_route.py ROUTE_LOG TIMING_REPORT PENDING [DESIGN]

ROUTE_LOG is the detailed router's log, whose last line 'Number of
violations = N' gives the violations left. TIMING_REPORT is the flow's
routed timing report (flow/report_final.tcl), with a section for each of
the func, powerdown and shift modes and in it a slack line and a
recovery and removal line for each of the slow and fast corners, and in
the powerdown section a line giving how many clamp outputs its cases
hold constant. A clamp output left open in powerdown mode, a
router violation, or a negative setup, hold, recovery or removal slack,
fails unless PENDING lists it: the router's violations under the
project's own key route_drc, slack under the sign-off key of the same
item (medano_xcd:slack:setup/powerdown/slow, with * as sign-off allows,
or with the corner's full name, slow_1p08V_125C). DESIGN is the sign-off
configuration's name, medano_xcd unless given (medano_xcd-eco1 for the
ECO's layout).
A log or report that is missing, or lacks a mode, a corner or a line,
fails. Exit 0 only if nothing fails.
"""
import fnmatch
import re
import sys


def pending_keys(path):
    keys = []
    try:
        for line in open(path):
            line = line.strip()
            if line and not line.startswith("#"):
                keys.append(line.split()[0])
    except FileNotFoundError:
        pass
    return keys


def listed(key, keys):
    return any(fnmatch.fnmatchcase(key, pattern) or fnmatch.fnmatchcase(pattern, key + "_*")
               for pattern in keys)


def main():
    if len(sys.argv) not in (4, 5):
        sys.exit(__doc__)
    route_log, timing_report, pending = sys.argv[1:4]
    design = sys.argv[4] if len(sys.argv) == 5 else "medano_xcd"
    keys = pending_keys(pending)
    failures = 0

    def judge(ok, text, key):
        nonlocal failures
        if ok:
            print(f"ok      {text}")
        elif listed(key, keys):
            print(f"listed  {text} ({key} in {pending})")
        else:
            print(f"FAIL    {text} (no row {key} in {pending})")
            failures += 1

    try:
        counts = re.findall(r"Number of violations = (\d+)", open(route_log).read())
    except FileNotFoundError:
        counts = []
    if not counts:
        print(f"FAIL    no violation count in {route_log}")
        failures += 1
    else:
        count = int(counts[-1])
        judge(count == 0, f"router violations: {count}", "route_drc")

    modes = ("func", "powerdown", "shift")
    found = {}
    mode = None
    try:
        for line in open(timing_report):
            header = re.match(r"(\w+) mode, routed", line)
            if header:
                mode = header.group(1)
                continue
            slack = re.match(r"\s*(slow|fast)\s+WNS\s+(\S+) ns\s+TNS\s+(\S+) ns\s+hold\s+(\S+) ns", line)
            if slack and mode:
                found[(mode, slack.group(1), "setup")] = float(slack.group(2))
                found[(mode, slack.group(1), "hold")] = float(slack.group(4))
            clamps = re.match(r"\s*clamps closed: (\d+) of (\d+) clamp outputs constant", line)
            if clamps and mode:
                found[(mode, "clamps")] = (int(clamps.group(1)), int(clamps.group(2)))
            reset = re.match(r"\s*(slow|fast)\s+recovery\s+(\S+) ns\s+removal\s+(\S+) ns", line)
            if reset and mode:
                for kind, text in (("recovery", reset.group(2)), ("removal", reset.group(3))):
                    # A mode without reset paths reports none
                    found[(mode, reset.group(1), kind)] = None if text == "none" else float(text)
    except (FileNotFoundError, ValueError):
        pass
    for mode in modes:
        for corner in ("slow", "fast"):
            for kind in ("setup", "hold", "recovery", "removal"):
                key = (mode, corner, kind)
                if key not in found:
                    print(f"FAIL    no {kind} figure of {mode} mode at {corner} in {timing_report}")
                    failures += 1
                    continue
                value = found[key]
                if value is None:
                    print(f"ok      {kind} in {mode} mode at {corner}: no such path")
                    continue
                judge(value >= 0, f"{kind} WNS {value:.3f} ns in {mode} mode at {corner}",
                      f"{design}:slack:{kind}/{mode}/{corner}")

    # The powerdown mode is timed with every clamp closed
    clamps = found.get(("powerdown", "clamps"))
    if clamps is None:
        print(f"FAIL    no clamp line of powerdown mode in {timing_report}")
        failures += 1
    else:
        held, total = clamps
        judge(total > 0 and held == total, f"clamps closed in powerdown mode: {held} of {total} outputs constant",
              f"{design}:clamps/powerdown")

    print("check_route: " + ("pass" if failures == 0 else f"FAIL, {failures} unlisted"))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
