source flow/setup.tcl

set start [flow_setting ECO_START build/pnr/final.odb]
read_db $start
set ::clock_tree_built 1
source flow/timing.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
source flow/wires.tcl
set drc_report eco_drc.rpt
set block [ord::get_db_block]

# cells and wires before the change
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# the one register that synthesis made of an RTL register; the database escapes the brackets of its names
proc register {name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string first "$name\$" [string map {\\ {}} [$inst getName]]] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "eco: [llength $found] cells for register $name"
  }
  return [lindex $found 0]
}

proc pin {inst name} {
  set iterm [$inst findITerm $name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco: [$inst getName]/$name is missing or unconnected"
  }
  return $iterm
}

# the value of a constant net, through the buffers and inverters that repair put on it
proc tie_value {net} {
  set inverted 0
  while 1 {
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers $iterm
      }
    }
    if {[llength $drivers] != 1} {
      return ""
    }
    set inst [[lindex $drivers 0] getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_tiehi* $master]} {
      return [expr {!$inverted}]
    } elseif {[string match sg13g2_tielo* $master]} {
      return $inverted
    } elseif {[string match sg13g2_buf_* $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match sg13g2_inv_* $master]} {
      set inverted [expr {!$inverted}]
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
}

set stage1 [register u_core.u_host_link.u_transmit_fifo.u_read_reset_sync.stage1_reg]
set stage2 [register u_core.u_host_link.u_transmit_fifo.u_read_reset_sync.stage2_reg]
set alive_register [register {u_core.u_clock_reset.g_domain[1].domain_alive}]

set tie [[pin $stage1 D] getNet]
set host_reset [[pin $stage1 RESET_B] getNet]
set alive [[pin $alive_register Q] getNet]
if {[tie_value $tie] ne "1"} {
  error "eco: [$stage1 getName]/D is not tied high"
}
if {[[pin $stage2 RESET_B] getNet] ne $host_reset} {
  error "eco: the two synchronizer flops have different resets"
}
if {[[pin $stage2 D] getNet] ne [[pin $stage1 Q] getNet]} {
  error "eco: [$stage2 getName]/D is not fed by [$stage1 getName]"
}
set nets [list $tie $host_reset $alive]
foreach net $nets {
  if {[$net getNonDefaultRule] ne "NULL" || [$net getSigType] ne "SIGNAL"} {
    error "eco: [$net getName] is a trunk or supply net"
  }
  puts [format "eco: %s before, %d pins" [$net getName] [llength [$net getITerms]]]
}

# In scan capture the host domain runs on core_clk from an earlier branch of the tree than the transmit FIFO
# (1.42 against 1.89 ns at the fast corner), and the direct path from domain_alive to stage 1 missed hold there
# by 0.092 ns in its first sign-off run. Stage 1 therefore takes the level through one delay cell, placed
# on filler sites near it, which makes the change more than metal-only.
set delay_master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set delay_width [$delay_master getWidth]
lassign [$stage1 getLocation] stage1_x stage1_y

