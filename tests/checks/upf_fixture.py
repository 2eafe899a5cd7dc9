#!/usr/bin/env python3
# ==============================================================
# upf_fixture.py   Small UPF, netlist and DEF for the UPF self-test
# ==============================================================
"""Usage: upf_fixture.py PROJECT.upf DIR [CHANGE...]

Writes medano_xcd.upf, .v and .def into DIR: the project's UPF on a
block of two PD_SW cells and two clamps. Each CHANGE edits one of them.
"""
import os
import re
import sys

CHANGES = {
    "strategies": "isolation strategies that match the clamps added",
    "strategy_dropped": "the isolation strategy over the whole of PD_SW dropped",
    "domain_renamed": "PD_SW renamed PD_OFF",
    "unknown_command": "a retention strategy added",
    "power_switch": "a power switch on VDD_SW added",
    "no_off_state": "the off state of VDD_SW taken away",
    "bypass": "the so_valid clamp taken out, its PD_SW buffer on the port",
    "added_cell": "a buffer on VDD_SW named outside u_core, as the flow adds them",
}

STRATEGIES = """
set_isolation iso_sw -domain PD_SW -applies_to outputs -clamp_value 0 \\
  -isolation_signal u_aon/iso_en -isolation_sense high -location parent
set_isolation iso_sw_idle -domain PD_SW -elements {u_core/idle} -applies_to outputs -clamp_value 1 \\
  -isolation_signal u_aon/iso_en -isolation_sense high -location parent
"""

SWITCH = "create_power_switch sw_vdd -domain PD_SW -output_supply_port {vout VDD_SW} " \
         "-input_supply_port {vin VDD} -control_port {enable u_aon/sw_en} -on_state {on vin {enable}}\n"

# Cells: name, master, pins, supply
CELLS = [
    ("u_aon.in_buf", "sg13g2_buf_1", {"A": "si_valid", "X": "n_in"}, "VDD"),
    ("u_aon.tie_rb", "sg13g2_tiehi", {"L_HI": "n_rb"}, "VDD"),
    ("u_aon.tie_iso", "sg13g2_tielo", {"L_LO": "iso_en"}, "VDD"),
    ("u_aon.iso_inv", "sg13g2_inv_1", {"A": "iso_en", "Y": "iso_pass"}, "VDD"),
    ("u_core.q_reg", "sg13g2_dfrbpq_1", {"CLK": "core_clk", "D": "n_in", "RESET_B": "n_rb", "Q": "n_q"}, "VDD_SW"),
    ("u_core.out_buf", "sg13g2_buf_1", {"A": "n_q", "X": "core_so_valid"}, "VDD_SW"),
    ("u_core.idle_inv", "sg13g2_inv_1", {"A": "n_q", "Y": "core_idle"}, "VDD_SW"),
    ("u_aon.u_iso_so_valid.g_bit[0].g_and.u_iso", "sg13g2_and2_1",
     {"A": "core_so_valid", "B": "iso_pass", "X": "so_valid"}, "VDD"),
    ("u_aon.u_iso_idle.g_bit[0].g_or.u_iso", "sg13g2_or2_1", {"A": "core_idle", "B": "iso_en", "X": "iso_idle"}, "VDD"),
    ("u_aon.idle_reg", "sg13g2_dfrbpq_1", {"CLK": "core_clk", "D": "iso_idle", "RESET_B": "n_rb", "Q": "pwr_ack"},
     "VDD"),
    ("FILLER_0_1", "sg13g2_fill_2", {}, "VDD_SW"),
]
PORTS = [("core_clk", "input"), ("si_valid", "input"), ("so_valid", "output"), ("pwr_ack", "output")]


def replace_once(text, old, new):
    if text.count(old) != 1:
        sys.exit(f"upf_fixture: '{old}' is not in the project's UPF exactly once")
    return text.replace(old, new)


