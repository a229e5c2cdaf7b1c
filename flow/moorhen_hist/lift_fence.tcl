# Repeater fence lifted for the clock tree

# Remove the fence over the channels before the tree is built. The tree
# starts at the pix_clk pin in the west channel's mouth and puts its first
# buffers and delay buffers there, which the fence would refuse.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  if { [$group getName] == "channels" } {
    odb::dbGroup_destroy $group
  }
}
foreach region [$block getRegions] {
  if { [$region getName] == "channels" } {
    odb::dbRegion_destroy $region
  }
}
puts "lift_fence: [llength [$block getRegions]] regions left"
