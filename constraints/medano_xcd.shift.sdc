# ==============================================================
# medano_xcd.shift.sdc   Scan shift at 25 MHz on both clock ports
# ==============================================================

set constraint_dir [file dirname [info script]]

# --------------------------------------------------------------
# Clocks
# --------------------------------------------------------------
# The PD_SW clock is core_clk through the always-on clock gate, which
# scan_mode holds open.
create_clock -name core_clk   -period 40.0 [get_ports core_clk]
create_clock -name fabric_clk -period 40.0 [get_ports fabric_clk]

set_clock_uncertainty -setup 0.30 [get_clocks {core_clk fabric_clk}]
set_clock_uncertainty -hold  0.05 [get_clocks {core_clk fabric_clk}]

# --------------------------------------------------------------
# Test controls
# --------------------------------------------------------------
# Every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# Test mode holds the PD_SW clock gate and the clamps open and takes
# every generated reset from its port, so shifting cannot stop a chain.
set_case_analysis 1 [get_ports scan_mode]

# The tester holds both resets released while it shifts, or the chains
# would not move. With the reset synchronizers bypassed, core_rst_n
# would otherwise reach the fabric side's synchronizer straight from
# its port, a crossing that no shift happens on (whole run S3).
set_case_analysis 1 [get_ports core_rst_n]
set_case_analysis 1 [get_ports fabric_rst_n]

source [file join $constraint_dir medano_xcd.common.sdc]

# --------------------------------------------------------------
# Port delays
# --------------------------------------------------------------
source /opt/signoff/sdc.tcl

set shift_budget 10.0

# core_clk: stream links, core reset and scan chains 0 to 17
set core_outside [at_mean_arrival core_clk]
set core_inputs  [get_ports {si_valid si_data[*] si_chan[*] si_last si_keep[*] so_ready core_rst_n}]
set core_outputs [get_ports {si_ready so_valid so_data[*] so_chan[*] so_last so_keep[*]}]
lappend core_inputs  {*}[get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17]}]
lappend core_outputs {*}[get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17]}]
set_input_delay  {*}$core_outside -max $shift_budget $core_inputs
set_input_delay  {*}$core_outside -min 0.0           $core_inputs
set_output_delay {*}$core_outside -max $shift_budget $core_outputs
set_output_delay {*}$core_outside -min 0.0           $core_outputs

# fabric_clk: AHB-Lite, its reset and scan chains 18 and 19
set fabric_outside [at_mean_arrival fabric_clk]
set fabric_inputs  [get_ports {ahb_sel ahb_addr[*] ahb_trans[*] ahb_write ahb_size[*] ahb_burst[*] ahb_prot[*] ahb_wdata[*] ahb_ready fabric_rst_n scan_in[18] scan_in[19]}]
set fabric_outputs [get_ports {ahb_readyout ahb_resp ahb_rdata[*] ahb_irq scan_out[18] scan_out[19]}]
set_input_delay  {*}$fabric_outside -max $shift_budget $fabric_inputs
set_input_delay  {*}$fabric_outside -min 0.0           $fabric_inputs
set_output_delay {*}$fabric_outside -max $shift_budget $fabric_outputs
set_output_delay {*}$fabric_outside -min 0.0           $fabric_outputs
