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
# blockage or over a tile, where it finds no row
set members 0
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
  foreach area $areas {
    lassign $area x1 y1 x2 y2
    if { $x >= $x1 && $x < $x2 } {
      $group addInst $inst
      incr members
      break
    }
  }
}
puts "channel_fence: [llength $areas] areas, $members repeaters"
