# ==============================================================
# scan_stitch.tcl   Scan chains stitched by location
# ==============================================================

set block [ord::get_db_block]

# --------------------------------------------------------------
# Chain groups
# --------------------------------------------------------------
# Chains never cross a domain or a clock. Each group owns a range of
# the scan ports, as the RTL connects them.
set chain_groups {
  {SW  core_clk   0 16}
  {AON core_clk   16 2}
  {AON fabric_clk 18 2}
}

# Clock port that reaches a clock pin, through buffers and clock gates
# The clock net's driver is looked up once per net, since a clock net
# before the tree has thousands of loads.
proc clock_source {iterm} {
  global clock_of_net
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set name [$net getName]
  if {![info exists clock_of_net($name)]} {
    set clock_of_net($name) [trace_clock $net]
  }
  return $clock_of_net($name)
}

proc trace_clock {net} {
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  foreach pin {CLK A} {
    set input [[$driver getInst] findITerm $pin]
    if {$input ne "NULL"} {
      return [clock_source $input]
    }
  }
  return ""
}

proc is_scan_flop {inst} {
  string match sg13g2_sdf* [[$inst getMaster] getName]
}

# First stage of a two-stage synchronizer
proc is_sync_first_stage {inst} {
  string match *.stage1* [$inst getName]
}

proc location {inst} {
  $inst getLocation
}

# --------------------------------------------------------------
# Flops by group
# --------------------------------------------------------------
set members [dict create]
set unknown {}
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} continue
  set domain [expr {[string match u_core.* [$inst getName]] ? "SW" : "AON"}]
  set clock  [clock_source [$inst findITerm CLK]]
  dict lappend members "$domain $clock" $inst
}

foreach key [dict keys $members] {
  set known 0
  foreach group $chain_groups {
    if {$key eq [lrange $group 0 1]} {
      set known 1
    }
  }
  if {!$known} {
    error "scan_stitch: [llength [dict get $members $key]] flops in PD_$key belong to no chain group"
  }
}

# --------------------------------------------------------------
# Chains
# --------------------------------------------------------------
# A group's flops are cut into as many horizontal bands as it has
# chains, each of an equal count, and each band is walked left to right.
proc band_order {flops chains} {
  set by_height [lsort -integer -command {apply {{a b} {
    expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}
  }}} $flops]
  set total [llength $by_height]
  set bands {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $total / $chains}]
    set last  [expr {($chain + 1) * $total / $chains - 1}]
    set band  [lrange $by_height $first $last]
    set band  [lsort -command {apply {{a b} {
      expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
    }}} $band]
    # No chain ends on a synchronizer's first stage
    if {[llength $band] > 1 && [is_sync_first_stage [lindex $band end]]} {
      set band [linsert [lrange $band 0 end-1] end-1 [lindex $band end]]
    }
    lappend bands $band
  }
  return $bands
}

proc net_of_output {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [$inst getBlock] [$inst getName]__$pin]
    $iterm connect $net
  }
  return $net
}

proc port_net {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $port]
    $bterm connect $net
  }
  return $net
}

# The chain's output: the data pin of its clamp for a PD_SW chain, else
# the port itself. The tie that held it before stitching is removed.
proc connect_chain_output {index net} {
  set block [ord::get_db_block]
  set port  [$block findBTerm "scan_out\[$index\]"]
  set driver ""
  set port_net [$port getNet]
  if {$port_net ne "NULL"} {
    foreach candidate [$port_net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
  }

  if {$driver ne "" && [string match u_aon.u_iso_scan_out.* [$driver getName]]} {
    set data [$driver findITerm A]
    set old  [$data getNet]
    $data disconnect
    $data connect $net
    remove_dangling_tie $old
    return
  }

  $port disconnect
  $port connect $net
  if {$port_net ne "NULL"} {
    remove_dangling_tie $port_net
  }
}

proc remove_dangling_tie {net} {
  if {$net eq "NULL"} return
  set loads 0
  set ties {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    } elseif {[string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      lappend ties [$iterm getInst]
    }
  }
  if {$loads || [llength [$net getBTerms]]} return
  foreach tie $ties {
    odb::dbInst_destroy $tie
  }
  odb::dbNet_destroy $net
}

foreach group $chain_groups {
  lassign $group domain clock first_index chains
  set key "$domain $clock"
  if {![dict exists $members $key]} {
    puts "scan_stitch: no flops in PD_$domain on $clock"
    continue
  }
  set flops  [dict get $members $key]
  set chains [expr {min($chains, [llength $flops])}]
  set index  $first_index
  foreach band [band_order $flops $chains] {
    set previous [port_net "scan_in\[$index\]"]
    foreach flop $band {
      [$flop findITerm SCD] connect $previous
      set previous [net_of_output $flop Q]
    }
    connect_chain_output $index $previous
    puts "scan_stitch: chain $index, PD_$domain on $clock, [llength $band] flops"
    incr index
  }
}
