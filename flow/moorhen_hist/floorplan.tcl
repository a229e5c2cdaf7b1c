# Top outline

source $::env(FLOW_DIR)/scripts/cell_area.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set units [expr { double([$block getDbUnitsPerMicron]) }]
set cell_area [floorplan_cell_area]
lassign [site_size] site_width row_height

# Read the tile size from its view
set tile [$db findMaster $::env(TILE_NAME)]
set tile_width [expr { [$tile getWidth] / $units }]
set tile_height [expr { [$tile getHeight] / $units }]

# Take the outline frozen at RTL freeze. The spine is what the core keeps
# beside the two tile columns.
lassign $::env(DIE_SIZE_UM) die_width die_height
set margin $::env(CORE_MARGIN_UM)
set margin_x [expr { ceil($margin / $site_width) * $site_width }]
set margin_y [expr { ceil($margin / $row_height) * $row_height }]
set core_width [expr { $die_width - 2 * $margin_x }]
set core_height [expr { floor(($die_height - 2 * $margin_y) / $row_height) * $row_height }]
set spine_width [expr { $core_width - 2 * $tile_width }]
set ::env(DIE_AREA) [format "0 0 %.2f %.2f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $margin_x $margin_y \
  [expr { $margin_x + $core_width }] [expr { $margin_y + $core_height }]]

# Fail when the tiles with their channel or the top's cells no longer fit.
# The cells fit while the spine holds them below the placement density.
set stack [expr { 2 * $tile_height + $::env(CHANNEL_UM) }]
if { $stack > $core_height || $spine_width <= 0 } {
  error [format "floorplan: two tiles of %.2f x %.2f um and a %s um channel do not fit a core of %.2f x %.2f um" \
    $tile_width $tile_height $::env(CHANNEL_UM) $core_width $core_height]
}
set utilization [expr { $cell_area / ($spine_width * $core_height) }]
if { $utilization > $::env(PLACE_DENSITY) } {
  error [format "floorplan: %.0f um2 of cells fill the spine to %.1f%%, above the placement density of %.0f%%" \
    $cell_area [expr { 100 * $utilization }] [expr { 100 * $::env(PLACE_DENSITY) }]]
}

puts [format "floorplan: %.0f um2 of cells, spine %.2f um wide at %.1f%% against a target of %s%%" \
  $cell_area $spine_width [expr { 100 * $utilization }] $::env(UTILIZATION_TARGET)]
puts [format "floorplan: tiles %.2f x %.2f um, %.2f um of core height left beside the tile rows" \
  $tile_width $tile_height [expr { $core_height - $stack }]]
puts "floorplan: die $::env(DIE_AREA), core $::env(CORE_AREA)"
