# Synthesis figures

source $::env(SCRIPTS_DIR)/load.tcl
load_design 1_synth.odb 1_synth.sdc

# Find the clock gate that drives a pin, through buffers
proc gating_cell { iterm } {
  for { set depth 0 } { $depth < 16 } { incr depth } {
    set net [$iterm getNet]
    if { $net == "NULL" } {
      return ""
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver $candidate
      }
    }
    if { $driver == "" } {
      return ""
    }
    set inst [$driver getInst]
    if { [[$driver getMTerm] getName] == "GCLK" } {
      return $inst
    }
    set iterm [$inst findITerm A]
    if { $iterm == "NULL" } {
      return ""
    }
  }
  return ""
}

# Count cells by kind
set counts [dict create cells 0 buffers 0 flops 0 gated_flops 0 clock_gates 0 macros 0 ties 0]
set areas [dict create cells 0.0 buffers 0.0 flops 0.0 macros 0.0]
set block [ord::get_db_block]
set units [expr { double([$block getDbUnitsPerMicron]) }]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [$master getWidth] * [$master getHeight] / $units / $units }]
  if { [$master isBlock] } {
    dict incr counts macros
    dict set areas macros [expr { [dict get $areas macros] + $area }]
    continue
  }
  set cell [lindex [get_lib_cells [$master getName]] 0]
  dict incr counts cells
  dict set areas cells [expr { [dict get $areas cells] + $area }]
  if { [get_property $cell is_buffer] } {
    dict incr counts buffers
    dict set areas buffers [expr { [dict get $areas buffers] + $area }]
  }
  if { [$master findMTerm GCLK] != "NULL" } {
    dict incr counts clock_gates
  }
  if { [string match "*tie*" [$master getName]] } {
    dict incr counts ties
  }
  if { [$master isSequential] && [$master findMTerm GCLK] == "NULL" } {
    dict incr counts flops
    dict set areas flops [expr { [dict get $areas flops] + $area }]
    if { [gating_cell [$inst findITerm CLK]] != "" } {
      dict incr counts gated_flops
    }
  }
}

# Report
set cells [dict get $counts cells]
set buffers [dict get $counts buffers]
set flops [dict get $counts flops]
set gated [dict get $counts gated_flops]
set report [open $::env(REPORTS_DIR)/synth_figures.txt w]
foreach channel [list stdout $report] {
  puts $channel "design            $::env(DESIGN_NAME)"
  puts $channel "cells             $cells"
  puts $channel "cells w/o buffers [expr { $cells - $buffers }]"
  puts $channel "buffers           $buffers"
  puts $channel [format "cell area         %.0f um2" [dict get $areas cells]]
  puts $channel [format "area w/o buffers  %.0f um2" [expr { [dict get $areas cells] - [dict get $areas buffers] }]]
  puts $channel "flops             $flops"
  puts $channel [format "flop area         %.0f um2" [dict get $areas flops]]
  puts $channel "clock gates       [dict get $counts clock_gates]"
  puts $channel [format "gated flops       %d (%.1f%%)" $gated [expr { $flops ? 100.0 * $gated / $flops : 0 }]]
  puts $channel "tie cells         [dict get $counts ties]"
  puts $channel "macros            [dict get $counts macros]"
  puts $channel [format "macro area        %.0f um2" [dict get $areas macros]]
}
close $report
