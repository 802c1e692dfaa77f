# eight chains through every scan flop, cut by location into equal parts
set chain_count 8
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc plain_name {object} {
  return [string map {\\ {}} [$object getName]]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the net that a pad hands to the core
proc pad_core_net {port_name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL"} {
    error "scan: no port $port_name"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match PAD* [[$inst getMaster] getType]]} {
      set core_term [$inst findITerm p2c]
      if {$core_term ne "NULL"} {
        return [$core_term getNet]
      }
    }
  }
  error "scan: no input pad on $port_name"
}

# clock branch of a flop: its clock net, looked through plain buffers and clock gates, which are open in shift
proc clock_branch {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
      set net [[[$driver getInst] findITerm A] getNet]
    } elseif {[string match sg13g2_*lgcp_* $master]} {
      set net [[[$driver getInst] findITerm CLK] getNet]
    } else {
      return [$net getName]
    }
  }
}

set scan_enable_net [pad_core_net scan_enable]
set scan_cells {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
    lappend scan_cells $inst
  }
}

# a synchronizer's first stage is followed by its own second stage, so that no chain ends on it
# and its output feeds no other flop
foreach inst $scan_cells {
  set unit_of([$inst getName]) [list $inst]
}
set pairs 0
set spare_q 0
foreach inst $scan_cells {
  set q_net [[$inst findITerm Q] getNet]
  if {![string match *stage1_reg* [plain_name $inst]] && ($q_net eq "NULL" || ![string match *stage1_reg* [plain_name $q_net]])} {
    continue
  }
  foreach iterm [$q_net getITerms] {
    set load [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "D" && [info exists unit_of([$load getName])] && $load ne $inst} {
      set unit_of([$inst getName]) [list $inst $load]
      unset unit_of([$load getName])
      incr pairs
      break
    }
  }
}

# strips from north to south, each cut into columns that are walked up and down in turn
set units {}
foreach name [array names unit_of] {
  set first [lindex $unit_of($name) 0]
  lappend units [list {*}[center $first] $unit_of($name)]
}
set units [lsort -integer -decreasing -index 1 $units]
set total [llength $scan_cells]

# the strips are handed out from north to south in the order of the scan input pads, so that each chain starts beside its pad
set pad_rows {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set pad_place($chain) {0 0}
  foreach iterm [[pad_core_net adc_data\[$chain\]] getITerms] {
    if {[$iterm isOutputSignal]} {
      set pad_place($chain) [center [$iterm getInst]]
    }
  }
  lappend pad_rows [list $chain [lindex $pad_place($chain) 1]]
}
set strip_chains [lmap row [lsort -integer -decreasing -index 1 $pad_rows] {lindex $row 0}]

# each chain starts at the ADC capture register nearest its scan input pad, so that in the functional modes the pad's
# path to that scan data input stays within the ADC clock rather than crossing into the core clock
set adc_clock_net ""
foreach inst [$block getInsts] {
  if {[string match *u_adc_rise_mux.u_mux_cell [plain_name $inst]]} {
    set adc_clock_net [[[$inst findITerm X] getNet] getName]
  }
}
if {$adc_clock_net eq ""} {
  error "scan: no ADC clock mux"
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lassign $pad_place($chain) pad_x pad_y
  set nearest -1
  set nearest_distance 0
  for {set index 0} {$index < [llength $units]} {incr index} {
    set cells [lindex $units $index 2]
    if {[llength $cells] != 1 || [clock_branch [lindex $cells 0]] ne $adc_clock_net} {
      continue
    }
    set distance [expr {abs([lindex $units $index 0] - $pad_x) + abs([lindex $units $index 1] - $pad_y)}]
    if {$nearest < 0 || $distance < $nearest_distance} {
      set nearest $index
      set nearest_distance $distance
    }
  }
  if {$nearest < 0} {
    error "scan: no ADC capture register left to start chain $chain"
  }
  set head($chain) [list 0 0 [lindex $units $nearest 2]]
  set units [lreplace $units $nearest $nearest]
}
set total [expr {$total - $chain_count}]
set column_width [expr {int(100.0 * $dbu)}]
set position 0
set stitched 0
for {set strip_index 0} {$strip_index < $chain_count} {incr strip_index} {
  set chain [lindex $strip_chains $strip_index]
  set target [expr {($total * ($strip_index + 1)) / $chain_count}]
  set strip {}
  while {$position < [llength $units] && $stitched < $target} {
    set unit [lindex $units $position]
    # a pair that would overshoot waits behind the next single flop
    if {$stitched + [llength [lindex $unit 2]] > $target} {
      for {set look [expr {$position + 1}]} {$look < [llength $units]} {incr look} {
        if {[llength [lindex $units $look 2]] == 1} {
          break
        }
      }
      if {$look < [llength $units]} {
        set unit [lindex $units $look]
        set units [linsert [lreplace $units $look $look] $position $unit]
      }
    }
    lappend strip $unit
    incr position
    incr stitched [llength [lindex $unit 2]]
  }
  # Within a column the flops of one clock net follow each other, from where that net's first flop lies,
  # so that few neighbours sit behind different clock gates, whose trees differ in delay.
  set keyed {}
  array unset group_start
  foreach unit $strip {
    set column [expr {[lindex $unit 0] / $column_width}]
    set y [expr {$column % 2 ? [lindex $unit 1] : -[lindex $unit 1]}]
    set clock_group "$column [[[[lindex $unit 2 0] findITerm CLK] getNet] getName]"
    if {![info exists group_start($clock_group)] || $y < $group_start($clock_group)} {
      set group_start($clock_group) $y
    }
    lappend keyed [list $column $y [lindex $unit 2] $clock_group]
  }
  set keyed [lmap item $keyed {linsert $item 1 $group_start([lindex $item 3])}]
  set ordered [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]]
  set ordered [linsert [lmap item $ordered {list [lindex $item 0] [lindex $item 2] [lindex $item 3]}] 0 $head($chain)]

  set chain_cells($chain) {}
  foreach unit $ordered {
    lappend chain_cells($chain) {*}[lindex $unit 2]
  }
}

