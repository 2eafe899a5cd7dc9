# ==============================================================
# medano_xcd.ports.sdc   Port budgets at speed
# ==============================================================

source /opt/signoff/sdc.tcl

# --------------------------------------------------------------
# core_clk ports
# --------------------------------------------------------------
set core_outside   [at_mean_arrival core_clk]
set link_budget    2.4
set stream_inputs  [get_ports {si_valid si_data[*] si_chan[*] si_last si_keep[*] so_ready}]
set stream_outputs [get_ports {si_ready so_valid so_data[*] so_chan[*] so_last so_keep[*]}]

# Stream input and output links to the demultiplexer
set_input_delay  {*}$core_outside -max $link_budget $stream_inputs
set_input_delay  {*}$core_outside -min 0.0          $stream_inputs
set_output_delay {*}$core_outside -max $link_budget $stream_outputs
set_output_delay {*}$core_outside -min 0.0          $stream_outputs

# Core reset, timed so that its assertion is synchronous while core_clk runs
set_input_delay  {*}$core_outside -max $link_budget [get_ports core_rst_n]
set_input_delay  {*}$core_outside -min 0.0          [get_ports core_rst_n]

# Scan ports of the core_clk chains
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17]}]
set_input_delay  {*}$core_outside -max $link_budget $core_scan_in
set_input_delay  {*}$core_outside -min 0.0          $core_scan_in
set_output_delay {*}$core_outside -max $link_budget $core_scan_out
set_output_delay {*}$core_outside -min 0.0          $core_scan_out

# --------------------------------------------------------------
# fabric_clk ports
# --------------------------------------------------------------
set fabric_outside [at_mean_arrival fabric_clk]
set ahb_budget     5.5
set ahb_inputs     [get_ports {ahb_sel ahb_addr[*] ahb_trans[*] ahb_write ahb_size[*] ahb_burst[*] ahb_prot[*] ahb_wdata[*] ahb_ready}]
set ahb_outputs    [get_ports {ahb_readyout ahb_resp ahb_rdata[*] ahb_irq}]

# AHB-Lite slave, from the bridge across the die
set_input_delay  {*}$fabric_outside -max $ahb_budget $ahb_inputs
set_input_delay  {*}$fabric_outside -min 0.0         $ahb_inputs
set_output_delay {*}$fabric_outside -max $ahb_budget $ahb_outputs
set_output_delay {*}$fabric_outside -min 0.0         $ahb_outputs

# AHB reset, timed like the bus it resets
set_input_delay  {*}$fabric_outside -max $ahb_budget [get_ports fabric_rst_n]
set_input_delay  {*}$fabric_outside -min 0.0         [get_ports fabric_rst_n]

# Scan ports of the fabric_clk chains
set fabric_scan_in  [get_ports {scan_in[18] scan_in[19]}]
set fabric_scan_out [get_ports {scan_out[18] scan_out[19]}]
set_input_delay  {*}$fabric_outside -max $ahb_budget $fabric_scan_in
set_input_delay  {*}$fabric_outside -min 0.0         $fabric_scan_in
set_output_delay {*}$fabric_outside -max $ahb_budget $fabric_scan_out
set_output_delay {*}$fabric_outside -min 0.0         $fabric_scan_out
