# ==============================================================
# channels.tcl   Pin channels held clear during global placement
# ==============================================================

# The placers take a soft blockage as no blockage at all, so each pin
# channel gets a hard twin while the logic is spread and loses it before
# repair, whose buffers may then use the channel.
proc channel_guards {action} {
  set block [ord::get_db_block]
  set soft {}
  set hard {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set key [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$blockage isSoft]} {
      lappend soft $key
    } else {
      dict set hard $key $blockage
    }
  }

  set count 0
  foreach key $soft {
    if {$action eq "add" && ![dict exists $hard $key]} {
      odb::dbBlockage_create $block {*}$key
      incr count
    } elseif {$action eq "remove" && [dict exists $hard $key]} {
      odb::dbBlockage_destroy [dict get $hard $key]
      incr count
    }
  }
  puts "channels: $action $count hard guards"
}
