# ==============================================================
# medano_xcd.func.sdc   Functional mode, both clocks at speed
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

# Test mode is off, so the generated resets and the PD_SW clock gate
# enable come from their own logic.
set_case_analysis 0 [get_ports scan_mode]

# --------------------------------------------------------------
# Shared parts and port budgets
# --------------------------------------------------------------
source [file join $constraint_dir medano_xcd.common.sdc]
source [file join $constraint_dir medano_xcd.ports.sdc]
