#!/usr/bin/env python3
"""Copy a flat gate-level netlist with one output port of its top module
made an internal wire.

Usage: drop_output_port.py NETLIST.v TOP PORT OUT.v

The equivalence check compares the layout's netlist with the RTL with
scan held off; the scan outputs then still carry the chains' last flops
in the netlist but not in the RTL, so they are taken off both sides.
Exits 1 if the top module or the port is not found exactly once.
"""
import re
import sys


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    netlist, top, port, out = sys.argv[1:]
    text = open(netlist).read()

    head = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if not head:
        sys.exit(f"drop_output_port: module {top} not found in {netlist}")
    ports = [p.strip() for p in head.group(1).split(",")]
    if ports.count(port) != 1:
        sys.exit(f"drop_output_port: port {port} is not in the port list of {top} once")
    ports.remove(port)
    new_head = f"module {top} ({', '.join(ports)});"

    body_start = head.end()
    body_end = text.find("endmodule", body_start)
    if body_end < 0:
        sys.exit(f"drop_output_port: module {top} has no endmodule")
    body = text[body_start:body_end]
    decl = re.compile(r"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
    body, count = decl.subn(lambda m: f"{m.group(1)}wire{m.group(2)}{port};", body)
    if count != 1:
        sys.exit(f"drop_output_port: {count} output declarations of {port} in {top}, expected 1")

    with open(out, "w") as handle:
        handle.write(text[:head.start()] + new_head + body + text[body_end:])


if __name__ == "__main__":
    main()
