# Every third track kept free in the channels between the tiles of a side
#
# The west channel carries the pixel and packet inputs from the west pins to
# the spine on Metal3 and Metal5, about 76 nets over the 71 tracks of each
# layer. Detailed routing packs them at minimum pitch, so a net has zero,
# one or two neighbours over 300 to 400 um, and its capacitance spreads with
# that: the estimate over OpenRCX was 0.74 to 0.80 on nets with a neighbour
# on each side, about 1.0 with one, and 1.1 to 1.2 with none (run R22), and
# the pixel input paths were estimated up to 12.94% short. With every third
# track blocked a net has at most one neighbour, which bounds the coupling
# of each net and of each path through the channel.
#
# Blockages of the layer's minimum width lie on the kept tracks from the
# tiles' west to east edge, cut for 1 um around every cell with a signal pin
# in the channel, so that its pin access keeps all tracks over it. They are placed before
# detailed routing and removed after it (channel_tracks_release.tcl), so
# that no blockage reaches the GDS.

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set cut_clearance [$block micronsToDbu 1.0]
set edge_reach [$block micronsToDbu 2.0]
set ::channel_obstructions {}

# Tiles that stand one above the other on the same side
set tiles {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == $::env(TILE_NAME) } {
    lappend tiles $inst
  }
}
set channels {}
foreach lower $tiles {
  foreach upper $tiles {
    set low [$lower getBBox]
    set high [$upper getBBox]
    if { [$low xMin] == [$high xMin] && [$high yMin] > [$low yMax] } {
      lappend channels [list [$low xMin] [$low yMax] [$low xMax] [$high yMin]]
    }
  }
}
if { [llength $channels] == 0 } {
  error "channel_tracks: no channel between two tiles"
}

# Cells with a signal pin in a channel, whose pin access keeps every track
proc signal_cells_in { block x0 y0 x1 y1 } {
  set found {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if { [$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1 } {
      continue
    }
    if { [[$inst getMaster] isBlock] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && [$net getSigType] in {SIGNAL CLOCK} } {
        lappend found [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
        break
      }
    }
  }
  return [lsort -integer -index 0 $found]
}

# Spans of x along a track at y, less the cuts around the cells
proc free_spans { x0 x1 y cells clearance } {
  set spans {}
  set start $x0
  foreach cell $cells {
    lassign $cell left right bottom top
    if { $y < $bottom - $clearance || $y > $top + $clearance } {
      continue
    }
    set stop [expr { $left - $clearance }]
    if { $stop > $start } {
      lappend spans [list $start [expr { min($stop, $x1) }]]
    }
    set start [expr { max($start, $right + $clearance) }]
  }
  if { $x1 > $start } {
    lappend spans [list $start $x1]
  }
  return $spans
}

foreach channel $channels {
  lassign $channel x0 bottom x1 top
  set y0 [expr { $bottom - $edge_reach }]
  set y1 [expr { $top + $edge_reach }]
  set cells [signal_cells_in $block $x0 $y0 $x1 $y1]
  foreach name {Metal3 Metal5} {
    set layer [$tech findLayer $name]
    set half [expr { [$layer getWidth] / 2 }]
    set grid [$block findTrackGrid $layer]
    set index 0
    set kept 0
    foreach y [$grid getGridY] {
      if { $y < $y0 || $y > $y1 } {
        continue
      }
      incr index
      if { $index % 3 != 0 } {
        continue
      }
      incr kept
      foreach span [free_spans $x0 $x1 $y $cells $cut_clearance] {
        lassign $span left right
        lappend ::channel_obstructions \
          [odb::dbObstruction_create $block $layer $left [expr { $y - $half }] $right [expr { $y + $half }]]
      }
    }
    puts "channel_tracks: $name, $kept of $index tracks kept free over\
      [format %.2f [$block dbuToMicrons [expr { $x1 - $x0 }]]] um at y\
      [format %.2f [$block dbuToMicrons $bottom]] to [format %.2f [$block dbuToMicrons $top]],\
      cut around [llength $cells] cells"
  }
}
puts "channel_tracks: [llength $::channel_obstructions] blockages placed"
