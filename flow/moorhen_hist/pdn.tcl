# Top power grid

# Connect cell and tile supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid: a TopMetal1/TopMetal2 ring, rails and TopMetal1
# straps in the spine, and TopMetal2 straps across the die. Lines stay at
# 5 um width, so the kit's wider spacing for TopMetal2 lines over 5 um
# never applies to the ring and the straps beside it.
define_pdn_grid -name core -voltage_domains CORE -pins {TopMetal1 TopMetal2}
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths {5.0 5.0} -spacings {2.0 2.0} \
  -core_offsets {4.5 4.5}
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 30.24 -offset 15.12 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 4.0 -pitch 50.0 -offset 25.0 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Join each tile's TopMetal1 supply pins from the TopMetal2 straps
define_pdn_grid -name tile -macro -cells $::env(TILE_NAME) -voltage_domains CORE \
  -halo {2 2 2 2} -grid_over_boundary
add_pdn_connect -grid tile -layers {TopMetal1 TopMetal2}
