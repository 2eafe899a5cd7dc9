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
# The queries are wrapped in the sta namespace, where the originals
# stay for the helpers they call, and the global names lead to the
# wrappers. A query with -quiet that matches nothing is listed as well,
# because such a line then constrains nothing without a warning.
namespace eval view_sdc {
  variable unmatched 0
  variable watching 1
}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::sta::$command ::sta::unwrapped_$command
  proc ::sta::$command {args} [string map [list COMMAND $command] {
    # OpenSTA's warnings read the calling command as a list, which {*} breaks
    set found [eval unwrapped_COMMAND $args]
    if {$::view_sdc::watching && ![llength $found]} {
      incr ::view_sdc::unmatched
      puts "view_sdc: unmatched COMMAND $args"
    }
    return $found
  }]
  rename ::$command {}
  interp alias {} ::$command {} ::sta::$command
}

puts "view_sdc: reading $::env(VIEW_SDC)"
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set ::view_sdc::watching 0
puts "view_sdc: read, $::view_sdc::unmatched queries matched nothing"
puts "view_sdc: [llength [all_clocks]] clocks"

# --------------------------------------------------------------
# Parasitics
# --------------------------------------------------------------
# A driver without parasitics counts only where its net has a load:
# unused SRAM outputs and unconnected inputs have no wire to annotate.
if {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""} {
  puts "view_sdc: reading $::env(VIEW_SPEF)"
  read_spef $::env(VIEW_SPEF)
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  set loaded 0
  set idle 0
  foreach line [split $text "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    if {[llength [get_ports -quiet $name]]} {
      set net [get_nets -quiet $name]
    } else {
      set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
    }
    set loads 0
    if {[llength $net]} {
      set loads [expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
                       + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
    }
    if {$loads} {
      incr loaded
      puts "view_sdc: no parasitics on the loaded driver $name"
    } else {
      incr idle
    }
  }
  puts "view_sdc: parasitics read, $loaded loaded drivers without them, $idle drivers without load"
}
