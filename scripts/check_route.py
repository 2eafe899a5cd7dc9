#!/usr/bin/env python3
"""Routed-layout gate of CI: router violations and routed slack.

Usage: check_route.py ROUTE_LOG TIMING_REPORT PENDING

ROUTE_LOG is the detailed router's log, whose last line 'Number of
violations = N' gives the violations left. TIMING_REPORT is the flow's
routed timing report (flow/report_final.tcl), with a line for each of
the slow and fast corners. A router violation, or a negative setup or
hold slack, fails unless PENDING lists it: the router's violations under
the project's own key route_drc, slack under the sign-off key of the
same item (medano_xcd:slack:setup/func/slow, with * as sign-off allows).
A log or report that is missing or has no such line fails. Exit 0 only
if nothing fails.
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
    return any(fnmatch.fnmatchcase(key, pattern) for pattern in keys)


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    route_log, timing_report, pending = sys.argv[1:]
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

    corners = {}
    try:
        for line in open(timing_report):
            match = re.match(r"\s*(slow|fast)\s+WNS\s+(\S+) ns\s+TNS\s+(\S+) ns\s+hold\s+(\S+) ns", line)
            if match:
                corners[match.group(1)] = (float(match.group(2)), float(match.group(4)))
    except (FileNotFoundError, ValueError):
        pass
    for corner in ("slow", "fast"):
        if corner not in corners:
            print(f"FAIL    no {corner} corner line in {timing_report}")
            failures += 1
            continue
        setup, hold = corners[corner]
        judge(setup >= 0, f"setup WNS {setup:.3f} ns at {corner}", f"medano_xcd:slack:setup/func/{corner}")
        judge(hold >= 0, f"hold WNS {hold:.3f} ns at {corner}", f"medano_xcd:slack:hold/func/{corner}")

    print("check_route: " + ("pass" if failures == 0 else f"FAIL, {failures} unlisted"))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
