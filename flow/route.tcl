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

# Tapers that the router leaves at the pins of the trunk nets are redrawn at the width of the
# trunk's rule, because the trunk is held to twice minimum width up to its pins.
proc widen_tapers {net} {
  set rule [$net getNonDefaultRule]
  set wire [$net getWire]
  if {$rule eq "NULL" || $wire eq "NULL"} {
    return 0
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set steps {}
  set tapers 0
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    switch $opcode \
      $odb::dbWireDecoder_PATH {
        lappend steps [list path [$decoder getLayer] [$decoder getWireType]]
      } \
      $odb::dbWireDecoder_JUNCTION {
        lappend steps [list junction [$decoder getLayer] [$decoder getWireType] [$decoder getJunctionValue]]
      } \
      $odb::dbWireDecoder_SHORT - $odb::dbWireDecoder_VWIRE {
        error "trunk: [$net getName] has a short or virtual wire"
      } \
      $odb::dbWireDecoder_RULE {
        lset steps end 0 [string map {path ruled_path junction ruled_junction} [lindex $steps end 0]]
      } \
      $odb::dbWireDecoder_POINT - $odb::dbWireDecoder_POINT_EXT {
        lappend steps [list point [$decoder getJunctionId] [$decoder getPoint]]
      } \
      $odb::dbWireDecoder_VIA {
        lappend steps [list via [$decoder getJunctionId] [$decoder getVia]]
      } \
      $odb::dbWireDecoder_TECH_VIA {
        lappend steps [list tech_via [$decoder getJunctionId] [$decoder getTechVia]]
      } \
      $odb::dbWireDecoder_RECT {
        lappend steps [list rect [$decoder getRect]]
      } \
      $odb::dbWireDecoder_ITERM {
        lappend steps [list iterm [$decoder getITerm]]
      } \
      $odb::dbWireDecoder_BTERM {
        lappend steps [list bterm [$decoder getBTerm]]
      }
  }

  # a path without the rule that runs between two points is a taper
  set previous {}
  foreach step $steps {
    switch [lindex $step 0] {
      path - junction { set previous {}; set open 1 }
      ruled_path - ruled_junction { set previous {}; set open 0 }
      point {
        set point [lrange [lindex $step 2] 0 1]
        if {$open && $previous ne {} && $point ne $previous} {
          incr tapers
        }
        set previous $point
      }
    }
  }
  if {$tapers == 0} {
    return 0
  }

  odb::dbWire_destroy $wire
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach step $steps {
    switch [lindex $step 0] {
      path - ruled_path {
        lassign $step kind layer type
        set layer_rule [$rule getLayerRule $layer]
        if {$layer_rule eq "NULL"} {
          $encoder newPath $layer $type
        } else {
          $encoder newPath $layer $type $layer_rule
        }
      }
      junction - ruled_junction {
        lassign $step kind layer type junction
        set layer_rule [$rule getLayerRule $layer]
        if {$layer_rule eq "NULL"} {
          $encoder newPath $new_id($junction) $type
        } else {
          $encoder newPath $new_id($junction) $type $layer_rule
        }
      }
      point {
        lassign $step kind id point
        set new_id($id) [$encoder addPoint {*}$point]
      }
      via {
        lassign $step kind id via
        set new_id($id) [$encoder addVia $via]
      }
      tech_via {
        lassign $step kind id via
        set new_id($id) [$encoder addTechVia $via]
      }
      rect {
        $encoder addRect {*}[lindex $step 1]
      }
      iterm {
        $encoder addITerm [lindex $step 1]
      }
      bterm {
        $encoder addBTerm [lindex $step 1]
      }
    }
  }
  $encoder end
  return $tapers
}

# the router mends the spacing around widened tapers, and may leave new ones
proc drc_count {} {
  drt::check_drc -output_file $::reports/route_drc.rpt
  set file [open $::reports/route_drc.rpt]
  set count [regexp -all -line {^violation type} [read $file]]
  close $file
  return $count
}
for {set round 1} {$round <= 4} {incr round} {
  set widened 0
  foreach net [[ord::get_db_block] getNets] {
    incr widened [widen_tapers $net]
  }
  set violations [drc_count]
  puts "trunk: $widened tapers widened in round $round, $violations violations"
  if {$violations == 0} {
    break
  }
  detailed_route -output_drc $reports/route_drc.rpt
}

write_db $results/route.odb
write_def $results/route.def

report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded > $reports/route_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded > $reports/route_hold.rpt
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_design_area
