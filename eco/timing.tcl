source flow/setup.tcl

# one mode at one corner a session, on the ECO's extracted wires
read_db $results/final.odb
set ::clock_tree_built 1
source flow/timing.tcl
set_propagated_clock [all_clocks]
read_spef $results/final.spef

set mode [file rootname [file tail $sdc]]
set corner [lindex $corners 0]
puts [format "timing: %s %s setup %.3f ns, tns %.3f ns, hold %.3f ns, tns %.3f ns" $mode $corner \
  [sta::worst_slack_cmd max] [sta::total_negative_slack_cmd max] [sta::worst_slack_cmd min] [sta::total_negative_slack_cmd min]]
report_checks -path_delay max -group_path_count 3 > $reports/timing_${mode}_${corner}_setup.rpt
report_checks -path_delay min -group_path_count 3 > $reports/timing_${mode}_${corner}_hold.rpt
