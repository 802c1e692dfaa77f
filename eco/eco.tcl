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

# the one register that synthesis made of an RTL register
proc register {name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string first "$name\$" [$inst getName]] == 0} {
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

# the driver of a constant net, through the buffers that repair put on it
proc tie_value {net} {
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
      return 1
    } elseif {[string match sg13g2_tielo* $master]} {
      return 0
    } elseif {[string match sg13g2_buf_* $master]} {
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

# stage 1 takes the host domain's alive level, and both flops lose their reset to the tie that stage 1 gives up
global_route -start_incremental
set d_pin [pin $stage1 D]
$d_pin disconnect
$d_pin connect $alive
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

# every cell as it was
set cells_changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $now} {
    puts "eco: cell $name added, moved or resized"
    incr cells_changed
  }
  dict unset cells_before $name
}
incr cells_changed [dict size $cells_before]
puts "eco: $cells_changed cells added, removed, moved or resized"
if {$cells_changed != 0} {
  error "eco: the change is not metal-only"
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
