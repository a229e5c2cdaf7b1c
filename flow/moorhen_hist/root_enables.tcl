# Enable registers of the root clock gates

# Move each root clock gate's enable register, and the inverters or
# buffers between it and the gate, beside the gate after global placement.
# Global placement left them up to 336 um apart, with the register's
# sg13g2_sdfrbpq_1 driving up to 153 fF, and the enable paths of two gates
# were the worst of check-rc-correlation-top in trial R32 (-12.62% and
# -12.44%, after -12.31% in R30): a weak driver on a long net is where the
# global route estimate and the extraction part most. The register's
# inputs then carry the distance, from stronger drivers that repair may
# buffer. They are fixed there, in the gate's row: in R34 the inverter of
# g_tile[3], left to legalization, was pushed 90 um from the gate when the
# tile-edge diodes went in (tile_antennas.tcl), and that enable path read
# -14.35%.
set block [ord::get_db_block]
set moved 0
foreach tile [$block getInsts] {
  if { [[$tile getMaster] getName] != $::env(TILE_NAME) } {
    continue
  }
  set gate "NULL"
  foreach iterm [[[$tile findITerm pix_clk] getNet] getITerms] {
    if { [$iterm isOutputSignal] } {
      set gate [$iterm getInst]
    }
  }
  if { $gate == "NULL" || ![$gate isFixed] } {
    error "root_enables: no fixed root clock gate drives [$tile getName]/pix_clk"
  }
  # Walk back from the gate's enable through single-input cells to the
  # register
  set chain {}
  set pin [$gate findITerm GATE]
  for { set depth 0 } { $depth < 4 } { incr depth } {
    set driver "NULL"
    foreach iterm [[$pin getNet] getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver == "NULL" } {
      break
    }
    set inst [$driver getInst]
    lappend chain $inst
    set inputs {}
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
        lappend inputs $iterm
      }
    }
    if { [[$inst getMaster] isSequential] || [llength $inputs] != 1 } {
      break
    }
    set pin [lindex $inputs 0]
  }
  if { $chain == {} || ![[[lindex $chain end] getMaster] isSequential] } {
    error "root_enables: no enable register found behind [$gate getName]"
  }
  # Beside the gate, on the spine side, in the gate's row
  set box [$gate getBBox]
  set west_tile [expr { [$tile getOrient] == "MY" }]
  set x [expr { $west_tile ? [$box xMax] : [$box xMin] }]
  set y [$box yMin]
  foreach inst $chain {
    set width [[$inst getMaster] getWidth]
    set x [expr { $west_tile ? $x : $x - $width }]
    $inst setOrient [$gate getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set x [expr { $west_tile ? $x + $width : $x }]
    incr moved
  }
  puts "root_enables: [llength $chain] cells moved beside [$gate getName]: [join [lmap inst $chain { $inst getName }] { }]"
}
