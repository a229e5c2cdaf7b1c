# Floorplan and scan check

source $::env(FLOW_DIR)/scripts/clock_source.tcl
source $::env(FLOW_DIR)/$::env(DESIGN_NAME)/targets.tcl

set ::failures 0
proc fail { message } {
  incr ::failures
  puts "check_floorplan: FAIL $message"
}
proc pass { message } {
  puts "check_floorplan: ok   $message"
}

proc open_block { path } {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [[$db getChip] getBlock]
}

proc box { rect } {
  return [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}

proc clip { rect limit } {
  lassign $rect x1 y1 x2 y2
  lassign $limit lx1 ly1 lx2 ly2
  return [list [expr { max($x1, $lx1) }] [expr { max($y1, $ly1) }] \
    [expr { min($x2, $lx2) }] [expr { min($y2, $ly2) }]]
}

proc overlaps { a b } {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr { $ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2 }]
}

# Area covered by a list of rectangles, overlaps counted once
proc union_area { rects } {
  set xs {}
  foreach rect $rects {
    lassign $rect x1 y1 x2 y2
    if { $x2 > $x1 && $y2 > $y1 } {
      lappend xs $x1 $x2
    }
  }
  set xs [lsort -integer -unique $xs]
  set area 0.0
  for { set i 0 } { $i < [llength $xs] - 1 } { incr i } {
    set left [lindex $xs $i]
    set right [lindex $xs [expr { $i + 1 }]]
    set spans {}
    foreach rect $rects {
      lassign $rect x1 y1 x2 y2
      if { $x1 <= $left && $x2 >= $right && $y2 > $y1 } {
        lappend spans [list $y1 $y2]
      }
    }
    set covered 0
    set top ""
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span y1 y2
      if { $top == "" || $y1 > $top } {
        set covered [expr { $covered + $y2 - $y1 }]
        set top $y2
      } elseif { $y2 > $top } {
        set covered [expr { $covered + $y2 - $top }]
        set top $y2
      }
    }
    set area [expr { $area + double($right - $left) * $covered }]
  }
  return $area
}

proc macros { block } {
  set found {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      lappend found $inst
    }
  }
  return $found
}

proc blockages { block { soft 1 } } {
  set found {}
  foreach blockage [$block getBlockages] {
    if { $soft || ![$blockage isSoft] } {
      lappend found [box [$blockage getBBox]]
    }
  }
  return $found
}

proc is_repeater { master } {
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] in {POWER GROUND} } {
      continue
    }
    if { [$mterm getIoType] == "INPUT" } {
      incr inputs
    } else {
      incr outputs
    }
  }
  return [expr { $inputs == 1 && $outputs == 1 && [$master findMTerm A] != "NULL" }]
}

# Side of a macro that holds its signal pins, from their centre
proc pin_side { inst } {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] in {POWER GROUND} } {
      continue
    }
    set pin_box [$iterm getBBox]
    set sum_x [expr { $sum_x + ([$pin_box xMin] + [$pin_box xMax]) / 2.0 }]
    set sum_y [expr { $sum_y + ([$pin_box yMin] + [$pin_box yMax]) / 2.0 }]
    incr count
  }
  set bbox [$inst getBBox]
  set dx [expr { $sum_x / $count - ([$bbox xMin] + [$bbox xMax]) / 2.0 }]
  set dy [expr { $sum_y / $count - ([$bbox yMin] + [$bbox yMax]) / 2.0 }]
  set width [expr { double([$bbox getDX]) }]
  set height [expr { double([$bbox getDY]) }]
  if { abs($dx) / $width > abs($dy) / $height } {
    return [expr { $dx > 0 ? "east" : "west" }]
  }
  return [expr { $dy > 0 ? "north" : "south" }]
}

set floorplan [open_block $::env(CHECK_FLOORPLAN)]
set placed [open_block $::env(CHECK_PLACED)]
set units [expr { double([$placed getDbUnitsPerMicron]) }]
set core [box [$placed getCoreArea]]
set die [box [$placed getDieArea]]
puts "check_floorplan: $::env(DESIGN_NAME), [llength [$placed getInsts]] instances"

