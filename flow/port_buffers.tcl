# ==============================================================
# port_buffers.tcl   One buffer at every port that switches
# ==============================================================
# Sign-off wants a buffer between each switching port and the logic.
# The placement stage buffers the ports, but later repairs took some of
# these buffers out, and ports that drive or are driven by kit cells of
# the RTL (the reset and scan muxes, the clamps) never had one: 64 ports
# in all (run R12). After the repairs on the global route, each signal
# port whose net holds anything but one buffer (antenna diodes aside)
# gets a buffer beside its pin, and again after the routed repair, which
# may take buffers out. The port keeps its own net; the logic moves to a
# new one. The new buffers are returned.

proc port_is_free {bterm} {
  expr {[$bterm getNet] eq "NULL" || [[$bterm getNet] getSigType] in {POWER GROUND CLOCK}}
}

proc port_net_cells {net} {
  set cells {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master getType] eq "CORE_ANTENNACELL" || [string match sg13g2_antenna* [$master getName]]} continue
    lappend cells $iterm
  }
  return $cells
}

proc lone_buffer {iterms} {
  if {[llength $iterms] != 1} { return 0 }
  set master [[[lindex $iterms 0] getInst] getMaster]
  string match sg13g2_buf_* [$master getName]
}

proc buffer_bare_ports {} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_4]
  set dbu    [$block getDbUnitsPerMicron]
  set added  {}
  foreach bterm [$block getBTerms] {
    if {[port_is_free $bterm]} continue
    set net [$bterm getNet]
    if {[$net getName] in {core_clk fabric_clk}} continue
    set cells [port_net_cells $net]
    if {![llength $cells]} continue
    if {[lone_buffer $cells]} continue
    # A name that an earlier round used gets a number
    set name port_buf_[string map {[ _ ] _} [$bterm getName]]
    set base $name
    for {set index 1} {[$block findInst $name] ne "NULL"} {incr index} {
      set name ${base}_$index
    }
    set buffer [odb::dbInst_create $block $master $name]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $buffer setPlacementStatus PLACED
    set inner [odb::dbNet_create $block ${name}_net]
    $inner setSigType [$net getSigType]
    if {[$bterm getIoType] eq "INPUT"} {
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $inner
    } else {
      [$buffer findITerm X] connect $net
      [$buffer findITerm A] connect $inner
    }
    # Kit cells of the RTL are kept from edits; each is freed for the
    # move of its pin alone and kept again
    foreach iterm $cells {
      set inst [$iterm getInst]
      set kept [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $iterm disconnect
      $iterm connect $inner
      $inst setDoNotTouch $kept
    }
    lappend added $buffer
  }
  puts "port_buffers: [llength $added] ports buffered"
  return $added
}
