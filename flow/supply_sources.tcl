source flow/settings.tcl

read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_io/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
read_lef $kit/sg13g2_sram/lef/$sram_master.lef
read_def $::env(SOURCES_DEF)

# centre of the bond pad of every core supply pad, in order of the pads' names
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set supply(sg13g2_IOPadVdd) VDD
set supply(sg13g2_IOPadVss) VSS
set points(VDD) {}
set points(VSS) {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  set master [[$inst getMaster] getName]
  if {![info exists supply($master)]} {
    continue
  }
  set bond [$block findInst IO_BOND_[$inst getName]]
  if {$bond eq "NULL"} {
    error "no bond pad on [$inst getName]"
  }
  set box [$bond getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  lappend points($supply($master)) [format {["TopMetal2", %.2f, %.2f]} $x $y]
}
foreach net {VDD VSS} {
  if {[llength $points($net)] != 5} {
    error "[llength $points($net)] $net pads, not 5"
  }
  puts "$net = \[[join $points($net) {, }]\]"
}
