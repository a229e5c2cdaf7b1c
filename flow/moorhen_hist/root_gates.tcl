# Root clock gates

# Place them once the rows are cut around the tiles, since the macro placer
# refuses fixed cells among the macros and cut_rows keeps a row that holds one
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Place each tile's root clock gate in the spine beside its clock pin
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != $::env(TILE_NAME) } {
    continue
  }
  set pin [$inst findITerm pix_clk]
  set driver ""
  foreach iterm [[$pin getNet] getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    }
  }
  if { $driver == "" || [[$driver getMTerm] getName] != "GCLK" } {
    error "root_gates: the clock pin of [$inst getName] is not driven by a clock gate"
  }
  set gate [$driver getInst]
  set box [$pin getBBox]
  set gate_width [[$gate getMaster] getWidth]
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set site_height [$site getHeight]
  set origin_x [$core xMin]
  set origin_y [$core yMin]
  if { [$inst getOrient] == "MY" } {
    set x [expr { [$box xMax] + 2 * $site_width }]
  } else {
    set x [expr { [$box xMin] - 2 * $site_width - $gate_width }]
  }
  set x [expr { $origin_x + ($x - $origin_x) / $site_width * $site_width }]
  set y [expr { $origin_y + ([$box yMin] - $origin_y) / $site_height * $site_height }]

  # Keep the gate inside the row segment that cut_rows left in the spine
  foreach row [$block getRows] {
    set extent [$row getBBox]
    if { [$extent yMin] == $y && [$extent xMin] < $x + $gate_width + 20 * $site_width
         && [$extent xMax] > $x - 20 * $site_width } {
      set x [expr { max([$extent xMin], min($x, [$extent xMax] - $gate_width)) }]
      $gate setOrient [$row getOrient]
    }
  }
  $gate setLocation $x $y
  $gate setPlacementStatus FIRM
  puts "root_gates: [$gate getName] at [expr { double($x) / $units }] [expr { double($y) / $units }]"
}
