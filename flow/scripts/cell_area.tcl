# Standard-cell area at the floorplan

# Sum the area as the floorplan will leave it: without the synthesis
# buffers, with one tie cell for each tied pin and with every flop at its
# scan twin's size
proc floorplan_cell_area { } {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set units [expr { double([$block getDbUnitsPerMicron]) }]
  set ties [list [lindex $::env(TIEHI_CELL_AND_PORT) 0] [lindex $::env(TIELO_CELL_AND_PORT) 0]]
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] } {
      continue
    }
    if { [get_property [lindex [get_lib_cells [$master getName]] 0] is_buffer] } {
      continue
    }
    set copies 1
    if { [$master getName] in $ties } {
      foreach iterm [$inst getITerms] {
        if { [$iterm isOutputSignal] } {
          set net [$iterm getNet]
        }
      }
      set copies [expr { [llength [$net getITerms]] - 1 + [llength [$net getBTerms]] }]
    }
    if { [$master isSequential] && [$master findMTerm D] != "NULL" } {
      set twin [$db findMaster [regsub {^sg13g2_} [$master getName] sg13g2_s]]
      if { $twin != "NULL" } {
        set master $twin
      }
    }
    set cell_area [expr { $cell_area + $copies * [$master getWidth] * [$master getHeight] / $units / $units }]
  }
  return $cell_area
}

# Size of the placement site
proc site_size { } {
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if { $site != "NULL" } {
      set units [expr { double([[ord::get_db_block] getDbUnitsPerMicron]) }]
      return [list [expr { [$site getWidth] / $units }] [expr { [$site getHeight] / $units }]]
    }
  }
  error "no site $::env(PLACE_SITE)"
}
