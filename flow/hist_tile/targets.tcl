# Tile floorplan and scan targets

set target(utilization) 52.0
set target(utilization_tolerance) 1.0

# Every signal pin on the west edge, never in front of an SRAM
set target(pin_sides) {* west}

# SRAMs with their pins facing the logic band and a halo on the pin side,
# lane 0 north and lane 1 south, set 0 west and set 1 east
set target(macro_halo) 8.0
proc macro_position { name } {
  if { ![regexp {g_lane\\?\[(\d)\\?\]\.g_set\\?\[(\d)\\?\]} $name -> lane set] } {
    return ""
  }
  return [list [lindex {north south} $lane] [lindex {west east} $set]]
}

set target(routing_layers) {Metal2 Metal5}
set target(supply_pin_layers) {TopMetal1}
set target(grid_layers) {Metal1 Metal4 Metal5 TopMetal1}

set target(scan_chains) {pix_clk:0 pix_clk:1}
