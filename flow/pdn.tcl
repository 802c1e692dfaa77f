# supply nets of cells and SRAMs
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# core ring and straps, sized in the power grid document
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} -widths 20.0 -spacings 5.0 -core_offsets 5.0 \
  -connect_to_pads
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 10.0 -pitch 100.0 -offset 20.0 -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width 10.0 -pitch 100.0 -offset 20.0 -extend_to_core_ring

# via stacks of three cuts from the rails keep most Metal2 and Metal4 tracks beside each strap free
# and carry a row's current into the strap within the current limit of Via1 to Via4
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1} -max_columns 3
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# Metal5 stripes across the SRAMs' Metal4 supply pins, tied to the TopMetal1 straps above
define_pdn_grid -name sram_grid -macro -cells $sram_master -grid_over_boundary -voltage_domains CORE
add_pdn_stripe -grid sram_grid -layer Metal5 -width 3.0 -pitch 55.0 -offset 12.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

# rows cut short beside the SRAMs end far from a strap, so their rail ends get straps of their own
pdngen -feed_rail_ends

# pad connections
# The generator joins only the east and west pads to the ring, and at a supply pad the other net takes
# most of the cell's width, so the current of a north or south pad ran along the pad cells' rails to the
# next corner. Every supply pad therefore gets straps of its own net across its width, from its core-side
# rail to its own ring, in place of the generator's straps over it.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set top_metal1 [$tech findLayer TopMetal1]
set top_metal2 [$tech findLayer TopMetal2]
set pad_link_width 20.0
set pad_link_starts {10.0 50.0}

proc micron {value} {
  return [expr {round($value * $::dbu)}]
}

# TopVia2 array of the kit's cut, spacing and enclosure over a width x height overlap
proc top_via2 {width height} {
  set name pad_link_via_${width}_${height}
  set via [$::block findVia $name]
  if {$via ne "NULL"} {
    return $via
  }
  set via [odb::dbVia_create $::block $name]
  set params [$via getViaParams]
  $params setBottomLayer $::top_metal1
  $params setCutLayer [$::tech findLayer TopVia2]
  $params setTopLayer $::top_metal2
  $params setXCutSize [micron 0.9]
  $params setYCutSize [micron 0.9]
  $params setXCutSpacing [micron 1.06]
  $params setYCutSpacing [micron 1.06]
  set columns [expr {int(($width - 1.0 + 1.06) / 1.96)}]
  set rows [expr {int(($height - 1.0 + 1.06) / 1.96)}]
  $params setNumCutCols $columns
  $params setNumCutRows $rows
  set x_enclosure [micron [expr {($width - $columns * 1.96 + 1.06) / 2}]]
  set y_enclosure [micron [expr {($height - $rows * 1.96 + 1.06) / 2}]]
  $params setXBottomEnclosure $x_enclosure
  $params setYBottomEnclosure $y_enclosure
  $params setXTopEnclosure $x_enclosure
  $params setYTopEnclosure $y_enclosure
  $via setViaParams $params
  return $via
}

proc overlaps {a b} {
  return [expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] && [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}]
}

proc sbox_rect {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc via_top {box} {
  set via [$box getBlockVia]
  if {$via eq "NULL"} {
    set via [$box getTechVia]
  }
  return [$via getTopLayer]
}

# wires of a net on a layer, and the rings among them
proc net_wires {net layer} {
  set wires {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq [$layer getName]} {
        lappend wires [list [sbox_rect $box] [$box getWireShapeType]]
      }
    }
  }
  return $wires
}

