# Setup repair at placement

source $::env(FLOW_DIR)/scripts/rebuffer_chains.tcl

# Put the driver of each output port at its pin. The timing view's
# clock-to-output tables count the driver cell's delay at the whole load
# and leave out the resistance of the wire from the driver to the pin. In
# R18 the tile's repeaters drove 11 outputs over 168 to 211 um (about 235
# ohm), and at a load of 1.17 pF the view read up to 30.6 ps less than the
# timer (check-handoff-liberty). With the driver at the pin, the long wire
# lies ahead of it and repair_design below buffers it.
proc move_output_drivers_to_pins {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set moved 0
  set skipped {}
  set worst 0.0
  foreach bterm [$block getBTerms] {
    if { [$bterm getIoType] != "OUTPUT" } {
      continue
    }
    set net [$bterm getNet]
    if { $net == "NULL" || [$net getSigType] != "SIGNAL" } {
      continue
    }
    set drivers {}
    set others 0
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        lappend drivers $iterm
      } else {
        incr others
      }
    }
    if { [llength $drivers] != 1 || $others != 0 || [llength [$net getBTerms]] != 1 } {
      lappend skipped [$bterm getName]
      continue
    }
    set inst [[lindex $drivers 0] getInst]
    if { [$inst isFixed] } {
      lappend skipped [$bterm getName]
      continue
    }
    set master [$inst getMaster]
    set pin [$bterm getBBox]
    set px [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set py [expr {([$pin yMin] + [$pin yMax]) / 2}]
    # Nearest spot inside the core, the cell's origin at its lower left
    set x [expr {min(max($px - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($py - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    lassign [$inst getLocation] x0 y0
    set distance [expr {(abs($x - $x0) + abs($y - $y0)) / double([$block getDbUnitsPerMicron])}]
    set worst [expr {max($worst, $distance)}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr moved
  }
  puts [format "place_repair: %d output drivers moved to their pins, the furthest by %.1f um" $moved $worst]
  if { [llength $skipped] > 0 } {
    puts "place_repair: outputs whose net has another cell or no movable driver, left in place: [join $skipped { }]"
  }
}
move_output_drivers_to_pins
estimate_parasitics -placement

# Buffer every wire longer than MAX_WIRE_UM. A one-drive gate 400 to 600 um
# from the register it feeds stays within the slew limit, but sign-off's
# extracted slow corner then reads up to 1.3 ns on that one wire.
log_cmd repair_design -max_wire_length $::env(MAX_WIRE_UM) -slew_margin $::env(SLEW_MARGIN) \
  -cap_margin $::env(CAP_MARGIN)

# Repair setup on ideal clocks with the placement margin, so that the
# tree starts from paths that have room for its skew
set margin [list -setup_margin $::env(SETUP_MARGIN_PLACE) -repair_tns $::env(TNS_END_PERCENT) -skip_last_gasp]
log_cmd repair_timing -setup {*}$margin

# Remove rebuffer chains and repair again without the buffer move
remove_rebuffer_chains
log_cmd repair_timing -setup {*}$margin -sequence $::env(SETUP_SEQUENCE_NO_BUFFER)
report_worst_slack -max
report_tns

# Fix each output port's driver in the row of its pin, at the core's edge.
# Legalization had moved the tile's drivers up to 36 um from their pins in
# R29, since the pins stand up to five to a row. The route to a pin in
# another row then climbs to Metal4, and read_data[3]'s driver reached its
# Metal3 pin over three vias and 23 um of wire (79 ohm at the fast
# corner), which the view's clock-to-output tables leave out: at 0.30 pF
# the fast view read 16.9 ps under the timer (check-handoff-liberty). In
# the pin's row the route needs two vias and a few um of Metal3.
proc fix_output_drivers_in_pin_rows {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set taken [dict create]
  set fixed 0
  set worst 0.0
  foreach bterm [$block getBTerms] {
    if { [$bterm getIoType] != "OUTPUT" } {
      continue
    }
    set net [$bterm getNet]
    if { $net == "NULL" || [$net getSigType] != "SIGNAL" || [llength [$net getITerms]] != 1 } {
      continue
    }
    set iterm [lindex [$net getITerms] 0]
    set inst [$iterm getInst]
    if { ![$iterm isOutputSignal] || [$inst isFixed] } {
      continue
    }
    # Pins on the west and east edges only
    set pin [$bterm getBBox]
    set px [expr { ([$pin xMin] + [$pin xMax]) / 2 }]
    set py [expr { ([$pin yMin] + [$pin yMax]) / 2 }]
    if { $px > [$core xMin] && $px < [$core xMax] } {
      continue
    }
    set from_east [expr { $px >= [$core xMax] }]
    set row "NULL"
    foreach candidate [$block getRows] {
      set box [$candidate getBBox]
      if { $py >= [$box yMin] && $py < [$box yMax]
           && ($from_east ? [$box xMax] == [$core xMax] : [$box xMin] == [$core xMin]) } {
        set row $candidate
        break
      }
    }
    if { $row == "NULL" } {
      continue
    }
    # From the row's end at the pin, step inward past the drivers already
    # fixed in that row
    set box [$row getBBox]
    set site_width [$row getSpacing]
    set width [[$inst getMaster] getWidth]
    set step 0
    while { 1 } {
      if { $from_east } {
        set x [expr { [$box xMin] + (([$box xMax] - [$box xMin] - $width) / $site_width - $step) * $site_width }]
      } else {
        set x [expr { [$box xMin] + $step * $site_width }]
      }
      set free 1
      set spans {}
      if { [dict exists $taken [$box yMin]] } {
        set spans [dict get $taken [$box yMin]]
      }
      foreach span $spans {
        lassign $span x1 x2
        if { $x < $x2 && $x + $width > $x1 } {
          set free 0
          break
        }
      }
      if { $free } {
        break
      }
      incr step
    }
    dict lappend taken [$box yMin] [list $x [expr { $x + $width }]]
    lassign [$inst getLocation] x0 y0
    set worst [expr { max($worst, (abs($x - $x0) + abs([$box yMin] - $y0)) / double([$block getDbUnitsPerMicron])) }]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [$box yMin]
    $inst setPlacementStatus FIRM
    incr fixed
  }
  puts [format "place_repair: %d output drivers fixed in the rows of their pins, the furthest moved by %.1f um" $fixed $worst]
}
fix_output_drivers_in_pin_rows

# Connect the supply pins of the cells that repair added
global_connect
