# Standard-cell power of one level over simulated windows

# Read the level
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_db $::env(POWER_ODB)

# No clock is defined, because OpenSTA would then take every pin of the
# clock network as toggling at the clock's rate, and a gated tree would
# count as running. The simulated activity covers the clock pins instead.

# Load the parasitics: extracted where a SPEF is given, else estimated
# from the placement with the platform's layer RC
if { $::env(POWER_SPEF) != "" } {
  read_spef $::env(POWER_SPEF)
  puts "idle_power: parasitics from $::env(POWER_SPEF)"
} else {
  source $::env(POWER_RC_TCL)
  estimate_parasitics -placement
  puts "idle_power: parasitics estimated from the placement"
}

# Count the standard-cell signal pins
set cell_pins 0
set block_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend block_masters [[$inst getMaster] getName]
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] ni {POWER GROUND} } {
      incr cell_pins
    }
  }
}

set macros {}
foreach cell [get_cells *] {
  if { [get_property $cell ref_name] in $block_masters } {
    lappend macros "[get_full_name $cell]/"
  }
}

# Apply each window's activity and report, counting the standard-cell
# pins that it reaches
foreach {label activity} $::env(POWER_ACTIVITY) {
  set found 0
  set handle [open $activity]
  while { [gets $handle line] >= 0 } {
    lassign $line density duty
    set pins [get_pins -quiet [lrange $line 2 end]]
    if { [llength $pins] == 0 } {
      continue
    }
    set_power_activity -pins $pins -density $density -duty $duty
    foreach pin $pins {
      set name [get_full_name $pin]
      set on_macro 0
      foreach prefix $macros {
        if { [string first $prefix $name] == 0 } {
          set on_macro 1
          break
        }
      }
      incr found [expr { !$on_macro }]
    }
  }
  close $handle
  puts "idle_power: $label annotated $found of $cell_pins standard-cell pins"
  puts "idle_power: begin $label"
  report_power -digits 6
  puts "idle_power: end $label"
}
