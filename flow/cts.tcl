source flow/setup.tcl

read_db $results/place.odb
source flow/timing.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc in_channel {x y axis} {
  return [expr {$x > $::band_west && $x < $::band_east && $y > $::channel_bottom($axis) && $y < $::channel_top($axis)}]
}

proc pin_location {pin} {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  return [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
}

proc net_loads {net} {
  return [get_pins -of_objects $net -filter "direction == input"]
}

proc output_net {inst} {
  return [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == output"]]
}

# groups of at most size points {x y pin}, halved across the wider side
proc cluster {points size} {
  set count [llength $points]
  if {$count <= $size} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $points]
  set groups [expr {($count + $size - 1) / $size}]
  set cut [expr {int(round(double($count) * ($groups / 2) / $groups))}]
  return [concat [cluster [lrange $sorted 0 [expr {$cut - 1}]] $size] [cluster [lrange $sorted $cut end] $size]]
}

proc centroid {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# buffers before groups of loads, level by level, up to one root beside the driver
proc build_tree {net name leaf_cell upper_cell root_cell fanout {root_at driver}} {
  set loads [lmap pin [net_loads $net] {concat [pin_location $pin] [list $pin]}]
  if {$root_at eq "centroid"} {
    set root_location [centroid $loads]
  } else {
    set root_location [pin_location [get_pins -of_objects $net -filter "direction == output"]]
  }
  set cell $leaf_cell
  set buffers {}
  while {1} {
    set groups [cluster $loads $fanout]
    set next {}
    foreach group $groups {
      set location [centroid $group]
      if {[llength $groups] == 1} {
        set cell $root_cell
        set location $root_location
      }
      set buffer [insert_buffer -buffer_cell $cell -load_pins [lmap point $group {lindex $point 2}] \
        -location $location -buffer_name $name -net_name $name]
      lappend buffers $buffer
      lappend next [concat [centroid $group] [get_pins -of_objects $buffer -filter "direction == input"]]
    }
    if {[llength $groups] == 1} {
      return $buffers
    }
    set loads $next
    set cell $upper_cell
  }
}

# core reset tree
# Placement strings the core reset through chains of repair buffers 30 deep, which miss recovery.
# Those buffers are taken out and the reset gets a tree by location, like a clock but timed as data.
set reset_net [get_nets -of_objects [get_pins $reset_driver_pin]]
set reset_buffers {}
set pending [list $reset_net]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach pin [net_loads $net] {
    set inst [get_cells -of_objects $pin]
    if {[string match sg13g2_buf_* [get_property $inst ref_name]]} {
      lappend reset_buffers [get_full_name $inst]
      lappend pending [output_net $inst]
    }
  }
}
if {[llength $reset_buffers] > 0} {
  remove_buffers {*}$reset_buffers
}
set reset_sinks [llength [net_loads $reset_net]]
# The root stands at the centre of the sinks, because from the driver beside the clock pad its longest
# wire ran 1.8 mm and broke the slew limit. The net from the driver to the root is repaired as data.
set reset_tree [build_tree $reset_net reset_tree {*}$reset_tree_cells $trunk_cell $tree_fanout centroid]
puts "reset: $reset_sinks sinks, [llength $reset_buffers] repair buffers removed, [llength $reset_tree] tree buffers"
set_dont_touch $reset_tree
set_dont_touch [lmap buffer $reset_tree {output_net $buffer}]

# sram bands, found by the generate indices of the accumulator
set srams [get_cells -hierarchical -filter "ref_name == $sram_master" *]
foreach inst $srams {
  regexp {g_axis\[(\d)\].*g_pair\[(\d)\].*g_sram\[(\d)\]} [string map {\\ {}} [get_full_name $inst]] -> axis parity record
  set box [[sta::sta_to_db_inst $inst] getBBox]
  set low_x [expr {[$box xMin] / double($dbu)}]
  set high_x [expr {[$box xMax] / double($dbu)}]
  if {$record == 0} {
    set channel_top($axis) [expr {[$box yMin] / double($dbu)}]
    set band_top($axis) [expr {[$box yMax] / double($dbu)}]
  } else {
    set channel_bottom($axis) [expr {[$box yMax] / double($dbu)}]
    set band_bottom($axis) [expr {[$box yMin] / double($dbu)}]
  }
  if {$parity == 0} {
    set spine_west $high_x
    set band_west $low_x
  } else {
    set spine_east $low_x
    set band_east $high_x
  }
  lappend sram_clock_pins($axis,$parity) {*}[get_pins -of_objects $inst -filter "is_clock"]
}
set spine_x [expr {($spine_west + $spine_east) / 2}]

# second trunk level: one buffer in the middle of each band channel and each strip, on the spine
set core_box [$block getCoreArea]
set core_low [expr {[$core_box yMin] / double($dbu)}]
set core_high [expr {[$core_box yMax] / double($dbu)}]
set regions {north band0 band1 band2 south}
set region_y(north) [expr {($core_high + $band_top(0)) / 2}]
foreach axis {0 1 2} {
  set region_y(band$axis) [expr {($channel_top($axis) + $channel_bottom($axis)) / 2}]
}
set region_y(south) [expr {($core_low + $band_bottom(2)) / 2}]

# planned routes of the asynchronous reset inputs
# reset_n runs from its pad at mid-north to the core and DAC synchronizers beside it, down the spine to the
# host and JTAG synchronizers in the south strip, and west along the north edge to the ADC synchronizer.
# jtag_trst_n runs east along the south edge to the JTAG gate. Repair strings such wires through dozens of
# small buffers, so strong buffers stand at a planned spacing instead and repair leaves them alone.
set reset_spacing 400.0
set reset_route_cell sg13g2_buf_8

proc polyline_points {corners spacing} {
  set points {}
  set carried 0.0
  foreach start [lrange $corners 0 end-1] end [lrange $corners 1 end] {
    lassign $start x0 y0
    lassign $end x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set distance [expr {$spacing - $carried}]
    while {$distance <= $length} {
      set fraction [expr {$distance / $length}]
      lappend points [list [expr {$x0 + ($x1 - $x0) * $fraction}] [expr {$y0 + ($y1 - $y0) * $fraction}]]
      set distance [expr {$distance + $spacing}]
    }
    set carried [expr {$length - ($distance - $spacing)}]
  }
  lappend points [lindex $corners end]
  return $points
}

# buffers along each route from its far end, each driving the next one and the loads nearest to it
proc plan_reset_route {pad_pin root_location routes name} {
  set net [get_nets -of_objects [get_pins $pad_pin]]
  set removed {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach pin [net_loads $current] {
      set inst [get_cells -of_objects $pin]
      if {[string match sg13g2_buf_* [get_property $inst ref_name]]} {
        lappend removed [get_full_name $inst]
        lappend pending [output_net $inst]
      }
    }
  }
  if {[llength $removed] > 0} {
    remove_buffers {*}$removed
  }

  set stops [list [list root -1 $root_location]]
  foreach {route corners} $routes {
    set index 0
    foreach point [polyline_points [concat [list $root_location] $corners] $::reset_spacing] {
      lappend stops [list $route $index $point]
      incr index
    }
  }
  foreach stop $stops {
    set attached([lrange $stop 0 1]) {}
  }
  foreach pin [net_loads $net] {
    lassign [pin_location $pin] x y
    set best ""
    set best_distance 1e12
    foreach stop $stops {
      lassign [lindex $stop 2] stop_x stop_y
      set distance [expr {abs($x - $stop_x) + abs($y - $stop_y)}]
      if {$distance < $best_distance} {
        set best [lrange $stop 0 1]
        set best_distance $distance
      }
    }
    lappend attached($best) $pin
  }

  set buffers {}
  set heads {}
  foreach {route corners} $routes {
    set route_stops [lsearch -all -inline -index 0 $stops $route]
    set downstream {}
    foreach stop [lreverse $route_stops] {
      set loads [concat $attached([lrange $stop 0 1]) $downstream]
      if {[llength $loads] == 0} {
        continue
      }
      set buffer [insert_buffer -buffer_cell $::reset_route_cell -load_pins $loads -location [lindex $stop 2] \
        -buffer_name ${name}_$route -net_name ${name}_$route]
      lappend buffers $buffer
      set downstream [get_pins -of_objects $buffer -filter "direction == input"]
    }
    lappend heads {*}$downstream
  }
  set root [insert_buffer -buffer_cell $::reset_route_cell -load_pins [concat $attached([list root -1]) $heads] \
    -location $root_location -buffer_name ${name}_root -net_name ${name}_root]
  lappend buffers $root
  set_dont_touch $buffers
  set_dont_touch [concat [list $net] [lmap buffer $buffers {output_net $buffer}]]
  puts "reset route: $name, [llength $removed] repair buffers removed, [llength $buffers] route buffers, [llength [net_loads $net]] load on the pad net"
  return $buffers
}

# far ends from the synchronizers as placed
proc load_centroid {pad_pin pattern} {
  set points {}
  set pending [list [get_nets -of_objects [get_pins $pad_pin]]]
  while {[llength $pending] > 0} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach pin [net_loads $current] {
      set inst [get_cells -of_objects $pin]
      if {[string match sg13g2_buf_* [get_property $inst ref_name]]} {
        lappend pending [output_net $inst]
      } elseif {[string match $pattern [string map {\\ {}} [get_full_name $inst]]]} {
        lappend points [pin_location $pin]
      }
    }
  }
  if {[llength $points] == 0} {
    error "reset route: no load of $pad_pin matches $pattern"
  }
  return [centroid $points]
}

