#!/usr/bin/env python3
# ==============================================================
# check_view_sdc.py   Mode SDCs and SPEF read onto the netlist view
# ==============================================================
"""Usage: check_view_sdc.py --netlist V [--spef S] --log-dir DIR MODE=SDC...

Reads each mode's SDC onto the netlist view in an OpenSTA session of
its own (scripts/check_view_sdc.tcl), the SPEF with the first. Fails on
a mode without an SDC, an error or warning while reading, a query that
matches nothing and a net left without parasitics.
"""
import argparse
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
STA = os.environ.get("VIEW_STA", "sta")

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL    {message}")


def ok(message):
    print(f"ok      {message}")


def read_mode(mode, sdc, netlist, spef, log_dir):
    env = dict(os.environ, VIEW_NETLIST=netlist, VIEW_SDC=sdc, VIEW_SPEF=spef or "")
    log_path = os.path.join(log_dir, f"view_sdc_{mode}.log")
    with open(log_path, "w") as log:
        status = subprocess.call([STA, "-exit", "-no_init", "-threads", "1", os.path.join(HERE, "check_view_sdc.tcl")],
                                 stdout=log, stderr=subprocess.STDOUT, env=env)
    text = open(log_path).read()
    if status != 0 or "view_sdc: read," not in text:
        fail(f"{mode}: {sdc} did not read onto the netlist (exit {status}, see {log_path})")
        for line in [line for line in text.split("\n") if "ERROR" in line or "Error" in line][:3]:
            print(f"        {line.strip()}")
        return
    reading = text.split(f"view_sdc: reading {sdc}", 1)[1].split("view_sdc: read,", 1)[0]
    warnings = [line.strip() for line in reading.split("\n") if re.search(r"WARNING|Warning", line)]
    unmatched = [line.strip() for line in reading.split("\n") if line.startswith("view_sdc: unmatched")]
    for line in warnings[:10]:
        fail(f"{mode}: {line}")
    for line in unmatched[:10]:
        fail(f"{mode}: {line[len('view_sdc: '):]}")
    if len(unmatched) > 10:
        fail(f"{mode}: {len(unmatched) - 10} more queries matched nothing")
    if not warnings and not unmatched:
        clocks = re.search(r"view_sdc: (\d+) clocks", text)
        ok(f"{mode}: {os.path.basename(sdc)} reads cleanly, {clocks.group(1) if clocks else '?'} clocks")

    if spef:
        summary = re.search(r"view_sdc: parasitics read, (\d+) loaded drivers without them, (\d+) drivers without load", text)
        if not summary:
            fail(f"{mode}: {spef} did not read (see {log_path})")
            return
        part = text.split(f"view_sdc: reading {spef}", 1)[1]
        spef_warnings = [line.strip() for line in part.split("\n") if re.search(r"WARNING|Warning", line)]
        for line in spef_warnings[:10]:
            fail(f"SPEF: {line}")
        if int(summary.group(1)):
            first = re.findall(r"view_sdc: no parasitics on the loaded driver (\S+)", part)[:4]
            fail(f"SPEF: {summary.group(1)} drivers with loads have no parasitics, first {', '.join(first)}")
        elif not spef_warnings:
            ok(f"SPEF: {os.path.basename(spef)} reads cleanly, every driver with a load annotated "
               f"({summary.group(2)} drivers without load)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef")
    parser.add_argument("--log-dir", required=True)
    parser.add_argument("modes", nargs="+", help="MODE=SDC, an empty SDC for a mode without one")
    args = parser.parse_args()
    os.makedirs(args.log_dir, exist_ok=True)
    for path in [args.netlist] + ([args.spef] if args.spef else []):
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            print(f"check-view-sdc: FAIL, input {path} is missing or empty")
            sys.exit(1)
    spef = args.spef
    for item in args.modes:
        mode, _, sdc = item.partition("=")
        if not sdc or not os.path.isfile(sdc):
            fail(f"{mode}: no SDC view{f' ({sdc})' if sdc else ''}")
            continue
        read_mode(mode, os.path.abspath(sdc), os.path.abspath(args.netlist), spef and os.path.abspath(spef), args.log_dir)
        spef = None
    if failures:
        print(f"check-view-sdc: FAIL, {len(failures)} failures")
        sys.exit(1)
    print("check-view-sdc: PASS")


if __name__ == "__main__":
    main()
