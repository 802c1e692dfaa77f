set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_io/lef/sg13g2_io.lef
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
read_def $::env(TRUNK_DEF)

set block [ord::get_db_block]
set clock_port core_clk
if {[info exists ::env(TRUNK_PORT)]} {
  set clock_port $::env(TRUNK_PORT)
}
set failures 0

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

# a buffer or inverter has exactly one signal input and one signal output
proc buffer_output {inst} {
  set master [$inst getMaster]
  if {![$master isCore]} {
    return NULL
  }
  set inputs 0
  set output NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    switch [$iterm getIoType] {
      INPUT {incr inputs}
      OUTPUT {set output $iterm}
      default {return NULL}
    }
  }
  if {$inputs != 1 || $output eq "NULL"} {
    return NULL
  }
  return [$output getNet]
}

# pad output net
set port [$block findBTerm $clock_port]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  fail "no port $clock_port"
  exit 1
}
set level_nets {}
foreach iterm [[$port getNet] getITerms] {
  set inst [$iterm getInst]
  if {![[$inst getMaster] isPad]} {
    continue
  }
  foreach pad_term [$inst getITerms] {
    if {[$pad_term getSigType] eq "SIGNAL" && [$pad_term getIoType] eq "OUTPUT" && [$pad_term getNet] ne "NULL"} {
      lappend level_nets [$pad_term getNet]
      puts "pad [$inst getName] ([[$inst getMaster] getName]) drives [[$pad_term getNet] getName]"
    }
  }
}
if {[llength $level_nets] == 0} {
  fail "no pad output found behind port $clock_port"
  exit 1
}

# nets behind the first and second buffer levels
set trunk [lmap net $level_nets {list 0 $net}]
for {set level 1} {$level <= 2} {incr level} {
  set next_nets {}
  foreach net $level_nets {
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set output [buffer_output [$iterm getInst]]
      if {$output ne "NULL" && [lsearch -exact $next_nets $output] < 0} {
        lappend next_nets $output
        lappend trunk [list $level $output]
      }
    }
  }
  if {[llength $next_nets] == 0} {
    fail "no buffer at level $level of the $clock_port tree"
  }
  set level_nets $next_nets
}

# routed widths of every segment
set tech [ord::get_db_tech]
foreach entry $trunk {
  lassign $entry level net
  set name [$net getName]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    fail "level $level net $name has no routing"
    continue
  }
  set rule [$net getNonDefaultRule]
  array unset widths
  set narrow {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer NULL
  set on_rule 0
  set previous {}
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    switch $opcode \
      $odb::dbWireDecoder_PATH - $odb::dbWireDecoder_JUNCTION - $odb::dbWireDecoder_SHORT - $odb::dbWireDecoder_VWIRE {
        set layer [$decoder getLayer]
        set on_rule 0
        set previous {}
      } \
      $odb::dbWireDecoder_RULE {
        set on_rule 1
      } \
      $odb::dbWireDecoder_VIA {
        set via [$decoder getVia]
        set layer [expr {[[$via getBottomLayer] getName] eq [$layer getName] ? [$via getTopLayer] : [$via getBottomLayer]}]
      } \
      $odb::dbWireDecoder_TECH_VIA {
        set via [$decoder getTechVia]
        set layer [expr {[[$via getBottomLayer] getName] eq [$layer getName] ? [$via getTopLayer] : [$via getBottomLayer]}]
      } \
      $odb::dbWireDecoder_POINT - $odb::dbWireDecoder_POINT_EXT {
        set point [lrange [$decoder getPoint] 0 1]
        if {$previous ne {} && $point ne $previous} {
          set width [$layer getWidth]
          if {$on_rule && $rule ne "NULL" && [$rule getLayerRule $layer] ne "NULL"} {
            set width [[$rule getLayerRule $layer] getWidth]
          }
          set key "[$layer getName] [format %.3f [expr {$width / 1000.0}]]"
          incr widths($key)
          if {$width < 2 * [$layer getWidth]} {
            lappend narrow "$key um from ([join [lmap value $previous {expr {$value / 1000.0}}] {, }]) to ([join [lmap value $point {expr {$value / 1000.0}}] {, }])"
          }
        }
        set previous $point
      }
  }
  set summary [join [lmap key [lsort [array names widths]] {set key "$key um x$widths($key)"}] ", "]
  if {[llength $narrow] > 0} {
    fail "level $level net $name: $summary"
    foreach segment $narrow {
      puts "  under twice minimum: $segment"
    }
  } else {
    puts "PASS level $level net $name: $summary"
  }
}

if {$failures > 0} {
  puts "trunk width: FAIL ($failures)"
  exit 1
}
puts "trunk width: PASS ([llength $trunk] nets)"