set core [$block getCoreArea]
set core_rect [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set supply(sg13g2_IOPadVdd) {VDD VSS}
set supply(sg13g2_IOPadVss) {VSS VDD}

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![info exists supply($master)]} {
    continue
  }
  lassign $supply($master) net_name other_name
  set net [$block findNet $net_name]
  set other [$block findNet $other_name]
  set pad [sbox_rect [$inst getBBox]]
  lassign $pad x1 y1 x2 y2

  # side of the ring, and the pad's depth from its outer edge inwards
  if {$y2 <= [lindex $core_rect 1]} {
    set side south
  } elseif {$y1 >= [lindex $core_rect 3]} {
    set side north
  } elseif {$x2 <= [lindex $core_rect 0]} {
    set side west
  } else {
    set side east
  }
  set vertical [expr {$side eq "south" || $side eq "north"}]

  # the generator's straps over this pad go, with their vias
  set doomed {}
  foreach swire [concat [$net getSWires] [$other getSWires]] {
    set boxes [$swire getWires]
    foreach box $boxes {
      if {[$box isVia] || [$box getWireShapeType] in {RING FOLLOWPIN}} {
        continue
      }
      set rect [sbox_rect $box]
      if {![overlaps $rect $pad]} {
        continue
      }
      lappend doomed $box
      foreach via_box $boxes {
        if {[$via_box isVia] && [via_top $via_box] eq [$box getTechLayer] && [overlaps [sbox_rect $via_box] $rect]} {
          lappend doomed $via_box
        }
      }
    }
  }
  foreach box [lsort -unique $doomed] {
    odb::dbSBox_destroy $box
  }

  # VDD lands on the pad's TopMetal2 rail and its ring directly; VSS runs from the pad's TopMetal1 rail,
  # on TopMetal1 towards a TopMetal2 ring and on TopMetal2 towards a TopMetal1 ring
  if {$net_name eq "VDD"} {
    set layer $top_metal2
    set rail_depth 141.5
  } else {
    set layer [expr {$vertical ? $top_metal1 : $top_metal2}]
    set rail_depth 160.0
  }
  set ring_layer [expr {$vertical ? $top_metal2 : $top_metal1}]
  set ring {}
  foreach wire [net_wires $net $ring_layer] {
    lassign $wire rect type
    if {$type ne "RING"} {
      continue
    }
    lassign $rect rx1 ry1 rx2 ry2
    if {$side eq "south" && $ry2 - $ry1 < $rx2 - $rx1 && ($ring eq "" || $ry1 < [lindex $ring 1])} {
      set ring $rect
    } elseif {$side eq "north" && $ry2 - $ry1 < $rx2 - $rx1 && ($ring eq "" || $ry1 > [lindex $ring 1])} {
      set ring $rect
    } elseif {$side eq "west" && $ry2 - $ry1 > $rx2 - $rx1 && ($ring eq "" || $rx1 < [lindex $ring 0])} {
      set ring $rect
    } elseif {$side eq "east" && $ry2 - $ry1 > $rx2 - $rx1 && ($ring eq "" || $rx1 > [lindex $ring 0])} {
      set ring $rect
    }
  }
  if {$ring eq ""} {
    error "no $net_name ring beside [$inst getName]"
  }

  # the other net's wires keep the spacing of wide TopMetal wires, 5 um
  set blocked {}
  set space [micron 5.0]
  foreach wire [net_wires $other $layer] {
    lassign [lindex $wire 0] bx1 by1 bx2 by2
    lappend blocked [list [expr {$bx1 - $space}] [expr {$by1 - $space}] [expr {$bx2 + $space}] [expr {$by2 + $space}]]
  }
  set vias {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] && [via_top $box] eq $top_metal2} {
        lappend vias [sbox_rect $box]
      }
    }
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set links 0
  foreach start $pad_link_starts {
    set low [micron $start]
    set high [micron [expr {$start + $pad_link_width}]]
    set depth [micron $rail_depth]
    switch $side {
      south { set rect [list [expr {$x1 + $low}] [expr {$y1 + $depth}] [expr {$x1 + $high}] [lindex $ring 3]] }
      north { set rect [list [expr {$x1 + $low}] [lindex $ring 1] [expr {$x1 + $high}] [expr {$y2 - $depth}]] }
      west { set rect [list [expr {$x1 + $depth}] [expr {$y1 + $low}] [lindex $ring 2] [expr {$y1 + $high}]] }
      east { set rect [list [lindex $ring 0] [expr {$y1 + $low}] [expr {$x2 - $depth}] [expr {$y1 + $high}]] }
    }

    # metal of its own net that runs beside the strap closer than the spacing is joined to it
    set metal $rect
    foreach wire [net_wires $net $layer] {
      lassign [lindex $wire 0] wx1 wy1 wx2 wy2
      if {$vertical && $wy1 < [lindex $rect 3] && $wy2 > [lindex $rect 1]} {
        if {$wx2 <= [lindex $metal 0] && [lindex $metal 0] - $wx2 < $space} {
          lset metal 0 $wx2
        }
        if {$wx1 >= [lindex $metal 2] && $wx1 - [lindex $metal 2] < $space} {
          lset metal 2 $wx1
        }
      } elseif {!$vertical && $wx1 < [lindex $rect 2] && $wx2 > [lindex $rect 0]} {
        if {$wy2 <= [lindex $metal 1] && [lindex $metal 1] - $wy2 < $space} {
          lset metal 1 $wy2
        }
        if {$wy1 >= [lindex $metal 3] && $wy1 - [lindex $metal 3] < $space} {
          lset metal 3 $wy1
        }
      }
    }
    set clear 1
    foreach other_rect $blocked {
      if {[overlaps $metal $other_rect]} {
        set clear 0
      }
    }
    if {!$clear} {
      continue
    }
    odb::dbSBox_create $swire $layer {*}$metal STRIPE
    incr links

    # vias where the strap meets a rail or ring on the other layer
    set crossings {}
    if {$layer ne $ring_layer} {
      lappend crossings $ring
    }
    if {$net_name eq "VSS" && !$vertical} {
      set rail_far [micron 178.0]
      if {$side eq "west"} {
        lappend crossings [list [expr {$x1 + $depth}] $y1 [expr {$x1 + $rail_far}] $y2]
      } else {
        lappend crossings [list [expr {$x2 - $rail_far}] $y1 [expr {$x2 - $depth}] $y2]
      }
    }
    foreach crossing $crossings {
      set cx1 [expr {max([lindex $rect 0], [lindex $crossing 0])}]
      set cy1 [expr {max([lindex $rect 1], [lindex $crossing 1])}]
      set cx2 [expr {min([lindex $rect 2], [lindex $crossing 2])}]
      set cy2 [expr {min([lindex $rect 3], [lindex $crossing 3])}]
      # a strap of the generator that meets the same crossing already has its vias there
      set taken 0
      foreach other_via $vias {
        if {[overlaps [list $cx1 $cy1 $cx2 $cy2] $other_via]} {
          set taken 1
        }
      }
      if {$taken} {
        continue
      }
      set via [top_via2 [expr {double($cx2 - $cx1) / $dbu}] [expr {double($cy2 - $cy1) / $dbu}]]
      odb::dbSBox_create $swire $via [expr {($cx1 + $cx2) / 2}] [expr {($cy1 + $cy2) / 2}] STRIPE
    }
  }
  puts "pad links: [$inst getName] $side, $links straps of $net_name"
}