# chain ends: the test-mode muxes in front of the low DAC data pads
foreach inst [$block getInsts] {
  if {[regexp {g_scan_out\[(\d+)\]\.u_scan_mux} [plain_name $inst] -> index] && [$inst findITerm A1] ne "NULL"} {
    set scan_out($index) $inst
  }
}

set latch_master [$db findMaster sg13g2_dllrq_1]
set tie_master [$db findMaster sg13g2_tiehi]
set latches 0
set chain_file [open $results/scan_chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  if {![info exists scan_out($chain)]} {
    error "scan: no scan output mux for chain $chain"
  }
  set previous_net [pad_core_net adc_data\[$chain\]]
  set previous {}
  set chain_latches 0
  puts $chain_file "chain $chain adc_data\[$chain\] dac_data\[$chain\]"
  foreach inst $chain_cells($chain) {
    set branch [clock_branch $inst]
    # a lockup latch holds the previous bit for half a cycle where the clock branch changes
    if {$previous ne "" && $branch ne $previous_branch} {
      set location [$previous getLocation]
      set latch [odb::dbInst_create $block $latch_master scan_lockup_$latches]
      set tie [odb::dbInst_create $block $tie_master scan_lockup_tie_$latches]
      set tie_net [odb::dbNet_create $block scan_lockup_tie_net_$latches]
      set latch_net [odb::dbNet_create $block scan_lockup_q_$latches]
      [$tie findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm D] connect $previous_net
      [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
      [$latch findITerm Q] connect $latch_net
      foreach cell [list $latch $tie] {
        $cell setLocation {*}$location
        $cell setPlacementStatus PLACED
      }
      puts $chain_file "  [$latch getName] lockup"
      set previous_net $latch_net
      incr latches
      incr chain_latches
    }
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous_net
    set scan_select [$inst findITerm SCE]
    $scan_select disconnect
    $scan_select connect $scan_enable_net
    set q_term [$inst findITerm Q]
    if {[$q_term getNet] eq "NULL"} {
      $q_term connect [odb::dbNet_create $block scan_q_[incr spare_q]]
    }
    puts $chain_file "  [plain_name $inst]"
    set previous_net [$q_term getNet]
    set previous $inst
    set previous_branch $branch
  }

  # the tie on the mux goes once nothing else uses it
  set scan_term [$scan_out($chain) findITerm A1]
  set tied_net [$scan_term getNet]
  $scan_term disconnect
  $scan_term connect $previous_net
  if {$tied_net ne "NULL" && [llength [$tied_net getITerms]] == 1 && [llength [$tied_net getBTerms]] == 0} {
    set tie_cell [[lindex [$tied_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie_cell
    odb::dbNet_destroy $tied_net
  }
  puts "scan: chain $chain from adc_data\[$chain\] to [plain_name $scan_out($chain)], [llength $chain_cells($chain)] flops, $chain_latches lockup latches"
}
close $chain_file
puts "scan: $total flops in $chain_count chains, $pairs synchronizers kept whole, $latches lockup latches"
