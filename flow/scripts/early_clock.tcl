# Early macro clocks

# Late arrival of the rising clock edge at a pin, in seconds, over every
# loaded corner
proc clock_arrival { iterm } {
  sta::worst_slack_cmd max
  set pin [sta::find_pin [$iterm getName]]
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if { $path == "NULL" } {
    error "early_clock: no clock arrival at [$iterm getName]"
  }
  return [$path arrival]
}

proc clock_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

# Move the clock pins of each macro of a master up its branch of the tree,
# so that they see the clock about lead seconds before the registers whose
# names share the macro's prefix. Buffers left without a load are removed.
proc advance_macro_clocks { master_name pin_names lead } {
  set block [ord::get_db_block]
  set moved 0
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] != $master_name } {
      continue
    }

    # Take the mean arrival of the registers beside the macro
    set prefix "[file dirname [file dirname [$inst getName]]]/"
    set sum 0.0
    set count 0
    foreach other [$block getInsts] {
      set clock_pin [$other findITerm CLK]
      if { $clock_pin == "NULL" || ![[$other getMaster] isSequential]
           || [string first $prefix [$other getName]] != 0 } {
        continue
      }
      set sum [expr { $sum + [clock_arrival $clock_pin] }]
      incr count
    }
    if { $count == 0 } {
      error "early_clock: no register under $prefix"
    }
    set mean [expr { $sum / $count }]
    set target [expr { $mean - $lead }]

    # Walk up through buffers and keep the net whose arrival is nearest
    set clock_pins {}
    foreach name $pin_names {
      lappend clock_pins [$inst findITerm $name]
    }
    set net [[lindex $clock_pins 0] getNet]
    set best $net
    set best_error [expr { abs([clock_arrival [lindex $clock_pins 0]] - $target) }]
    while { 1 } {
      set driver [clock_driver $net]
      if { $driver == "" || [[$driver getInst] findITerm A] == "NULL"
           || ![get_property [lindex [get_lib_cells [[[$driver getInst] getMaster] getName]] 0] is_buffer] } {
        break
      }
      set input [[$driver getInst] findITerm A]
      set arrival [clock_arrival $input]
      set net [$input getNet]
      if { abs($arrival - $target) < $best_error } {
        set best $net
        set best_error [expr { abs($arrival - $target) }]
      }
      if { $arrival < $target } {
        break
      }
    }

    # Hang the pins on that net and strip the buffers that fed only them
    set old [[lindex $clock_pins 0] getNet]
    if { $best == $old } {
      continue
    }
    foreach iterm $clock_pins {
      $iterm disconnect
      $iterm connect $best
    }
    set net $old
    while { $net != $best && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0 } {
      set buffer [[clock_driver $net] getInst]
      set input [[$buffer findITerm A] getNet]
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
      set net $input
    }
    incr moved
    puts [format "early_clock: %s clocked from %s, %.3f ns ahead of its %d registers" \
      [$inst getName] [$best getName] [expr { 1e9 * ($mean - [clock_arrival [lindex $clock_pins 0]]) }] $count]
  }
  return $moved
}
