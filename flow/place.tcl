source flow/setup.tcl

read_db $results/floorplan.odb
source flow/timing.tcl
set_dont_use $dont_use_cells

# routing layers, and room kept on the crowded lower layers
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# placement regions along the data flow, found from the placed SRAMs and the core
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo [expr {round($macro_halo * $dbu)}]
set band_bottom [$core yMax]
set band_top [$core yMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  regexp {g_axis\[(\d)\].*g_pair\[(\d)\].*g_sram\[(\d)\]} [string map {\\ {}} [$inst getName]] -> axis parity record
  set box [$inst getBBox]
  set bank_low($parity) [$box xMin]
  set bank_high($parity) [$box xMax]
  if {$record == 0} {
    set channel_high($axis) [$box yMin]
  } else {
    set channel_low($axis) [$box yMax]
  }
  set band_bottom [expr {min($band_bottom, [$box yMin])}]
  set band_top [expr {max($band_top, [$box yMax])}]
}

# free lanes between the regions take the cells of no unit and the placer's buffers
set lane [expr {round(20.0 * $dbu)}]
set spine_middle [expr {($bank_high(0) + $bank_low(1)) / 2}]
set west_high [expr {$bank_low(0) - $halo - $lane}]
set east_low [expr {$bank_high(1) + $halo}]
set south_top [expr {$band_bottom - $halo - $lane}]

# the per-axis control stands where the readout leaves its channel, the BIST controller
# in the middle of its channel between the two pairs' address pins
set control_high [expr {$east_low + round(100.0 * $dbu)}]
set control_reach [expr {round(60.0 * $dbu)}]
set bist_half [expr {round(80.0 * $dbu)}]

set regions {}
set east_boxes [list [list [expr {$control_high + $lane}] $south_top [$core xMax] [$core yMax]]]
set gap_low [expr {$south_top + $lane}]
foreach axis [lsort -integer -decreasing [array names channel_low]] {
  set low [expr {$channel_low($axis) + $halo}]
  set high [expr {$channel_high($axis) - $halo}]
  set lane_low [expr {($low + $high - $lane) / 2}]
  set lane_high [expr {$lane_low + $lane}]
  set bist_low [expr {$spine_middle - $bist_half}]
  set bist_high [expr {$spine_middle + $bist_half}]
  set unit u_core.u_accumulator.g_axis\[$axis\]
  lappend regions channel_${axis}_even \
    [list [list $bank_low(0) $low $bist_low $lane_low] [list $bank_low(0) $lane_high $bist_low $high]] \
    [list $unit.g_pair\[0\].]
  lappend regions channel_${axis}_odd \
    [list [list $bist_high $low $bank_high(1) $lane_low] [list $bist_high $lane_high $bank_high(1) $high]] \
    [list $unit.g_pair\[1\].]
  lappend regions bist_$axis [list [list $bist_low $low $bist_high $high]] [list u_core.g_mbist\[$axis\].]
  set control_low [expr {$channel_low($axis) - $control_reach}]
  set control_top [expr {$channel_high($axis) + $control_reach}]
  lappend regions control_$axis [list [list $east_low $control_low $control_high $control_top]] [list $unit.]
  lappend east_boxes [list $east_low $gap_low $control_high [expr {$control_low - $lane}]]
  set gap_low [expr {$control_top + $lane}]
}
lappend east_boxes [list $east_low $gap_low $control_high [$core yMax]]

# the east column is cut across, so that every unit keeps a compact shape: the demodulator and the
# readout to the north, the loop datapath and the output unit beside the middle band and the east DAC pads
proc clip_boxes {boxes low high} {
  set clipped {}
  foreach box $boxes {
    lassign $box x_low y_low x_high y_high
    if {min($y_high, $high) > max($y_low, $low)} {
      lappend clipped [list $x_low [expr {max($y_low, $low)}] $x_high [expr {min($y_high, $high)}]]
    }
  }
  return $clipped
}

set middle_axis [lindex [lsort -integer [array names channel_low]] 1]
set loop_low [expr {$channel_low($middle_axis) - round(450.0 * $dbu)}]
set loop_high [expr {$channel_high($middle_axis) + round(200.0 * $dbu)}]
lappend regions east_demodulator [clip_boxes $east_boxes [expr {$loop_high + $lane}] [$core yMax]] \
  {u_core.u_demodulator. u_core.u_accumulator.}
