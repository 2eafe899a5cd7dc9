# ==============================================================
# write_views.tcl   Hand-off views of the routed block, one corner
# ==============================================================
# Run once for each corner in a session of its own (VIEW_CORNER slow,
# typ or fast): with several corners loaded, the fast timing view would
# take the slow corner's delays. The slow session runs first. It
# extracts the SPEF of every corner, which the other sessions read, and
# writes the abstract LEF, the netlist and the SDC of the func mode.
# The SDC of the shift and powerdown modes is written by a slow session
# of each (VIEW_MODE), since the port budgets of one mode cannot be
# replaced by another's in one session. The abstract and the Liberty
# views are finished afterwards by scripts/lef_clip_notch.py and
# scripts/liberty_supplies.py.
#   LAYOUT_DEF  routed DEF       VIEWS_DIR  output folder
#   VIEW_CORNER slow|typ|fast    VIEW_MODE  func (default), shift, powerdown

set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set corner   $::env(VIEW_CORNER)
set views    $::env(VIEWS_DIR)
set mode     [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : "func"}]
set top      medano_xcd

# --------------------------------------------------------------
# Libraries and layout
# --------------------------------------------------------------
# The platform's cell Liberty, which sign-off and the routed report
# read. With the kit's own and the platform's extraction rules, the port
# figures of R16 were up to 0.93 ns off the routed timing.
set cell_lib [dict get {
  slow sg13g2_stdcell_slow_1p08V_125C
  typ  sg13g2_stdcell_typ_1p20V_25C
  fast sg13g2_stdcell_fast_1p32V_m40C
} $corner]
set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]

read_liberty $platform/lib/$cell_lib.lib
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
# Constraints of the mode on the built tree
# --------------------------------------------------------------
# The constraints are read from a copy without set_driving_cell. Left
# in, write_timing_model counts the driving cell of core_clk into every
# arc, and set_drive 0 does not take it out again. The integrator's own
# drivers time the ports.
set constraints [file join $views constraints_${corner}_$mode]
file mkdir $constraints
foreach sdc [glob constraints/*.sdc] {
  set source [open $sdc]
  set text [read $source]
  close $source
  regsub -all -line {^set_driving_cell .*$} $text {} text
  set copy [open [file join $constraints [file tail $sdc]] w]
  puts -nonewline $copy $text
  close $copy
}

set ::clock_tree_built 1
read_sdc $constraints/$top.$mode.sdc
set_propagated_clock [all_clocks]

# --------------------------------------------------------------
# SDC view of another mode
# --------------------------------------------------------------
# Its port budgets refer to the registers' clock pins, not to arrival
# figures, so the SDC needs no parasitics.
if {$mode ne "func"} {
  write_sdc -no_timestamp $views/$top.$mode.sdc
  file delete -force $constraints
  puts "write_views: SDC of the $mode mode in $views"
  exit
}

# --------------------------------------------------------------
# Parasitics of the corner
# --------------------------------------------------------------
# The kit's rules with the routed report's via resistances, at sign-off's
# capacitance factors, written as SPEF and read back as sign-off does.
# Annotated directly, the extraction put the register tree 0.78 ns early.
if {$corner eq "slow"} {
  source $platform/setRC.tcl
  foreach {cut ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [[ord::get_db_tech] findLayer $cut] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  # Each adjust_rc scales the extraction as made, not the last scaling
  foreach {spef_corner factor} {typ 1.0 slow 1.12 fast 0.88} {
    adjust_rc -cc_factor $factor -gndc_factor $factor
    write_spef $views/$top.$spef_corner.spef
  }
}
read_spef $views/$top.$corner.spef

# --------------------------------------------------------------
# Supply and inside load of each port
# --------------------------------------------------------------
# A port relates to the supply of the cells that load it (inputs) or
# drive it (outputs), VDD where these are in both domains or where no
# cell is on the net. Antenna diodes have no output and take no part.
# The inside load is the wire and pins of the block on an output's net,
# the outside load that of the constraints at the port. Both go to
# scripts/liberty_supplies.py, which moves the view's load axis by them.
set ports [open $views/$top.$corner.ports w]
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
                 [[ord::get_db_block] getBTerms]] {
  set net [$bterm getNet]
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set direction [string tolower [$bterm getIoType]]
  set wanted [expr {$direction eq "output" ? "OUTPUT" : "INPUT"}]
  set supplies {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne $wanted} continue
    set inst [$iterm getInst]
    set has_output 0
    foreach mterm [[$inst getMaster] getMTerms] {
      if {[$mterm getIoType] eq "OUTPUT"} {
        set has_output 1
      }
    }
    if {!$has_output} continue
    foreach pin [$inst getITerms] {
      if {[[$pin getMTerm] getSigType] eq "POWER" && [$pin getNet] ne "NULL"} {
        lappend supplies [[$pin getNet] getName]
      }
    }
  }
  set supply [expr {"VDD_SW" in $supplies && "VDD" ni $supplies ? "VDD_SW" : "VDD"}]

  set inside 0.0
  set outside 0.0
  if {$direction eq "output"} {
    # A range gives the rising and falling loads, of which the timing
    # model takes the larger
    sta::redirect_string_begin
    report_net -digits 6 [$net getName]
    set report [sta::redirect_string_end]
    if {![regexp {Total capacitance: (?:[0-9.e]+-)?([0-9.e]+)} $report -> total]
        || ![regexp -line {^\s*\S+ output port pin (?:[0-9.e]+-)?([0-9.e]+)} $report -> outside]} {
      error "write_views: cannot read the load of $name:\n$report"
    }
    set inside [expr {$total - $outside}]
  }
  puts $ports [format "%s %s %s %.6f %.6f" $name $direction $supply $inside $outside]
}
close $ports

# --------------------------------------------------------------
# Views
# --------------------------------------------------------------
write_timing_model -library_name ${top}_$corner $views/$top.$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$top.lef
  write_verilog $views/$top.v
  write_sdc -no_timestamp $views/$top.sdc
}
file delete -force $constraints
puts "write_views: $corner views in $views"
