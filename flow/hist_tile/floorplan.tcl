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

# Set the core width by the SRAM pair and the height by the logic band,
# which holds the cells at the target utilization between the two SRAM
# rows and their pin-side halos
set core_width [expr { ceil((2 * $sram_width + $::env(SRAM_GAP_UM)) / $site_width) * $site_width }]
set band_height [expr { $cell_area / ($::env(UTILIZATION_TARGET) / 100.0) / $core_width }]
set core_height [expr { $band_height + 2 * ($sram_height + $::env(SRAM_HALO_UM)) }]
set core_height [expr { ceil($core_height / $row_height) * $row_height }]

# Take the height that the top's outline asks for, where it gives one
if { [info exists ::env(TILE_CORE_HEIGHT_UM)] && $::env(TILE_CORE_HEIGHT_UM) != "" } {
  set core_height [expr { ceil($::env(TILE_CORE_HEIGHT_UM) / $row_height) * $row_height }]
  set band_height [expr { $core_height - 2 * ($sram_height + $::env(SRAM_HALO_UM)) }]
}

# Leave ten sites and one row between core and die
set margin_x [expr { 10 * $site_width }]
set margin_y $row_height
set die_width [expr { $core_width + 2 * $margin_x }]
set die_height [expr { $core_height + 2 * $margin_y }]
set ::env(DIE_AREA) [format "0 0 %.2f %.2f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $margin_x $margin_y \
  [expr { $margin_x + $core_width }] [expr { $margin_y + $core_height }]]

puts [format "floorplan: %.0f um2 of cells, band %.1f um high, %.1f%% against a target of %s%%" \
  $cell_area $band_height [expr { 100 * $cell_area / ($band_height * $core_width) }] $::env(UTILIZATION_TARGET)]
puts "floorplan: die $::env(DIE_AREA), core $::env(CORE_AREA)"
