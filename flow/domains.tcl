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
# region that holds it, and every supply pin is counted.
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
    foreach iterm [$inst getITerms] {
      set type [$iterm getSigType]
      if {$type eq "POWER"} {
        $iterm connect $power
        dict incr count [$power getName]
      } elseif {$type eq "GROUND"} {
        $iterm connect $vss
        dict incr count VSS
      }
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

# A cell that the flow added (buffer, tie or tree cell) takes the domain
# of its driver when that is PD_SW. A cell driven from PD_AON or from a
# port stays in PD_AON if it feeds a PD_AON cell or an output port, and
# may sit in PD_SW when it feeds only PD_SW cells, since it is then off
# only when its loads are. Tie cells take the domain of their loads.
proc join_driver_domains {} {
  set block [ord::get_db_block]
  set aon   [$block findRegion PD_AON]
  set moved_in  0
  set moved_out 0

  # Repeat so that chains of added cells settle from both ends
  for {set pass 0} {$pass < 8} {incr pass} {
    set changed 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getType] eq "BLOCK"} continue
      set name [$inst getName]
      if {[string match u_core.* $name] || [string match u_aon.* $name]} continue
      set domain [added_cell_domain $inst]
      if {$domain eq ""} continue
      set in_aon [expr {[$inst getRegion] ne "NULL"}]
      if {$domain eq "AON" && !$in_aon} {
        $aon addInst $inst
        incr moved_in
        set changed 1
      } elseif {$domain eq "SW" && $in_aon} {
        $aon removeInst $inst
        incr moved_out
        set changed 1
      }
    }
    if {!$changed} break
  }
  puts "domains: $moved_in added cells joined PD_AON, $moved_out joined PD_SW"
}

proc instance_domain {inst} {
  if {[$inst getRegion] ne "NULL"} {
    return AON
  }
  return SW
}

proc added_cell_domain {inst} {
  set driver_domain ""
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        set driver_domain [instance_domain [$driver getInst]]
      }
    }
    if {[llength [$net getBTerms]]} {
      set driver_domain AON
    }
    if {$driver_domain eq "SW"} {
      return SW
    }
  }
  return [load_domain $inst]
}

proc load_domain {inst} {
  set domain ""
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[llength [$net getBTerms]]} {
      return AON
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set domain [instance_domain [$load getInst]]
      if {$domain eq "AON"} {
        return AON
      }
    }
  }
  return $domain
}