def write_upf(source, folder, changes):
    text = open(source).read()
    if "strategies" in changes:
        strategies = STRATEGIES
        if "strategy_dropped" in changes:
            strategies = re.sub(r"set_isolation iso_sw -domain.*\n.*\n", "", strategies)
        text += strategies
    if "domain_renamed" in changes:
        text = re.sub(r"\bPD_SW\b", "PD_OFF", text)
    if "unknown_command" in changes:
        text += "set_retention ret_sw -domain PD_SW -retention_power_net VDD\n"
    if "power_switch" in changes:
        text += SWITCH
    if "no_off_state" in changes:
        text = replace_once(text, "-state {ON 1.2} -state {OFF off}", "-state {ON 1.2}")
    with open(os.path.join(folder, "medano_xcd.upf"), "w") as out:
        out.write(text)


def cells_of(changes):
    cells = [list(cell) for cell in CELLS]
    if "bypass" in changes:
        cells = [cell for cell in cells if "u_iso_so_valid" not in cell[0]]
        for cell in cells:
            if cell[0] == "u_core.out_buf":
                cell[2] = {"A": "n_q", "X": "so_valid"}
    if "added_cell" in changes:
        cells.append(["rebuffer7", "sg13g2_buf_1", {"A": "n_q", "X": "n_mid"}, "VDD_SW"])
        for cell in cells:
            if cell[0] == "u_core.out_buf":
                cell[2] = dict(cell[2], A="n_mid")
    return cells


def write_netlist(folder, cells):
    wires = sorted({net for _, _, pins, _ in cells for net in pins.values()} - {name for name, _ in PORTS})
    lines = [f"module medano_xcd ({', '.join(name for name, _ in PORTS)});"]
    lines += [f"  {direction} {name};" for name, direction in PORTS]
    lines += [f"  wire {net};" for net in wires]
    for name, master, pins, _ in cells:
        connections = ", ".join(f".{pin}({net})" for pin, net in pins.items())
        lines.append(f"  {master} \\{name}  ({connections});")
    lines.append("endmodule")
    with open(os.path.join(folder, "medano_xcd.v"), "w") as out:
        out.write("\n".join(lines) + "\n")


def write_def(folder, cells):
    def escaped(name):
        return name.replace("[", "\\[").replace("]", "\\]")

    components = [f"    - {escaped(name)} {master} + PLACED ( {2000 * index} 4000 ) N ;"
                  for index, (name, master, _, _) in enumerate(cells)]
    supplies = []
    for supply in ("VDD", "VDD_SW"):
        members = " ".join(f"( {escaped(name)} VDD )" for name, _, _, net in cells if net == supply)
        supplies.append(f"    - {supply} ( PIN {supply} ) {members} + USE POWER ;")
    supplies.append("    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND ;")
    text = "\n".join([
        "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN medano_xcd ;",
        "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 30000 20000 ) ;",
        "REGIONS 1 ;", "    - PD_AON ( 12000 4000 ) ( 17000 10000 ) + TYPE FENCE ;", "END REGIONS",
        f"COMPONENTS {len(components)} ;", *components, "END COMPONENTS",
        f"SPECIALNETS {len(supplies)} ;", *supplies, "END SPECIALNETS", "END DESIGN", ""])
    with open(os.path.join(folder, "medano_xcd.def"), "w") as out:
        out.write(text)


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    source, folder = sys.argv[1:3]
    changes = sys.argv[3:]
    unknown = [change for change in changes if change not in CHANGES]
    if unknown:
        sys.exit(f"upf_fixture: unknown changes {unknown}; known: {', '.join(CHANGES)}")
    if "strategy_dropped" in changes and "strategies" not in changes:
        sys.exit("upf_fixture: strategy_dropped needs strategies")
    os.makedirs(folder, exist_ok=True)
    write_upf(source, folder, changes)
    cells = cells_of(changes)
    write_netlist(folder, cells)
    write_def(folder, cells)
    for change in changes:
        print(f"upf_fixture: {CHANGES[change]}")


if __name__ == "__main__":
    main()
