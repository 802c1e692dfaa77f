set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_master RM_IHPSG13_2P_512x32_c2_bm_bist
set macro_halo 4.0

proc flow_setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set netlist [flow_setting FLOW_NETLIST build/synth/fog_chip.v]
set results [flow_setting FLOW_RESULTS build/pnr]
set reports $results/reports
file mkdir $results $reports

# the one core size: 592 rows of 3.78 um and 4662 sites of 0.48 um
set core_side 2237.76

# the margin is a whole number of 30.24 um, the least common multiple of site width and row height,
# so that the core's corner lies on the site grid; the seal ring clearance takes up the remainder
set core_gap 60.0
set io_height 180.0
set bond_pad 70.0
set core_margin [expr {ceil(($core_gap + $io_height + $bond_pad + 70.0) / 30.24) * 30.24}]
set seal_clearance [expr {$core_margin - $core_gap - $io_height - $bond_pad}]
set die_side [expr {$core_side + 2 * $core_margin}]

# layers and cells
set signal_layers Metal2-Metal5
set top_signal_layer Metal5
set clock_layers Metal2-Metal5
set dont_use_cells {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_slgcp_1}

# clock tree and reset tree
set clock_pad_pin u_pad_core_clk.u_cell/p2c
set reset_driver_pin u_core.u_clock_reset.u_core_reset_mux.u_mux_cell/X
set trunk_cell sg13g2_buf_16
set sram_branch_cell sg13g2_buf_8
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set reset_tree_cells {sg13g2_buf_4 sg13g2_buf_8}
set tree_fanout 8
set clock_max_skew 0.2
set hold_margin 0.1
set delay_cells {sg13g2_dlygate*}
set clock_delay_cell sg13g2_buf_2
set sram_lead 0.8
set trunk_padding 4

# routing
set routing_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_cell sg13g2_antennanp
set route_slack_limit -0.1