set reset_pad_pin u_pad_reset_n.u_cell/p2c
set reset_root [list [lindex [pin_location [get_pins $reset_pad_pin]] 0] [expr {$core_high - 5.0}]]
set adc_end [load_centroid $reset_pad_pin {u_core.u_clock_reset.g_domain\[0\].*}]
set host_end [load_centroid $reset_pad_pin {u_core.u_clock_reset.g_domain\[1\].*}]
set south_y $region_y(south)
set reset_routes [list \
  west [list [list [lindex $adc_end 0] [lindex $reset_root 1]] $adc_end] \
  south [list [list [expr {$spine_x + 10.0}] [lindex $reset_root 1]] [list [expr {$spine_x + 10.0}] $south_y] $host_end]]
set reset_route [plan_reset_route $reset_pad_pin $reset_root $reset_routes reset_route]

set trst_pad_pin u_pad_jtag_trst_n.u_cell/p2c
lassign [pin_location [get_pins $trst_pad_pin]] trst_x trst_y
set core_west [expr {[$core_box xMin] / double($dbu)}]
set trst_root [list [expr {max($trst_x, $core_west + 5.0)}] [expr {$core_low + 5.0}]]
set trst_end [load_centroid $trst_pad_pin *]
set trst_route [plan_reset_route $trst_pad_pin $trst_root \
  [list east [list [list [lindex $trst_end 0] [lindex $trst_root 1]] $trst_end]] trst_route]

