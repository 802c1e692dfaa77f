# Tapers that the router leaves at the pins of the trunk nets are redrawn at the width of the
# trunk's rule, because the trunk is held to twice minimum width up to its pins. A taper within a
# micron of a box in keep stays as it is.
proc widen_tapers {net {keep {}}} {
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
  set narrow {}
  set margin [expr {[[$net getBlock] getDbUnitsPerMicron] * 1}]
  set index -1
  foreach step $steps {
    incr index
    switch [lindex $step 0] {
      path - junction { set previous {}; set open 1; set start $index }
      ruled_path - ruled_junction { set previous {}; set open 0 }
      point {
        set point [lrange [lindex $step 2] 0 1]
        if {$open && $previous ne {} && $point ne $previous} {
          lassign $point x y
          set kept 0
          foreach box $keep {
            lassign $box x1 y1 x2 y2
            if {$x >= $x1 - $margin && $x <= $x2 + $margin && $y >= $y1 - $margin && $y <= $y2 + $margin} {
              set kept 1
            }
          }
          if {$kept} {
            lappend narrow $start
          } else {
            incr tapers
          }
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
  set index -1
  foreach step $steps {
    incr index
    switch [lindex $step 0] {
      path - ruled_path {
        lassign $step kind layer type
        set layer_rule [$rule getLayerRule $layer]
        if {$layer_rule eq "NULL" || $index in $narrow} {
          $encoder newPath $layer $type
        } else {
          $encoder newPath $layer $type $layer_rule
        }
      }
      junction - ruled_junction {
        lassign $step kind layer type junction
        set layer_rule [$rule getLayerRule $layer]
        if {$layer_rule eq "NULL" || $index in $narrow} {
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
  drt::check_drc -output_file $::reports/$::drc_report
  set file [open $::reports/$::drc_report]
  set count [regexp -all -line {^violation type} [read $file]]
  close $file
  return $count
}

# markers that touch a net with a non-default rule, each as its box in database units, its trunk nets
# and the other signal nets in it
proc trunk_markers {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set markers {}
  set file [open $::reports/$::drc_report]
  set trunk {}
  foreach line [split [read $file] \n] {
    if {[regexp {^violation type: *(.*)} $line -> type]} {
      set trunk {}
    } elseif {[regexp {srcs:(.*)} $line -> sources]} {
      set trunk {}
      set others {}
      foreach {source name} [regexp -all -inline {net:(\S+)} $sources] {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        if {[$net getNonDefaultRule] ne "NULL"} {
          lappend trunk $name
        } else {
          lappend others $name
        }
      }
      set trunk [lsort -unique $trunk]
      set others [lsort -unique $others]
    } elseif {[llength $trunk] > 0 && [regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)(.*)} $line -> x1 y1 x2 y2 layer]} {
      puts "trunk: $type at ($x1, $y1) - ($x2, $y2)[string trimright $layer] between [join $trunk] and [expr {[llength $others] ? [join $others] : {fixed metal}}]"
      lappend markers [list [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}] $trunk $others]
      set trunk {}
    }
  }
  close $file
  return $markers
}

# Widened tapers, then the router's mending, until no violation touches a trunk net. A signal net that
# comes too close to a widened taper loses its wire and is routed again around the wide metal, because
# left to itself the router mends such a marker by narrowing the taper again. A taper that meets fixed
# metal, another trunk net or a net that was routed again once already stays narrow in the next round.
proc finish_wires {} {
  set block [ord::get_db_block]
  set keep {}
  set rerouted {}
  for {set round 1} {$round <= 4} {incr round} {
    set widened 0
    foreach net [$block getNets] {
      incr widened [widen_tapers $net $keep]
    }
    set violations [drc_count]
    puts "trunk: $widened tapers widened in round $round, $violations violations"
    if {$violations == 0} {
      break
    }
    set markers [trunk_markers]
    if {[llength $markers] == 0} {
      break
    }
    set neighbours {}
    foreach marker $markers {
      lassign $marker box trunk others
      set movable [expr {[llength $trunk] == 1 && [llength $others] > 0}]
      foreach name $others {
        if {$name in $rerouted} {
          set movable 0
        }
      }
      if {$movable} {
        lappend neighbours {*}$others
      } else {
        lappend keep $box
      }
    }
    foreach name [lsort -unique $neighbours] {
      set wire [[$block findNet $name] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      lappend rerouted $name
    }
    detailed_route -output_drc $::reports/$::drc_report
  }
  puts "trunk: [llength [lsort -unique $rerouted]] neighbouring nets routed again around widened tapers"
  puts "trunk: [llength $keep] tapers kept where widening breaks spacing"
}
