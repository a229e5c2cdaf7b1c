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

# Connect the supply pins of the cells that repair added
global_connect
