set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram RM_IHPSG13_2P_512x32_c2_bm_bist
set corner slow_1p08V_125C

proc fail {message} {
  puts "reset report: FAIL $message"
  exit 1
}

foreach name {RESET_DEF RESET_SPEF RESET_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach file [list $::env(RESET_DEF) $::env(RESET_SPEF)] {
  if {![file readable $file]} {
    fail "$file can't be read"
  }
}

read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_io/lef/sg13g2_io.lef
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef
read_lef $kit/sg13g2_sram/lef/$sram.lef
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty $kit/sg13g2_sram/lib/${sram}_$corner.lib
read_def $::env(RESET_DEF)
read_sdc constraints/fog_chip_func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(RESET_SPEF)

# timing is brought up to date before any pin's arrival is read, which crashes the timer otherwise
report_worst_slack -max

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lines {}
proc say {text} {
  global lines
  lappend lines $text
}
say "reset paths, reset nets and domain clock trees of [file tail $::env(RESET_DEF)], $corner, parasitics [file tail $::env(RESET_SPEF)]"

proc plain_name {object} {
  return [string map {\\ {}} [$object getName]]
}
proc center {inst} {
  global dbu
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}
proc master_of {inst} {
  return [[$inst getMaster] getName]
}
proc is_repeater {inst} {
  set master [master_of $inst]
  expr {[string match {sg13g2_[bi][un][fv]_*} $master] || [string match sg13g2_dlygate* $master]}
}
proc output_term {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# routed length of a net from its DEF wire, in um
proc wire_length {net} {
  global dbu
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0.0
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set length 0
  set last {}
  while {[set code [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$code in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set last {}
    } elseif {$code == $odb::dbWireDecoder_POINT || $code == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$last ne {}} {
        incr length [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
      }
      set last $point
    }
  }
  return [expr {double($length) / $dbu}]
}

proc find_iterm {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    fail "no pin $name"
  }
  return [sta::sta_to_db_pin $pin]
}

# core-side net of an input pad
proc pad_net {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL"} {
    fail "no port $port"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set core_term [[$iterm getInst] findITerm p2c]
    if {$core_term ne "NULL" && [$core_term getNet] ne "NULL"} {
      return [$core_term getNet]
    }
  }
  fail "no pad behind port $port"
}

# buffer tree below a net: its nets, its repeaters and the pins it ends on
proc tree_below {net} {
  set nets [list $net]
  set repeaters {}
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match *antenna* [master_of $inst]]} {
      continue
    }
    set output [output_term $inst]
    if {[is_repeater $inst] && $output ne "NULL" && [$output getNet] ne "NULL"} {
      lassign [tree_below [$output getNet]] below_nets below_repeaters below_loads
      lappend nets {*}$below_nets
      lappend repeaters $inst {*}$below_repeaters
      lappend loads {*}$below_loads
    } else {
      lappend loads $iterm
    }
  }
  return [list $nets $repeaters $loads]
}

proc sta_pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
proc is_flop_reset {iterm} {
  expr {[[$iterm getMTerm] getName] eq "RESET_B"}
}

# one bounded path to each endpoint that a port reaches, the bond pads left out
set reset_rows {}
foreach port {reset_n jtag_trst_n} {
  set port_net [[$block findBTerm $port] getNet]
  set path_ends [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint]
  set timed {}
  foreach path_end $path_ends {
    set end_name [get_full_name [$path_end pin]]
    set end_inst [[sta::sta_to_db_pin [$path_end pin]] getInst]
    if {![string match CORE* [[$end_inst getMaster] getType]]} {
      continue
    }
    if {![$path_end is_path_delay]} {
      fail "the path from $port to $end_name has no max_delay bound"
    }
    set cells {}
    set nets [list $port_net]
    foreach path_pin [[$path_end path] pins] {
      if {[catch {sta::sta_to_db_pin $path_pin} iterm] || $iterm in {NULL {}}} {
        continue
      }
      if {[lsearch -exact $cells [$iterm getInst]] < 0} {
        lappend cells [$iterm getInst]
      }
      if {[$iterm isOutputSignal] && [lsearch -exact $nets [$iterm getNet]] < 0} {
        lappend nets [$iterm getNet]
      }
    }
    lappend timed [list $end_name $end_inst $cells $nets [expr {[$path_end data_arrival_time] * 1e9}] [expr {[$path_end slack] * 1e9}]]
  }
  if {[llength $timed] == 0} {
    fail "no bounded path from $port"
  }
  foreach row $timed {
    lassign $row end_name end_inst cells nets delay slack
    set buffers 0
    set gates 0
    foreach inst $cells {
      if {[is_repeater $inst]} {
        incr buffers
      } elseif {![string match PAD* [[$inst getMaster] getType]] && $inst ne $end_inst} {
        incr gates
      }
    }
    set length 0.0
    foreach net $nets {
      set length [expr {$length + [wire_length $net]}]
    }
    set seen($port,$end_name) 1
    lappend reset_rows [list $port $end_name $buffers $gates $length [format %.3f $delay] [format %.3f $slack]]
  }
}

