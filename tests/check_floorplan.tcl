source flow/settings.tcl

read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_io/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
read_lef $kit/sg13g2_sram/lef/$sram_master.lef
read_def $::env(CHECK_DEF)

if {[info exists ::env(CHECK_CASE)]} {
  source $::env(CHECK_CASE)
}

set failures 0
proc check {condition message} {
  global failures
  if {[uplevel 1 [list expr $condition]]} {
    puts "PASS $message"
  } else {
    puts "FAIL $message"
    incr failures
  }
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}
proc plain_name {object} {
  return [string map {\\ {}} [$object getName]]
}
proc overlaps {a b} {
  expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] && [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}
proc box_of {box} {
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

# core of whole rows and sites, square within one row, on the die of the settings
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : ""}]
if {$stage ni {placed routed}} {
  puts "FAIL CHECK_STAGE is placed or routed, not '$stage'"
  exit 1
}
set core [box_of [$block getCoreArea]]
set core_left [lindex $core 0]
set core_bottom [lindex $core 1]
set width [expr {[lindex $core 2] - $core_left}]
set height [expr {[lindex $core 3] - $core_bottom}]
check {abs($width - $core_width) < 0.001 && abs($height - $core_height) < 0.001 && abs($width - $height) < $row_height} \
  [format "core of %d rows and %d sites, %.2f x %.2f um (%.2f x %.2f)" $core_rows $core_sites $core_width $core_height $width $height]
set die [box_of [$block getDieArea]]
set die_area [expr {[lindex $die 2] * [lindex $die 3]}]
check {abs([lindex $die 2] - $die_width) < 0.001 && abs([lindex $die 3] - $die_height) < 0.001 && abs($core_left - $margin_x) < 0.001 && abs($core_bottom - $margin_y) < 0.001} \
  [format "die %.2f x %.2f um (%.0f um2), core at (%.2f, %.2f)" [lindex $die 2] [lindex $die 3] $die_area $core_left $core_bottom]

# routing tracks of the lower layers on the cell grid: sites across, rows (nine tracks each) up
set track_faults {}
foreach layer_name {Metal1 Metal2 Metal3 Metal4 Metal5} {
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
  if {$grid eq "NULL"} {
    lappend track_faults "$layer_name has no tracks"
    continue
  }
  lassign [$grid getGridPatternX 0] x_origin x_count x_step
  lassign [$grid getGridPatternY 0] y_origin y_count y_step
  if {[$grid getNumGridPatternsX] != 1 || [$grid getNumGridPatternsY] != 1 || $x_step != 480 || $y_step != 420
      || ($x_origin - round($core_left * $dbu)) % 480 != 0 || ($y_origin - round($core_bottom * $dbu)) % 420 != 0} {
    lappend track_faults "$layer_name x from $x_origin by $x_step, y from $y_origin by $y_step"
  }
}
check {[llength $track_faults] == 0} "tracks of Metal1 to Metal5 on the site and row grid [join $track_faults {; }]"

set cell_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type eq "BLOCK"} {
    lappend macros $inst
  } elseif {[string match CORE* $type] && ![string match sg13g2_fill* [$master getName]] && ![string match sg13g2_decap* [$master getName]]} {
    lappend cells $inst
  } else {
    continue
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}

# The routed layout must fill 56.0% of the core, within 0.2 points. The placed one is held to the band
# that grows into it, since the trees below the clock gates, repair, hold and ECO cells added 2.06% to
# the area after placement.
set utilization [expr {100.0 * $cell_area / ($width * $height)}]
set band(routed) {55.8 56.2}
set band(placed) {54.7 55.1}
lassign $band($stage) low high
check {$utilization >= $low && $utilization <= $high} \
  [format "utilization %.2f%% of the %s layout within %.1f%% to %.1f%%" $utilization $stage $low $high]

