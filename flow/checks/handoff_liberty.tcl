# Port timing of the routed tile at one corner

set corner $::env(HANDOFF_CORNER)
set_thread_count $::env(HANDOFF_THREADS)
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)

# Read the flow constraints with the tree built, as the view writer does
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Extract at nominal and scale to the corner
# The scaled values reach the timer only through a SPEF read back.
set scale [dict get $::env(HANDOFF_RC_SCALES) $corner]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(HANDOFF_RCX_RULES)
adjust_rc -res_factor $scale -cc_factor $scale -gndc_factor $scale
set spef $::env(HANDOFF_OUT)/tile_$corner.spef
write_spef $spef
read_spef $spef
puts "handoff_liberty: $corner parasitics from $spef, R and C scaled by $scale"

# Time the ports as the view writer sees them
set_drive 0 [all_inputs]
set_clock_latency -source 0 [all_clocks]

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set inputs {}
foreach port [all_inputs] {
  if { [get_full_name $port] ni $clock_ports } {
    lappend inputs [get_full_name $port]
  }
}
set inputs [lsort $inputs]

# Largest setup or hold figure of an input over every endpoint it reaches
# Setup is data delay less capture latency plus setup time, hold is capture
# latency plus hold time less data delay, each from a zero arrival at the pin.
proc input_figure { port edge check } {
  set path_delay [expr {$check == "setup" ? "max" : "min"}]
  set ends [find_timing_paths -${edge}_from [get_ports $port] -path_delay $path_delay \
    -group_path_count 100000 -endpoint_path_count 1]
  set worst ""
  foreach end $ends {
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
  return [list [llength $ends] $worst]
}

# Read the loads of each output's table in the view
set loads {}
set stream [open $::env(HANDOFF_LOADS) r]
while { [gets $stream line] >= 0 } {
  foreach load [lrange $line 1 end] {
    dict lappend loads $load [lindex $line 0]
  }
}
close $stream

# Time every port figure under one set of derates
# The SPEF is read again after each change of load: set_load alone left
# the driver's reduced parasitics from the load before, and a clock-to-output
# delay at 1 fF came out 44 ps late after timing at 10 fF.
proc time_ports { table derates inputs loads spef } {
  set corner $::env(HANDOFF_CORNER)
  foreach port $inputs {
    foreach check {setup hold} {
      foreach edge {rise fall} {
        lassign [input_figure $port $edge $check] count figure
        if { $figure == "" } {
          puts $table "$check\t$port\t$edge\t-\t$derates\tnone\tnone"
        } else {
          puts $table [format "%s\t%s\t%s\t-\t%s\t%.6f\tnone" $check $port $edge $derates [expr {$figure * 1e9}]]
        }
      }
    }
  }
  puts "handoff_liberty: $corner [llength $inputs] inputs timed with $derates derates"

  foreach load [lsort -real [dict keys $loads]] {
    set_load $load [all_outputs]
    read_spef $spef
    foreach port [dict get $loads $load] {
      foreach edge {rise fall} {
        set figures {}
        foreach path_delay {max min} {
          set end [lindex [find_timing_paths -${edge}_to [get_ports $port] -path_delay $path_delay] 0]
          if { $end == "" } {
            lappend figures none
          } else {
            lappend figures [format "%.6f" [expr {[$end data_arrival_time] * 1e9}]]
          }
        }
        puts $table "output\t$port\t$edge\t$load\t$derates\t[join $figures \t]"
      }
    }
  }
  puts "handoff_liberty: $corner outputs timed at [dict size $loads] loads with $derates derates"
}

# Time with the constraints' derates, then without any
set table [open $::env(HANDOFF_TIMED) w]
time_ports $table signoff $inputs $loads $spef
unset_timing_derate
time_ports $table none $inputs $loads $spef
close $table
puts "handoff_liberty: $corner written to $::env(HANDOFF_TIMED)"
