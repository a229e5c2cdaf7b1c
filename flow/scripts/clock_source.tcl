# Clock source of a pin

# Follow a clock pin back through buffers and clock gates to its port
proc clock_source { iterm } {
  for { set depth 0 } { $depth < 32 } { incr depth } {
    set net [$iterm getNet]
    if { $net == "NULL" } {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [$bterm getName]
      }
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
    set iterm [$inst findITerm CLK]
    if { $iterm == "NULL" } {
      set iterm [$inst findITerm A]
    }
    if { $iterm == "NULL" } {
      return ""
    }
  }
  return ""
}