lappend regions east_loop [clip_boxes $east_boxes $loop_low $loop_high] \
  {u_core.u_loop_datapath. u_core.u_dac_interface. u_core.u_output_unit.}

# the configuration registers outgrow the south strip, so they take the east column's lower end too,
# where most of their loads are
set south_boxes [list [list [expr {$west_high + $lane}] [$core yMin] [$core xMax] $south_top]]
lappend south_boxes {*}[clip_boxes $east_boxes $south_top [expr {$loop_low - $lane}]]
# Each domain's reset logic stands beside the logic that it resets: the ADC domain's in the west column,
# the host domain's and the JTAG synchronizer with its gate in the south strip. In the north strip, the
# host and JTAG resets ran back south across the core and jtag_trst_n climbed to them through 30 buffers.
lappend regions south_strip $south_boxes \
  {u_core.u_host_link. u_core.u_config_registers. u_core.u_jtag_tap. u_core.u_clock_reset.g_domain[1].
   u_core.u_clock_reset.u_jtag_reset_sync. u_core.u_clock_reset.u_jtag_reset_mux.}
lappend regions west_column [list [list [$core xMin] [$core yMin] $west_high [$core yMax]]] \
  {u_core.u_adc_capture. u_core.u_slot_sequencer. u_core.u_clock_reset.g_domain[0].}

set clock_half [expr {round(200.0 * $dbu)}]
lappend regions north_strip \
  [list [list [expr {$spine_middle - $clock_half}] [expr {$band_top + $halo}] [expr {$spine_middle + $clock_half}] [$core yMax]]] \
  {u_core.u_clock_reset.}

set prefixes {}
foreach {name boxes members} $regions {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    odb::dbBox_create $region {*}$box
  }
  set group($name) [odb::dbGroup_create $region $name]
  foreach prefix $members {
    lappend prefixes $prefix $name
  }
}

# registers and hand-placed cells carry their unit in their names, the first matching prefix wins,
# and units of no region (the boundary cells beside their pads) pass on an empty name
set queue {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[[$inst getMaster] getType] ne "CORE" || [$inst isFixed] || [string first . $name] < 0} {
    continue
  }
  set region_of($inst) ""
  foreach {prefix region_name} $prefixes {
    if {[string equal -length [string length $prefix] $prefix $name]} {
      set region_of($inst) $region_name
      break
    }
  }
  lappend queue $inst
}

# logic of generic name joins the nearest register that it feeds, so that it may stay inside the region;
# nets of wide fanout (resets) are not followed
for {set index 0} {$index < [llength $queue]} {incr index} {
  set inst [lindex $queue $index]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [llength [$net getITerms]] > 32} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set source [$driver getInst]
    if {[info exists region_of($source)] || [[$source getMaster] getType] ne "CORE" || [$source isFixed]} {
      continue
    }
    set region_of($source) $region_of($inst)
    lappend queue $source
  }
}
foreach inst $queue {
  if {$region_of($inst) ne ""} {
    $group($region_of($inst)) addInst $inst
  }
}

# row area inside a list of boxes
proc row_area {boxes} {
  set area 0.0
  foreach box $boxes {
    lassign $box x_low y_low x_high y_high
    foreach row [[ord::get_db_block] getRows] {
      set row_box [$row getBBox]
      set width [expr {min($x_high, [$row_box xMax]) - max($x_low, [$row_box xMin])}]
      set height [expr {min($y_high, [$row_box yMax]) - max($y_low, [$row_box yMin])}]
      if {$width > 0 && $height > 0} {
        set area [expr {$area + double($width) * $height}]
      }
    }
  }
  return $area
}

proc cell_area {inst} {
  set master [$inst getMaster]
  return [expr {double([$master getWidth]) * [$master getHeight]}]
}

foreach {name boxes members} $regions {
  set own 0.0
  foreach inst [$group($name) getInsts] {
    set own [expr {$own + [cell_area $inst]}]
  }
  set room [row_area $boxes]
  puts [format "region %-16s %6d cells in %8.0f um2 of rows, %5.1f%% full" $name [llength [$group($name) getInsts]] \
    [expr {$room / $dbu / $dbu}] [expr {100.0 * $own / $room}]]
}

set place_density 0.62
global_placement -timing_driven -density $place_density

source flow/scan_stitch.tcl
global_connect
global_placement -incremental -timing_driven -density $place_density

