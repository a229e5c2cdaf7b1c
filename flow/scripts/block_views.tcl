# Timing views of a hardened block

source $::env(SCRIPTS_DIR)/load.tcl
set stem $::env(VIEW_SOURCE)
set corner $::env(CORNERS)
load_design $stem.odb $stem.sdc

# Read the constraints with the tree built and the stage's parasitics
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
if { $stem == "6_final" } {
  # Extract the routed wires and scale them to this corner as sign-off
  # does. The final report's SPEF is nominal, and a slow view written from
  # it clocked the tile's reset paths 12 ps early against flat timing.
  # The timer sees the scaled values only once they are read back from a
  # SPEF: a view written straight after adjust_rc lost the wire delays, and
  # its clock tree path came out 0.47 ns short.
  set scale [dict get $::env(VIEW_RC_SCALES) $corner]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(VIEW_RCX_RULES)
  adjust_rc -res_factor $scale -cc_factor $scale -gndc_factor $scale
  set spef $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_view_$corner.spef
  write_spef $spef
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# Drop the input drivers, which write_timing_model counts into every arc,
# and the source latency, which the top brings itself
set_drive 0 [all_inputs]
set_clock_latency -source 0 [all_clocks]

# Write this corner's Liberty
set liberty $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_timing_model -scene $corner -library_name $::env(DESIGN_NAME)_$corner $liberty

# Time each input's setup and hold with the constraints' derates
# write_timing_model leaves out set_timing_derate and has no option to keep
# it, so its constraint arcs of R14 were up to 0.2 ns optimistic at slow.
# The derated figures are timed here and written over its own. Setup is
# data delay less capture latency plus setup time, hold is capture latency
# plus hold time less data delay, each from a zero arrival at the pin and
# the largest over every endpoint that the pin reaches. Timing the tile
# before write_timing_model moved its clock-to-output tables by up to 46 ps,
# so this comes after it.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set derated {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if { $name in $clock_ports } {
    continue
  }
  foreach check {setup hold} {
    set path_delay [expr {$check == "setup" ? "max" : "min"}]
    foreach edge {rise fall} {
      set worst ""
      foreach end [find_timing_paths -${edge}_from $port -path_delay $path_delay \
                     -group_path_count 100000 -endpoint_path_count 1] {
        if { [$end is_unconstrained] || [$end is_output_delay] || [$end is_path_delay] } {
          continue
        }
        set data [expr {[$end data_arrival_time] - [[[$end path] start_path] arrival]}]
        set latency [$end target_clk_delay]
        if { $check == "setup" } {
          set figure [expr {$data - $latency + [$end margin]}]
        } else {
          set figure [expr {$latency - $data + [$end margin]}]
        }
        if { $worst == "" || $figure > $worst } {
          set worst $figure
        }
      }
      if { $worst != "" } {
        dict set derated $name ${check}_rising $edge [expr {$worst * 1e9}]
      }
    }
  }
}
puts "block_views: $corner setup and hold of [dict size $derated] inputs timed with derates"

# Put the derated figures into the constraint arcs
# The arcs are scalar because the inputs have no driver and the clock port
# no transition. A table indexed by transition would need timing at each of
# its points, so it stops the run instead.
set stream [open $liberty r]
set lines [split [read -nonewline $stream] "\n"]
close $stream
set pin ""
set type ""
set edge ""
set count 0
set largest 0.0
set written {}
foreach line $lines {
  switch -regexp -matchvar match -- $line {
    {^\s*pin\("([^"]+)"\)} {
      set pin [lindex $match 1]
    }
    {^\s*timing\(\)} {
      set type ""
    }
    {^\s*timing_type\s*:\s*(\w+)} {
      set type [lindex $match 1]
    }
    {^\s*(rise|fall)_constraint\((\w+)\)} {
      lassign $match -> edge template
      if { $type in {setup_rising hold_rising} && $template != "scalar" } {
        error "block_views: $pin $type ${edge}_constraint has table $template, expected scalar"
      }
    }
    {^(\s*values\(")([^"]+)("\).*)$} {
      if { $type in {setup_rising hold_rising} } {
        lassign $match -> head value tail
        if { ![dict exists $derated $pin $type $edge] } {
          error "block_views: $pin $type $edge has an arc in the view and no derated path"
        }
        set figure [dict get $derated $pin $type $edge]
        set largest [expr {max($largest, abs($figure - $value))}]
        set line [format "%s%.5f%s" $head $figure $tail]
        incr count
      }
    }
  }
  lappend written $line
}
set stream [open $liberty w]
puts $stream [join $written "\n"]
close $stream
puts [format "block_views: %s %d constraint arcs derated, largest change %.1f ps" \
  $corner $count [expr {$largest * 1000.0}]]

# Write the abstract
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
puts "block_views: $::env(DESIGN_NAME) $corner from $stem"
