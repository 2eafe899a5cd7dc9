#!/usr/bin/env python3
# ==============================================================
# view_fixture.py   Small L-shaped block views for the self-tests
# ==============================================================
"""Usage: view_fixture.py DIR [FAULT...]

Writes the views of a 30 by 20 um block with the notch from x 18, y 10
into DIR: medano_xcd.def, .lef, .gds, .v, .sdc, final.v, the Liberty
views of three corners and the routed port figures of each. Each FAULT
spoils one of them.
"""
import os
import sys

FAULTS = {
    "pin_side": "si_valid moved to the horizontal edge",
    "notch_obs": "an obstruction in the notch",
    "label_lost": "the GDS label of so_valid taken away",
    "no_supply": "related_power_pin taken off si_valid in every corner",
    "fast_slow": "the fast view written with the slow view's delays",
    "setup_off": "the slow view's setup of si_valid 25 ps above the routed figure",
    "rewired": "the netlist view's flop fed from si_valid instead of its buffer",
    "sdc_name": "an output delay on a port that the netlist lacks",
}

UNITS = 1000
WIDTH, HEIGHT = 30.0, 20.0
NOTCH_X, NOTCH_Y = 18.0, 10.0
AON = (12.0, 4.0, 17.0, 10.0)

# Corner factors on one set of figures
SCALE = {"slow": 1.0, "typ": 0.75, "fast": 0.55}
VOLTAGE = {"slow": 1.08, "typ": 1.2, "fast": 1.32}
TEMPERATURE = {"slow": 125.0, "typ": 25.0, "fast": -40.0}

SIGNAL_PINS = {
    "si_valid": ("INPUT", "Metal3", (16.7, 12.0, 17.7, 12.26)),
    "core_clk": ("INPUT", "Metal2", (19.0, 8.7, 19.26, 9.7)),
    "so_valid": ("OUTPUT", "Metal2", (22.0, 8.7, 22.26, 9.7)),
}


def tap(x, y):
    return (x - 0.5, y - 0.3, x + 0.5, y + 0.3)


SUPPLY_TAPS = {
    "VDD": [tap(13, 5), tap(13, 8), tap(16, 5), tap(16, 8)],
    "VDD_SW": [tap(3, 15), tap(9, 15), tap(15, 15), tap(3, 2), tap(9, 2), tap(25, 2)],
}
SUPPLY_TAPS["VSS"] = [tap((box[0] + box[2]) / 2, (box[1] + box[3]) / 2 + 1.0)
                      for net in ("VDD", "VDD_SW") for box in SUPPLY_TAPS[net]]


def um(value):
    return int(round(value * UNITS))


def write(path, text):
    with open(path, "w") as out:
        out.write(text)


# --------------------------------------------------------------
# Layout views
# --------------------------------------------------------------
def write_def(folder, faults):
    pins = []
    for name, (direction, layer, box) in SIGNAL_PINS.items():
        pins.append(f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL\n"
                    f"      + PORT\n        + LAYER {layer} ( {um(box[0])} {um(box[1])} ) ( {um(box[2])} {um(box[3])} )\n"
                    f"        + FIXED ( 0 0 ) N ;")
    for net, boxes in SUPPLY_TAPS.items():
        use = "GROUND" if net == "VSS" else "POWER"
        ports = "".join(f"\n      + PORT\n        + LAYER TopMetal2 ( {um(b[0])} {um(b[1])} ) ( {um(b[2])} {um(b[3])} )"
                        f"\n        + FIXED ( 0 0 ) N" for b in boxes)
        pins.append(f"    - {net} + NET {net} + SPECIAL + DIRECTION INOUT + USE {use}{ports} ;")
    l_points = f"( 0 0 ) ( 0 {um(HEIGHT)} ) ( {um(NOTCH_X)} {um(HEIGHT)} ) ( {um(NOTCH_X)} {um(NOTCH_Y)} ) " \
               f"( {um(WIDTH)} {um(NOTCH_Y)} ) ( {um(WIDTH)} 0 )"
    text = f"""VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN medano_xcd ;
UNITS DISTANCE MICRONS {UNITS} ;
DIEAREA {l_points} ;
REGIONS 1 ;
    - PD_AON ( {um(AON[0])} {um(AON[1])} ) ( {um(AON[2])} {um(AON[3])} ) + TYPE FENCE ;
END REGIONS
COMPONENTS 5 ;
    - u_aon_buf sg13g2_buf_1 + PLACED ( 13000 6000 ) N ;
    - u_aon_tie sg13g2_tiehi + PLACED ( 14000 6000 ) N ;
    - u_core.q_reg sg13g2_dfrbpq_1 + PLACED ( 4000 6000 ) N ;
    - u_core.out_buf sg13g2_buf_1 + PLACED ( 20000 6000 ) N ;
    - FILLER_1 sg13g2_fill_2 + PLACED ( 6000 6000 ) N ;
END COMPONENTS
PINS {len(pins)} ;
{chr(10).join(pins)}
END PINS
SPECIALNETS 3 ;
    - VDD ( PIN VDD ) ( u_aon_buf VDD ) ( u_aon_tie VDD ) + USE POWER ;
    - VDD_SW ( PIN VDD_SW ) ( u_core.q_reg VDD ) ( u_core.out_buf VDD ) + USE POWER ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND ;
END SPECIALNETS
NETS 6 ;
    - core_clk ( PIN core_clk ) ( u_core.q_reg CLK ) + USE SIGNAL ;
    - si_valid ( PIN si_valid ) ( u_aon_buf A ) + USE SIGNAL ;
    - so_valid ( PIN so_valid ) ( u_core.out_buf X ) + USE SIGNAL ;
    - n_in ( u_aon_buf X ) ( u_core.q_reg D ) + USE SIGNAL ;
    - n_q ( u_core.q_reg Q ) ( u_core.out_buf A ) + USE SIGNAL ;
    - n_rb ( u_aon_tie L_HI ) ( u_core.q_reg RESET_B ) + USE SIGNAL ;
END NETS
END DESIGN
"""
    write(os.path.join(folder, "medano_xcd.def"), text)