# a cell moved to the core edge beside a pad, for detailed placement to legalize
proc move_beside_pad {inst_name pad_name} {
  set inst [$::block findInst $inst_name]
  set pad [$::block findInst $pad_name]
  set core [$::block getCoreArea]
  set margin [expr {round(10.0 * $::dbu)}]
  set pad_box [$pad getBBox]
  set x [expr {([$pad_box xMin] + [$pad_box xMax]) / 2}]
  set y [expr {([$pad_box yMin] + [$pad_box yMax]) / 2}]
  set x [expr {min(max($x, [$core xMin] + $margin), [$core xMax] - $margin)}]
  set y [expr {min(max($y, [$core yMin] + $margin), [$core yMax] - $margin)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  puts [format "clock: %s moved beside %s at (%.1f, %.1f)" $inst_name $pad_name [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
}

# The test clock muxes of the ADC and host domains stand beside their domains' clock pads. Their core_clk
# inputs are taken from the region buffers ahead of the balancing delays, so that in scan test those
# domains, which add the mux and their own tree, come out near the core registers.
foreach {mux pad} {u_core.u_clock_reset.u_adc_rise_mux.u_mux_cell u_pad_adc_clk.u_cell
                   u_core.u_clock_reset.u_adc_fall_mux.u_mux_cell u_pad_adc_clk.u_cell
                   u_core.u_clock_reset.u_host_mux.u_mux_cell u_pad_host_clk.u_cell} {
  move_beside_pad $mux $pad
  set mux_pad($mux) $pad
}

# The clock inverters of the falling-edge registers stand beside their clock pads as well, ahead of any
# tree. Left among their registers, the ADC's inverter drove a long wire back to its mux, and the
# boundary register's hung from a leaf of the TCK tree, which put those registers 0.9 to 1.4 ns behind
# the rising-edge ones at the same ports.
foreach {inverter pad} {u_core.u_clock_reset.u_adc_inverter.u_inv_cell u_pad_adc_clk.u_cell
                        u_core.u_jtag_tap.u_tck_inverter.u_inv_cell u_pad_jtag_tck.u_cell
                        u_core.u_boundary_register.u_tck_inverter.u_inv_cell u_pad_jtag_tck.u_cell} {
  replace_cell [get_cells $inverter] sg13g2_inv_4
  move_beside_pad $inverter $pad
  set_dont_touch [get_cells $inverter]
}

# The TCK pad drives registers as well, so its inverters would become sinks of that tree. A buffer
# beside the pad takes the registers, and the inverters stay on the pad's net ahead of every tree.
set tck_pin [get_pins u_pad_jtag_tck.u_cell/p2c]
set tck_registers {}
foreach pin [net_loads [get_nets -of_objects $tck_pin]] {
  if {![string match *u_tck_inverter* [get_full_name $pin]]} {
    lappend tck_registers $pin
  }
}
set tck_buffer [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $tck_registers -location [pin_location $tck_pin] \
  -buffer_name jtag_clock -net_name jtag_clock]
move_beside_pad [get_full_name $tck_buffer] u_pad_jtag_tck.u_cell
set_dont_touch $tck_buffer

# first trunk level: the root beside the core_clk pad
set pad_pin [get_pins $clock_pad_pin]
set pad_net [get_nets -of_objects $pad_pin]
set root_x [lindex [pin_location $pad_pin] 0]
set root [insert_buffer -buffer_cell $trunk_cell -load_pins [net_loads $pad_net] \
  -location [list $root_x [expr {$core_high - 5.0}]] -buffer_name clock_root -net_name clock_spine]
set spine_net [output_net $root]

foreach region $regions {
  set region_loads($region) {}
}
foreach pin [net_loads $spine_net] {
  set y [lindex [pin_location $pin] 1]
  set nearest north
  foreach region $regions {
    if {abs($y - $region_y($region)) < abs($y - $region_y($nearest))} {
      set nearest $region
    }
  }
  lappend region_loads($nearest) $pin
}

# Every region buffer drives a tap for the registers, a feed for the clock gates and, in a channel, one
# branch for each bank's pair of SRAMs. After the trees are built each of these is delayed to its aim, so
# that the registers of all regions, gated or not, are balanced and the SRAMs lead their registers by sram_lead.
set trunk_buffers [list $root]
set trunk_nets [list $pad_net $spine_net]
set branches {}
set sram_nets {}
set mux_feed_nets {}
set gate_feed_nets {}
foreach region $regions {
  if {[llength $region_loads($region)] == 0} {
    puts "trunk: no core_clk sinks in the $region region"
    continue
  }
  set buffer [insert_buffer -buffer_cell $trunk_cell -load_pins $region_loads($region) \
    -location [list $spine_x $region_y($region)] -buffer_name clock_$region -net_name clock_$region]
  lappend trunk_buffers $buffer
  lappend trunk_nets [output_net $buffer]

  set sram_names {}
  if {[regexp {band(\d)} $region -> axis]} {
    set sram_names [lmap pin [concat $sram_clock_pins($axis,0) $sram_clock_pins($axis,1)] {get_full_name $pin}]
  }
  set register_pins {}
  set gate_pins(unit) {}
  set gate_pins(bank) {}
  array unset mux_pins
  foreach pin $region_loads($region) {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    set cell_name [get_full_name [get_cells -of_objects $pin]]
    if {[string match *lgcp* $master]} {
      lappend gate_pins([expr {[string match *u_gate_cell* $cell_name] ? "unit" : "bank"}]) $pin
    } elseif {[info exists mux_pad($cell_name)]} {
      lappend mux_pins($mux_pad($cell_name)) $pin
    } elseif {[lsearch -exact $sram_names [get_full_name $pin]] < 0} {
      lappend register_pins $pin
    }
  }

  # The muxes of a pad take core_clk from a buffer beside them. The A1 pin of the mux cell wraps round
  # its A0 pin, whose wire then stands closer to a wide trunk wire than the trunk's spacing allows.
  foreach pad [array names mux_pins] {
    set pins $mux_pins($pad)
    set feed [insert_buffer -buffer_cell $mux_feed_cell -load_pins $pins -location [centroid [lmap pin $pins {pin_location $pin}]] \
      -buffer_name clock_mux_feed -net_name clock_mux_feed]
    lappend trunk_buffers $feed
    lappend mux_feed_nets [output_net $feed]
    puts "clock: [join [lmap pin $pins {get_full_name $pin}]] on [get_full_name $feed] from the $region region buffer"
  }

  # The clock gates hang on feeds beside the spine, whose trees the tree builder makes, so that no gate pin
  # lies on the wide trunk wire. The gates of the RTL, with trees of their own below them, and the gates
  # that synthesis adds for banks of a few flops take separate feeds, since their registers lie at different
  # depths. Each feed is one branch.
  foreach kind {unit bank} offset {4.0 8.0} {
    if {[llength $gate_pins($kind)] == 0} {
      continue
    }
    set feed [insert_buffer -buffer_cell $gate_feed_cell -load_pins $gate_pins($kind) \
      -location [list $spine_x [expr {$region_y($region) + $offset}]] \
      -buffer_name clock_gate_feed_${kind}_$region -net_name clock_gate_feed_${kind}_$region]
    lappend trunk_buffers $feed
    lappend gate_feed_nets [output_net $feed]
    lappend branches [list gates [get_pins -of_objects $feed -filter "direction == input"] 0.0]
    puts "clock: [llength $gate_pins($kind)] $kind clock gates on [get_full_name $feed] from the $region region buffer"
  }

  set tap [insert_buffer -buffer_cell $trunk_cell -load_pins $register_pins \
    -location [list $spine_x [expr {$region_y($region) - 4.0}]] -buffer_name clock_tap_$region -net_name clock_tap_$region]
  lappend trunk_buffers $tap
  lappend branches [list tap [get_pins -of_objects $tap -filter "direction == input"] 0.0]

  if {[llength $sram_names] > 0} {
    foreach parity {0 1} {
      set pins $sram_clock_pins($axis,$parity)
      lassign [centroid [lmap pin $pins {pin_location $pin}]] x
      set branch [insert_buffer -buffer_cell $sram_branch_cell -load_pins $pins \
        -location [list $x $region_y($region)] -buffer_name sram_clock_$axis$parity -net_name sram_clock_$axis$parity]
      lappend trunk_buffers $branch
      lappend sram_nets [output_net $branch]
      lappend branches [list sram [get_pins -of_objects $branch -filter "direction == input"] $sram_lead]
    }
  }
}

# trunk at twice minimum width and spacing on every layer, pins included
create_ndr -name clock_trunk -width [list Metal1:$top_signal_layer *2] -spacing [list Metal1:$top_signal_layer *2]
foreach net $trunk_nets {
  puts "trunk: [get_full_name $net], [llength [net_loads $net]] loads"
  assign_ndr -ndr clock_trunk -net [get_full_name $net]
}

# trees below the taps and gates, and for the other clocks
set tree_names {}
foreach net [get_nets -of_objects [all_registers -clock_pins]] {
  lappend tree_names [get_full_name $net]
}
set tree_names [lsort -unique $tree_names]
foreach net $sram_nets {
  set tree_names [lsearch -all -inline -not -exact $tree_names [get_full_name $net]]
}
foreach net $gate_feed_nets {
  lappend tree_names [get_full_name $net]
}
puts "clock: trees on [join $tree_names]"
clock_tree_synthesis -clk_nets $tree_names -sink_clustering_size $tree_fanout \
  -buf_list $clock_buffers -root_buf $trunk_cell -apply_ndr none -max_skew $clock_max_skew
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# registers and SRAMs behind a branch, through clock buffers and gates
proc branch_sinks {pin} {
  set sinks {}
  set pending [list $pin]
  while {[llength $pending] > 0} {
    set pin [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set inst [get_cells -of_objects $pin]
    set master [get_property $inst ref_name]
    if {[string match sg13g2_buf_* $master] || [string match *lgcp* $master]} {
      lappend pending {*}[net_loads [output_net $inst]]
    } else {
      lappend sinks $pin
    }
  }
  return $sinks
}

proc mean_arrival {pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne ""} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  return [expr {$count > 0 ? $sum / $count : 0.0}]
}

# registers behind each gate of a feed, and their mean arrival
proc feed_gates {pin} {
  set gates {}
  set pending [net_loads [output_net [get_cells -of_objects $pin]]]
  while {[llength $pending] > 0} {
    set load [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set inst [get_cells -of_objects $load]
    if {[string match sg13g2_buf_* [get_property $inst ref_name]]} {
      lappend pending {*}[net_loads [output_net $inst]]
    } else {
      lappend gates $inst
    }
  }
  return $gates
}

proc gate_arrival {gate} {
  set sinks {}
  foreach load [net_loads [output_net $gate]] {
    lappend sinks {*}[branch_sinks $load]
  }
  return [mean_arrival $sinks]
}

# The registers behind a gate of a few flops arrive earlier than those behind a gate with a tree of its own.
# Each gate's output is delayed towards the latest gate of its feed. These buffers switch only while their
# gate is open, where a delay ahead of the gate would switch in every cycle.
set gate_delays {}
set gate_step 0.1
foreach branch $branches {
  lassign $branch kind pin lead
  if {$kind ne "gates"} {
    continue
  }
  set gates [feed_gates $pin]
  array unset gate_mean
  foreach gate $gates {
    set gate_mean([get_full_name $gate]) [gate_arrival $gate]
  }
  # A gate whose registers lie far apart has a deeper tree and ends late: a register of the slot sequencer read
  # by all three axes spread 8 flops over 1.4 mm. A gate whose registers spread more than four times as far as
  # the median of its feed is left out of the aim, so that it puts no delays behind every other gate.
  array unset gate_span
  foreach gate $gates {
    set points {}
    foreach load [net_loads [output_net $gate]] {
      foreach sink [branch_sinks $load] {
        lappend points [pin_location $sink]
      }
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set gate_span([get_full_name $gate]) [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  }
  set spans [lsort -real [lmap gate $gates {set gate_span([get_full_name $gate])}]]
  set span_limit [expr {4.0 * [lindex $spans [expr {[llength $spans] / 2}]]}]
  set aimed {}
  foreach gate $gates {
    if {$gate_span([get_full_name $gate]) <= $span_limit} {
      lappend aimed $gate_mean([get_full_name $gate])
    }
  }
  set latest [tcl::mathfunc::max {*}$aimed]
  set outliers [expr {[llength $gates] - [llength $aimed]}]
  set delayed 0
  foreach gate $gates {
    set count [expr {min(8, int(($latest - $gate_mean([get_full_name $gate])) / $gate_step + 0.5))}]
    for {set index 0} {$index < $count} {incr index} {
      lappend gate_delays [insert_buffer -buffer_cell $clock_delay_cell -net [get_full_name [output_net $gate]] \
        -buffer_name clock_gate_delay -net_name clock_gate_delay]
      incr delayed
    }
  }
  estimate_parasitics -placement
  set means [lmap gate $gates {gate_arrival $gate}]
  puts [format "clock: %d delay buffers below the %d gates of %s, latest %.3f ns with %d gates left out, their registers now from %.3f to %.3f ns" \
    $delayed [llength $gates] [get_full_name $pin] $latest $outliers [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means]]
}

# delay each branch to its aim, one buffer at a time, and again while a delay moves the aim
set delay_buffers {}
for {set round 1} {$round <= 3} {incr round} {
  set aim 0.0
  foreach branch $branches {
    lassign $branch kind pin lead
    set aim [expr {max($aim, [mean_arrival [branch_sinks $pin]] + $lead)}]
  }
  set count [llength $delay_buffers]
  foreach branch $branches {
    lassign $branch kind pin lead
    set sinks [branch_sinks $pin]
    set step 0.05
    while {$aim - $lead - [mean_arrival $sinks] > $step / 2} {
      set start [mean_arrival $sinks]
      set buffer [insert_buffer -buffer_cell $clock_delay_cell -load_pins [list $pin] -location [pin_location $pin] \
        -buffer_name clock_delay -net_name clock_delay]
      lappend delay_buffers $buffer
      [sta::sta_to_db_net [output_net $buffer]] setNonDefaultRule NULL
      set pin [get_pins -of_objects $buffer -filter "direction == input"]
      estimate_parasitics -placement
      set step [expr {[mean_arrival $sinks] - $start}]
      if {$step < 0.01} {
        error "clock: a delay buffer before [get_full_name $pin] gained [format %.3f $step] ns"
      }
    }
  }
  if {[llength $delay_buffers] == $count} {
    break
  }
}
foreach branch $branches {
  lassign $branch kind pin lead
  set sinks [branch_sinks $pin]
  puts [format "clock: %s branch %s, %d sinks at %.3f ns, aim %.3f ns" $kind [get_full_name $pin] [llength $sinks] \
    [mean_arrival $sinks] [expr {$aim - $lead}]]
}

# registers behind each clock gate against their feed's aim
foreach branch $branches {
  lassign $branch kind pin lead
  if {$kind ne "gates"} {
    continue
  }
  set means {}
  set pending [net_loads [output_net [get_cells -of_objects $pin]]]
  while {[llength $pending] > 0} {
    set load [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set inst [get_cells -of_objects $load]
    if {[string match sg13g2_buf_* [get_property $inst ref_name]]} {
      lappend pending {*}[net_loads [output_net $inst]]
    } else {
      lappend means [mean_arrival [branch_sinks $load]]
    }
  }
  puts [format "clock: gates below %s, %d gates, their registers' mean arrival from %.3f to %.3f ns" \
    [get_full_name $pin] [llength $means] [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means]]
}

# ADC capture registers
# The ADC clock pad's falling output is about 0.6 ns slower than its rising one at the slow corner, and the
# two capture trees are of equal depth, so the falling-edge registers end that much after the rising-edge
# ones. Buffers ahead of the rising-edge mux take its registers level with them. They stand on the
# functional input alone, which scan test does not use.
set adc_fall_edge [expr {[get_property [get_clocks adc_clk] period] / 2.0}]
set adc_fall_pins [get_pins u_core.u_adc_capture.fall_capture*/CLK]
set adc_rise_pins [get_pins u_core.u_adc_capture.rise_capture*/CLK]
set adc_pin [get_pins u_core.u_clock_reset.u_adc_rise_mux.u_mux_cell/A0]
set adc_delays {}
set adc_step 0.1
while {[mean_arrival $adc_fall_pins] - $adc_fall_edge - [mean_arrival $adc_rise_pins] > $adc_step / 2} {
  if {[llength $adc_delays] >= 10} {
    error "clock: the ADC's rising-edge registers are still [format %.3f [expr {[mean_arrival $adc_fall_pins] - $adc_fall_edge - [mean_arrival $adc_rise_pins]}]] ns early after 10 delay buffers"
  }
  set start [mean_arrival $adc_rise_pins]
  set buffer [insert_buffer -buffer_cell $clock_delay_cell -load_pins [list $adc_pin] -location [pin_location $adc_pin] \
    -buffer_name adc_clock_delay -net_name adc_clock_delay]
  lappend adc_delays $buffer
  set adc_pin [get_pins -of_objects $buffer -filter "direction == input"]
  estimate_parasitics -placement
  set adc_step [expr {[mean_arrival $adc_rise_pins] - $start}]
}
puts [format "clock: %d delay buffers ahead of the ADC rising-edge mux, falling-edge registers at %.3f ns, rising-edge at %.3f ns" \
  [llength $adc_delays] [expr {[mean_arrival $adc_fall_pins] - $adc_fall_edge}] [mean_arrival $adc_rise_pins]]

# repairs keep the trunk, its branches and their delays
set_dont_touch [concat $trunk_buffers $delay_buffers $gate_delays $adc_delays]
set_dont_touch [concat $trunk_nets $sram_nets $mux_feed_nets]

# free sites beside every cell on the trunk leave room for wide wires into its pins
set trunk_cells {}
foreach net $trunk_nets {
  lappend trunk_cells {*}[get_cells -of_objects [net_loads $net]]
}
set_placement_padding -instances $trunk_cells -left $trunk_padding -right $trunk_padding

# clocks of ten registers or fewer can be left without a tree, which sign-off refuses
# The nets of clock gates and gate feeds are part of the balanced branches and keep the tree they have.
foreach name $tree_names {
  set net [get_nets $name]
  set masters [lmap pin [net_loads $net] {get_property [get_cells -of_objects $pin] ref_name}]
  set driver [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
  if {[llength $driver] == 1 && ([string match *lgcp* [get_property $driver ref_name]] || [string match clock_gate_feed* [get_full_name $driver]])} {
    continue
  }
  if {[lsearch -glob $masters sg13g2_buf_*] < 0} {
    insert_buffer -buffer_cell [lindex $clock_buffers 0] -net $name -buffer_name clock_small -net_name clock_small
    puts "clock: one buffer for $name"
  }
}

# forwarded DAC clock
# The clock path to the dac_clk pad is not repaired as data. Its boundary-register mux stands beside the
# pad at double drive, and a trunk buffer drives the long wire from the forwarding mux.
set dac_pad_pin [get_pins u_pad_dac_clk.u_cell/c2p]
set dac_pad_driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $dac_pad_pin] -filter "direction == output"]]
set dac_pad_driver_name [get_full_name $dac_pad_driver]
replace_cell $dac_pad_driver sg13g2_mux2_2
move_beside_pad $dac_pad_driver_name u_pad_dac_clk.u_cell
set forward_pin [get_pins u_core.u_clock_reset.u_dac_forward_mux.u_mux_cell/X]
set forward_buffer [insert_buffer -buffer_cell $trunk_cell -load_pins [net_loads [get_nets -of_objects $forward_pin]] \
  -location [pin_location $forward_pin] -buffer_name dac_clock_forward -net_name dac_clock_forward]
set_dont_touch [list $dac_pad_driver $forward_buffer]
puts "clock: dac_clk pad driven by $dac_pad_driver_name, forwarding buffer [get_full_name $forward_buffer]"

# timing behind the tree
# the constraints are read again with the tree built, so that port budgets count from the registers' mean clock arrival
set ::clock_tree_built 1
source flow/timing.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
# delay cells are for hold repair, since as setup buffers they slow the slow corner most
set_dont_use $delay_cells
repair_timing -setup
unset_dont_use $delay_cells
set cells_setup [lmap inst [get_cells *] {get_full_name $inst}]
repair_timing -hold -hold_margin $hold_margin
global_connect
detailed_placement
check_placement -verbose

# hold cells by channel
set known [dict create]
foreach name $cells_setup {
  dict set known $name 1
}
array set hold_cells {channel0 0 channel1 0 channel2 0 elsewhere 0}
foreach inst [get_cells *] {
  if {![dict exists $known [get_full_name $inst]]} {
    lassign [[sta::sta_to_db_inst $inst] getLocation] x y
    set where elsewhere
    foreach axis {0 1 2} {
      if {[in_channel [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $axis]} {
        set where channel$axis
      }
    }
    incr hold_cells($where)
  }
}
puts "hold: cells in channel 0 $hold_cells(channel0), channel 1 $hold_cells(channel1), channel 2 $hold_cells(channel2), elsewhere $hold_cells(elsewhere)"

estimate_parasitics -placement
# arrival of core_clk at the registers and SRAMs of each channel
foreach axis {0 1 2} {
  set channel_registers {}
  foreach pin [all_registers -clock core_clk -clock_pins] {
    if {[in_channel {*}[pin_location $pin] $axis]} {
      lappend channel_registers $pin
    }
  }
  set register_arrival [mean_arrival $channel_registers]
  set sram_arrival [mean_arrival [concat $sram_clock_pins($axis,0) $sram_clock_pins($axis,1)]]
  puts [format "clock: channel %d, %d registers at %.3f ns, SRAMs at %.3f ns, lead %.3f ns" $axis \
    [llength $channel_registers] $register_arrival $sram_arrival [expr {$register_arrival - $sram_arrival}]]
}

write_db $results/cts.odb
write_def $results/cts.def

estimate_parasitics -placement
report_clock_skew > $reports/cts_skew.rpt
report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded > $reports/cts_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded > $reports/cts_hold.rpt
report_checks -path_delay max -corner slow -path_group asynchronous -format end
report_checks -path_delay min -corner fast -path_group asynchronous -format end
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_design_area
