# Set-up antenna rule

# The layer's cumulative limit with no diffusion, from the kit's rules
proc antenna_rule_limit { layer_name } {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  if { $layer == "NULL" } {
    error "antenna_rule: no layer $layer_name in the technology"
  }
  set rule [$layer getDefaultAntennaRule]
  if { $rule == "NULL" } {
    error "antenna_rule: layer $layer_name has no antenna rule"
  }
  return [$rule getCAR]
}

# The shapes of a net's routed wires and pins: a list of
# {lowest_level highest_level xlo ylo xhi yhi iterm}, where a via spans two
# routing levels and a pin names its iterm
proc antenna_rule_shapes { net } {
  set shapes {}
  foreach iterm [$net getITerms] {
    set level 0
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        set pin_layer [$box getTechLayer]
        if { $pin_layer != "NULL" && [$pin_layer getRoutingLevel] > 0 } {
          set pin_level [$pin_layer getRoutingLevel]
          if { $level == 0 || $pin_level < $level } {
            set level $pin_level
          }
        }
      }
    }
    if { $level == 0 } {
      error "antenna_rule: pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no routing layer"
    }
    set box [$iterm getBBox]
    lappend shapes [list $level $level [$box xMin] [$box yMin] [$box xMax] [$box yMax] $iterm]
  }
  set wire [$net getWire]
  if { $wire == "NULL" } {
    return $shapes
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer "NULL"
  set previous {}
  while { 1 } {
    set opcode [$decoder next]
    if { $opcode == $odb::dbWireDecoder_END_DECODE } {
      break
    }
    if { $opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                       $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE] } {
      set layer [$decoder getLayer]
      set previous {}
    } elseif { $opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT] } {
      lassign [$decoder getPoint] x y
      set level [$layer getRoutingLevel]
      set half [expr { [$layer getWidth] / 2 }]
      if { [llength $previous] == 2 } {
        lassign $previous x0 y0
      } else {
        set x0 $x
        set y0 $y
      }
      lappend shapes [list $level $level [expr { min($x0, $x) - $half }] [expr { min($y0, $y) - $half }] \
        [expr { max($x0, $x) + $half }] [expr { max($y0, $y) + $half }] ""]
      set previous [list $x $y]
    } elseif { $opcode in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA] } {
      set via [expr { $opcode == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia] }]
      set bottom [[$via getBottomLayer] getRoutingLevel]
      set top [[$via getTopLayer] getRoutingLevel]
      if { [llength $previous] != 2 } {
        error "antenna_rule: a via with no point on net [$net getName]"
      }
      lassign $previous x y
      lappend shapes [list $bottom $top $x $y $x $y ""]
      set layer [$decoder getLayer]
    }
    # A patch (RECT) lies at the last point, which a segment or via already
    # holds, so it adds no join
  }
  return $shapes
}

proc antenna_rule_find { parents_name index } {
  upvar $parents_name parents
  while { [lindex $parents $index] != $index } {
    set index [lindex $parents $index]
  }
  return $index
}

# Whether the pin's shapes up to a routing level join diffusion: the output
# of a standard cell or an antenna diode
proc antenna_rule_joined { shapes iterm level diode_master_name } {
  set count [llength $shapes]
  set parents {}
  for { set i 0 } { $i < $count } { incr i } {
    lappend parents $i
  }
  for { set i 0 } { $i < $count } { incr i } {
    lassign [lindex $shapes $i] lo1 hi1 ax1 ay1 ax2 ay2
    if { $hi1 > $level } {
      continue
    }
    for { set j [expr { $i + 1 }] } { $j < $count } { incr j } {
      lassign [lindex $shapes $j] lo2 hi2 bx1 by1 bx2 by2
      if { $hi2 > $level || $lo2 > $hi1 || $lo1 > $hi2 } {
        continue
      }
      if { $ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2 } {
        set root_i [antenna_rule_find parents $i]
        set root_j [antenna_rule_find parents $j]
        if { $root_i != $root_j } {
          lset parents $root_i $root_j
        }
      }
    }
  }
  set gate_root ""
  for { set i 0 } { $i < $count } { incr i } {
    if { [lindex $shapes $i 6] eq $iterm } {
      set gate_root [antenna_rule_find parents $i]
    }
  }
  if { $gate_root eq "" } {
    error "antenna_rule: pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no shape"
  }
  for { set i 0 } { $i < $count } { incr i } {
    set other [lindex $shapes $i 6]
    if { $other eq "" || $other eq $iterm || [lindex $shapes $i 1] > $level } {
      continue
    }
    set master [[$other getInst] getMaster]
    set diffusion [expr { [$master getName] eq $diode_master_name
                          || (![$master isBlock] && [$other isOutputSignal]) }]
    if { $diffusion && [antenna_rule_find parents $i] == $gate_root } {
      return 1
    }
  }
  return 0
}