def rect(box):
    return f"RECT  {box[0]:g} {box[1]:g} {box[2]:g} {box[3]:g} ;"


def write_lef(folder, faults):
    pins = dict(SIGNAL_PINS)
    if "pin_side" in faults:
        pins["si_valid"] = ("INPUT", "Metal2", (25.0, 8.7, 25.26, 9.7))
    lines = ["VERSION 5.8 ;", "BUSBITCHARS \"[]\" ;", "DIVIDERCHAR \"/\" ;", "", "MACRO medano_xcd",
             "  CLASS BLOCK ;", "  ORIGIN 0 0 ;", f"  SIZE {WIDTH:g} BY {HEIGHT:g} ;"]
    for name, (direction, layer, box) in pins.items():
        lines += [f"  PIN {name}", f"    DIRECTION {direction} ;", "    USE SIGNAL ;", "    PORT",
                  f"      LAYER {layer} ;", f"        {rect(box)}", "    END", f"  END {name}"]
    for net, boxes in SUPPLY_TAPS.items():
        lines += [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {'GROUND' if net == 'VSS' else 'POWER'} ;"]
        for box in boxes:
            lines += ["    PORT", "      LAYER TopMetal2 ;", f"        {rect(box)}", "    END"]
        lines.append(f"  END {net}")
    lines += ["  OBS", "    LAYER Metal1 ;", f"      {rect((0, 0, WIDTH, NOTCH_Y))}",
              f"      {rect((0, NOTCH_Y, NOTCH_X, HEIGHT))}"]
    if "notch_obs" in faults:
        lines.append(f"      {rect((20, 12, 24, 16))}")
    lines += ["  END", "END medano_xcd", "", "END LIBRARY", ""]
    write(os.path.join(folder, "medano_xcd.lef"), "\n".join(lines))


def write_gds(folder, faults):
    import klayout.db as db
    layers = {"Metal2": (10, 2, 25), "Metal3": (30, 2, 25), "TopMetal2": (134, 2, 25)}
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("medano_xcd")
    shapes = [(name, layer, box) for name, (_, layer, box) in SIGNAL_PINS.items()]
    shapes += [(net, "TopMetal2", box) for net, boxes in SUPPLY_TAPS.items() for box in boxes]
    for name, layer, box in shapes:
        number, pin_type, label_type = layers[layer]
        top.shapes(layout.layer(number, pin_type)).insert(db.DBox(*box))
        if name == "so_valid" and "label_lost" in faults:
            continue
        center = db.DBox(*box).center()
        top.shapes(layout.layer(number, label_type)).insert(db.DText(name, db.DTrans(center.x, center.y)))
    layout.write(os.path.join(folder, "medano_xcd.gds"))


# --------------------------------------------------------------
# Netlist and constraints
# --------------------------------------------------------------
def netlist(rewired):
    feed = "si_valid" if rewired else "n_in"
    return f"""module medano_xcd (core_clk, si_valid, so_valid);
  input core_clk;
  input si_valid;
  output so_valid;
  wire n_in;
  wire n_q;
  wire n_rb;
  sg13g2_buf_1 u_aon_buf (.A(si_valid), .X(n_in));
  sg13g2_tiehi u_aon_tie (.L_HI(n_rb));
  sg13g2_dfrbpq_1 \\u_core.q_reg  (.CLK(core_clk), .D({feed}), .RESET_B(n_rb), .Q(n_q));
  sg13g2_buf_1 \\u_core.out_buf  (.A(n_q), .X(so_valid));
endmodule
"""


def write_netlists(folder, faults):
    write(os.path.join(folder, "final.v"), netlist(False))
    write(os.path.join(folder, "medano_xcd.v"), netlist("rewired" in faults))


def write_sdc(folder, faults):
    lines = ["create_clock -name core_clk -period 6.17 [get_ports {core_clk}]",
             "set_input_delay 2.4 -clock [get_clocks {core_clk}] -max [get_ports {si_valid}]",
             "set_output_delay 2.4 -clock [get_clocks {core_clk}] -max [get_ports {so_valid}]",
             "set_load -pin_load 0.01 [get_ports {so_valid}]"]
    if "sdc_name" in faults:
        lines.append("set_output_delay 2.4 -clock [get_clocks {core_clk}] -max [get_ports {si_ready}]")
    write(os.path.join(folder, "medano_xcd.sdc"), "\n".join(lines) + "\n")


# --------------------------------------------------------------
# Liberty views and routed figures
# --------------------------------------------------------------
FIGURES = {"setup": 0.40, "hold": 0.05, "clock_to_out_max": 1.20}


def write_liberty(folder, faults):
    for corner, scale in SCALE.items():
        delay_scale = SCALE["slow"] if corner == "fast" and "fast_slow" in faults else scale
        setup = FIGURES["setup"] * delay_scale
        if corner == "slow" and "setup_off" in faults:
            setup += 0.025
        hold = FIGURES["hold"] * delay_scale
        out = FIGURES["clock_to_out_max"] * delay_scale
        si_supply = "" if "no_supply" in faults else \
            '      related_power_pin : "VDD";\n      related_ground_pin : "VSS";\n'
        text = f"""library (medano_xcd_{corner}) {{
  delay_model : table_lookup;
  time_unit : "1ns";
  capacitive_load_unit (1,pF);
  nom_process : 1.0;
  nom_temperature : {TEMPERATURE[corner]};
  nom_voltage : {VOLTAGE[corner]};
  lu_table_template(template_1) {{
    variable_1 : total_output_net_capacitance;
    index_1("0.001, 0.1");
  }}
  cell ("medano_xcd") {{
    pg_pin (VDD) {{ pg_type : primary_power; voltage_name : VDD; }}
    pg_pin (VDD_SW) {{ pg_type : primary_power; voltage_name : VDD_SW; }}
    pg_pin (VSS) {{ pg_type : primary_ground; voltage_name : VSS; }}
    pin ("core_clk") {{
      direction : input;
      clock : true;
      related_power_pin : "VDD_SW";
      related_ground_pin : "VSS";
    }}
    pin ("si_valid") {{
      direction : input;
{si_supply}      timing() {{
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {{ values("{setup:.5f}"); }}
        fall_constraint(scalar) {{ values("{setup - 0.01:.5f}"); }}
      }}
      timing() {{
        related_pin : "core_clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {{ values("{hold:.5f}"); }}
        fall_constraint(scalar) {{ values("{hold:.5f}"); }}
      }}
    }}
    pin ("so_valid") {{
      direction : output;
      related_power_pin : "VDD_SW";
      related_ground_pin : "VSS";
      timing() {{
        related_pin : "core_clk";
        timing_type : rising_edge;
        cell_rise(template_1) {{ values("{out - 0.09:.5f}, {out + 0.9:.5f}"); }}
        cell_fall(template_1) {{ values("{out - 0.19:.5f}, {out + 0.8:.5f}"); }}
      }}
    }}
  }}
}}
"""
        write(os.path.join(folder, f"medano_xcd.{corner}.lib"), text)

        # Routed figures as the views give them, the clock-to-output at 0.01 pF
        routed = [f"# corner {corner}, stand-in figures of the self-test", "# port kind clock value_ns",
                  f"si_valid setup core_clk {FIGURES['setup'] * scale:.4f}",
                  f"si_valid hold core_clk {FIGURES['hold'] * scale:.4f}",
                  f"so_valid clock_to_out_max core_clk {FIGURES['clock_to_out_max'] * scale:.4f}",
                  f"so_valid clock_to_out_min core_clk {FIGURES['clock_to_out_max'] * scale * 0.8:.4f}"]
        write(os.path.join(folder, f"routed_{corner}.txt"), "\n".join(routed) + "\n")


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    folder = sys.argv[1]
    faults = sys.argv[2:]
    unknown = [fault for fault in faults if fault not in FAULTS]
    if unknown:
        sys.exit(f"view_fixture: unknown faults {unknown}; known: {', '.join(FAULTS)}")
    os.makedirs(folder, exist_ok=True)
    write_def(folder, faults)
    write_lef(folder, faults)
    write_gds(folder, faults)
    write_netlists(folder, faults)
    write_sdc(folder, faults)
    write_liberty(folder, faults)
    for fault in faults:
        print(f"view_fixture: {FAULTS[fault]}")


if __name__ == "__main__":
    main()
