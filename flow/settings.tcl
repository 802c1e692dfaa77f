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

# core of whole rows and sites, square within one row height
set row_height 3.78
set site_width 0.48
set core_rows 597
set core_sites 4707
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]

# ring margin from its parts, rounded up to whole sites across and whole rows up, with the rounding in
# the ring gap; the 70 um outside the bond pads holds the seal ring and 33.6 um of space to the pads
set core_gap 60.0
set io_height 180.0
set bond_pad 70.0
set seal_clearance 70.0
set margin_parts [expr {$core_gap + $io_height + $bond_pad + $seal_clearance}]
set margin_x [expr {ceil($margin_parts / $site_width - 1e-6) * $site_width}]
set margin_y [expr {ceil($margin_parts / $row_height - 1e-6) * $row_height}]

# The die is rounded up to whole microns. The pad ring is laid in I/O sites of 1 um from the south-west
# corner, and on a die of a fraction more its east and north sides would move towards the core.
set die_width [expr {ceil($core_width + 2 * $margin_x - 1e-6)}]
set die_height [expr {ceil($core_height + 2 * $margin_y - 1e-6)}]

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
set mux_feed_cell sg13g2_buf_4
set gate_feed_cell sg13g2_buf_8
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
