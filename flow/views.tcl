source flow/setup.tcl

# Hand-off views, one corner a session: with several corners loaded, a view takes the slow corner's delays.
if {[llength $corners] != 1} {
  error "views: one corner a session, not $corners"
}
set corner [lindex $corners 0]
set views [flow_setting FLOW_VIEWS $results]
file mkdir $views

read_db $results/final.odb
set ::clock_tree_built 1
source flow/timing.tcl
set_propagated_clock [all_clocks]

# sign-off's parasitics of the same corner where given, else the finish stage's extraction
set parasitics [flow_setting FLOW_PARASITICS ""]
if {$parasitics eq ""} {
  set spef $results/final.spef
} else {
  set spef [glob -nocomplain $parasitics/${corner}_*.spef]
  if {[llength $spef] != 1} {
    error "views: [llength $spef] parasitics of corner $corner in $parasitics"
  }
}
read_spef $spef
puts "views: corner $corner, parasitics $spef"

write_timing_model -corner $corner -library_name fog_chip_$corner $views/fog_chip_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/fog_chip.lef
}
