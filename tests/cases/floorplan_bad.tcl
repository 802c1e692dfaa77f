# a record-1 SRAM turned pins down, two west pads swapped, the core and JTAG reset synchronizers swapped,
# one chain cut short, a signal wire on TopMetal1, and the core cut back to the outline of 592 rows by
# 4662 sites (2237.76 um square), which the placed design overfills
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {g_axis\[1\].*g_pair\[0\].*g_sram\[1\]} $name]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus FIRM
  }
  if {[regexp {^u_pad_adc_data_1[./]u_cell$} $name]} {
    set first $inst
  }
  if {[regexp {^u_pad_adc_data_2[./]u_cell$} $name]} {
    set second $inst
  }
}
foreach pad [list $first $second] {
  $pad setPlacementStatus PLACED
}
set first_location [$first getLocation]
$first setLocation {*}[$second getLocation]
$second setLocation {*}$first_location

foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {u_clock_reset\.u_(core|jtag)_reset_sync\.stage(1|2)_reg} $name -> sync stage]} {
    set reset_stage($sync,$stage) $inst
  }
}
foreach stage {1 2} {
  set core_location [$reset_stage(core,$stage) getLocation]
  $reset_stage(core,$stage) setLocation {*}[$reset_stage(jtag,$stage) getLocation]
  $reset_stage(jtag,$stage) setLocation {*}$core_location
}

foreach inst [$block getInsts] {
  if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
    [$inst findITerm SCD] disconnect
    break
  }
}

foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] eq "SIGNAL"} {
    break
  }
}
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [[[ord::get_db] getTech] findLayer TopMetal1] ROUTED
$encoder addPoint 1000000 1000000
$encoder addPoint 1000000 1100000
$encoder end

set core [$block getCoreArea]
set left [$core xMin]
set bottom [$core yMin]
$block setCoreArea [odb::new_Rect $left $bottom [expr {$left + 4662 * 480}] [expr {$bottom + 592 * 3780}]]
