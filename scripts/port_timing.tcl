# ==============================================================
# port_timing.tcl   Routed port timing of one corner, as a table
# ==============================================================
# Times the ports of the routed DEF like the flow's routed report: the
# platform's cell Liberty, the kit's SRAM views and the SPEF of the
# corner (or, where none is given, the kit's extraction at nominal
# capacitance). Each input gets its setup and hold figure at the
# registers of its clock, each output its clock-to-output delay, in the
# terms of a Liberty timing view: relative to the clock edge at the
# clock port, without uncertainty, derating or the driver outside the
# block, all of which the chip's own timing applies to the view.
#   LAYOUT_DEF    routed DEF          PORT_CORNER  slow|typ|fast
#   PORT_SPEF     SPEF of the corner, or empty to extract
#   PORT_TABLE    output, one line a port and figure
#   PORT_CLOCKS   the ports to time, one "port clock" a line
#   PORT_SETUP    signoff (the default), or views to time the layout as
#                 flow/write_views.tcl does, as a control of this script

set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set corner   $::env(PORT_CORNER)
set table    $::env(PORT_TABLE)
set setup    [expr {[info exists ::env(PORT_SETUP)] ? $::env(PORT_SETUP) : "signoff"}]
if {$setup ni {signoff views}} {
  error "port_timing: PORT_SETUP is $setup, not signoff or views"
}

# --------------------------------------------------------------
# Views of the corner
# --------------------------------------------------------------
set cell_lib [dict get {
  slow sg13g2_stdcell_slow_1p08V_125C
  typ  sg13g2_stdcell_typ_1p20V_25C
  fast sg13g2_stdcell_fast_1p32V_m40C
} $corner]
set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]

if {$setup eq "views"} {
  read_liberty $kit/sg13g2_stdcell/lib/$cell_lib.lib
} else {
  read_liberty $platform/lib/$cell_lib.lib
}
foreach macro {1P_256x16 1P_256x32 1P_256x48 1P_256x64 2P_256x32} {
  read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_${macro}_c2_bm_bist_${sram_corner}.lib
}
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef [lsort [glob $kit/sg13g2_sram/lef/RM_IHPSG13_*_256x*_c2_bm_bist.lef]] {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# --------------------------------------------------------------
# Constraints of the func mode without the port budgets
# --------------------------------------------------------------
# The budgets are set against a register's clock arrival, which the
# port figures must not contain, and such a delay cannot be replaced in
# one session. The driving cell of the inputs is left out as well,
# since a timing view leaves the driver to the chip's own timing; the
# views set-up keeps it and sets a drive of 0, as the views are written.
set constraints [file normalize constraints]
set source [open $constraints/medano_xcd.func.sdc]
set text [read $source]
close $source
regsub -all -line {^.*medano_xcd\.ports\.sdc.*$} $text {} text
regsub -all {\[file dirname \[info script\]\]} $text $constraints text
set common_file [open $constraints/medano_xcd.common.sdc]
set common [read $common_file]
close $common_file
if {$setup eq "signoff"} {
  regsub -all -line {^set_driving_cell .*$} $common {} common
}
regsub -all -line {^source .*medano_xcd\.common\.sdc.*$} $text {} text
set sdc_copy [file rootname $table].sdc
set sdc_out [open $sdc_copy w]
puts $sdc_out $text
puts $sdc_out $common
close $sdc_out

set ::clock_tree_built 1
read_sdc $sdc_copy
set_propagated_clock [all_clocks]
set_clock_uncertainty 0 [all_clocks]
unset_timing_derate
if {$setup eq "views"} {
  set_drive 0 [all_inputs]
}

# --------------------------------------------------------------
# Parasitics of the corner
# --------------------------------------------------------------
# Without a SPEF the kit's rules are taken at nominal capacitance, with
# the via resistances of the flow's routed report, and written out and
# read back as that report does.
if {$setup eq "views"} {
  source $platform/setRC.tcl
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set spef "none, extracted with the platform's rules and annotated directly"
} elseif {$::env(PORT_SPEF) eq ""} {
  source $platform/setRC.tcl
  foreach {cut ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [[ord::get_db_tech] findLayer $cut] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  set spef [file rootname $table].spef
  write_spef $spef
  read_spef $spef
} else {
  set spef $::env(PORT_SPEF)
  read_spef $spef
}

# --------------------------------------------------------------
# Port figures
# --------------------------------------------------------------
# Worst slack of the paths from or to a port, at the registers of one
# clock; "none" where no such path is timed
proc port_slack {side args} {
  set ends [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$args]
  set worst ""
  foreach end $ends {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# The clock of each port, from PORT_CLOCKS ("port clock" lines)
set port_clock [dict create]
set listing [open $::env(PORT_CLOCKS)]
foreach line [split [read $listing] "\n"] {
  if {[llength $line] == 2} {
    dict set port_clock [lindex $line 0] [lindex $line 1]
  }
}
close $listing

set out [open $table w]
puts $out "# corner $corner, set-up $setup, SPEF $spef"
puts $out "# port kind clock value_ns"
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set period [get_property $clock period]
  set inputs {}
  set outputs {}
  dict for {name wanted} $port_clock {
    if {$wanted ne $clock_name} continue
    set port [get_ports $name]
    if {[get_property $port direction] eq "input"} {
      lappend inputs $port
    } else {
      lappend outputs $port
    }
  }
  if {![llength $inputs] && ![llength $outputs]} continue

  # Inputs at time 0 of the clock edge, outputs required at it
  if {[llength $inputs]} {
    set_input_delay 0 -clock $clock $inputs
  }
  if {[llength $outputs]} {
    set_output_delay 0 -clock $clock $outputs
  }
  foreach port $inputs {
    set name [get_full_name $port]
    set setup [port_slack max -from $port -to $clock]
    set hold [port_slack min -from $port -to $clock]
    puts $out [format "%s setup %s %s" $name $clock_name [expr {$setup eq "" ? "none" : [format %.4f [expr {$period - $setup}]]}]]
    puts $out [format "%s hold %s %s" $name $clock_name [expr {$hold eq "" ? "none" : [format %.4f [expr {-$hold}]]}]]
  }
  foreach port $outputs {
    set name [get_full_name $port]
    set late [port_slack max -from $clock -to $port]
    set early [port_slack min -from $clock -to $port]
    puts $out [format "%s clock_to_out_max %s %s" $name $clock_name [expr {$late eq "" ? "none" : [format %.4f [expr {$period - $late}]]}]]
    puts $out [format "%s clock_to_out_min %s %s" $name $clock_name [expr {$early eq "" ? "none" : [format %.4f $early]}]]
  }
  flush $out
}
close $out
puts "port_timing: $corner figures in $table"
