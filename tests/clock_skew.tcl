set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram RM_IHPSG13_2P_512x32_c2_bm_bist
set corner $::env(SKEW_CORNER)
set io_corner [string map {p08V_ p08V_3p0V_ p20V_ p2V_3p3V_ p32V_ p32V_3p6V_} $corner]
set sram_corner [string map {m40C m55C} $corner]

read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_io/lef/sg13g2_io.lef
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef
read_lef $kit/sg13g2_sram/lef/$sram.lef
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_$io_corner.lib
read_liberty $kit/sg13g2_sram/lib/${sram}_$sram_corner.lib
read_def $::env(SKEW_DEF)
read_sdc constraints/fog_chip_func.sdc
set_propagated_clock [all_clocks]

# parasitics of the routed layout, or the placement's estimate while there is none
if {[info exists ::env(SKEW_SPEF)] && $::env(SKEW_SPEF) ne ""} {
  read_spef $::env(SKEW_SPEF)
  puts "parasitics: $::env(SKEW_SPEF)"
  report_parasitic_annotation
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
  puts "parasitics: estimated from placement"
}

# whether a clock net lies behind a clock gate, looked up through buffers and inverters
proc behind_gate {net} {
  global gated_net
  set name [get_full_name $net]
  if {[info exists gated_net($name)]} {
    return $gated_net($name)
  }
  set gated 0
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] == 1} {
    set master [get_property [get_cells -of_objects $driver] ref_name]
    if {[string match *lgcp* $master]} {
      set gated 1
    } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
      set input [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
      set gated [behind_gate [get_nets -of_objects $input]]
    }
  }
  set gated_net($name) $gated
  return $gated
}

# core_clk sinks by kind, lockup latches and clock gates left out
set ungated {}
set gated {}
set macros {}
foreach pin [all_registers -clock core_clk -clock_pins] {
  if {[lsearch -exact [lmap clock [get_property $pin clocks] {get_name $clock}] core_clk] < 0} {
    continue
  }
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {$master eq $sram} {
    lappend macros $pin
  } elseif {[string match sg13g2_*df* $master]} {
    if {[behind_gate [get_nets -of_objects $pin]]} {
      lappend gated $pin
    } else {
      lappend ungated $pin
    }
  }
}
set registers [concat $ungated $gated]

proc arrivals {pins} {
  set late {}
  set early {}
  foreach pin $pins {
    set value [get_property $pin arrival_max_rise]
    if {$value eq ""} {
      continue
    }
    lappend late $value
    lappend early [get_property $pin arrival_min_rise]
  }
  return [list $late $early]
}

set failed 0
foreach group {registers ungated gated macros} label {register {ungated register} {gated register} SRAM} {
  lassign [arrivals [set $group]] late early
  if {[llength $late] == 0} {
    puts "FAIL no clocked $label pins on core_clk"
    set failed 1
    continue
  }
  set sum 0.0
  foreach value $late {
    set sum [expr {$sum + $value}]
  }
  set mean($group) [expr {$sum / [llength $late]}]
  set low [tcl::mathfunc::min {*}$late]
  set high [tcl::mathfunc::max {*}$late]
  puts [format "%s core_clk %s pins %d: insertion min %.3f mean %.3f max %.3f ns, earliest %.3f ns, skew %.3f ns" \
    $corner $label [llength $late] $low $mean($group) $high [tcl::mathfunc::min {*}$early] [expr {$high - $low}]]
}
if {!$failed} {
  puts [format "%s core_clk SRAM clock lead over the registers: %.3f ns" $corner [expr {$mean(registers) - $mean(macros)}]]
  puts [format "%s core_clk gated registers behind the ungated ones: %.3f ns" $corner [expr {$mean(gated) - $mean(ungated)}]]
}
report_clock_latency -clock core_clk
if {$failed} {
  exit 1
}
