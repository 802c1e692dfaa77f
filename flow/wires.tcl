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
  drt::check_drc -output_file $::reports/$::drc_report
  set file [open $::reports/$::drc_report]
  set count [regexp -all -line {^violation type} [read $file]]
  close $file
  return $count
}

# widened tapers, then the router's mending, until no violation is left
proc finish_wires {} {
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
    detailed_route -output_drc $::reports/$::drc_report
  }
}
