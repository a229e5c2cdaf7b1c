# Antenna diodes at the tile edges

source $::env(FLOW_DIR)/scripts/pre_global_route.tcl

# Put a diode beside each tile input and beside each top gate that a tile
# output drives. The tile's abstract carries no antenna areas, so the
# router's check can't see how much gate or metal lies behind its edge.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set clearance [$block micronsToDbu 1.0]
set ::diodes 0
proc add_diode { block master net x y } {
  set inst [odb::dbInst_create $block $master "tile_antenna_$::diodes"]
  incr ::diodes
  $inst setLocation [expr { int($x) }] [expr { int($y) }]
  $inst setPlacementStatus PLACED
  odb::dbITerm_connect [$inst findITerm A] $net
}

foreach tile [$block getInsts] {
  if { [[$tile getMaster] getName] != $::env(TILE_NAME) } {
    continue
  }
  set box [$tile getBBox]
  set facing_east [expr { [$tile getOrient] == "MY" }]
  foreach iterm [$tile getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] ni {SIGNAL CLOCK} } {
      continue
    }
    if { [$iterm isInputSignal] } {
      lassign [$iterm getAvgXY] found x y
      set x [expr { $facing_east ? [$box xMax] + $clearance : [$box xMin] - $clearance - [$diode_master getWidth] }]
      add_diode $block $diode_master $net $x $y
      continue
    }
    foreach sink [$net getITerms] {
      set inst [$sink getInst]
      if { [$sink isInputSignal] && ![[$inst getMaster] isBlock] } {
        set sink_box [$inst getBBox]
        add_diode $block $diode_master $net [$sink_box xMax] [$sink_box yMin]
      }
    }
  }
}
puts "tile_antennas: $::diodes diodes placed"

# Legalize the diodes among the spine cells
global_connect
detailed_placement
check_placement -verbose
