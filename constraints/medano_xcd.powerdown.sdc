# ==============================================================
# medano_xcd.powerdown.sdc   PD_SW off, clamps on, clocks at speed
# ==============================================================

set constraint_dir [file dirname [info script]]

# --------------------------------------------------------------
# Clocks
# --------------------------------------------------------------
# The PD_SW clock is core_clk through the always-on clock gate, so it
# needs no clock of its own.
create_clock -name core_clk   -period 6.17 [get_ports core_clk]
create_clock -name fabric_clk -period 10.0 [get_ports fabric_clk]

set_clock_uncertainty -setup 0.18 [get_clocks core_clk]
set_clock_uncertainty -hold  0.05 [get_clocks core_clk]
set_clock_uncertainty -setup 0.30 [get_clocks fabric_clk]
set_clock_uncertainty -hold  0.05 [get_clocks fabric_clk]

# --------------------------------------------------------------
# Test controls
# --------------------------------------------------------------
# Scan shift is off in this mode.
set_case_analysis 0 [get_ports scan_en]

# Test mode is off, so the sequencer alone drives the clamps and the
# PD_SW clock gate.
set_case_analysis 0 [get_ports scan_mode]

# --------------------------------------------------------------
# Clamps and PD_SW clock gate
# --------------------------------------------------------------
# The cases sit on the pins of the instantiated clamp gates and of the
# PD_SW clock gate, whose names survive synthesis. The sequencer's
# iso_en register is stored inverted (it resets to 1 and the kit has no
# set flop), so a case on its Q pin would open the clamps.
set and_clamp_pins [get_pins -quiet u_aon.u_iso_*.g_bit*.g_and.u_iso/B]
set or_clamp_pins  [get_pins -quiet u_aon.u_iso_*.g_bit*.g_or.u_iso/B]
set sw_gate_pins   [get_pins -quiet u_aon.u_sw_clock_gate.u_icg/GATE]
if {[llength $and_clamp_pins] == 0 || [llength $or_clamp_pins] == 0 || [llength $sw_gate_pins] != 1} {
  error "powerdown.sdc: clamp or PD_SW clock gate pins not found"
}

# Clamps closed: the AND clamps pass ~iso_en and the OR clamps iso_en
set_case_analysis 0 $and_clamp_pins
set_case_analysis 1 $or_clamp_pins

# PD_SW clock stopped at the always-on gate
set_case_analysis 0 $sw_gate_pins

# --------------------------------------------------------------
# Shared parts and port budgets
# --------------------------------------------------------------
source [file join $constraint_dir medano_xcd.common.sdc]
source [file join $constraint_dir medano_xcd.ports.sdc]
