# ==============================================================
# check_view_sdc.tcl   One SDC, and a SPEF, read onto the netlist view
# ==============================================================
#   VIEW_NETLIST  netlist view       VIEW_SDC   constraints of one mode
#   VIEW_SPEF     SPEF view, or empty

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {1P_256x16 1P_256x32 1P_256x48 1P_256x64 2P_256x32} {
  read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_${macro}_c2_bm_bist_slow_1p08V_125C.lib
}
read_verilog $::env(VIEW_NETLIST)
link_design medano_xcd

# --------------------------------------------------------------
# Object queries that match nothing
# --------------------------------------------------------------
# An SDC is read inside the sta namespace, so the queries are wrapped
# there. A query with -quiet that matches nothing is listed as well,
# because such a line then constrains nothing without a warning.
namespace eval view_sdc {
  variable unmatched 0
}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::sta::$command ::view_sdc::$command
  proc ::sta::$command {args} [string map [list COMMAND $command] {
    set found [::view_sdc::COMMAND {*}$args]
    if {![llength $found]} {
      incr ::view_sdc::unmatched
      puts "view_sdc: unmatched COMMAND $args"
    }
    return $found
  }]
}

puts "view_sdc: reading $::env(VIEW_SDC)"
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
puts "view_sdc: read, $::view_sdc::unmatched queries matched nothing"
puts "view_sdc: [llength [all_clocks]] clocks"

# --------------------------------------------------------------
# Parasitics
# --------------------------------------------------------------
if {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""} {
  puts "view_sdc: reading $::env(VIEW_SPEF)"
  read_spef $::env(VIEW_SPEF)
  report_parasitic_annotation
  puts "view_sdc: parasitics read"
}
