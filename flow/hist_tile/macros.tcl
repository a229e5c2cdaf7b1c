# Tile SRAM placement

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo [expr { round($::env(SRAM_HALO_UM) * $units) }]

# Find the four SRAMs by master and read lane and set from their paths
set found [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != $::env(SRAM_NAME) } {
    continue
  }
  if { ![regexp {g_lane\\?\[(\d)\\?\]\.g_set\\?\[(\d)\\?\]} [$inst getName] -> lane set] } {
    error "macros: cannot read lane and set from [$inst getName]"
  }
  dict set found $lane $set $inst
}
if { [llength [dict keys $found]] != 2 } {
  error "macros: expected SRAMs of two lanes, found [dict keys $found]"
}

# Place lane 0 along the north core edge with its pins facing down, and
# lane 1 along the south edge mirrored so that its pins face up. Set 0
# sits west and set 1 east, both flush with the core's side edges.
set placed {}
foreach lane {0 1} {
  foreach set {0 1} {
    set inst [dict get $found $lane $set]
    set master [$inst getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    set x [expr { $set == 0 ? [$core xMin] : [$core xMax] - $width }]
    set y [expr { $lane == 0 ? [$core yMax] - $height : [$core yMin] }]
    set orientation [expr { $lane == 0 ? "R0" : "MX" }]
    place_macro -macro_name [$inst getName] -location [list [expr { double($x) / $units }] \
      [expr { double($y) / $units }]] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    lappend placed [list $lane $set $inst $x $y $width $height]
    puts "macros: lane $lane set $set [$inst getName] at\
      [expr { double($x) / $units }] [expr { double($y) / $units }] $orientation"
  }
}

# Keep cells out of the pin-side halo of each SRAM row and out of the
# channel between the two SRAMs of a row
foreach lane {0 1} {
  set west [lsearch -inline -index 1 [lsearch -all -inline -index 0 $placed $lane] 0]
  set east [lsearch -inline -index 1 [lsearch -all -inline -index 0 $placed $lane] 1]
  lassign $west - - - west_x y width height
  lassign $east - - - east_x
  if { $lane == 0 } {
    set halo_low [expr { $y - $halo }]
    set halo_high $y
    set channel_low $halo_low
    set channel_high [$core yMax]
  } else {
    set halo_low [expr { $y + $height }]
    set halo_high [expr { $halo_low + $halo }]
    set channel_low [$core yMin]
    set channel_high $halo_high
  }
  odb::dbBlockage_create $block [$core xMin] $halo_low [$core xMax] $halo_high
  odb::dbBlockage_create $block [expr { $west_x + $width }] $channel_low $east_x $channel_high
}
