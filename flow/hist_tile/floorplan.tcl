# Tile outline

source $::env(FLOW_DIR)/scripts/cell_area.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set units [expr { double([$block getDbUnitsPerMicron]) }]
set cell_area [floorplan_cell_area]
lassign [site_size] site_width row_height

# Read the SRAM size from its LEF
set sram [$db findMaster $::env(SRAM_NAME)]
set sram_width [expr { [$sram getWidth] / $units }]
set sram_height [expr { [$sram getHeight] / $units }]

# Take the outline frozen at RTL freeze, and leave ten sites and one row
# between core and die
lassign $::env(DIE_SIZE_UM) die_width die_height
set margin_x [expr { 10 * $site_width }]
set margin_y $row_height
set core_width [expr { $die_width - 2 * $margin_x }]
set core_height [expr { $die_height - 2 * $margin_y }]
set band_height [expr { $core_height - 2 * ($sram_height + $::env(SRAM_HALO_UM)) }]
set ::env(DIE_AREA) [format "0 0 %.2f %.2f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $margin_x $margin_y \
  [expr { $margin_x + $core_width }] [expr { $margin_y + $core_height }]]

# Fail when the SRAM pair or the cells no longer fit. The cells fit while
# the band holds them below the placement density.
set pair_width [expr { 2 * $sram_width + $::env(SRAM_GAP_UM) }]
if { $pair_width > $core_width } {
  error [format "floorplan: the SRAM pair needs %.2f um, the core is %.2f um wide" $pair_width $core_width]
}
set utilization [expr { $cell_area / ($band_height * $core_width) }]
if { $utilization > $::env(PLACE_DENSITY) } {
  error [format "floorplan: %.0f um2 of cells fill the band to %.1f%%, above the placement density of %.0f%%" \
    $cell_area [expr { 100 * $utilization }] [expr { 100 * $::env(PLACE_DENSITY) }]]
}

puts [format "floorplan: %.0f um2 of cells, band %.1f um high, %.1f%% against a target of %s%%" \
  $cell_area $band_height [expr { 100 * $utilization }] $::env(UTILIZATION_TARGET)]
puts "floorplan: die $::env(DIE_AREA), core $::env(CORE_AREA)"
