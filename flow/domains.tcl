# ==============================================================
# domains.tcl   Supply connections and domain membership
# ==============================================================

# Cells of u_core are PD_SW and take VDD_SW; all other cells are PD_AON
# and take VDD. Cells added by the flow take the domain of their region.
proc add_domain_connections {} {
  add_global_connection -net VDD_SW -inst_pattern {u_core\..*}      -pin_pattern {^VDD$}          -power
  add_global_connection -net VDD_SW -inst_pattern {u_core\..*}      -pin_pattern {^VDD(ARRAY)?!$} -power
  add_global_connection -net VDD    -inst_pattern {^(?!u_core\.).*} -pin_pattern {^VDD$}          -power
  add_global_connection -net VDD    -inst_pattern {^(?!u_core\.).*} -pin_pattern {^VDD(ARRAY)?!$} -power
  add_global_connection -net VSS    -pin_pattern {^VSS!?$} -ground
}

# add_global_connection -region leaves a region's cells on the first
# rule's supply without a warning, so each cell is joined here by the
# region that holds it, and every supply pin is counted. The pins are
# marked special, or the DEF leaves them out of its supply nets.
proc connect_domain_supplies {} {
  set block [ord::get_db_block]
  set vdd    [$block findNet VDD]
  set vdd_sw [$block findNet VDD_SW]
  set vss    [$block findNet VSS]
  set aon    [$block findRegion PD_AON]

  set count [dict create VDD 0 VDD_SW 0 VSS 0 unconnected 0]
  foreach inst [$block getInsts] {
    set in_aon [expr {[$inst getRegion] ne "NULL" && [[$inst getRegion] getName] eq "PD_AON"}]
    set power  [expr {$in_aon ? $vdd : $vdd_sw}]
    # The database refuses new connections on cells kept from repair, so
    # their hold is lifted while the supply pins are joined
    set kept [$inst isDoNotTouch]
    if {$kept} {
      $inst setDoNotTouch 0
    }
    foreach iterm [$inst getITerms] {
      set type [$iterm getSigType]
      if {$type eq "POWER"} {
        $iterm connect $power
        $iterm setSpecial
        dict incr count [$power getName]
      } elseif {$type eq "GROUND"} {
        $iterm connect $vss
        $iterm setSpecial
        dict incr count VSS
      }
    }
    if {$kept} {
      $inst setDoNotTouch 1
    }
  }

  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        dict incr count unconnected
      }
    }
  }
  puts "domains: supply pins on VDD [dict get $count VDD], VDD_SW [dict get $count VDD_SW],\
        VSS [dict get $count VSS], unconnected [dict get $count unconnected]"
  if {[dict get $count unconnected] > 0} {
    error "domains: [dict get $count unconnected] supply pins are unconnected"
  }
  return $count
}

# --------------------------------------------------------------
# Domains of added cells
# --------------------------------------------------------------
# Cells of the netlist keep the domain of their name. A cell that the
# flow added (repair buffer, tie, scan_en tree cell, rebuilt logic)
# joins PD_SW when any path into it starts in PD_SW, so that every
# repair buffer takes the domain of its driver. Behind a clamp's output
# it joins PD_AON. Otherwise it joins PD_AON when it reaches a PD_AON
# cell or a port, and PD_SW when it feeds PD_SW cells alone, since it
# is then off only while its loads are.
proc is_added_cell {inst} {
  set name [$inst getName]
  expr {![string match u_core.* $name] && ![string match u_aon.* $name]
        && [[$inst getMaster] getType] ne "BLOCK"}
}

proc is_clamp {inst} {
  string match u_aon.u_iso_* [$inst getName]
}

proc named_domain {inst} {
  expr {[string match u_core.* [$inst getName]] ? "SW" : "AON"}
}

# SW, CLAMP, AON or empty (tie cells) for what drives the cell
proc source_domain {inst} {
  global domain_source
  set key [$inst getName]
  if {[info exists domain_source($key)]} {
    return $domain_source($key)
  }
  set domain_source($key) ""
  set found ""
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getBTerms]]} {
      set kind AON
    } else {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      set driver_inst [$driver getInst]
      if {[is_added_cell $driver_inst]} {
        set kind [source_domain $driver_inst]
      } elseif {[is_clamp $driver_inst] && [[$driver getMTerm] getName] eq "X"} {
        set kind CLAMP
      } else {
        set kind [named_domain $driver_inst]
      }
    }
    if {$kind eq "SW"} {
      set found SW
      break
    }
    if {$kind eq "CLAMP" || ($kind eq "AON" && $found eq "")} {
      set found $kind
    }
  }
  set domain_source($key) $found
  return $found
}

# Whether the cell's outputs reach a PD_AON cell or a port
proc reaches_aon {inst} {
  global domain_reach
  set key [$inst getName]
  if {[info exists domain_reach($key)]} {
    return $domain_reach($key)
  }
  set domain_reach($key) 0
  set reach 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[llength [$net getBTerms]]} {
      set reach 1
      break
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set load_inst [$load getInst]
      if {[is_added_cell $load_inst]} {
        set reach [reaches_aon $load_inst]
      } else {
        set reach [expr {[named_domain $load_inst] eq "AON"}]
      }
      if {$reach} break
    }
    if {$reach} break
  }
  set domain_reach($key) $reach
  return $reach
}

proc added_cell_domain {inst} {
  switch [source_domain $inst] {
    SW      { return SW }
    CLAMP   { return AON }
    default { return [expr {[reaches_aon $inst] ? "AON" : "SW"}] }
  }
}

proc join_driver_domains {} {
  global domain_source domain_reach
  array unset domain_source
  array unset domain_reach
  set block [ord::get_db_block]
  set aon   [$block findRegion PD_AON]
  set moved_in  0
  set moved_out 0
  set added     0
  set moved     {}

  foreach inst [$block getInsts] {
    if {![is_added_cell $inst]} continue
    incr added
    set in_aon [expr {[$inst getRegion] ne "NULL"}]
    set domain [added_cell_domain $inst]
    if {$domain eq "AON" && !$in_aon} {
      $aon addInst $inst
      incr moved_in
      lappend moved $inst
    } elseif {$domain eq "SW" && $in_aon} {
      $aon removeInst $inst
      incr moved_out
      lappend moved $inst
    }
  }
  puts "domains: $added added cells, $moved_in joined PD_AON, $moved_out joined PD_SW"
  return $moved
}

# --------------------------------------------------------------
# Kit cells of the RTL
# --------------------------------------------------------------
# Clamps, the PD_SW clock gate and the reset muxes stay as written:
# repair may neither size, rebuild nor remove them.
proc keep_rtl_kit_cells {} {
  set kept {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[string match u_aon.u_iso_*.u_iso $name] || [string match u_aon.u_sw_clock_gate.* $name]
        || [string match u_aon.u_sw_rst_mux $name] || [string match u_aon.*.u_bypass $name]
        || [string match u_core.g_release*.u_bypass $name]} {
      lappend kept $name
    }
  }
  set_dont_touch [get_cells $kept]
  puts "domains: [llength $kept] kit cells of the RTL kept"
}
