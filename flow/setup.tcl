source flow/settings.tcl

# libraries
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_io/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
read_lef $kit/sg13g2_sram/lef/$sram_master.lef

# a stage that judges hold against sign-off loads one corner at a time, since a session with both mixes their clock latencies
set corners [flow_setting FLOW_CORNERS {slow fast}]
define_corners {*}$corners
if {"slow" in $corners} {
  read_liberty -corner slow $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  read_liberty -corner slow $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
  read_liberty -corner slow $kit/sg13g2_sram/lib/${sram_master}_slow_1p08V_125C.lib
}
if {"typ" in $corners} {
  read_liberty -corner typ $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
  read_liberty -corner typ $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
  read_liberty -corner typ $kit/sg13g2_sram/lib/${sram_master}_typ_1p20V_25C.lib
}
if {"fast" in $corners} {
  read_liberty -corner fast $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
  read_liberty -corner fast $kit/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
  read_liberty -corner fast $kit/sg13g2_sram/lib/${sram_master}_fast_1p32V_m55C.lib
}
