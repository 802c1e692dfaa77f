source flow/setup.tcl

read_db $results/floorplan.odb
source flow/timing.tcl
set_dont_use $dont_use_cells

# routing layers, and room kept on the crowded lower layers
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

set place_density 0.62
global_placement -timing_driven -density $place_density

source flow/scan_stitch.tcl
global_connect
global_placement -incremental -timing_driven -density $place_density

# scan enable tree, slew and load
estimate_parasitics -placement
repair_design
global_connect
detailed_placement
check_placement -verbose

write_db $results/place.odb
write_def $results/place.def
write_verilog $results/place.v

estimate_parasitics -placement
report_design_area
report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} > $reports/place_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 > $reports/place_hold.rpt
report_worst_slack -max
report_tns -max
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt

# early drop estimate at the default activity, fed from the supply pads' bond pads
foreach net_name {VDD VSS} {
  analyze_power_grid -net $net_name -corner slow
}