# Check the flow's settings against the targets
if { $::env(UTILIZATION_TARGET) != $target(utilization) } {
  fail "flow sizes the core for $::env(UTILIZATION_TARGET)%, target $target(utilization)%"
}
lassign $target(routing_layers) lowest highest
if { $::env(MIN_ROUTING_LAYER) != $lowest || $::env(MAX_ROUTING_LAYER) != $highest } {
  fail "flow routes $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), target $lowest to $highest"
} else {
  pass "signal routing $lowest to $highest"
}
if { $::env(SCAN_CHAINS) != $target(scan_chains) } {
  fail "flow plans chains $::env(SCAN_CHAINS), target $target(scan_chains)"
}

# Check the starting utilization: cells over the core less macros and halos
set keepouts [blockages $floorplan]
foreach inst [macros $floorplan] {
  lappend keepouts [box [$inst getBBox]]
}
set core_area [union_area [list $core]]
set clipped {}
foreach rect $keepouts {
  lappend clipped [clip $rect $core]
}
set free [expr { $core_area - [union_area $clipped] }]
set cell_area 0.0
foreach inst [$floorplan getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] } {
    set cell_area [expr { $cell_area + double([$master getWidth]) * [$master getHeight] }]
  }
}
set start [expr { 100.0 * $cell_area / $free }]
set message [format "starting utilization %.1f%% of %.0f um2 free, target %.1f%%" \
  $start [expr { $free / $units / $units }] $target(utilization)]
if { abs($start - $target(utilization)) > $target(utilization_tolerance) } {
  fail $message
} else {
  pass $message
}
set cell_area 0.0
foreach inst [$placed getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] } {
    set cell_area [expr { $cell_area + double([$master getWidth]) * [$master getHeight] }]
  }
}
puts [format "check_floorplan: placed utilization %.1f%%" [expr { 100.0 * $cell_area / $free }]]

# Check macros: inside the core, pins facing the core's centre, halo on
# the pin side, and rows and columns in the order of their names
set halo [expr { round($target(macro_halo) * $units) }]
set keepouts [blockages $placed]
set centre_x [expr { ([lindex $core 0] + [lindex $core 2]) / 2.0 }]
set centre_y [expr { ([lindex $core 1] + [lindex $core 3]) / 2.0 }]
foreach inst [macros $placed] {
  set name [$inst getName]
  set rect [box [$inst getBBox]]
  lassign $rect x1 y1 x2 y2
  if { $x1 < [lindex $core 0] || $y1 < [lindex $core 1] || $x2 > [lindex $core 2] || $y2 > [lindex $core 3] } {
    fail "$name lies outside the core"
  }
  if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
    fail "$name is not fixed ([$inst getPlacementStatus])"
  }
  set side [pin_side $inst]
  set mid_x [expr { ($x1 + $x2) / 2.0 }]
  set mid_y [expr { ($y1 + $y2) / 2.0 }]
  set facing [dict get {north 1 south 1 east 0 west 0} $side]
  set toward [expr { $facing ? ($side == "north" ? $centre_y > $mid_y : $centre_y < $mid_y)
                              : ($side == "east" ? $centre_x > $mid_x : $centre_x < $mid_x) }]
  if { !$toward } {
    fail "$name ([$inst getOrient]) has its pins on its $side edge, away from the core's centre"
  } else {
    pass "$name ([$inst getOrient]) pins face $side, toward the core's centre"
  }
  if { $halo > 0 } {
    switch $side {
      north { set strip [list $x1 $y2 $x2 [expr { $y2 + $halo }]] }
      south { set strip [list $x1 [expr { $y1 - $halo }] $x2 $y1] }
      east { set strip [list $x2 $y1 [expr { $x2 + $halo }] $y2] }
      west { set strip [list [expr { $x1 - $halo }] $y1 $x1 $y2] }
    }
    set covered {}
    foreach keepout $keepouts {
      lappend covered [clip $keepout $strip]
    }
    if { [union_area $covered] < 0.99 * [union_area [list $strip]] } {
      fail "$name has no full keep-out on its $side side"
    }
  }
  set expected [macro_position $name]
  if { $expected == "" } {
    fail "$name has no target position"
  } else {
    set actual [list [expr { $mid_y > $centre_y ? "north" : "south" }] [expr { $mid_x < $centre_x ? "west" : "east" }]]
    if { $actual != $expected } {
      fail "$name sits [join $actual], its target is [join $expected]"
    }
  }
}

