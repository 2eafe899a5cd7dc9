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
# Power sequencer outputs
# --------------------------------------------------------------
# The layout is read flat, so the sequencer's outputs are taken at the
# Q pins of its registers, found by name.
set iso_en_pins    [get_pins -quiet u_aon.u_power_seq.iso_en*/Q]
set sw_clk_en_pins [get_pins -quiet u_aon.u_power_seq.sw_clk_en*/Q]

# Clamps closed: every signal leaving PD_SW holds its clamp value. Where
# synthesis has folded the output to a constant, no case is needed.
if {[llength $iso_en_pins]} {
  set_case_analysis 1 $iso_en_pins
}

# PD_SW clock stopped at the always-on gate. Where synthesis has folded
# the enable to a constant, no case is needed.
if {[llength $sw_clk_en_pins]} {
  set_case_analysis 0 $sw_clk_en_pins
}

# --------------------------------------------------------------
# Shared parts and port budgets
# --------------------------------------------------------------
source [file join $constraint_dir medano_xcd.common.sdc]
source [file join $constraint_dir medano_xcd.ports.sdc]
