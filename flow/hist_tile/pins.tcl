# Tile pins

# Find the logic band between the two SRAM rows and their halos
set block [ord::get_db_block]
set units [expr { double([$block getDbUnitsPerMicron]) }]
set halo $::env(SRAM_HALO_UM)
set band_low [expr { [[$block getCoreArea] yMin] / $units }]
set band_high [expr { [[$block getCoreArea] yMax] / $units }]
set middle [expr { ($band_low + $band_high) / 2 }]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != $::env(SRAM_NAME) } {
    continue
  }
  set box [$inst getBBox]
  if { [$box yMin] / $units > $middle } {
    set band_high [expr { min($band_high, [$box yMin] / $units - $halo) }]
  } else {
    set band_low [expr { max($band_low, [$box yMax] / $units + $halo) }]
  }
}
puts [format "pins: west edge from %.2f to %.2f um" $band_low $band_high]

# Put every signal pin on the west edge of the band, and the clock at
# its middle, where the top's root clock gate stands
set signals {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} || [$bterm getName] == "pix_clk" } {
    continue
  }
  lappend signals [$bterm getName]
}
set clock_low [expr { ($band_low + $band_high) / 2 - 5 }]
set clock_high [expr { $clock_low + 10 }]
set_io_pin_constraint -pin_names pix_clk -region [format "left:%.2f-%.2f" $clock_low $clock_high]
set_io_pin_constraint -pin_names $signals -region [format "left:%.2f-%.2f" $band_low $band_high]