# Check the plain channels between macros of one column, where the
# targets give a limit
if { [info exists target(channel_max)] } {
  set limit [expr { round($target(channel_max) * $units) }]
  set boxes {}
  foreach inst [macros $placed] {
    lappend boxes [box [$inst getBBox]]
  }
  foreach a $boxes {
    foreach b $boxes {
      lassign $a ax1 ay1 ax2 ay2
      lassign $b bx1 by1 bx2 by2
      if { $by1 < $ay2 || $bx1 >= $ax2 || $bx2 <= $ax1 } {
        continue
      }
      set gap [expr { $by1 - $ay2 }]
      if { $gap > $limit } {
        fail [format "channel of %.2f um between macros, target at most %s um" [expr { double($gap) / $units }] $target(channel_max)]
      } else {
        pass [format "channel of %.2f um between macros" [expr { double($gap) / $units }]]
      }
    }
  }
}

# Check keep-outs: no cell on a macro or a hard blockage, and only
# repeaters on a soft one
set intruders {}
set hard [blockages $placed 0]
foreach inst [$placed getInsts] {
  if { [[$inst getMaster] isBlock] } {
    continue
  }
  set rect [box [$inst getBBox]]
  foreach keepout [expr { [is_repeater [$inst getMaster]] ? $hard : $keepouts }] {
    if { [overlaps $rect $keepout] } {
      lappend intruders [$inst getName]
      break
    }
  }
}
foreach inst [macros $placed] {
  set macro [box [$inst getBBox]]
  foreach other [$placed getInsts] {
    if { $other != $inst && [overlaps [box [$other getBBox]] $macro] } {
      lappend intruders [$other getName]
    }
  }
}
if { [llength $intruders] > 0 } {
  fail "[llength $intruders] cells in keep-outs, first [lindex $intruders 0]"
} else {
  pass "no cell in a keep-out"
}

# Check pin sides and that no pin faces a macro closer than 20 um
set reach [expr { round(20 * $units) }]
set wrong {}
set facing {}
set signal_pins 0
foreach bterm [$placed getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  incr signal_pins
  set name [$bterm getName]
  set side ""
  foreach {pattern wanted} $target(pin_sides) {
    if { [string match $pattern $name] } {
      set side $wanted
      break
    }
  }
  set pin_box [$bterm getBBox]
  lassign [box $pin_box] px1 py1 px2 py2
  lassign $die dx1 dy1 dx2 dy2
  set actual [expr { $px1 == $dx1 ? "west" : $px2 == $dx2 ? "east" : $py1 == $dy1 ? "south" : $py2 == $dy2 ? "north" : "inside" }]
  if { $actual != $side } {
    lappend wrong "$name on $actual, target $side"
  }
  set px [expr { ($px1 + $px2) / 2 }]
  set py [expr { ($py1 + $py2) / 2 }]
  foreach inst [macros $placed] {
    lassign [box [$inst getBBox]] mx1 my1 mx2 my2
    set ahead [switch $actual {
      west { expr { $py > $my1 && $py < $my2 && $mx1 - $px < $reach && $mx1 >= $px } }
      east { expr { $py > $my1 && $py < $my2 && $px - $mx2 < $reach && $mx2 <= $px } }
      south { expr { $px > $mx1 && $px < $mx2 && $my1 - $py < $reach && $my1 >= $py } }
      north { expr { $px > $mx1 && $px < $mx2 && $py - $my2 < $reach && $my2 <= $py } }
      default { expr 0 }
    }]
    if { $ahead } {
      lappend facing "$name faces [$inst getName]"
    }
  }
  foreach box [$bterm getBPins] {
    foreach shape [$box getBoxes] {
      set layer [[$shape getTechLayer] getRoutingLevel]
      if { $layer > [[[$placed getTech] findLayer $highest] getRoutingLevel] } {
        lappend wrong "$name on [[$shape getTechLayer] getName], above $highest"
      }
    }
  }
}
if { [llength $wrong] > 0 } {
  fail "[llength $wrong] pins off target, first [lindex $wrong 0]"
} else {
  pass "$signal_pins signal pins on their target sides"
}
if { [llength $facing] > 0 } {
  fail "[llength $facing] pins in front of a macro, first [lindex $facing 0]"
}