# macros: three bands from the north, record 0 above its channel with pins down, record 1 below with pins up
check {[llength $macros] == 12} "12 SRAMs placed ([llength $macros])"
set macro_faults {}
foreach inst $macros {
  set name [plain_name $inst]
  if {![regexp {g_axis\[(\d)\].*g_pair\[(\d)\].*g_sram\[(\d)\]} $name -> axis parity record]} {
    lappend macro_faults "$name has no axis, pair and record"
    continue
  }
  set box [box_of [$inst getBBox]]
  set sram($axis,$parity,$record) $box
  set wanted [expr {$record == 0 ? "R0" : "MX"}]
  if {[$inst getOrient] ne $wanted} {
    lappend macro_faults "$name is [$inst getOrient], not $wanted"
  }
  if {![string match FIRM [$inst getPlacementStatus]] && ![string match FIXED [$inst getPlacementStatus]] && ![string match LOCKED [$inst getPlacementStatus]]} {
    lappend macro_faults "$name is not fixed"
  }
}
if {[llength $macro_faults] == 0} {
  foreach axis {0 1 2} {
    foreach parity {0 1} {
      set upper $sram($axis,$parity,0)
      set lower $sram($axis,$parity,1)
      set channel [expr {[lindex $upper 1] - [lindex $lower 3]}]
      if {$channel < 140.0} {
        lappend macro_faults "band $axis pair $parity channel $channel um"
      }
    }
    set spine [expr {[lindex $sram($axis,1,0) 0] - [lindex $sram($axis,0,0) 2]}]
    if {$spine < 50.0} {
      lappend macro_faults "band $axis clock spine gap $spine um"
    }
    if {$axis > 0} {
      set previous [expr {$axis - 1}]
      set gap [expr {[lindex $sram($previous,0,1) 1] - [lindex $sram($axis,0,0) 3]}]
      if {$gap < 20.0} {
        lappend macro_faults "bands $previous and $axis stand $gap um apart"
      }
    }
  }
}
check {[llength $macro_faults] == 0} "SRAM bands, orientations and channels [join $macro_faults {; }]"

# keep-outs: macro halos and placement blockages
set keepouts {}
foreach inst $macros {
  set box [box_of [$inst getBBox]]
  lappend keepouts [list [expr {[lindex $box 0] - $macro_halo + 0.01}] [expr {[lindex $box 1] - $macro_halo + 0.01}] \
    [expr {[lindex $box 2] + $macro_halo - 0.01}] [expr {[lindex $box 3] + $macro_halo - 0.01}]]
}
set blockage_count 0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend keepouts [box_of [$blockage getBBox]]
    incr blockage_count
  }
}
set intruders {}
foreach inst $cells {
  set box [box_of [$inst getBBox]]
  foreach keepout $keepouts {
    if {[overlaps $box $keepout]} {
      lappend intruders [plain_name $inst]
      break
    }
  }
}
check {$blockage_count >= 8} "spine and band gaps blocked ($blockage_count blockages)"
check {[llength $intruders] == 0} "no cell in a halo or blockage ([llength $intruders]: [lrange $intruders 0 4])"

# pads: side and ring order of the pinout table
set ring_index(south) 0
set ring_index(east) 1
set ring_index(north) 2
set ring_index(west) 3
set table {}
set document [open doc/test_access.rst]
while {[gets $document line] >= 0} {
  if {[regexp {^(\d+)\s+(south|east|north|west)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> number side wrapper signal cell]} {
    lappend table [list $number $side $wrapper]
  }
}
close $document
check {[llength $table] == 72} "pinout table lists 72 pads ([llength $table])"
set die [box_of [$block getDieArea]]
set half [expr {[lindex $die 2] / 2.0}]
set pad_faults {}
foreach inst [$block getInsts] {
  regsub {[./]u_cell$} [plain_name $inst] {} wrapper
  set pad_box($wrapper) [box_of [$inst getBBox]]
}
set placed_order {}
foreach row $table {
  lassign $row number side wrapper
  if {![info exists pad_box($wrapper)]} {
    lappend pad_faults "$wrapper missing"
    continue
  }
  lassign $pad_box($wrapper) x1 y1 x2 y2
  set x [expr {($x1 + $x2) / 2.0}]
  set y [expr {($y1 + $y2) / 2.0}]
  set distance(south) $y
  set distance(north) [expr {[lindex $die 3] - $y}]
  set distance(west) $x
  set distance(east) [expr {[lindex $die 2] - $x}]
  set nearest [lindex [lsort -real -index 1 [lmap edge {south east north west} {list $edge $distance($edge)}]] 0 0]
  if {$nearest ne $side} {
    lappend pad_faults "$wrapper on the $nearest side, listed $side"
  }
  # position along the ring, counter-clockwise from the south-west corner
  set along [switch $side {
    south {expr {$x}}
    east {expr {$y}}
    north {expr {-$x}}
    west {expr {-$y}}
  }]
  lappend placed_order [list $ring_index($nearest) $along $number]
}
set order [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $placed_order]] {lindex $entry 2}]
set expected [lmap row $table {lindex $row 0}]
if {$order ne $expected} {
  lappend pad_faults "ring order differs from the table"
}
check {[llength $pad_faults] == 0} "pads on their sides in table order [join [lrange $pad_faults 0 5] {; }]"

