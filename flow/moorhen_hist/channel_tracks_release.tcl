# Remove the channel blockages of channel_tracks.tcl after detailed routing,
# so that none reaches the database of the later stages or the GDS

if { ![info exists ::channel_obstructions] || [llength $::channel_obstructions] == 0 } {
  error "channel_tracks_release: no channel blockage was placed in this session"
}
foreach obstruction $::channel_obstructions {
  odb::dbObstruction_destroy $obstruction
}
puts "channel_tracks_release: [llength $::channel_obstructions] blockages removed"
set ::channel_obstructions {}