# wires on Metal1 and Metal2 and vias near stage 1, which a window under them would push aside
set dbu [$block getDbUnitsPerMicron]
set reach [expr {60 * $dbu}]
set near [odb::Rect]
$near init [expr {$stage1_x - $reach}] [expr {$stage1_y - $reach}] [expr {$stage1_x + $reach}] [expr {$stage1_y + $reach}]
set wired {}
set shape [odb::dbShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || ![[$wire getBBox] intersects $near]} {
    continue
  }
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia] || [[$shape getTechLayer] getName] in {Metal1 Metal2}} {
      lappend wired [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
}

proc free_of_wires {x0 y0 x1 y1} {
  foreach box $::wired {
    lassign $box xmin ymin xmax ymax
    if {$xmin < $x1 && $xmax > $x0 && $ymin < $y1 && $ymax > $y0} {
      return 0
    }
  }
  return 1
}

# runs of abutting fillers in each row, and the window of them nearest stage 1 that the delay cell fits exactly
# with no wire over it
set fillers [dict create]
foreach inst [$block getInsts] {
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    dict lappend fillers $y [list $x [[$inst getMaster] getWidth] $inst]
  }
}
set best {}
set best_distance inf
dict for {y row} $fillers {
  if {abs($y - $stage1_y) > 20 * [$delay_master getHeight]} {
    continue
  }
  set row [lsort -integer -index 0 $row]
  for {set first 0} {$first < [llength $row]} {incr first} {
    lassign [lindex $row $first] x0
    set width 0
    set window {}
    for {set index $first} {$index < [llength $row] && $width < $delay_width} {incr index} {
      lassign [lindex $row $index] x filler_width inst
      if {$x != $x0 + $width} {
        break
      }
      incr width $filler_width
      lappend window $inst
    }
    set distance [expr {abs($x0 - $stage1_x) + abs($y - $stage1_y)}]
    if {$width == $delay_width && $distance < $best_distance
        && [free_of_wires $x0 $y [expr {$x0 + $width}] [expr {$y + [$delay_master getHeight]}]]} {
      set best [list $x0 $y $window]
      set best_distance $distance
    }
  }
}
if {$best eq ""} {
  error "eco: no run of fillers fits [$delay_master getName] near [$stage1 getName]"
}
lassign $best delay_x delay_y window
set delay_orient [[lindex $window 0] getOrient]
foreach inst $window {
  puts "eco: filler [$inst getName] removed"
  odb::dbInst_destroy $inst
}
set delay [odb::dbInst_create $block $delay_master eco_alive_delay]
$delay setOrient $delay_orient
$delay setLocation $delay_x $delay_y
$delay setPlacementStatus PLACED
global_connect
puts [format "eco: delay cell %s at (%.2f, %.2f), %.2f um from stage 1, under no wire" [$delay getName] \
  [expr {double($delay_x) / $dbu}] [expr {double($delay_y) / $dbu}] [expr {double($best_distance) / $dbu}]]

# stage 1 takes the host domain's alive level through the delay cell, and both flops lose their reset to the tie
# that stage 1 gives up
global_route -start_incremental
set delayed [odb::dbNet_create $block eco_alive_delayed]
set d_pin [pin $stage1 D]
$d_pin disconnect
[$delay findITerm A] connect $alive
[$delay findITerm X] connect $delayed
$d_pin connect $delayed
lappend nets $delayed
foreach inst [list $stage1 $stage2] {
  set reset_pin [pin $inst RESET_B]
  $reset_pin disconnect
  $reset_pin connect $tie
}
foreach net $nets {
  puts [format "eco: %s after, %d pins" [$net getName] [llength [$net getITerms]]]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $reports/eco_drc.rpt
finish_wires

# every cell as it was, but the delay cell and the fillers it replaced
set cells_changed 0
set fillers_removed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {$name ne [$delay getName] && (![dict exists $cells_before $name] || [dict get $cells_before $name] ne $now)} {
    puts "eco: cell $name added, moved or resized"
    incr cells_changed
  }
  dict unset cells_before $name
}
dict for {name was} $cells_before {
  if {[string match sg13g2_fill_* [lindex $was 0]]} {
    incr fillers_removed
  } else {
    puts "eco: cell $name removed"
    incr cells_changed
  }
}
puts "eco: 1 delay cell added in place of $fillers_removed fillers, $cells_changed other cells added, removed, moved or resized"
if {$cells_changed != 0} {
  error "eco: cells other than the delay cell and its fillers changed"
}

set violations [drc_count]
puts "eco: $violations routing violations"
check_antennas -report_file $reports/eco_antenna.rpt

extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $results/final.spef
read_spef $results/final.spef

write_db $results/final.odb
write_def $results/final.def
write_verilog $results/final.v

report_check_types -max_slew -max_capacitance -max_fanout -violators
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
if {$violations != 0} {
  error "eco: $violations routing violations"
}