# ring gap between the core and every I/O cell
set ring_gap 1e9
foreach inst [$block getInsts] {
  if {![string match PAD* [[$inst getMaster] getType]]} {
    continue
  }
  lassign [box_of [$inst getBBox]] x1 y1 x2 y2
  set gap [tcl::mathfunc::max [expr {$core_left - $x2}] [expr {$x1 - [lindex $core 2]}] \
    [expr {$core_bottom - $y2}] [expr {$y1 - [lindex $core 3]}]]
  set ring_gap [expr {min($ring_gap, $gap)}]
}
check {$ring_gap >= $core_gap - 0.001} [format "I/O cells at least %.2f um from the core (%.2f)" $core_gap $ring_gap]

# reset synchronizers beside their domains
proc flop_centres {prefix} {
  set centres {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [plain_name $inst]
    if {[string equal -length [string length $prefix] $prefix $name] && [regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} {
      lassign [box_of [$inst getBBox]] x1 y1 x2 y2
      lappend centres [list [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]]
    }
  }
  return $centres
}

# The limit of 400 um is a fifth of the core's width and farther from the mean than nine in ten of each
# unit's own registers stand, while a synchronizer left in the north strip stands over 1,000 um away.
set reset_reach 400.0
foreach {sync unit label} {
  g_domain[0].u_reset_sync u_core.u_adc_capture. "capture unit"
  g_domain[1].u_reset_sync u_core.u_host_link. "host link"
  u_jtag_reset_sync u_core.u_jtag_tap. "TAP"
} {
  set stages [flop_centres u_core.u_clock_reset.$sync.]
  set registers [flop_centres $unit]
  set count [llength $registers]
  set reach -1.0
  set mean_x 0.0
  set mean_y 0.0
  if {$count > 0} {
    set mean_x [expr {[tcl::mathop::+ 0.0 {*}[lmap point $registers {lindex $point 0}]] / $count}]
    set mean_y [expr {[tcl::mathop::+ 0.0 {*}[lmap point $registers {lindex $point 1}]] / $count}]
    foreach point $stages {
      lassign $point x y
      set reach [expr {max($reach, abs($x - $mean_x) + abs($y - $mean_y))}]
    }
  }
  check {[llength $stages] == 2 && $reach >= 0.0 && $reach <= $reset_reach} \
    [format "reset synchronizer %s %.0f um from the mean of the %s's %d registers at (%.0f, %.0f), limit %.0f um (%d flops)" \
      $sync $reach $label $count $mean_x $mean_y $reset_reach [llength $stages]]
}

# The placement regions are not kept in the DEF, so the north strip is rebuilt from the SRAMs as the
# placement script draws it.
set even_high 0.0
set odd_low 1e9
set band_top 0.0
foreach key [array names sram] {
  lassign [split $key ,] axis parity record
  lassign $sram($key) x1 y1 x2 y2
  if {$parity == 0} {
    set even_high [expr {max($even_high, $x2)}]
  } else {
    set odd_low [expr {min($odd_low, $x1)}]
  }
  set band_top [expr {max($band_top, $y2)}]
}
set spine_middle [expr {($even_high + $odd_low) / 2.0}]
set strip [list [expr {$spine_middle - 200.0}] [expr {$band_top + $macro_halo}] [expr {$spine_middle + 200.0}] [lindex $core 3]]
foreach sync {u_core_reset_sync u_dac_reset_sync} {
  set stages [flop_centres u_core.u_clock_reset.$sync.]
  lassign $strip x_low y_low x_high y_high
  set outside [expr {[array size sram] > 0 ? 0.0 : -1.0}]
  foreach point $stages {
    lassign $point x y
    set outside [expr {max($outside, max(0.0, $x_low - $x, $x - $x_high) + max(0.0, $y_low - $y, $y - $y_high))}]
  }
  check {[llength $stages] == 2 && $outside == 0.0} \
    [format "reset synchronizer %s in the north strip, x %.0f to %.0f and y %.0f to %.0f (%d flops, %.0f um outside)" \
      $sync $x_low $x_high $y_low $y_high [llength $stages] $outside]
}

# scan chains: adc_data[i] pad to the scan input of g_scan_out[i], through scan flops and lockup latches
proc pad_core_net {port_name} {
  set bterm [[ord::get_db_block] findBTerm $port_name]
  if {$bterm eq "NULL"} {
    return NULL
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set core_term [[$iterm getInst] findITerm p2c]
    if {$core_term ne "NULL"} {
      return [$core_term getNet]
    }
  }
  return NULL
}
proc is_repeater {inst} {
  set master [[$inst getMaster] getName]
  expr {[string match {sg13g2_[bi][un][fv]_*} $master] || [string match sg13g2_dlygate* $master]}
}

# the net behind buffers and inverter pairs, or NULL where the inversions do not pair up
proc through_repeaters {net} {
  set inversions 0
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} {
      break
    }
    if {[string match sg13g2_inv_* [[[$driver getInst] getMaster] getName]]} {
      incr inversions
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  expr {$inversions % 2 ? "NULL" : $net}
}

# pins that a net reaches through buffers and inverters, each with its count of inversions
proc loads_through_repeaters {net {inversions 0}} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_repeater $inst]} {
      set output [[$inst findITerm [expr {[string match sg13g2_inv_* [[$inst getMaster] getName]] ? "Y" : "X"}]] getNet]
      if {$output ne "NULL"} {
        set step [string match sg13g2_inv_* [[$inst getMaster] getName]]
        lappend loads {*}[loads_through_repeaters $output [expr {$inversions + $step}]]
      }
    } else {
      lappend loads [list $inst [[$iterm getMTerm] getName] $inversions]
    }
  }
  return $loads
}
set scan_enable_net [pad_core_net scan_enable]
set chained 0
set lengths {}
set chain_faults {}
for {set chain 0} {$chain < 8} {incr chain} {
  set net [pad_core_net adc_data\[$chain\]]
  set length 0
  set last {}
  set ended 0
  while {$net ne "NULL" && $length < 100000} {
    set next {}
    foreach load [loads_through_repeaters $net] {
      lassign $load inst pin inversions
      set master [[$inst getMaster] getName]
      if {$pin eq "SCD" || ($pin eq "D" && $master eq "sg13g2_dllrq_1")} {
        lappend next $inst
        if {$inversions % 2} {
          lappend chain_faults "chain $chain inverts ahead of [plain_name $inst]"
        }
      }
      if {$pin eq "A1" && [regexp "g_scan_out\\\[$chain\\\]" [plain_name $inst]]} {
        set ended 1
      }
    }
    if {[llength $next] > 1} {
      lappend chain_faults "chain $chain forks at [$net getName]"
      break
    }
    if {[llength $next] == 0} {
      break
    }
    set inst [lindex $next 0]
    if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
      incr length
      set last $inst
      set visited([$inst getName]) $chain
      if {[through_repeaters [[$inst findITerm SCE] getNet]] ne $scan_enable_net} {
        lappend chain_faults "[plain_name $inst] has no scan enable"
      }
    }
    set net [[$inst findITerm Q] getNet]
  }
  if {!$ended} {
    lappend chain_faults "chain $chain does not reach g_scan_out\[$chain\]"
  }
  if {$last ne "" && [string match *stage1_reg* [plain_name $last]]} {
    lappend chain_faults "chain $chain ends on a synchronizer's first stage"
  }
  lappend lengths $length
  incr chained $length
}
set scan_flops 0
set plain_flops {}
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdfrbp* $master]} {
    incr scan_flops
    if {![info exists visited([$inst getName])]} {
      lappend chain_faults "[plain_name $inst] is in no chain"
    }
  } elseif {[string match sg13g2_dfrbp* $master]} {
    lappend plain_flops [plain_name $inst]
  }
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
check {$longest - $shortest <= 1 && $shortest > 0} "eight balanced chains (lengths $lengths)"
check {[llength $chain_faults] == 0} "every scan flop chained from its pad to its mux ([llength $chain_faults] faults: [join [lrange $chain_faults 0 4] {; }])"
puts "scan flops $scan_flops, chained $chained, flops left on the test clock [llength $plain_flops]"

