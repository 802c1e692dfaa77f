source flow/setup.tcl

read_db $results/eco.odb
set ::clock_tree_built 1
source flow/timing.tcl
set_propagated_clock [all_clocks]

# plain fillers, since the decap cells break Metal1 spacing
filler_placement {sg13g2_fill_1 sg13g2_fill_2}
global_connect
check_placement

write_db $results/final.odb
write_def $results/final.def
write_verilog $results/final.v

extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $results/final.spef
read_spef $results/final.spef
report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded > $reports/final_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded > $reports/final_hold.rpt
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
