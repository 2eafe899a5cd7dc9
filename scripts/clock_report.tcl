# ==============================================================
# clock_report.tcl   Clock insertion delay and skew, one corner
# ==============================================================

set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set corner   $::env(CLOCK_CORNER)
set mode     $::env(CLOCK_MODE)
set def      $::env(LAYOUT_DEF)
set spef     $::env(SPEF)
set output   $::env(CLOCK_ROWS)
set sdc      constraints/medano_xcd.$mode.sdc
set upf      constraints/medano_xcd.upf

set corner_views {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  typ  {sg13g2_stdcell_typ_1p20V_25C   typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
if {![dict exists $corner_views $corner]} {
  error "clock_report: corner $corner is none of [dict keys $corner_views]"
}
foreach {what path} [list "routed DEF" $def SPEF $spef SDC $sdc UPF $upf] {
  if {![file readable $path]} {
    error "clock_report: no $what at $path"
  }
}

# --------------------------------------------------------------
# Views, layout and parasitics of the corner
# --------------------------------------------------------------
lassign [dict get $corner_views $corner] cell_lib sram_corner
read_liberty $platform/lib/$cell_lib.lib
foreach macro {1P_256x16 1P_256x32 1P_256x48 1P_256x64 2P_256x32} {
  read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_${macro}_c2_bm_bist_${sram_corner}.lib
}
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef [lsort [glob $kit/sg13g2_sram/lef/RM_IHPSG13_*_256x*_c2_bm_bist.lef]] {
  read_lef $lef
}
read_def $def

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $spef

# A SPEF of another layout leaves most nets unannotated and would
# report ideal wires, so it stops the report instead.
tee -quiet -variable annotation {report_parasitic_annotation}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "clock_report: no annotation count after reading $spef"
}
if {$unannotated > 1000} {
  error "clock_report: $unannotated drivers unannotated by $spef, which does not fit $def"
}

# --------------------------------------------------------------
# Domains from the UPF
# --------------------------------------------------------------
set upf_text [read [open $upf]]
set elements {}
set scope_domain ""
foreach {line domain list} [regexp -all -inline {create_power_domain\s+(\S+)\s+-elements\s+\{([^\}]*)\}} $upf_text] {
  foreach element $list {
    lappend elements $element $domain
  }
}
regexp {create_power_domain\s+(\S+)\s+-include_scope} $upf_text -> scope_domain
if {![llength $elements] || $scope_domain eq ""} {
  error "clock_report: $upf names no domain elements or no top-scope domain"
}

proc domain_of {name} {
  foreach {element domain} $::elements {
    if {[string match $element.* $name]} {
      return $domain
    }
  }
  return $::scope_domain
}

set block  [ord::get_db_block]
set macros {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      lappend macros [$master getName]
    }
  }
}

# --------------------------------------------------------------
# Sinks: register and SRAM clock pins, at their active edge
# --------------------------------------------------------------
# Each sink's arrival is taken midway between its early and late
# arrival, so that the on-chip derates of the SDC count once each way,
# as in the port budgets' mean.
set sinks [dict create]
set stopped [dict create]
set region_mismatch 0
foreach clock [get_clocks *] {
  set name [get_name $clock]
  set fall_time [sta::time_sta_ui [lindex [$clock waveform] 1]]
  dict set stopped $name 0
  foreach edge {rise fall} {
    foreach pin [all_registers -${edge}_clock $name -edge_triggered -clock_pins] {
      if {$name ni [lmap reaching [get_property $pin clocks] {get_name $reaching}]} {
        dict incr stopped $name
        continue
      }
      set cell  [get_cells -of_objects $pin]
      set early [get_property $pin arrival_min_$edge]
      set late  [get_property $pin arrival_max_$edge]
      set time  [expr {($early + $late) / 2}]
      if {$edge eq "fall"} {
        set time [expr {$time - $fall_time}]
      }
      set inst_name [get_full_name $cell]
      set kind [expr {[get_property $cell ref_name] in $macros ? "sram" : "registers"}]
      set domain [domain_of $inst_name]
      set inst [$block findInst $inst_name]
      if {$kind eq "registers" && $inst ne "NULL"} {
        set region [expr {[$inst getRegion] eq "NULL" ? "" : [[$inst getRegion] getName]}]
        if {($region eq $scope_domain) != ($domain eq $scope_domain)} {
          incr region_mismatch
        }
      }
      dict set sinks $name [get_full_name $pin] [list $time $kind $domain $inst_name]
    }
  }
  if {![dict exists $sinks $name]} {
    error "clock_report: $name reaches no register in $mode mode"
  }
}