# routing layers: signals up to Metal5, and Metal5 supply stripes only over the SRAMs
check {[lindex [split $signal_layers -] end] eq $top_signal_layer && $top_signal_layer eq "Metal5"} "signal layers $signal_layers"
set stray_stripes 0
set top_metal 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        continue
      }
      set layer [[$shape getTechLayer] getName]
      if {[string match TopMetal* $layer]} {
        incr top_metal
      }
      if {$layer eq "Metal5"} {
        set box [box_of $shape]
        set inside 0
        foreach inst $macros {
          set macro_box [box_of [$inst getBBox]]
          if {[lindex $box 0] >= [lindex $macro_box 0] - $macro_halo && [lindex $box 2] <= [lindex $macro_box 2] + $macro_halo &&
              [lindex $box 1] >= [lindex $macro_box 1] - $macro_halo && [lindex $box 3] <= [lindex $macro_box 3] + $macro_halo} {
            set inside 1
            break
          }
        }
        if {!$inside} {
          incr stray_stripes
        }
      }
    }
  }
}
check {$top_metal > 0} "grid on TopMetal1 and TopMetal2 ($top_metal shapes)"
check {$stray_stripes == 0} "Metal5 supply stripes only over SRAMs and their halos ($stray_stripes elsewhere)"
set high_wires 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL"} {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [string match TopMetal* [$layer getName]]} {
      incr high_wires
    }
  }
}
check {$high_wires == 0} "no signal wire above $top_signal_layer ($high_wires)"

if {$failures > 0} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed"
