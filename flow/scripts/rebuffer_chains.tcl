# Rebuffer chains

# Remove the single-load rebuffers that feed one another. The buffer move
# of repair_timing strings dozens of them on side branches, which cost up
# to 0.9 ns on the read sum once legalized. Each is named, because
# remove_buffers with no instance strips every buffer, the clock tree too.
proc remove_rebuffer_chains { } {
  set chained {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![string match "*rebuffer*" [$inst getName]] } {
      continue
    }
    set input [[$inst findITerm A] getNet]
    set loads 0
    set fed_by_rebuffer 0
    foreach iterm [$input getITerms] {
      if { [$iterm isInputSignal] } {
        incr loads
      } elseif { [$iterm isOutputSignal] && [string match "*rebuffer*" [[$iterm getInst] getName]] } {
        set fed_by_rebuffer 1
      }
    }
    if { $loads == 1 && $fed_by_rebuffer } {
      lappend chained [sta::find_instance [$inst getName]]
    }
  }
  puts "rebuffer_chains: [llength $chained] chained rebuffers"
  if { [llength $chained] == 0 } {
    return
  }
  if { "NULL" in $chained || "" in $chained } {
    error "rebuffer_chains: a chained rebuffer was not found by name"
  }
  remove_buffers {*}$chained
  estimate_parasitics -placement
}
