# Tile placement

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set channel [expr { round($::env(CHANNEL_UM) * $units) }]
set track [expr { round(0.42 * $units) }]
set column_pitch [expr { round(0.48 * $units) }]

# Find the four tiles by master; tile t sits in row t / 2 (north first)
# and column t % 2 (west first)
set tiles [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != $::env(TILE_NAME) } {
    continue
  }
  if { ![regexp {u_tile(\d)$} [$inst getName] -> index] } {
    error "macros: cannot read the tile index from [$inst getName]"
  }
  dict set tiles $index $inst
}
if { [lsort [dict keys $tiles]] != {0 1 2 3} } {
  error "macros: expected tiles 0 to 3, found [dict keys $tiles]"
}

# Place the rows either side of a channel at the core's middle, west
# tiles mirrored so that their pins face the spine like the east ones.
# The south row goes down onto the track grid and the north row follows
# it by the widest channel on the grid that keeps within the limit.
# Each tile's pin edge goes onto a column track as well, inward from the
# core's edge, so that the tile's own tracks and pins fall on the top's.
set middle [expr { ([$core yMin] + [$core yMax]) / 2 }]
set tile_height [[[dict get $tiles 0] getMaster] getHeight]
set south_y [expr { ($middle - $channel / 2 - $tile_height) / $track * $track }]
set north_y [expr { $south_y + $tile_height + $channel / $track * $track }]
dict for {index inst} $tiles {
  set master [$inst getMaster]
  set width [$master getWidth]
  set row [expr { $index / 2 }]
  set column [expr { $index % 2 }]
  if { $column == 0 } {
    set x [expr { ([$core xMin] + $width + $column_pitch - 1) / $column_pitch * $column_pitch - $width }]
  } else {
    set x [expr { ([$core xMax] - $width) / $column_pitch * $column_pitch }]
  }
  set y [expr { $row == 0 ? $north_y : $south_y }]
  set orientation [expr { $column == 0 ? "MY" : "R0" }]
  place_macro -macro_name [$inst getName] -location [list [expr { double($x) / $units }] \
    [expr { double($y) / $units }]] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts "macros: [$inst getName] at [expr { double($x) / $units }] [expr { double($y) / $units }] $orientation"
}

# Block the channels and the strips beside the tile rows, which carry
# only repeaters. The blockages stay hard through global placement, which
# ignores soft ones and drew input registers into the west channel, and
# channels.tcl softens them before repair buffers the long wires.
foreach column {0 1} {
  set north [dict get $tiles $column]
  set south [dict get $tiles [expr { $column + 2 }]]
  set x1 [[$north getBBox] xMin]
  set x2 [[$north getBBox] xMax]
  foreach {low high} [list [[$south getBBox] yMax] [[$north getBBox] yMin] \
                          [[$north getBBox] yMax] [$core yMax] \
                          [$core yMin] [[$south getBBox] yMin]] {
    if { $high > $low } {
      odb::dbBlockage_create $block $x1 $low $x2 $high
    }
  }
}