# Check supply pins and grid layers
foreach net [$placed getNets] {
  if { [$net getSigType] ni {POWER GROUND} } {
    continue
  }
  set pin_layers {}
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach shape [$bpin getBoxes] {
        lappend pin_layers [[$shape getTechLayer] getName]
      }
    }
  }
  set pin_layers [lsort -unique $pin_layers]
  if { $pin_layers != [lsort $target(supply_pin_layers)] } {
    fail "[$net getName] pins on {$pin_layers}, target {$target(supply_pin_layers)}"
  } else {
    pass "[$net getName] pins on $pin_layers"
  }
  set wire_layers {}
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if { ![$shape isVia] && [$shape getWireShapeType] != "DRCFILL" } {
        lappend wire_layers [[$shape getTechLayer] getName]
      }
    }
  }
  foreach layer [lsort -unique $wire_layers] {
    if { $layer ni $target(grid_layers) } {
      fail "[$net getName] grid uses $layer, outside {$target(grid_layers)}"
    }
  }
}

# Find the scan flop that a net feeds, through repair buffers
proc scan_load { net } {
  foreach iterm [$net getITerms] {
    if { [[$iterm getMTerm] getName] == "SCD" } {
      return [$iterm getInst]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isInputSignal] && [$inst findITerm X] != "NULL" && [$inst findITerm A] == $iterm } {
      set found [scan_load [[$inst findITerm X] getNet]]
      if { $found != "" } {
        return $found
      }
    }
  }
  return ""
}

# Follow a net back through repair buffers to the net that feeds them
proc buffered_driver { net } {
  while { 1 } {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver == "" || [[$driver getMTerm] getName] != "X" } {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# Trace each chain from its scan input through the scan data pins
set on_chain [dict create]
foreach entry $target(scan_chains) {
  lassign [split $entry :] clock index
  set scan_in [$placed findBTerm "scan_in\[$index\]"]
  set scan_out [$placed findBTerm "scan_out\[$index\]"]
  if { $scan_in == "NULL" || $scan_out == "NULL" } {
    fail "chain $index has no scan ports"
    continue
  }
  set net [$scan_in getNet]
  set length 0
  set clocks {}
  set last ""
  while { 1 } {
    set next [scan_load $net]
    if { $next == "" || [dict exists $on_chain [$next getName]] } {
      break
    }
    dict set on_chain [$next getName] $index
    incr length
    lappend clocks [clock_source [$next findITerm CLK]]
    set last $next
    set net [[$next findITerm Q] getNet]
    if { $net == "NULL" } {
      break
    }
  }
  set clocks [lsort -unique $clocks]
  if { $last == "" || [buffered_driver [$scan_out getNet]] != [[$last findITerm Q] getNet] } {
    fail "chain $index does not reach scan_out\[$index\]"
  } elseif { $clocks != [list $clock] } {
    fail "chain $index mixes clocks {$clocks}, target $clock"
  } else {
    set excluded 0
    foreach pattern [expr { [info exists ::env(SCAN_TAIL_EXCLUDE)] ? $::env(SCAN_TAIL_EXCLUDE) : {} }] {
      if { [string match $pattern [$last getName]] } {
        set excluded 1
      }
    }
    if { $excluded } {
      fail "chain $index ends on [$last getName], a synchronizer's first stage"
    } else {
      pass "chain $index: $length flops on $clock, ends on [$last getName]"
    }
  }
}
set scan_flops 0
set missing {}
foreach inst [$placed getInsts] {
  if { [[$inst getMaster] findMTerm SCD] != "NULL" } {
    incr scan_flops
    if { ![dict exists $on_chain [$inst getName]] } {
      lappend missing [$inst getName]
    }
  } elseif { [[$inst getMaster] isSequential] && [[$inst getMaster] findMTerm D] != "NULL" } {
    lappend missing [$inst getName]
  }
}
if { [llength $missing] > 0 } {
  fail "[llength $missing] flops on no chain, first [lindex $missing 0]"
} else {
  pass "every one of $scan_flops flops is on a chain"
}

if { $::failures > 0 } {
  puts "check_floorplan: $::failures failures"
  exit 1
}
puts "check_floorplan: all checks passed"
