source flow/setup.tcl

read_db $results/cts.odb
source flow/timing.tcl
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

global_route -congestion_report_file $reports/congestion.rpt
estimate_parasitics -global_routing
repair_timing -setup
repair_timing -hold -hold_margin 0.05
repair_antennas sg13g2_antennanp -ratio_margin 30
global_connect
detailed_placement
global_route -start_incremental
global_route -end_incremental

detailed_route -output_drc $reports/route_drc.rpt
write_db $results/route.odb
write_def $results/route.def
