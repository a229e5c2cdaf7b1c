# Estimate of the global route that takes the global router's track usage
#
# estimate_parasitics -global_routing gives each layer one capacitance per
# um. On the routed top, OpenRCX reads 0.75 of the estimate on nets whose
# GCells the global router filled to under 0.6 of their capacity, and 1.11
# to 1.14 of it over 0.88, where the detailed router packs the wires between
# neighbours (runs R29, R34 and R36, runs/r44_usage_rc.rst). The estimate's
# Metal2 stub from each pin to its GCell's centre makes short nets read
# about 0.7 of it. So each net's estimated capacitance is scaled by
#
#   a * outside + b * usage + d * channel + c * stub
#
# where, over the GCells that the net's guides cover on Metal2 to Metal5,
# outside is the share outside the channels between the tiles, usage the
# global router's usage over capacity there (taken within the table's
# limits) times that share, channel the share in the channels, where
# detailed routing keeps every third track free (channel_tracks.tcl), and
# stub the share of the net's estimated length that half a GCell for each
# pin makes, up to the table's limit. The coefficients are fitted to
# OpenRCX on a routed top (flow/kit/measure_usage_rc.py) and kept in the
# level's usage table. The resistance is left as the estimate gives it.

# Read the coefficients of a usage table: name and value on each line
proc usage_rc_table { path } {
  set table [dict create]
  set handle [open $path]
  while { [gets $handle line] >= 0 } {
    set line [string trim $line]
    if { $line == "" || [string index $line 0] == "#" } {
      continue
    }
    if { [llength $line] != 2 || ![string is double -strict [lindex $line 1]] } {
      close $handle
      error "usage_rc: unparsed line in $path: $line"
    }
    dict set table [lindex $line 0] [lindex $line 1]
  }
  close $handle
  foreach name {outside usage channel stub usage_low usage_high stub_high} {
    if { ![dict exists $table $name] } {
      error "usage_rc: no $name in $path"
    }
  }
  return $table
}

# A net's name without escapes, as both the database and SPEF spell it
proc usage_rc_plain { name } {
  return [string map {\\ {}} $name]
}

# Channels between tiles that stand one above the other on the same side
proc usage_rc_channels { block } {
  set tiles {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      lappend tiles [$inst getBBox]
    }
  }
  set channels {}
  foreach low $tiles {
    foreach high $tiles {
      if { [$low xMin] == [$high xMin] && [$high yMin] > [$low yMax] } {
        lappend channels [list [$low xMin] [$low yMax] [$low xMax] [$high yMin]]
      }
    }
  }
  return $channels
}

# Each net's estimated length in um, stubs included: every layer probed at
# once with a unit capacitance, then the flow's layer RC restored
proc usage_rc_lengths { layers layer_rc } {
  set scene [sta::cmd_scene]
  set corners {}
  foreach corner {slow typ fast} {
    if { [sta::find_scene $corner] != "NULL" } {
      lappend corners $corner
    }
  }
  if { $corners != {} } {
    set scene [sta::find_scene [lindex $corners 0]]
  }
  foreach layer $layers {
    set_layer_rc -layer $layer -resistance 1e-6 -capacitance 1e-6
    foreach corner $corners {
      set_layer_rc -corner $corner -layer $layer -resistance 1e-6 -capacitance 1e-6
    }
  }
  estimate_parasitics -global_routing
  set lengths [dict create]
  foreach net [get_nets *] {
    dict set lengths [usage_rc_plain [get_full_name $net]] \
      [list [expr { [$net wire_capacitance $scene max] * 1e18 }] [llength [get_pins -of_objects $net]]]
  }
  source $layer_rc
  estimate_parasitics -global_routing
  return $lengths
}

