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

# Give each clock pin a window of its own at the middle of its group's
# span. The tree's wider root wire left spacing errors against the pins
# one track away (runs/r09), so the other pins keep the clock gap clear.
set clock_gap 1.5
set pix_clk_y [expr { ($mouth_low + $mouth_high) / 2 }]
set mcu_clk_x [expr { ($spine_low + $spine_high) / 2 }]
set_io_pin_constraint -pin_names pix_clk -region [format "left:%.2f-%.2f" \
  [expr { $pix_clk_y - 0.5 }] [expr { $pix_clk_y + 0.5 }]]
set_io_pin_constraint -pin_names mcu_clk -region [format "top:%.2f-%.2f" \
  [expr { $mcu_clk_x - 0.5 }] [expr { $mcu_clk_x + 0.5 }]]

# Put the pixel stream and packets on the west edge at the channel's
# mouth, on two layers a track apart to fit its width, with the first
# pixel and the packets below the clock and the second pixel above it
set lower [concat [ports pix_data0*] [ports pkt_*]]
set upper [lsearch -all -inline -not -exact [lsearch -all -inline -not [ports pix_*] pix_data0*] pix_clk]
set_io_pin_constraint -pin_names $lower \
  -region [format "left:%.2f-%.2f" $mouth_low [expr { $pix_clk_y - $clock_gap }]]
set_io_pin_constraint -pin_names $upper \
  -region [format "left:%.2f-%.2f" [expr { $pix_clk_y + $clock_gap }] $mouth_high]

# Put the read channel and interrupt on the north edge over the spine,
# the response data west of the clock and the rest east of it
set west [ports mcu_rsp_data*]
set east [lsearch -all -inline -not -exact [lsearch -all -inline -not [ports mcu_*] mcu_rsp_data*] mcu_clk]
set_io_pin_constraint -pin_names $west \
  -region [format "top:%.2f-%.2f" $spine_low [expr { $mcu_clk_x - $clock_gap }]]
set_io_pin_constraint -pin_names $east \
  -region [format "top:%.2f-%.2f" [expr { $mcu_clk_x + $clock_gap }] $spine_high]

# Put the scan pins on the south edge over the spine
set_io_pin_constraint -pin_names [ports scan_*] -region [format "bottom:%.2f-%.2f" $spine_low $spine_high]