# every synchronizer's reset pin must be among the bounded ends
set synchronizer(core) u_core.u_clock_reset.u_core_reset_sync
set synchronizer(dac) u_core.u_clock_reset.u_dac_reset_sync
set synchronizer(adc) {u_core.u_clock_reset.g_domain[0].u_reset_sync}
set synchronizer(host) {u_core.u_clock_reset.g_domain[1].u_reset_sync}
set synchronizer(jtag) u_core.u_clock_reset.u_jtag_reset_sync
set domains {core dac adc host jtag}
foreach domain $domains {
  set ports [expr {$domain eq "jtag" ? {reset_n jtag_trst_n} : {reset_n}}]
  foreach port $ports {
    foreach stage {stage1 stage2} {
      set pin [get_pins -quiet "$synchronizer($domain).${stage}_reg*/RESET_B"]
      if {[llength $pin] != 1} {
        fail "no reset pin of $synchronizer($domain) $stage"
      }
      if {![info exists seen($port,[get_full_name $pin])]} {
        fail "no bounded path from $port to [get_full_name $pin]"
      }
    }
  }
}

say ""
say "reset paths from the ports, bounded to 8.333 ns in the group path delay"
say [format "%-12s %-72s %7s %5s %9s %9s %9s" port "load pin" buffers gates "wire um" "delay ns" "slack ns"]
foreach row [lsort -index 1 $reset_rows] {
  say [format "%-12s %-72s %7d %5d %9.1f %9s %9s" {*}$row]
}

# synchronized resets and their buffer trees, each from its mux
set reset_driver(core) u_core.u_clock_reset.u_core_reset_mux.u_mux_cell/X
set reset_driver(dac) u_core.u_clock_reset.u_dac_reset_mux.u_mux_cell/X
set reset_driver(adc) {u_core.u_clock_reset.g_domain[0].u_domain_reset_mux.u_mux_cell/X}
set reset_driver(host) {u_core.u_clock_reset.g_domain[1].u_domain_reset_mux.u_mux_cell/X}
set reset_driver(jtag) u_core.u_clock_reset.u_jtag_reset_mux.u_mux_cell/X
foreach domain $domains {
  set driver [find_iterm $reset_driver($domain)]
  if {[$driver getNet] eq "NULL"} {
    fail "$reset_driver($domain) drives no net"
  }
  set reset_tree($domain) [tree_below [$driver getNet]]
}

say ""
say "synchronized reset nets (distance from the mux, Manhattan)"
say [format "%-12s %6s %7s %9s %10s  %s" net loads buffers "wire um" "far um" "farthest load"]
foreach domain {host jtag} net_name {host_rst_n jtag_rst_n} {
  lassign $reset_tree($domain) nets repeaters loads
  set driver [find_iterm $reset_driver($domain)]
  lassign [center [$driver getInst]] driver_x driver_y
  set length 0.0
  foreach net $nets {
    set length [expr {$length + [wire_length $net]}]
  }
  set farthest 0.0
  set farthest_load ""
  foreach load $loads {
    lassign [center [$load getInst]] x y
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {$distance > $farthest} {
      set farthest $distance
      set farthest_load [plain_name [$load getInst]]
    }
  }
  if {[llength $loads] == 0} {
    fail "$net_name has no load"
  }
  say [format "%-12s %6d %7d %9.1f %10.1f  %s" $net_name [llength $loads] [llength $repeaters] $length $farthest $farthest_load]
}

