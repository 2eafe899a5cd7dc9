# ==============================================================
# port_slack.tcl   Worst port slack by group, one mode and corner
# ==============================================================

set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set mode     $::env(SLACK_MODE)
set corner   $::env(SLACK_CORNER)
set def      $::env(LAYOUT_DEF)
set spef     $::env(SLACK_SPEF)
set output   $::env(SLACK_ROWS)
set sdc      constraints/medano_xcd.$mode.sdc

set corner_views {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
if {![dict exists $corner_views $corner]} {
  error "port_slack: corner $corner is none of [dict keys $corner_views]"
}
if {$mode ni {func powerdown}} {
  error "port_slack: mode $mode is neither func nor powerdown"
}
foreach {what path} [list "routed DEF" $def SPEF $spef SDC $sdc] {
  if {![file readable $path]} {
    error "port_slack: no $what at $path"
  }
}

# --------------------------------------------------------------
# Port groups
# --------------------------------------------------------------
# The groups of the port budgets and of the power handshake, each with
# the ports it holds. Every data port must fall into exactly one group,
# and each name or pattern of a group must match a port, so that a
# renamed, added or removed port stops the report instead of dropping
# out of it.
set core_scan_bits   {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17}
set fabric_scan_bits {18 19}
set port_groups [list \
  stream_in       {si_valid si_data[*] si_chan[*] si_last si_keep[*] so_ready} \
  stream_out      {si_ready so_valid so_data[*] so_chan[*] so_last so_keep[*]} \
  core_reset      {core_rst_n} \
  core_scan_in    [lmap bit $core_scan_bits {string cat "scan_in\[$bit\]"}] \
  core_scan_out   [lmap bit $core_scan_bits {string cat "scan_out\[$bit\]"}] \
  ahb_in          {ahb_sel ahb_addr[*] ahb_trans[*] ahb_write ahb_size[*] ahb_burst[*] ahb_prot[*] ahb_wdata[*] ahb_ready} \
  ahb_out         {ahb_readyout ahb_resp ahb_rdata[*] ahb_irq} \
  fabric_reset    {fabric_rst_n} \
  fabric_scan_in  [lmap bit $fabric_scan_bits {string cat "scan_in\[$bit\]"}] \
  fabric_scan_out [lmap bit $fabric_scan_bits {string cat "scan_out\[$bit\]"}] \
  power_request   {pwr_req} \
  power_ack       {pwr_ack}]

# Clock ports, and the test controls that every mode holds constant
set untimed_ports {core_clk fabric_clk scan_en scan_mode}

# --------------------------------------------------------------
# Views and layout of the corner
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

# --------------------------------------------------------------
# Group check
# --------------------------------------------------------------
set group_of [dict create]
dict for {group patterns} $port_groups {
  foreach pattern $patterns {
    if {![llength [get_ports -quiet $pattern]]} {
      error "port_slack: group $group does not match $def, which has no port $pattern"
    }
  }
  set ports [get_ports $patterns]
  foreach port $ports {
    set name [get_full_name $port]
    if {[dict exists $group_of $name]} {
      error "port_slack: $name is in groups [dict get $group_of $name] and $group"
    }
    dict set group_of $name $group
  }
  if {[llength [lsort -unique [lmap port $ports {get_property $port direction}]]] != 1} {
    error "port_slack: group $group mixes inputs and outputs"
  }
}
set block [ord::get_db_block]
set ungrouped {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  set bterm [$block findBTerm $name]
  if {$bterm ne "NULL" && [$bterm getSigType] in {POWER GROUND}} continue
  if {![dict exists $group_of $name] && $name ni $untimed_ports} {
    lappend ungrouped $name
  }
}
if {[llength $ungrouped]} {
  error "port_slack: ports in no group: [lsort -dictionary $ungrouped]"
}

# --------------------------------------------------------------
# Parasitics and constraints
# --------------------------------------------------------------
# The SPEF is read before the constraints, so that the mean clock
# arrival that the port budgets count from is that of the routed wires.
read_spef $spef
tee -quiet -variable annotation {report_parasitic_annotation}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "port_slack: no annotation count after reading $spef"
}
if {$unannotated > 1000} {
  error "port_slack: $unannotated drivers unannotated by $spef, which does not fit $def"
}

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# --------------------------------------------------------------
# Worst slack of each group
# --------------------------------------------------------------
# One path a path group is returned, so the clocks, the reset checks
# and the maximum delays each give their worst, and the least of them
# is the group's. The pin is the register end of the worst path.
proc worst_path {side direction ports} {
  if {$direction eq "input"} {
    set paths [find_timing_paths -path_delay $side -from $ports -group_path_count 1 -endpoint_path_count 1]
  } else {
    set paths [find_timing_paths -path_delay $side -to $ports -group_path_count 1 -endpoint_path_count 1]
  }
  set worst {none -}
  foreach path $paths {
    set slack [get_property $path slack]
    if {[lindex $worst 0] eq "none" || $slack < [lindex $worst 0]} {
      set pin [get_property $path [expr {$direction eq "input" ? "endpoint" : "startpoint"}]]
      set worst [list $slack [get_full_name $pin]]
    }
  }
  return $worst
}

set out [open $output w]
puts $out "# mode $mode, corner $corner, SPEF $spef, $unannotated drivers unannotated"
puts $out "# group mode corner ports side slack_ns register_pin"
dict for {group patterns} $port_groups {
  set ports [get_ports $patterns]
  set direction [get_property [lindex $ports 0] direction]
  foreach side {max min} name {setup hold} {
    lassign [worst_path $side $direction $ports] slack pin
    if {$slack ne "none"} {
      set slack [format %.4f $slack]
    }
    puts $out [format "%s %s %s %d %s %s %s" $group $mode $corner [llength $ports] $name $slack $pin]
  }
}
close $out
puts "port_slack: $mode mode at the $corner corner in $output"
