#!/usr/bin/env python3
# ==============================================================
# netlist_edit.py   Faulty netlist copies for the check self-tests
# ==============================================================

import argparse
import os
import re
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
sys.path.insert(0, os.path.join(ROOT, "tests", "gate"))

import check_clamps  # noqa: E402
import gate_probes  # noqa: E402

FLOP = re.compile(r"^sg13g2_s?dfrbp")
BUFFER = re.compile(r"^sg13g2_(buf|dlygate|clkbuf)")


def instance_span(lines, name):
    """First and last line of an instance statement."""
    escaped = re.escape(name).replace(r"\[", r"\\?\[").replace(r"\]", r"\\?\]")
    head = re.compile(r"^\s*\w+\s+\\?" + escaped + r"\s*\(")
    for first, line in enumerate(lines):
        if head.match(line):
            for last in range(first, len(lines)):
                if lines[last].rstrip().endswith(";"):
                    return first, last
    raise SystemExit(f"netlist_edit: instance {name} not found in the text")


def pin_text(text, pin):
    match = re.search(r"\." + pin + r"\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", text)
    if not match:
        raise SystemExit(f"netlist_edit: pin {pin} not found")
    return match


def set_pin(lines, name, pin, value):
    first, last = instance_span(lines, name)
    text = "".join(lines[first:last + 1])
    match = pin_text(text, pin)
    text = text[:match.start()] + f".{pin}({value})" + text[match.end():]
    lines[first:last + 1] = [text]


def driver_flop(netlist, nets, drivers, port):
    net = nets.find(port)
    for _ in range(16):
        source = drivers.get(net, [])
        if len(source) != 1 or source[0][0] == "port":
            break
        name, pin = source[0]
        master, connections = netlist.instances[name]
        if FLOP.match(master):
            return name
        if not BUFFER.match(master):
            break
        net = nets.find(connections["A"][0])
    raise SystemExit(f"netlist_edit: no flop drives {port} through buffers")


def main():
    parser = argparse.ArgumentParser(description="Writes a netlist copy with one fault.")
    parser.add_argument("fault", choices=("bypass-clamp", "drop-reset", "tie-data", "cut-chain", "hold-flop"))
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--clamp", default="u_aon.u_iso_si_ready.g_bit[0].g_and.u_iso")
    parser.add_argument("--port", default="pwr_ack")
    parser.add_argument("--net", default="u_aon.u_power_seq.abort")
    parser.add_argument("--value", default="1'b0")
    parser.add_argument("--chain", type=int, default=3)
    args = parser.parse_args()

    cells, netlist, nets, drivers, loads = gate_probes.load(args.netlist, "medano_xcd")
    with open(args.netlist) as source:
        lines = source.readlines()

    if args.fault == "bypass-clamp":
        # Clamp removed, its output net tied straight to its data input
        first, last = instance_span(lines, args.clamp)
        text = "".join(lines[first:last + 1])
        data = pin_text(text, "A").group(1).strip()
        output = pin_text(text, "X").group(1).strip()
        del lines[first:last + 1]
        end = max(i for i, line in enumerate(lines) if line.strip() == "endmodule")
        lines.insert(end, f"  assign {output} = {data} ;\n")
        print(f"netlist_edit: {args.clamp} bypassed, {output} = {data}")

    elif args.fault == "drop-reset":
        flop = driver_flop(netlist, nets, drivers, args.port)
        set_pin(lines, flop, "RESET_B", "1'b1")
        print(f"netlist_edit: reset of {flop}, which drives {args.port}, tied off")

    elif args.fault == "tie-data":
        flop = driver_flop(netlist, nets, drivers, args.net)
        set_pin(lines, flop, "D", args.value)
        print(f"netlist_edit: data input of {flop}, which drives {args.net}, tied to {args.value}")

    else:
        # Chain cut at its middle flop, or that flop kept out of shift
        chain = []
        net = nets.find(f"scan_in[{args.chain}]")
        while True:
            stops = [s for s in gate_probes.chain_stops(net, args.chain, nets, netlist, loads) if s[0] == "flop"]
            if len(stops) != 1:
                break
            chain.append(stops[0][1])
            net = nets.find(netlist.instances[stops[0][1]][1]["Q"][0])
        if len(chain) < 3:
            raise SystemExit(f"netlist_edit: chain {args.chain} has {len(chain)} flops, too few to cut")
        middle = chain[len(chain) // 2]
        if args.fault == "cut-chain":
            set_pin(lines, middle, "SCD", "1'b0")
            print(f"netlist_edit: chain {args.chain} cut at {middle}, flop {len(chain) // 2 + 1} of {len(chain)}")
        else:
            set_pin(lines, middle, "SCE", "1'b0")
            print(f"netlist_edit: {middle}, flop {len(chain) // 2 + 1} of chain {args.chain}, kept out of shift")

    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    with open(args.output, "w") as out:
        out.writelines(lines)


if __name__ == "__main__":
    main()