# the placer closes every region to all other cells, whatever its type, so the regions go before
# repair, and the clock tree and repair buffers may stand anywhere
foreach name [array names group] {
  set region [$group($name) getRegion]
  odb::dbGroup_destroy $group($name)
  odb::dbRegion_destroy $region
}

# Each domain's reset logic is moved onto the centre of the unit that it resets, with the logic of generic
# name that feeds it (not through buffers, inverters, clock gates or nets of wide fanout), since its region alone leaves it where its other pins pull. The JTAG reset drives the
# boundary cells round the whole pad ring, which pulled its synchronizer to the middle of the core, and the
# reset_n and core_clk pins pulled the host domain's logic to the spine, 530 um from the host link.
proc unit_centre {prefix} {
  set x 0.0
  set y 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[string equal -length [string length $prefix] $prefix $name]} {
      lassign [$inst getLocation] inst_x inst_y
      set x [expr {$x + $inst_x}]
      set y [expr {$y + $inst_y}]
      incr count
    }
  }
  if {$count == 0} {
    error "place: no cell of $prefix"
  }
  return [list [expr {round($x / $count)}] [expr {round($y / $count)}]]
}

foreach {reset_prefix unit_prefix} {
  u_core.u_clock_reset.g_domain[0]. u_core.u_adc_capture.
  u_core.u_clock_reset.g_domain[1]. u_core.u_host_link.
  u_core.u_clock_reset.u_jtag_reset_ u_core.u_jtag_tap.
} {
  set moved {}
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[string equal -length [string length $reset_prefix] $reset_prefix $name]} {
      lappend moved $inst
    }
  }
  for {set index 0} {$index < [llength $moved]} {incr index} {
    foreach iterm [[lindex $moved $index] getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getFirstOutput] eq "NULL" || [llength [$net getITerms]] > 32} {
        continue
      }
      set source [[$net getFirstOutput] getInst]
      set master [$source getMaster]
      if {[string first . [$source getName]] < 0 && [$master getType] eq "CORE" && ![$source isFixed]
          && ![string match sg13g2_buf_* [$master getName]] && ![string match sg13g2_inv_* [$master getName]]
          && ![string match *lgcp* [$master getName]]
          && [lsearch -exact $moved $source] < 0} {
        lappend moved $source
      }
    }
  }
  lassign [unit_centre $unit_prefix] centre_x centre_y
  foreach inst $moved {
    $inst setLocation $centre_x $centre_y
  }
  puts [format "place: %d cells of %s moved to the centre of %s at (%.1f, %.1f)" [llength $moved] $reset_prefix \
    $unit_prefix [expr {$centre_x / double($dbu)}] [expr {$centre_y / double($dbu)}]]
}

# scan enable tree, slew and load
estimate_parasitics -placement
repair_design
global_connect
detailed_placement
check_placement -verbose

# fill of every region once placed, by its own cells and by all others
set region_report [open $reports/place_regions.rpt w]
foreach {name boxes members} $regions {
  set own_area($name) 0.0
  set other_area($name) 0.0
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach {name boxes members} $regions {
    foreach region_box $boxes {
      lassign $region_box x_low y_low x_high y_high
      if {$x >= $x_low && $x < $x_high && $y >= $y_low && $y < $y_high} {
        if {[info exists region_of($inst)] && $region_of($inst) eq $name} {
          set own_area($name) [expr {$own_area($name) + [cell_area $inst]}]
        } else {
          set other_area($name) [expr {$other_area($name) + [cell_area $inst]}]
        }
        break
      }
    }
  }
}
puts $region_report [format "%-16s %10s %6s %6s %6s" region rows_um2 own other total]
foreach {name boxes members} $regions {
  set room [row_area $boxes]
  puts $region_report [format "%-16s %10.0f %5.1f%% %5.1f%% %5.1f%%" $name [expr {$room / $dbu / $dbu}] \
    [expr {100.0 * $own_area($name) / $room}] [expr {100.0 * $other_area($name) / $room}] \
    [expr {100.0 * ($own_area($name) + $other_area($name)) / $room}]]
}
close $region_report

write_db $results/place.odb
write_def $results/place.def
write_verilog $results/place.v

estimate_parasitics -placement
report_design_area
report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} > $reports/place_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 > $reports/place_hold.rpt
report_worst_slack -max
report_tns -max
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt

# early drop estimate at the default activity, fed from the supply pads' bond pads
foreach net_name {VDD VSS} {
  analyze_power_grid -net $net_name -corner slow
}
