source flow/setup.tcl

read_db $results/place.odb
source flow/timing.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# the kit's fanout limit of 8 binds the leaves of the tree
clock_tree_synthesis -sink_clustering_size 8 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -root_buf sg13g2_buf_16 -apply_ndr none
set_propagated_clock [all_clocks]

# trunk from the core_clk pad through the first two buffer levels at twice minimum width and spacing
create_ndr -name clock_trunk -width {Metal2:Metal5 *2} -spacing {Metal2:Metal5 *2}
set block [ord::get_db_block]
set trunk {}
foreach iterm [[[$block findBTerm core_clk] getNet] getITerms] {
  set core_term [[$iterm getInst] findITerm p2c]
  if {$core_term ne "NULL"} {
    lappend trunk [$core_term getNet]
  }
}
set level_nets $trunk
for {set level 0} {$level < 2} {incr level} {
  set next_nets {}
  foreach net $level_nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend next_nets [[$inst findITerm X] getNet]
      }
    }
  }
  lappend trunk {*}$next_nets
  set level_nets $next_nets
}
foreach net $trunk {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
puts "clock: [llength $trunk] trunk nets on the wide rule"

# timing behind the tree
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin 0.05
global_connect
detailed_placement
check_placement -verbose

write_db $results/cts.odb
write_def $results/cts.def

estimate_parasitics -placement
report_clock_skew > $reports/cts_skew.rpt
report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded > $reports/cts_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded > $reports/cts_hold.rpt
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
