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

# Solve the spine width and the 2:1 outline together: the spine runs the
# full core height and holds the top's cells at the target utilization,
# and the die is two tiles and the spine wide
set margin $::env(CORE_MARGIN_UM)
set spine_area [expr { $cell_area / ($::env(UTILIZATION_TARGET) / 100.0) }]
set reach [expr { $tile_width - $margin }]
set spine_width [expr { -$reach + sqrt($reach * $reach + 2 * $spine_area) }]
set spine_width [expr { ceil($spine_width / $site_width) * $site_width }]
set core_width [expr { 2 * $tile_width + $spine_width }]
set margin_x [expr { ceil($margin / $site_width) * $site_width }]
set margin_y [expr { ceil($margin / $row_height) * $row_height }]
set die_width [expr { $core_width + 2 * $margin_x }]
set core_height [expr { floor(($die_width / 2 - 2 * $margin_y) / $row_height) * $row_height }]
set die_height [expr { $core_height + 2 * $margin_y }]

# Fail when the tiles do not fit the outline with their channel
set stack [expr { 2 * $tile_height + $::env(CHANNEL_UM) }]
if { $stack > $core_height } {
  error [format "floorplan: two tiles of %.2f um and a %s um channel need %.2f um, the 2:1 core has %.2f um" \
    $tile_height $::env(CHANNEL_UM) $stack $core_height]
}

set ::env(DIE_AREA) [format "0 0 %.2f %.2f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $margin_x $margin_y \
  [expr { $margin_x + $core_width }] [expr { $margin_y + $core_height }]]
puts [format "floorplan: %.0f um2 of cells, spine %.2f um wide at %s%%" \
  $cell_area $spine_width $::env(UTILIZATION_TARGET)]
puts [format "floorplan: tiles %.2f x %.2f um, %.2f um of core height left beside the tile rows" \
  $tile_width $tile_height [expr { $core_height - $stack }]]
puts "floorplan: die $::env(DIE_AREA), core $::env(CORE_AREA)"
