# Tile power grid

# Connect cell and SRAM supplies, the array supply included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid from the rails and TopMetal1 straps, which carry the
# tile's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 30.24 -offset 15.12
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Lay the Metal5 straps across the logic band in a grid of their own.
# In the rails' grid pdngen takes the parallel Metal5 as the rails' next
# layer and stops on the rows between the straps (PDN-0179). This grid
# does not see the rails' via stacks, so each strap is centred on a rail
# of its own net (VSS 2 rows and VDD 5 rows above the core edge, every 8
# rows): a strap over the other net's rail would short to its stacks.
define_pdn_grid -name straps -voltage_domains CORE
add_pdn_stripe -grid straps -layer Metal5 -width 2.0 -pitch 30.24 -offset 7.56 -spacing 9.34 \
  -starts_with GROUND
add_pdn_stripe -grid straps -layer TopMetal1 -width 2.2 -pitch 30.24 -offset 15.12
add_pdn_connect -grid straps -layers {Metal5 TopMetal1}

# Cross the SRAMs' upright Metal4 supply pins with Metal5 straps, close
# enough that both the periphery (VDD!) and the array (VDDARRAY!) are met
define_pdn_grid -name sram -macro -cells $::env(SRAM_NAME) -voltage_domains CORE \
  -halo {1 1 1 1} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 15.12 -offset 5.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
