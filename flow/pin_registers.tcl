# ==============================================================
# pin_registers.tcl   Port and SRAM read registers beside their pins
# ==============================================================

# The registers are placed and held there while the rest of the logic
# is spread around them, then legalized with it.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set ::pin_registers {}

proc microns {value} {
  expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
}

proc is_register {inst} {
  string match sg13g2_*df* [[$inst getMaster] getName]
}

proc is_repeater {inst} {
  regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]
}

# Registers whose data pin the net reaches directly or through repeaters
proc registers_after {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_register $inst] && [[$iterm getMTerm] getName] eq "D"} {
      lappend found $inst
    } elseif {[is_repeater $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[registers_after [$output getNet]]
        }
      }
    }
  }
  return $found
}

# Register that drives the net directly or through repeaters and clamps
proc register_before {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  set inst [$driver getInst]
  if {[is_register $inst]} {
    return $inst
  }
  if {![is_repeater $inst] && ![string match u_aon.u_iso_*.u_iso [$inst getName]]} {
    return ""
  }
  set data [$inst findITerm A]
  if {$data eq "NULL" || [$data getNet] eq "NULL"} {
    return ""
  }
  register_before [$data getNet]
}

proc hold_at {registers x y} {
  foreach register $registers {
    $register setLocation $x $y
    $register setPlacementStatus FIRM
    lappend ::pin_registers $register
  }
}

# --------------------------------------------------------------
# Stream links
# --------------------------------------------------------------
# Every stream link register must lie within 50 um of its pin. It is
# held 15 um inside the edge in line with its pin, and a PD_SW register
# keeps clear of the always-on region and its band.
set aon_box  [lindex [[$block findRegion PD_AON] getBoundaries] 0]
set aon_edge [expr {[$aon_box xMax] + [microns 15]}]

set links 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^(si|so)_} $name] || [$bterm getNet] eq "NULL"} continue
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[string match si_* $name]} {
    set x [expr {$x - [microns 15]}]
  } else {
    set y [expr {$y - [microns 15]}]
    if {$y < [$aon_box yMax] && $x < $aon_edge} {
      set x $aon_edge
    }
  }
  if {[$bterm getIoType] eq "INPUT"} {
    set registers [registers_after [$bterm getNet]]
  } else {
    set registers [register_before [$bterm getNet]]
  }
  hold_at $registers $x $y
  incr links [llength $registers]
}

# --------------------------------------------------------------
# SRAM read data
# --------------------------------------------------------------
# A read leaves about 1.1 ns for the wire to its register and the setup,
# so each read register is held in line with its data pin just beyond
# the macro's pin channel. Where another macro lies there, it is held at
# the channel's mouth toward the logic, and failing that in the channel.
# The table SRAMs are left out: the always-on region already keeps their
# registers near, and these feed deep logic in PD_SW.
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] getType] eq "BLOCK" ? $inst : [continue]}}]
proc point_is_free {x y macros} {
  set core [[ord::get_db_block] getCoreArea]
  if {$x < [$core xMin] || $x > [$core xMax] || $y < [$core yMin] || $y > [$core yMax]} {
    return 0
  }
  set clearance [microns 12]
  foreach macro $macros {
    set box [$macro getBBox]
    if {$x > [$box xMin] - $clearance && $x < [$box xMax] + $clearance
        && $y > [$box yMin] - $clearance && $y < [$box yMax] + $clearance} {
      return 0
    }
  }
  return 1
}

set channels [lmap blockage [$block getBlockages] {expr {[$blockage isSoft] ? [$blockage getBBox] : [continue]}}]

set reads 0
foreach macro $macros {
  if {[string match u_aon.* [$macro getName]]} continue
  set box [$macro getBBox]
  set channel ""
  foreach candidate $channels {
    if {[$candidate xMin] == [$box xMin] && [$candidate xMax] == [$box xMax]
        && ([$candidate yMax] == [$box yMin] || [$candidate yMin] == [$box yMax])} {
      set channel $candidate
    }
  }
  if {$channel eq ""} continue
  set below [expr {[$channel yMax] == [$box yMin]}]
  set beyond [expr {$below ? [$channel yMin] - [microns 8] : [$channel yMax] + [microns 8]}]
  set middle [expr {([$channel yMin] + [$channel yMax]) / 2}]
  set mouth  [expr {[$box xMax] + [microns 30]}]

  foreach iterm [$macro getITerms] {
    if {![regexp {^[AB]_DOUT\[} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    set registers [registers_after [$iterm getNet]]
    if {![llength $registers]} continue
    set pin_x [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2}]
    if {[point_is_free $pin_x $beyond $macros]} {
      hold_at $registers $pin_x $beyond
    } elseif {[point_is_free $mouth $middle $macros]} {
      hold_at $registers $mouth $middle
    } else {
      hold_at $registers $pin_x $middle
    }
    incr reads [llength $registers]
  }
}
puts "pin_registers: $links stream link registers and $reads SRAM read registers held beside their pins"
