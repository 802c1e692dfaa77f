# Scan test clocks the adc and host domains from core_clk through their test muxes, whose trees end up
# to 0.5 ns after the core's. The crossings into those domains then become paths of one clock and can
# miss hold, which the functional constraints, with a false path for hold there, never show. This
# session lists those ends on the parasitics that sign-off extracted from the routed layout, one corner
# at a time, since the flow's own extraction put them 0.2 ns apart from sign-off's.
source flow/settings.tcl

set corner [flow_setting FLOW_CORNERS fast]
set def [flow_setting FLOW_ECO_DEF $results/route.def]
set parasitics [flow_setting FLOW_ECO_PARASITICS $results/route_signoff/parasitics]
set margin 0.03

read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_io/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
read_lef $kit/sg13g2_sram/lef/$sram_master.lef
if {$corner eq "slow"} {
  set spef $parasitics/slow_1p08V_125C.spef
  read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
  read_liberty $kit/sg13g2_sram/lib/${sram_master}_slow_1p08V_125C.lib
} else {
  set spef $parasitics/fast_1p32V_m40C.spef
  read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
  read_liberty $kit/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
  read_liberty $kit/sg13g2_sram/lib/${sram_master}_fast_1p32V_m55C.lib
}
read_def $def
read_spef $spef

set ::clock_tree_built 1
read_sdc constraints/fog_chip_capture.sdc
set_propagated_clock [all_clocks]

# data pins under the margin; resets are the tester's to time
set file [open $results/scan_hold_$corner.txt w]
set count 0
foreach path [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 -slack_max $margin] {
  set pin [get_property $path endpoint]
  set name [get_full_name $pin]
  if {[get_property $pin direction] ne "input" || [string match */RESET_B $name]} {
    continue
  }
  puts $file [format "%s %.4f" $name [get_property $path slack]]
  incr count
}
close $file
puts "scan hold: $count data pins under $margin ns in capture at the $corner corner"
report_worst_slack -min
