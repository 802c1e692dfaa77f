source flow/setup.tcl

# hand-off views, one corner a session, since with several corners loaded a view takes the slow delays
read_db $results/final.odb
set ::clock_tree_built 1
source flow/timing.tcl
set_propagated_clock [all_clocks]
read_spef $results/final.spef

set corner [lindex $corners 0]
write_timing_model -corner $corner -library_name fog_chip_$corner $results/fog_chip_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $results/fog_chip.lef
}
