# pad order of the pinout in the test access document, each side in ring order (counter-clockwise from the
# south-west corner); a dash leaves a slot to the fillers, which keeps the north side's pads in its east half,
# its middle and its west half
set pad_order(south) {
  u_pad_jtag_trst_n u_pad_jtag_tck u_pad_jtag_tms u_pad_vdd_south_0 u_pad_jtag_tdi u_pad_jtag_tdo
  u_pad_iovss_south_0 u_pad_test_mode u_pad_scan_enable u_pad_vss_south_0 u_pad_host_clk u_pad_host_rx_valid
  u_pad_host_rx_data_0 u_pad_iovdd_south_0 u_pad_host_rx_data_1 u_pad_host_tx_valid u_pad_host_tx_data_0
  u_pad_host_tx_data_1 u_pad_vdd_south_1
}
set pad_order(east) {
  u_pad_dac_clk u_pad_dac_load u_pad_iovdd_east_0 u_pad_dac_select_1 u_pad_dac_select_0 u_pad_vss_east_0
  u_pad_dac_data_15 u_pad_dac_data_14 u_pad_iovss_east_0 u_pad_dac_data_13 u_pad_dac_data_12
  u_pad_dac_data_11 u_pad_iovdd_east_1 u_pad_dac_data_10 u_pad_vdd_east_0 u_pad_dac_data_9 u_pad_dac_data_8
}
set pad_order(north) {
  u_pad_dac_data_7 u_pad_dac_data_6 u_pad_dac_data_5 u_pad_vss_north_0 u_pad_dac_data_4 u_pad_dac_data_3
  u_pad_iovdd_north_0 u_pad_dac_data_2 u_pad_dac_data_1 u_pad_dac_data_0 u_pad_iovss_north_0
  u_pad_slot_select_1 u_pad_slot_select_0 u_pad_vdd_north_0 u_pad_core_clk u_pad_reset_n - - - -
  u_pad_iovss_north_1 - - - - -
}
set pad_order(west) {
  u_pad_vss_west_0 u_pad_adc_overrange u_pad_adc_data_11 u_pad_adc_data_10 u_pad_adc_data_9
  u_pad_iovdd_west_0 u_pad_adc_data_8 u_pad_adc_data_7 u_pad_adc_data_6 u_pad_vdd_west_0 u_pad_adc_clk
  u_pad_adc_data_5 u_pad_adc_data_4 u_pad_iovss_west_0 u_pad_adc_data_3 u_pad_vss_west_1 u_pad_adc_data_2
  u_pad_adc_data_1 u_pad_adc_data_0
}

# supply rails of the ring
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# kit cells of the pad wrappers
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match PAD* [[$inst getMaster] getType]]} {
    regsub {[./]u_cell$} [string map {\\ {}} [$inst getName]] {} wrapper
    set pad_cell($wrapper) $inst
  }
}

# sites of the ring, between the seal ring clearance and the core
make_io_sites -horizontal_site sg13g2_ioSite -vertical_site sg13g2_ioSite -corner_site sg13g2_cornerSite \
  -offset [expr {$bond_pad + $seal_clearance}]

# even slots along each side, counted from the side's first corner in ring order
set side_start [expr {$bond_pad + $seal_clearance + $io_height}]
set side_length(south) [expr {$die_width - 2 * $side_start}]
set side_length(north) $side_length(south)
set side_length(east) [expr {$die_height - 2 * $side_start}]
set side_length(west) $side_length(east)
set row_name(south) IO_SOUTH
set row_name(east) IO_EAST
set row_name(north) IO_NORTH
set row_name(west) IO_WEST
set ring_pads {}
foreach side {south east north west} {
  set pitch [expr {$side_length($side) / [llength $pad_order($side)]}]
  set slot 0
  foreach wrapper $pad_order($side) {
    set offset [expr {($slot + 0.5) * $pitch}]
    incr slot
    if {$wrapper eq "-"} {
      continue
    }
    if {![info exists pad_cell($wrapper)]} {
      error "no pad cell for $wrapper"
    }
    if {$side eq "north" || $side eq "west"} {
      set location [expr {round($side_start + $side_length($side) - $offset - 40.0)}]
    } else {
      set location [expr {round($side_start + $offset - 40.0)}]
    }
    place_pad -row $row_name($side) -location $location [$pad_cell($wrapper) getName]
    lappend ring_pads [$pad_cell($wrapper) getName]
    unset pad_cell($wrapper)
  }
}
if {[array size pad_cell] > 0} {
  error "pads without a slot: [array names pad_cell]"
}

# corners and fillers
place_corners sg13g2_Corner
foreach side {west east north south} {
  place_io_fill -row $row_name($side) sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}
global_connect
connect_by_abutment

# bond pads on the outer edge of every pad cell
place_bondpad -bond bondpad_70x70 -offset [list 5.0 [expr {-$bond_pad}]] $ring_pads
remove_io_rows
