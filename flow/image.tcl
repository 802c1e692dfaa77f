source flow/settings.tcl
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_io/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
read_lef $kit/sg13g2_sram/lef/$sram_master.lef
read_def $::env(FLOW_IMAGE_DEF)
file delete -force $::env(FLOW_IMAGE)

# units by the regions of placement, each in one highlight colour (the colour follows the group number)
set units {
  2 {^u_core\.u_accumulator\.g_axis\[\d\]\.g_pair\[\d\]\.}
  4 {^u_core\.g_mbist\[\d\]\.}
  0 {^u_core\.u_(accumulator|demodulator)\.}
  3 {^u_core\.u_(loop_datapath|dac_interface|output_unit)\.}
  6 {^u_core\.u_(host_link|config_registers|jtag_tap)\.}
  7 {^u_core\.u_(adc_capture|slot_sequencer)\.}
  5 {^u_core\.u_clock_reset\.}
}
set trunk_group 1

# registers carry their unit in their names, and logic of generic name takes the unit of the register it feeds
set block [ord::get_db_block]
set queue {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  foreach {group pattern} $units {
    if {[regexp $pattern $name]} {
      set unit_of($inst) $group
      lappend queue $inst
      break
    }
  }
}
for {set index 0} {$index < [llength $queue]} {incr index} {
  set inst [lindex $queue $index]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [llength [$net getITerms]] > 32} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set source [$driver getInst]
    if {[info exists unit_of($source)] || [[$source getMaster] getType] ne "CORE"} {
      continue
    }
    set unit_of($source) $unit_of($inst)
    lappend queue $source
  }
}
set highlights {}
foreach inst $queue {
  lappend highlights [$inst getName] $unit_of($inst)
}

# the clock trunk is the set of nets on the trunk's wide rule
set trunk_nets {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL"} {
    lappend trunk_nets [$net getName]
  }
}
puts "image: [llength $queue] cells in [expr {[llength $units] / 2}] units, [llength $trunk_nets] trunk nets"

# The highlights need the graphical session, which the script below runs in without a window.
gui::show [list apply {{highlights trunk_nets trunk_group image} {
  foreach control {Nets/Power Nets/Ground Nets/Signal Nets/Clock Misc/Instances/Names {Instances/Physical/Fill cell}} {
    gui::set_display_controls $control visible false
  }
  foreach {name group} $highlights {
    gui::highlight_inst $name $group
  }
  foreach name $trunk_nets {
    gui::highlight_net $name $trunk_group
  }
  save_image -resolution 4.0 $image
}} $highlights $trunk_nets $trunk_group $::env(FLOW_IMAGE)] false

# a picture that fails to write is only a warning of the viewer
if {![file exists $::env(FLOW_IMAGE)]} {
  error "image: no picture in $::env(FLOW_IMAGE)"
}
