# Scan chains by location

# Chains are built here rather than by execute_dft_plan, which numbers the
# scan ports from zero and may end a chain on a synchronizer's first stage.
set block [ord::get_db_block]

source $::env(FLOW_DIR)/scripts/clock_source.tcl

# Sort scan flops by the clock port that drives them
set flops_by_clock [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] findMTerm SCD] == "NULL" } {
    continue
  }
  set source [clock_source [$inst findITerm CLK]]
  if { $source == "" } {
    error "scan_stitch: no clock port found for [$inst getName]"
  }
  dict lappend flops_by_clock $source $inst
}
dict for {clock flops} $flops_by_clock {
  puts "scan_stitch: $clock clocks [llength $flops] scan flops"
}

# Read the plan, one clock port and scan port index for each chain
set chains_by_clock [dict create]
foreach entry $::env(SCAN_CHAINS) {
  lassign [split $entry :] clock index
  dict lappend chains_by_clock $clock $index
}
foreach clock [dict keys $flops_by_clock] {
  if { ![dict exists $chains_by_clock $clock] } {
    error "scan_stitch: the chain plan has no chain for $clock"
  }
}

proc location { inst } {
  lassign [$inst getLocation] x y
  return [list $x $y]
}

proc tail_excluded { inst } {
  foreach pattern [env_var_or_empty SCAN_TAIL_EXCLUDE] {
    if { [string match $pattern [$inst getName]] } {
      return 1
    }
  }
  return 0
}

# Cut each clock's flops into horizontal bands, one per chain, and walk
# each band in columns, down and up in turn
set column_width [expr { 40 * [$block getDbUnitsPerMicron] }]
set chains {}
dict for {clock indices} $chains_by_clock {
  if { ![dict exists $flops_by_clock $clock] } {
    error "scan_stitch: no scan flop on $clock, which the plan gives a chain"
  }
  set flops [lsort -command {apply {{a b} {
    expr { [lindex [location $a] 1] - [lindex [location $b] 1] }
  }}} [dict get $flops_by_clock $clock]]
  set count [llength $indices]
  set total [llength $flops]
  for { set chain 0 } { $chain < $count } { incr chain } {
    set first [expr { $chain * $total / $count }]
    set last [expr { ($chain + 1) * $total / $count - 1 }]
    set keyed {}
    foreach inst [lrange $flops $first $last] {
      lassign [location $inst] x y
      set column [expr { $x / $column_width }]
      set key [expr { $column % 2 ? -$y : $y }]
      lappend keyed [list $column $key $inst]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
      lappend ordered [lindex $item 2]
    }

    # Keep a synchronizer's first stage away from the chain's end
    set end [expr { [llength $ordered] - 1 }]
    for { set position $end } { $position >= 0 } { incr position -1 } {
      if { ![tail_excluded [lindex $ordered $position]] } {
        break
      }
    }
    if { $position < 0 } {
      error "scan_stitch: every flop of chain [lindex $indices $chain] is excluded from its end"
    }
    if { $position != $end } {
      set tail [lindex $ordered $position]
      set ordered [lreplace $ordered $position $position]
      lappend ordered $tail
    }
    lappend chains [list [lindex $indices $chain] $clock $ordered]
  }
}

# Connect a pin to a net, moving it off any net it had
proc attach { iterm net } {
  if { [$iterm getNet] != "NULL" } {
    $iterm disconnect
  }
  $iterm connect $net
}

proc output_net { inst } {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

# Stitch the chains onto the scan ports of the RTL
set enable [[$block findBTerm scan_en] getNet]
set tie_nets {}
foreach chain $chains {
  lassign $chain index clock ordered
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if { $scan_in == "NULL" || $scan_out == "NULL" } {
    error "scan_stitch: no ports scan_in\[$index\] and scan_out\[$index\]"
  }
  set previous [$scan_in getNet]
  foreach inst $ordered {
    attach [$inst findITerm SCE] $enable
    attach [$inst findITerm SCD] $previous
    set previous [output_net $inst]
  }
  lappend tie_nets [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  puts "scan_stitch: chain $index on $clock, [llength $ordered] flops,\
    from [[lindex $ordered 0] getName] to [[lindex $ordered end] getName]"
}

# Remove tie cells that drove the scan outputs and now drive nothing, in the
# order of their nets' names. A sort of the nets' Tcl handles orders them by
# their memory addresses, which differ from run to run, and the database
# keeps the order in which objects were destroyed: run R48 removed the top's
# three tie cells in another order than R45, its database after this step
# differed from R45's in 36 bytes that no placement figure shows, and global
# placement, which reads them, placed the top differently (runs/r47_rebuild.rst).
set tie_by_name [dict create]
foreach net $tie_nets {
  dict set tie_by_name [$net getName] $net
}
foreach name [lsort [dict keys $tie_by_name]] {
  set net [dict get $tie_by_name $name]
  if { [llength [$net getBTerms]] > 0 } {
    continue
  }
  set loads 0
  set ties {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      lappend ties [$iterm getInst]
    } else {
      incr loads
    }
  }
  if { $loads == 0 } {
    foreach inst $ties {
      puts "scan_stitch: removing [$inst getName]"
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
  }
}
