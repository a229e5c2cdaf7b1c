# Top floorplan and scan targets

set target(utilization) 58.0
set target(utilization_tolerance) 1.5

# Receiver on the west edge, read channel on the north, scan on the south
set target(pin_sides) {pix_* west pkt_* west mcu_* north scan_* south}

# Tile t in row t / 2 (north first) and column t % 2 (west first), pins
# facing the spine; the tiles carry no halo of their own
set target(macro_halo) 0.0
set target(channel_max) 30.0
proc macro_position { name } {
  if { ![regexp {u_tile(\d)$} $name -> index] } {
    return ""
  }
  return [list [lindex {north south} [expr { $index / 2 }]] [lindex {west east} [expr { $index % 2 }]]]
}

set target(routing_layers) {Metal2 Metal5}
set target(supply_pin_layers) {TopMetal1 TopMetal2}
set target(grid_layers) {Metal1 TopMetal1 TopMetal2}

set target(scan_chains) {pix_clk:8 pix_clk:9 mcu_clk:10}