# Features and factor of each routed signal net: a dict of name to
# {outside usage channel stub factor}
proc usage_rc_factors { table layer_rc } {
  set block [ord::get_db_block]
  set tech [$block getTech]
  set grid [$block getGCellGrid]
  if { $grid == "NULL" } {
    error "usage_rc: no GCell grid in the database"
  }
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  set nx [llength $xs]
  set ny [llength $ys]
  set pitch [expr { [lindex $xs 1] - [lindex $xs 0] }]
  set stub_um [expr { [$block dbuToMicrons $pitch] / 2.0 }]
  set layers {Metal2 Metal3 Metal4 Metal5}

  # Usage over capacity of each GCell, and whether its centre is in a channel
  set channels [usage_rc_channels $block]
  if { $channels == {} } {
    error "usage_rc: no channel between two tiles"
  }
  for { set i 0 } { $i < $nx } { incr i } {
    set x0 [lindex $xs $i]
    set x1 [expr { $i + 1 < $nx ? [lindex $xs [expr { $i + 1 }]] : $x0 + $pitch }]
    set cx [expr { ($x0 + $x1) / 2 }]
    for { set j 0 } { $j < $ny } { incr j } {
      set y0 [lindex $ys $j]
      set y1 [expr { $j + 1 < $ny ? [lindex $ys [expr { $j + 1 }]] : $y0 + $pitch }]
      set cy [expr { ($y0 + $y1) / 2 }]
      set in 0
      foreach channel $channels {
        lassign $channel left bottom right top
        if { $cx >= $left && $cx <= $right && $cy >= $bottom && $cy <= $top } {
          set in 1
          break
        }
      }
      set in_channel($i,$j) $in
    }
  }
  foreach name $layers {
    set layer [$tech findLayer $name]
    for { set i 0 } { $i < $nx } { incr i } {
      for { set j 0 } { $j < $ny } { incr j } {
        set capacity [$grid getCapacity $layer $i $j]
        if { $capacity > 0 } {
          set use [expr { double([$grid getUsage $layer $i $j]) / $capacity }]
          set use [expr { min(max($use, [dict get $table usage_low]), [dict get $table usage_high]) }]
          set usage($name,$i,$j) $use
        }
      }
    }
  }

  set lengths [usage_rc_lengths {Metal1 Metal2 Metal3 Metal4 Metal5} $layer_rc]
  set factors [dict create]
  foreach net [$block getNets] {
    if { [$net getSigType] in {POWER GROUND} } {
      continue
    }
    set name [usage_rc_plain [$net getName]]
    set sum 0.0
    set outside 0
    set inside 0
    foreach guide [$net getGuides] {
      set name_layer [[$guide getLayer] getName]
      if { $name_layer ni $layers } {
        continue
      }
      set box [$guide getBox]
      set i0 [lsearch -integer -sorted -bisect $xs [$box xMin]]
      set i1 [lsearch -integer -sorted -bisect $xs [expr { [$box xMax] - 1 }]]
      set j0 [lsearch -integer -sorted -bisect $ys [$box yMin]]
      set j1 [lsearch -integer -sorted -bisect $ys [expr { [$box yMax] - 1 }]]
      for { set i $i0 } { $i <= $i1 } { incr i } {
        for { set j $j0 } { $j <= $j1 } { incr j } {
          if { ![info exists usage($name_layer,$i,$j)] } {
            continue
          }
          if { $in_channel($i,$j) } {
            incr inside
          } else {
            incr outside
            set sum [expr { $sum + $usage($name_layer,$i,$j) }]
          }
        }
      }
    }
    set cells [expr { $outside + $inside }]
    if { $cells == 0 || ![dict exists $lengths $name] } {
      continue
    }
    lassign [dict get $lengths $name] length pins
    set stub [expr { $length > 0 ? min($pins * $stub_um / $length, [dict get $table stub_high]) : [dict get $table stub_high] }]
    set share_out [expr { double($outside) / $cells }]
    set use [expr { $sum / $cells }]
    set share_in [expr { double($inside) / $cells }]
    set factor [expr { [dict get $table outside] * $share_out + [dict get $table usage] * $use \
      + [dict get $table channel] * $share_in + [dict get $table stub] * $stub }]
    dict set factors $name [list $share_out $use $share_in $stub $factor]
  }
  return $factors
}

# Write each net's features and factor
proc usage_rc_write { path factors } {
  set handle [open $path w]
  puts $handle [join {net outside usage channel stub factor} \t]
  dict for {name row} $factors {
    puts $handle [join [concat [list $name] [lmap value $row { format %.4f $value }]] \t]
  }
  close $handle
}

# Scale the capacitances of each net of a SPEF file by its factor
proc usage_rc_scale_spef { in out factors } {
  set source [open $in]
  set target [open $out w]
  set factor 1.0
  set section ""
  set scaled 0
  while { [gets $source line] >= 0 } {
    if { [string match {\*D_NET *} $line] } {
      set fields [split $line " "]
      set name [usage_rc_plain [lindex $fields 1]]
      set factor [expr { [dict exists $factors $name] ? [lindex [dict get $factors $name] 4] : 1.0 }]
      if { [dict exists $factors $name] } {
        incr scaled
      }
      set line "[lindex $fields 0] [lindex $fields 1] [format %.6g [expr { [lindex $fields 2] * $factor }]]"
      set section ""
    } elseif { [string match {\*CAP*} $line] } {
      set section cap
    } elseif { [string match {\*RES*} $line] || [string match {\*CONN*} $line] || [string match {\*END*} $line] } {
      set section ""
    } elseif { $section == "cap" && [string trim $line] != "" } {
      set fields [split [string trim $line] " "]
      set value [lindex $fields end]
      set line [join [lreplace $fields end end [format %.6g [expr { $value * $factor }]]] " "]
    }
    puts $target $line
  }
  close $source
  close $target
  return $scaled
}

# Estimate the global route and annotate each corner with the scaled
# estimate, written to BASE_CORNER.spef
proc usage_rc_estimate { table_path layer_rc base features_path } {
  set table [usage_rc_table $table_path]
  set factors [usage_rc_factors $table $layer_rc]
  if { $features_path != "" } {
    usage_rc_write $features_path $factors
  }
  estimate_parasitics -global_routing -spef_file $base.spef
  foreach corner {slow fast} {
    set path ${base}_$corner.spef
    if { ![file exists $path] } {
      error "usage_rc: no estimate written for $corner at $path"
    }
    set scaled [usage_rc_scale_spef $path $path.scaled $factors]
    file rename -force $path.scaled $path
    read_spef -corner $corner $path
    puts "usage_rc: $scaled nets of $corner scaled by the global router's usage ($path)"
  }
}
