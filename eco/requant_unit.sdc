# ==============================================================
# requant_unit.sdc   Requantizer alone at the core clock
# ==============================================================

# Register-to-register and SRAM paths, with the top's setup margin
create_clock -name core_clk -period 6.17 [get_ports clk]
set_clock_uncertainty -setup 0.18 [get_clocks core_clk]
set_clock_uncertainty -hold  0.05 [get_clocks core_clk]
