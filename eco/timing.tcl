source flow/setup.tcl

# one mode at one corner a session, on the ECO's extracted wires
read_db $results/final.odb
set ::clock_tree_built 1
source flow/timing.tcl
set_propagated_clock [all_clocks]
read_spef $results/final.spef

set mode [file rootname [file tail $sdc]]
set corner [lindex $corners 0]
set figures {}
foreach {check command} {max worst_slack_cmd max total_negative_slack_cmd min worst_slack_cmd min total_negative_slack_cmd} {
  lappend figures [sta::format_time [sta::$command $check] 3]
}
puts [format "timing: %s %s setup %s ns, tns %s ns, hold %s ns, tns %s ns" $mode $corner {*}$figures]
report_checks -path_delay max -group_path_count 3 > $reports/timing_${mode}_${corner}_setup.rpt
report_checks -path_delay min -group_path_count 3 > $reports/timing_${mode}_${corner}_hold.rpt
