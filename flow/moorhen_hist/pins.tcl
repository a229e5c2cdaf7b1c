# Top pins

set block [ord::get_db_block]
set units [expr { double([$block getDbUnitsPerMicron]) }]

# Find the spine between the tile columns and the west channel's mouth
set spine_low [expr { [[$block getCoreArea] xMin] / $units }]
set spine_high [expr { [[$block getCoreArea] xMax] / $units }]
set mouth_low 0
set mouth_high [expr { [[$block getDieArea] yMax] / $units }]
set middle_x [expr { ($spine_low + $spine_high) / 2 }]
set middle_y [expr { $mouth_high / 2 }]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != $::env(TILE_NAME) } {
    continue
  }
  set box [$inst getBBox]
  if { [$box xMax] / $units < $middle_x } {
    set spine_low [expr { max($spine_low, [$box xMax] / $units) }]
    if { [$box yMin] / $units > $middle_y } {
      set mouth_high [expr { min($mouth_high, [$box yMin] / $units) }]
    } else {
      set mouth_low [expr { max($mouth_low, [$box yMax] / $units) }]
    }
  } else {
    set spine_high [expr { min($spine_high, [$box xMin] / $units) }]
  }
}
puts [format "pins: spine from %.2f to %.2f um, west channel from %.2f to %.2f um" \
  $spine_low $spine_high $mouth_low $mouth_high]

proc ports { pattern } {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { [$bterm getSigType] ni {POWER GROUND} && [string match $pattern [$bterm getName]] } {
      lappend names [$bterm getName]
    }
  }
  return $names
}

# Put the pixel stream and packets on the west edge at the channel's
# mouth, on two layers a track apart to fit its width
set_io_pin_constraint -pin_names [concat [ports pix_*] [ports pkt_*]] \
  -region [format "left:%.2f-%.2f" $mouth_low $mouth_high]

# Put the read channel and interrupt on the north edge and the scan pins
# on the south edge, both over the spine
set_io_pin_constraint -pin_names [ports mcu_*] -region [format "top:%.2f-%.2f" $spine_low $spine_high]
set_io_pin_constraint -pin_names [ports scan_*] -region [format "bottom:%.2f-%.2f" $spine_low $spine_high]