# --------------------------------------------------------------
# Port registers
# --------------------------------------------------------------
# A register is on a port path when a timed path runs from an input
# to it or from it to an output, and the port's delay is set against a
# clock. Timed paths keep the mode's case analysis, so registers behind
# a closed clamp or a stopped clock drop out in powerdown mode. The
# power handshake's two flops are bounded by a maximum delay alone and
# have no port budget, so they are left out, which matches the count of
# sign-off's clocks check.
proc port_paths {args} {
  set limit 100000
  set paths [find_timing_paths {*}$args -path_delay min_max -group_path_count $limit -unique_paths_to_endpoint]
  if {[llength $paths] >= $limit} {
    error "clock_report: $limit port paths or more, so some port registers may be missed"
  }
  return $paths
}

set port_registers [dict create]
foreach path [port_paths -from [all_inputs -no_clocks] -endpoint_path_count 1] {
  set pin [get_property $path endpoint]
  if {[get_property $path startpoint_clock] eq "NULL" || [get_property $pin is_port]} continue
  dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
}
foreach path [port_paths -to [all_outputs] -endpoint_path_count 1000] {
  set pin [get_property $path startpoint]
  if {[get_property $path endpoint_clock] eq "NULL" || [get_property $pin is_port]} continue
  dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
}

# --------------------------------------------------------------
# Rows
# --------------------------------------------------------------
proc row {out clock group times labels} {
  global mode corner
  if {![llength $times]} {
    puts $out [format "%s %s %s %s 0 - - - - - -" $clock $mode $corner $group]
    return
  }
  set order [lsort -real -indices $times]
  set first [lindex $order 0]
  set last  [lindex $order end]
  set min   [lindex $times $first]
  set max   [lindex $times $last]
  set mean  [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts $out [format "%s %s %s %s %d %.5f %.5f %.5f %.5f %s %s" $clock $mode $corner $group \
    [llength $times] $min $mean $max [expr {$max - $min}] [lindex $labels $first] [lindex $labels $last]]
}

set out [open $output w]
puts $out "# clock mode corner group sinks min mean max skew earliest latest"
dict for {clock pins} $sinks {
  set groups [dict create all {} registers {} sram {} $scope_domain {} port {}]
  foreach domain [dict values $elements] {
    dict set groups $domain {}
  }
  set names [dict create]
  dict for {pin entry} $pins {
    lassign $entry time kind domain inst_name
    foreach group [list all $kind $domain] {
      dict lappend groups $group $time
      dict lappend names $group $pin
    }
    if {$kind eq "registers" && [dict exists $port_registers $inst_name]} {
      dict lappend groups port $time
      dict lappend names port $pin
    }
  }
  dict for {group times} $groups {
    row $out $clock $group $times [expr {[dict exists $names $group] ? [dict get $names $group] : {}}]
  }

  # Distance of the port registers from the registers' mean, the
  # quantity that the port budgets count from
  set register_times [dict get $groups registers]
  set register_mean [expr {[tcl::mathop::+ {*}$register_times] / [llength $register_times]}]
  set offset 0.0
  set offset_pin -
  foreach time [dict get $groups port] pin [expr {[dict exists $names port] ? [dict get $names port] : {}}] {
    if {abs($time - $register_mean) > $offset} {
      set offset [expr {abs($time - $register_mean)}]
      set offset_pin $pin
    }
  }
  puts $out [format "%s %s %s offset %.5f %s" $clock $mode $corner $offset $offset_pin]
  puts $out [format "%s %s %s stopped %d" $clock $mode $corner [dict get $stopped $clock]]
}
puts $out "- $mode $corner region_mismatch $region_mismatch"
puts $out "- $mode $corner unannotated $unannotated"
close $out
puts "clock_report: $mode mode at the $corner corner in $output"
