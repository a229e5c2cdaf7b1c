# Repeater fence over the channels

# Fence the soft blockages and put in it the repeaters that repair placed
# there. Legalization ignores soft blockages and pushed a tie cell from the
# crowded spine edge into the west channel. The fence keeps every other
# cell out, clock and hold buffers of later stages too.
set block [ord::get_db_block]
set region [odb::dbRegion_create $block channels]
$region setRegionType EXCLUSIVE
set areas {}
foreach blockage [$block getBlockages] {
  if { [$blockage isSoft] } {
    set box [$blockage getBBox]
    odb::dbBox_create $region [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    lappend areas [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set group [odb::dbGroup_create $region channels]

# Add each repeater beside the spine, whether repair left it on a
# blockage or over a tile, where it finds no row. A repeater whose centre
# lies nearer the spine's edge in x than the channel in y stays out: in
# R29 two repeaters of scan_in[2] stood just past the spine's east edge,
# 265 um apart, and legalization moved them into the south and east
# channels, 684 um apart, where the net between them was routed with 36
# vias against the estimate's 18 (-14.75% in check-rc-correlation-top).
set members 0
set spine_side 0
set tile_boxes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == $::env(TILE_NAME) } {
    lappend tile_boxes [$inst getBBox]
  }
}
set middle [[$block getCoreArea] xCenter]
set spine_x1 [tcl::mathfunc::max {*}[lmap box $tile_boxes { expr { [$box xMax] < $middle ? [$box xMax] : 0 } }]]
set spine_x2 [tcl::mathfunc::min {*}[lmap box $tile_boxes { expr { [$box xMin] > $middle ? [$box xMin] : 1e12 } }]]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$inst isFixed] || [$master findMTerm A] == "NULL" } {
    continue
  }
  set signals 0
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] ni {POWER GROUND} } {
      incr signals
    }
  }
  if { $signals != 2 } {
    continue
  }
  set box [$inst getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  foreach area $areas {
    lassign $area x1 y1 x2 y2
    if { $x >= $x1 && $x < $x2 } {
      set to_channel [expr { $y < $y1 ? $y1 - $y : ($y > $y2 ? $y - $y2 : 0) }]
      set to_spine [expr { min(abs($x - $spine_x1), abs($x - $spine_x2)) }]
      if { $to_channel > $to_spine } {
        incr spine_side
        break
      }
      $group addInst $inst
      incr members
      break
    }
  }
}
puts "channel_fence: [llength $areas] areas, $members repeaters, $spine_side left beside the spine"
