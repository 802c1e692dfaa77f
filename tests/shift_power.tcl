foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_verilog $::env(POWER_NETLIST)
link_design fog_chip

read_sdc $::env(POWER_SDC)
read_spef $::env(POWER_SPEF)
set_propagated_clock [all_clocks]

read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
report_activity_annotation
report_power -digits 4

# the SRAMs alone
report_power -instances [get_cells -hierarchical *u_macro] -digits 4
