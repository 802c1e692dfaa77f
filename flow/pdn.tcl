# supply nets of cells and SRAMs
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# core ring and straps, sized in the power grid document
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} -widths 20.0 -spacings 5.0 -core_offsets 5.0 \
  -connect_to_pads
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 10.0 -pitch 100.0 -offset 20.0 -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width 10.0 -pitch 100.0 -offset 20.0 -extend_to_core_ring

# narrow via stacks from the rails keep most Metal2 and Metal4 tracks beside each strap free
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1} -max_columns 2
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# Metal5 stripes across the SRAMs' Metal4 supply pins, tied to the TopMetal1 straps above
define_pdn_grid -name sram_grid -macro -cells $sram_master -grid_over_boundary -voltage_domains CORE
add_pdn_stripe -grid sram_grid -layer Metal5 -width 3.0 -pitch 55.0 -offset 12.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

# rows cut short beside the SRAMs end far from a strap, so their rail ends get straps of their own
pdngen -feed_rail_ends
