source flow/setup.tcl

read_db $results/route.odb
set ::clock_tree_built 1
source flow/timing.tcl
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
source flow/wires.tcl
set drc_report eco_drc.rpt
set block [ord::get_db_block]

proc extract {name} {
  extract_parasitics -ext_model_file $::platform/IHP_rcx_patterns.rules
  write_spef $::results/$name.spef
  read_spef $::results/$name.spef
}

global_route -start_incremental

# cells before the repair
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Slew, capacitance and fanout on the extracted wires, which the estimates before routing understated.
# Sign-off scales the wire capacitance by 1.12 at the slow corner, which the margins cover.
extract eco_first
repair_design -slew_margin 15 -cap_margin 20
global_connect

# delay cells before the data pins that miss hold in scan capture, as many as the worse corner needs
set scan_hold_cell sg13g2_dlygate4sd3_1
set scan_hold_step 0.25
set scan_hold_margin 0.03
set ends [dict create]
foreach corner {fast slow} {
  set file [open $results/scan_hold_$corner.txt]
  foreach line [split [string trim [read $file]] \n] {
    if {$line eq ""} {
      continue
    }
    lassign $line name slack
    if {![dict exists $ends $name] || $slack < [dict get $ends $name]} {
      dict set ends $name $slack
    }
  }
  close $file
}
set dbu [$block getDbUnitsPerMicron]
set inserted 0
dict for {name slack} $ends {
  set pin [get_pins $name]
  set cells [expr {max(1, int(ceil(($scan_hold_margin - $slack) / $scan_hold_step)))}]
  for {set index 0} {$index < $cells} {incr index} {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    insert_buffer -buffer_cell $scan_hold_cell -load_pins [list $pin] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name scan_hold -net_name scan_hold
    incr inserted
  }
  puts [format "eco: %s at %.3f ns in scan capture, %d delay cells" $name $slack $cells]
}
puts "eco: $inserted delay cells before [dict size $ends] data pins for scan capture hold"

# new and resized cells find sites while every other cell stays
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
      && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# nets whose pins changed
set touched {}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] eq "SIGNAL"} {
      lappend touched [$net getName]
    }
  }
}
set touched [lsort -unique [lsearch -all -inline -not -exact $touched {}]]
foreach name $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  if {[$net getNonDefaultRule] ne "NULL"} {
    error "eco: trunk net $name would be rerouted"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: $changed cells new, resized or moved, [llength $touched] nets rerouted"

global_route -end_incremental
detailed_route -output_drc $reports/eco_drc.rpt
finish_wires
extract eco

write_db $results/eco.odb
write_def $results/eco.def

report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded > $reports/eco_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded > $reports/eco_hold.rpt
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_design_area
