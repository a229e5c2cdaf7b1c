# Channels for repeaters

set block [ord::get_db_block]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set middle [expr { ([$core xMin] + [$core xMax]) / 2 }]

proc is_repeater { master } {
  set signals 0
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] ni {POWER GROUND} } {
      incr signals
    }
  }
  return [expr { $signals == 2 && [$master findMTerm A] != "NULL" }]
}

# Move every cell but the repeaters that global placement left on a
# blockage to the blockage's spine side, two sites clear of its edge.
# Global placement treats the blockages only as density, so registers and
# port buffers drawn by the west pins can still land on them.
set moved 0
foreach blockage [$block getBlockages] {
  set area [$blockage getBBox]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || [$inst isFixed] || [is_repeater $master] } {
      continue
    }
    set box [$inst getBBox]
    if { [$box xMax] <= [$area xMin] || [$box xMin] >= [$area xMax]
         || [$box yMax] <= [$area yMin] || [$box yMin] >= [$area yMax] } {
      continue
    }
    if { [$area xMin] < $middle && [$area xMax] < $middle } {
      set x [expr { [$area xMax] + 2 * $site_width }]
    } else {
      set x [expr { [$area xMin] - 2 * $site_width - [$master getWidth] }]
    }
    set x [expr { [$core xMin] + ($x - [$core xMin] + $site_width - 1) / $site_width * $site_width }]
    $inst setLocation $x [$box yMin]
    incr moved
  }
}
puts "channels: $moved cells moved out of the blockages"

# Bring each port buffer back beside its pin. Global placement pushes them
# off the blocked channel into the spine, which would leave the west
# inputs with 1.4 mm of unbuffered wire in front of them.
set returned 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { [$bterm getSigType] in {POWER GROUND} || $net == "NULL" || [llength [$net getITerms]] != 1 } {
    continue
  }
  set inst [[lindex [$net getITerms] 0] getInst]
  if { [$inst isFixed] || ![is_repeater [$inst getMaster]] } {
    continue
  }
  set pin [$bterm getBBox]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set x [expr { max([$core xMin], min([$core xMax] - $width, ([$pin xMin] + [$pin xMax]) / 2)) }]
  set y [expr { max([$core yMin], min([$core yMax] - $height, ([$pin yMin] + [$pin yMax]) / 2)) }]
  $inst setLocation $x $y
  incr returned
}
puts "channels: $returned port buffers placed beside their pins"

# Soften the blockages, so that repair can put repeaters on the long wires
# there while the other cells stay in the spine
foreach blockage [$block getBlockages] {
  $blockage setSoft
}

source $::env(FLOW_DIR)/moorhen_hist/root_enables.tcl
