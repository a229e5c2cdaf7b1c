# Antenna diodes at the tile edges

source $::env(FLOW_DIR)/scripts/pre_global_route.tcl

# Put a diode beside each tile input and beside each top gate that a tile
# output drives. The tile's abstract carries no antenna areas, so the
# router's check can't see how much gate or metal lies behind its edge.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diode_width [$diode_master getWidth]
set clearance [$block micronsToDbu 1.0]
set ::diodes 0
proc add_diode { block master net x y } {
  set inst [odb::dbInst_create $block $master "tile_antenna_$::diodes"]
  incr ::diodes
  $inst setLocation [expr { int($x) }] [expr { int($y) }]
  $inst setPlacementStatus PLACED
  odb::dbITerm_connect [$inst findITerm A] $net
  return $inst
}

# The diode of a tile input goes to a free site of the pin's row at the
# tile's edge and is fixed there, and detailed placement moves the spine
# cells around it. Legalized among the spine cells instead, half of these
# diodes stood more than 35 um from their pins in R29 and the furthest
# 215 um, and the wire out to two diodes 165 um away put their tile inputs
# over the cumulative ratio of the strict antenna deck
# (check-antenna-strict). The fixed cells already in the spine, the root
# clock gates, keep their sites.
set taken [dict create]
foreach inst [$block getInsts] {
  if { [$inst isFixed] && ![[$inst getMaster] isBlock] } {
    set inst_box [$inst getBBox]
    dict lappend taken [$inst_box yMin] [list [$inst_box xMin] [$inst_box xMax]]
  }
}
proc edge_site { block taken_name pin_y edge_x facing_east width clearance } {
  upvar $taken_name taken
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if { $pin_y < [$row_box yMin] || $pin_y >= [$row_box yMax] } {
      continue
    }
    # The row segment of the spine that starts at the tile's edge
    set reach [expr { 20 * $clearance }]
    if { $facing_east ? ([$row_box xMin] > $edge_x + $reach || [$row_box xMax] <= $edge_x)
                      : ([$row_box xMax] < $edge_x - $reach || [$row_box xMin] >= $edge_x) } {
      continue
    }
    set site_width [$row getSpacing]
    set origin [$row_box xMin]
    if { $facing_east } {
      set base [expr { max($edge_x + $clearance, $origin) }]
      set base [expr { $origin + ($base - $origin + $site_width - 1) / $site_width * $site_width }]
    } else {
      set base [expr { min($edge_x - $clearance, [$row_box xMax]) - $width }]
      set base [expr { $origin + ($base - $origin) / $site_width * $site_width }]
    }
    set y [$row_box yMin]
    for { set step 0 } { $step < 200 } { incr step } {
      set x [expr { $facing_east ? $base + $step * $site_width : $base - $step * $site_width }]
      if { $x < [$row_box xMin] || $x + $width > [$row_box xMax] } {
        break
      }
      set free 1
      set spans {}
      if { [dict exists $taken $y] } {
        set spans [dict get $taken $y]
      }
      foreach span $spans {
        lassign $span x1 x2
        if { $x < $x2 && $x + $width > $x1 } {
          set free 0
          break
        }
      }
      if { $free } {
        dict lappend taken $y [list $x [expr { $x + $width }]]
        return [list $x $y [$row getOrient]]
      }
    }
  }
  return {}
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
      set edge [expr { $facing_east ? [$box xMax] : [$box xMin] }]
      set site [edge_site $block taken $y $edge $facing_east $diode_width $clearance]
      if { $site == {} } {
        error "tile_antennas: no free site in the row of [$tile getName]/[[$iterm getMTerm] getName]"
      }
      lassign $site x y orient
      set diode [add_diode $block $diode_master $net $x $y]
      $diode setOrient $orient
      $diode setLocation $x $y
      $diode setPlacementStatus FIRM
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

# Legalize the other diodes and the spine cells that the fixed ones
# displaced, and report how far each diode stands from the nearest other
# pin of its net
global_connect
detailed_placement
check_placement -verbose
set distances {}
foreach inst [$block getInsts] {
  if { ![string match tile_antenna_* [$inst getName]] } {
    continue
  }
  set iterm [$inst findITerm A]
  lassign [$iterm getAvgXY] found x y
  set nearest 1e12
  foreach other [[$iterm getNet] getITerms] {
    if { [$other getInst] != $inst } {
      lassign [$other getAvgXY] found ox oy
      set nearest [expr { min($nearest, abs($ox - $x) + abs($oy - $y)) }]
    }
  }
  lappend distances [expr { $nearest / double([$block getDbUnitsPerMicron]) }]
}
set distances [lsort -real $distances]
set count [llength $distances]
puts [format "tile_antennas: diode to nearest pin of its net, median %.1f um, 90th percentile %.1f um, furthest %.1f um, %d over 20 um" \
  [lindex $distances [expr { $count / 2 }]] [lindex $distances [expr { 9 * $count / 10 }]] [lindex $distances end] \
  [llength [lmap distance $distances { expr { $distance > 20.0 ? $distance : [continue] } }]]]
