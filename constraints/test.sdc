# clocks
create_clock -name core_clk -period 40.0 [get_ports core_clk]

# test controls
# Scan test puts every scanned domain on core_clk through the clock muxes and bypasses the reset synchronizers.
set_case_analysis 1 [get_ports test_mode]
# The functional clock pads are unused in scan test, and the tester holds them low.
set_case_analysis 0 [get_ports {adc_clk host_clk}]
# The tester holds jtag_trst_n and jtag_tck low, so the TAP stays in Test-Logic-Reset and neither it nor the boundary register is clocked.
set_case_analysis 0 [get_ports {jtag_tck jtag_trst_n}]
# EXTEST drives the pads from the boundary register, a board test at TCK speed that none of these modes runs, so its select is held off.
set_case_analysis 0 [get_pins -hierarchical {*u_jtag_tap.extest_reg*/Q}]

source [file join [file dirname [info script]] common.sdc]

# tester
set tester_inputs [get_ports {adc_data[*] adc_overrange host_rx_valid host_rx_data[*]}]
set tester_outputs [get_ports {dac_data[*] dac_select[*] dac_load host_tx_valid host_tx_data[*] slot_select[*]}]
# Inputs are held to 5 ns so that the boundary cells that observe them stay within the one-cycle crossing bound.
set_input_delay -clock core_clk -max 5.0 $tester_inputs
set_input_delay -clock core_clk -min 1.0 $tester_inputs
set_output_delay -clock core_clk -max 10.0 $tester_outputs
set_output_delay -clock core_clk -min 0.0 $tester_outputs
# TDO stays in high impedance with the TAP in reset, and keeps the budget of the functional modes.
set_output_delay -clock core_clk -max 8.0 [get_ports jtag_tdo]
set_output_delay -clock core_clk -min 0.0 [get_ports jtag_tdo]

# resets
# Scan test bypasses the reset synchronizers, so the tester applies reset_n as an input in a cycle of the test clock.
# reset_n changes 4 ns after the edge, later than the clock reaches the synchronizers that it still resets directly.
set_input_delay -clock core_clk -max 5.0 [get_ports reset_n]
set_input_delay -clock core_clk -min 4.0 [get_ports reset_n]

# forwarded test clock
# In scan test the dac_clk pad carries core_clk through the forwarding mux, as a clock for the tester.
create_generated_clock -name dac_clk -source [get_ports core_clk] -divide_by 1 [get_ports dac_clk]