# clock trees from the pads through buffers, inverters, the clock muxes' functional inputs and clock gates
proc clock_tree {net inversions} {
  set nets [list $net]
  set cells {}
  set sinks {}
  set others {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [master_of $inst]
    set pin [[$iterm getMTerm] getName]
    set output [output_term $inst]
    if {[string match *antenna* $master]} {
      continue
    }
    if {$pin in {CLK GATE GATE_N A_CLK B_CLK} && ![string match *lgcp* $master]} {
      lappend sinks [list $iterm $inversions]
      continue
    }
    set passes [expr {[is_repeater $inst] || ([string match sg13g2_mux2* $master] && $pin eq "A0") || [string match *lgcp* $master]}]
    if {!$passes || $output eq "NULL" || [$output getNet] eq "NULL"} {
      lappend others $iterm
      continue
    }
    set step [string match sg13g2_inv_* $master]
    lassign [clock_tree [$output getNet] [expr {$inversions + $step}]] below_nets below_cells below_sinks below_others
    lappend nets {*}$below_nets
    lappend cells $inst {*}$below_cells
    lappend sinks {*}$below_sinks
    lappend others {*}$below_others
  }
  return [list $nets $cells $sinks $others]
}

say ""
say "domain clock trees from the pads (insertion from the clock edge, late arrivals at the sinks)"
say [format "%-10s %6s %6s %9s %9s %9s %9s %6s" clock sinks cells "wire um" "min ns" "max ns" "skew ns" other]
foreach clock_name {adc_clk host_clk jtag_tck} {
  set clock [get_clocks -quiet $clock_name]
  if {[llength $clock] != 1} {
    fail "no clock $clock_name"
  }
  set half_period [expr {[get_property $clock period] / 2.0}]
  lassign [clock_tree [pad_net $clock_name] 0] nets cells sinks others
  if {[llength $sinks] == 0} {
    fail "$clock_name reaches no register"
  }
  set length 0.0
  foreach net $nets {
    set length [expr {$length + [wire_length $net]}]
  }
  set latencies {}
  foreach sink $sinks {
    lassign $sink iterm inversions
    set name [sta_pin_name $iterm]
    set arrival [get_property [get_pins $name] arrival_max_rise]
    if {$arrival eq ""} {
      fail "no clock arrival at [string map {\\ {}} $name]"
    }
    lappend latencies [expr {$arrival - ($inversions % 2 ? $half_period : 0.0)}]
  }
  set low [tcl::mathfunc::min {*}$latencies]
  set high [tcl::mathfunc::max {*}$latencies]
  say [format "%-10s %6d %6d %9.1f %9.3f %9.3f %9.3f %6d" $clock_name [llength $sinks] [llength $cells] $length $low $high \
    [expr {$high - $low}] [llength $others]]
}

# each synchronizer against the registers that its reset reaches
say ""
say "reset synchronizers and the registers of their domains (um)"
say [format "%-6s %-44s %9s %9s %9s %9s %9s %10s" domain synchronizer x y registers "mean x" "mean y" "apart um"]
foreach domain $domains {
  set stages [get_cells -quiet "$synchronizer($domain).stage*_reg*"]
  if {[llength $stages] != 2} {
    fail "$synchronizer($domain) has [llength $stages] stages"
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach stage $stages {
    lassign [center [sta::sta_to_db_inst $stage]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set sync_x [expr {$sum_x / 2}]
  set sync_y [expr {$sum_y / 2}]
  lassign $reset_tree($domain) nets repeaters loads
  set count 0
  set sum_x 0.0
  set sum_y 0.0
  foreach load $loads {
    if {![is_flop_reset $load]} {
      continue
    }
    lassign [center [$load getInst]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
  if {$count == 0} {
    fail "the $domain reset reaches no register"
  }
  set mean_x [expr {$sum_x / $count}]
  set mean_y [expr {$sum_y / $count}]
  say [format "%-6s %-44s %9.1f %9.1f %9d %9.1f %9.1f %10.1f" $domain $synchronizer($domain) $sync_x $sync_y $count $mean_x $mean_y \
    [expr {abs($sync_x - $mean_x) + abs($sync_y - $mean_y)}]]
}

set report [open $::env(RESET_REPORT) w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