# Find the gates that need a diode, as {iterm ratio limit layer unprotected}.
# The strict form of the kit's antenna deck counts a layer of a gate's
# ratio unless the gate's wires up to that layer already join diffusion.
# OpenROAD's check_antennas can count the diffusion on a layer where the
# join is only through a jog on the layer above, so the partial ratios are
# taken from it and the joins are traced here on the routed wires. A block
# pin counts as no diffusion.
proc antenna_rule_gates { report margin diode_master_name } {
  set block [ord::get_db_block]
  check_antennas -verbose -report_file $report
  if { ![file exists $report] } {
    error "antenna_rule: check_antennas wrote no report"
  }
  # Each pin's partial ratio on each metal layer, where its cumulative
  # ratio with no diffusion counted passes the bar
  set partials [dict create]
  set over [dict create]
  set limits [dict create]
  set pins 0
  set pin ""
  set layer ""
  set last ""
  set cumulative 0.0
  set stream [open $report]
  while { [gets $stream line] >= 0 } {
    set line [string trim $line]
    if { [regexp {^Net: } $line] } {
      continue
    }
    if { [regexp {^Pin: +(\S+) \(} $line -> pin] } {
      incr pins
      set cumulative 0.0
      dict set partials $pin {}
      continue
    }
    if { [regexp {^Layer: (\S+)$} $line -> layer] } {
      set last ""
      continue
    }
    if { [regexp {^Partial area ratio: +([0-9.]+)$} $line -> value] } {
      set last $value
      continue
    }
    if { [regexp {^Cumulative area ratio:} $line] } {
      set last ""
      continue
    }
    if { [regexp {^Required ratio: +[0-9.]+ \(Gate area\)} $line] && $last ne ""
         && [regexp {Metal} $layer] } {
      if { ![dict exists $limits $layer] } {
        dict set limits $layer [antenna_rule_limit $layer]
      }
      dict lappend partials $pin $layer $last
      set cumulative [expr { $cumulative + $last }]
      if { $cumulative > (1.0 - $margin) * [dict get $limits $layer] } {
        dict set over $pin 1
      }
      set last ""
    }
  }
  close $stream
  if { $pins == 0 } {
    error "antenna_rule: no pin in the report of check_antennas -verbose"
  }

  # Count each layer of those pins that their own wires leave unprotected
  set gates {}
  set net_shapes [dict create]
  foreach pin [dict keys $over] {
    set iterm [$block findITerm [string map {\\ ""} $pin]]
    if { $iterm == "NULL" } {
      set iterm [$block findITerm $pin]
    }
    if { $iterm == "NULL" } {
      error "antenna_rule: no pin $pin in the database"
    }
    set net [$iterm getNet]
    if { ![dict exists $net_shapes $net] } {
      dict set net_shapes $net [antenna_rule_shapes $net]
    }
    set shapes [dict get $net_shapes $net]
    set sum 0.0
    set worst 0.0
    set worst_layer ""
    set unprotected {}
    foreach {layer_name partial} [dict get $partials $pin] {
      set level [[[ord::get_db_tech] findLayer $layer_name] getRoutingLevel]
      if { ![antenna_rule_joined $shapes $iterm $level $diode_master_name] } {
        set sum [expr { $sum + $partial }]
        lappend unprotected $layer_name
      }
      set limit [dict get $limits $layer_name]
      if { $sum / $limit > $worst } {
        set worst [expr { $sum / $limit }]
        set worst_layer $layer_name
        set worst_sum $sum
        set worst_limit $limit
      }
    }
    if { $worst > 1.0 - $margin } {
      lappend gates [list $iterm $worst_sum $worst_limit $worst_layer $unprotected]
    }
  }
  puts [format "antenna_rule: %d pins read, %d over %.0f%% of the limit with no diffusion counted,\
    %d of them over it on the layers that their wires leave unprotected" $pins [dict size $over] \
    [expr { 100.0 * (1.0 - $margin) }] [llength $gates]]
  foreach gate $gates {
    lassign $gate iterm ratio limit layer unprotected
    puts [format "antenna_rule: %s/%s on %s: %.2f against %.0f by %s, unprotected on %s" \
      [[$iterm getInst] getName] [[$iterm getMTerm] getName] [[$iterm getNet] getName] \
      $ratio $limit $layer $unprotected]
  }
  return $gates
}

# Put a diode on each gate's pin, for the caller to legalize and route
proc antenna_rule_add_diodes { gates diode_master_name } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $diode_master_name]
  if { $master == "NULL" } {
    error "antenna_rule: no master $diode_master_name"
  }
  set count 0
  set index 0
  foreach gate $gates {
    set iterm [lindex $gate 0]
    while { [$block findInst "eco_antenna_$index"] != "NULL" } {
      incr index
    }
    set name "eco_antenna_$index"
    set inst [odb::dbInst_create $block $master $name]
    set box [$iterm getBBox]
    $inst setLocation [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]
    $inst setPlacementStatus PLACED
    odb::dbITerm_connect [$inst findITerm A] [$iterm getNet]
    incr count
  }
  return $count
}
