source flow/setup.tcl

read_db $results/cts.odb
set ::clock_tree_built 1
source flow/timing.tcl
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# free sites beside the cells on the trunk, for wide wires into their pins
set trunk_cells {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[string match CORE* [[[$iterm getInst] getMaster] getType]]} {
        lappend trunk_cells [[$iterm getInst] getName]
      }
    }
  }
}
set_placement_padding -instances [get_cells $trunk_cells] -left $trunk_padding -right $trunk_padding

# global route, which stops on overflow
global_route -congestion_report_file $reports/congestion.rpt
estimate_parasitics -global_routing
global_route -start_incremental
# delay cells are for hold repair, since as setup buffers they slow the slow corner most
set_dont_use $delay_cells
repair_timing -setup
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $hold_margin
global_connect
detailed_placement
global_route -end_incremental
repair_antennas $antenna_cell -ratio_margin 30
global_connect

# detailed routing only with the registers' timing nearly met
estimate_parasitics -global_routing
foreach {group check} {core_clk max asynchronous max core_clk min asynchronous min} {
  set path [find_timing_paths -path_group $group -path_delay $check -group_path_count 1]
  set slack [get_property $path slack]
  puts "route: $group $check slack $slack ns at global route"
  if {$slack < $route_slack_limit} {
    error "route: $group $check slack $slack ns is under $route_slack_limit ns"
  }
}
detailed_route -output_drc $reports/route_drc.rpt

# repair on the extracted wires, rerouting what it touched
proc extract {name} {
  extract_parasitics -ext_model_file $::platform/IHP_rcx_patterns.rules
  write_spef $::results/$name.spef
  read_spef $::results/$name.spef
}
extract route_first
report_worst_slack -max
report_worst_slack -min
if {[sta::worst_slack_cmd max] < 0 || [sta::worst_slack_cmd min] < 0} {
  global_route -start_incremental
  # delay cells are for hold repair, since as setup buffers they slow the slow corner most
  set_dont_use $delay_cells
  repair_timing -setup
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin $hold_margin
  global_connect
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $reports/route_drc.rpt
  extract route
}

source flow/wires.tcl
set drc_report route_drc.rpt
finish_wires

write_db $results/route.odb
write_def $results/route.def

report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded > $reports/route_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded > $reports/route_hold.rpt
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_design_area
