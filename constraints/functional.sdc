# clocks
create_clock -name core_clk -period 8.333 [get_ports core_clk]
create_clock -name adc_clk -period 20.0 [get_ports adc_clk]
create_clock -name host_clk -period 20.0 [get_ports host_clk]
create_clock -name jtag_tck -period 40.0 [get_ports jtag_tck]

# DAC clocks
# dac_clk_int is core_clk passed by a clock gate on every other cycle, a pulse of core_clk's high time every 16.667 ns.
set dac_gate_pin [get_pins -hierarchical *u_dac_clock_gate.u_gate_cell/GCLK]
create_generated_clock -name dac_clk_int -source [get_ports core_clk] -edges {1 2 5} $dac_gate_pin
# The forwarded clock comes from the divider register through its own mux, in phase with dac_clk_int at half duty.
set dac_forward_pin [get_pins -hierarchical *u_dac_forward_mux.u_mux_cell/X]
create_generated_clock -name dac_clk_out -source [get_ports core_clk] -divide_by 2 $dac_forward_pin
# The DAC captures on the forwarded clock at its pad, so the DAC outputs are timed against it there.
create_generated_clock -name dac_clk -source $dac_forward_pin -divide_by 1 [get_ports dac_clk]

# test controls
# Scan test is off in the functional modes, so the clock muxes pass the functional clocks.
set_case_analysis 0 [get_ports test_mode]
# scan shift is off outside scan test
set_case_analysis 0 [get_ports scan_enable]
# EXTEST drives the pads from the boundary register, a board test at TCK speed that none of these modes runs, so its select is held off.
set_case_analysis 0 [get_pins -hierarchical {*u_jtag_tap.extest_reg*/Q}]

source [file join [file dirname [info script]] common.sdc]

# test access port
# The tester drives TMS and TDI on the falling edge of TCK, half a cycle ahead of the rising edge that samples them.
set_input_delay -clock jtag_tck -clock_fall -max 10.0 [get_ports {jtag_tms jtag_tdi}]
set_input_delay -clock jtag_tck -clock_fall -min 2.0 [get_ports {jtag_tms jtag_tdi}]
# TDO gets 8 ns of tester setup, since TCK's pad and tree and the TDO pad at 10 pF take 12 of the half cycle after the falling edge.
set_output_delay -clock jtag_tck -max 8.0 [get_ports jtag_tdo]
set_output_delay -clock jtag_tck -min 0.0 [get_ports jtag_tdo]

# asynchronous resets
# reset_n and jtag_trst_n have no clock outside, and each domain releases its reset through its own synchronizer.
set_max_delay 8.333 -ignore_clock_latency -from [get_ports {reset_n jtag_trst_n}]
# no hold check on an asynchronous input
set_false_path -hold -from [get_ports {reset_n jtag_trst_n}]

# ADC interface
set adc_inputs [get_ports {adc_data[*] adc_overrange}]
set_input_delay -clock adc_clk -max 4.0 $adc_inputs
set_input_delay -clock adc_clk -min 1.0 $adc_inputs
set_input_delay -clock adc_clk -clock_fall -add_delay -max 4.0 $adc_inputs
set_input_delay -clock adc_clk -clock_fall -add_delay -min 1.0 $adc_inputs

# DAC interface
set dac_outputs [get_ports {dac_data[*] dac_select[*] dac_load}]
set_output_delay -clock dac_clk -max 7.5 $dac_outputs
set_output_delay -clock dac_clk -min 0.0 $dac_outputs

# host link
set host_inputs [get_ports {host_rx_valid host_rx_data[*]}]
set host_outputs [get_ports {host_tx_valid host_tx_data[*]}]
set_input_delay -clock host_clk -max 9.0 $host_inputs
set_input_delay -clock host_clk -min 2.0 $host_inputs
set_output_delay -clock host_clk -max 8.0 $host_outputs
set_output_delay -clock host_clk -min -2.0 $host_outputs

# optical switch
# The switch select changes once a slot and the switch settles over SETTLE samples, so the pads are bounded to one core cycle rather than timed to an edge.
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks core_clk] -to [get_ports {slot_select[*]}]
# no hold check at the switch
set_false_path -hold -from [get_clocks core_clk] -to [get_ports {slot_select[*]}]

# clock domain crossings
set core_clocks [get_clocks {core_clk dac_clk_int dac_clk_out}]
set other_clocks [get_clocks {adc_clk host_clk jtag_tck}]
# Signals from the ADC, host and TAP domains reach the core through synchronizers and Gray-coded FIFO pointers, bounded to one core cycle.
set_max_delay 8.333 -ignore_clock_latency -from $other_clocks -to $core_clocks
# no hold check between unrelated clocks
set_false_path -hold -from $other_clocks -to $core_clocks
# Signals from the core to the ADC, host and TAP domains cross the same way and keep the same bound.
set_max_delay 8.333 -ignore_clock_latency -from $core_clocks -to $other_clocks
# no hold check between unrelated clocks
set_false_path -hold -from $core_clocks -to $other_clocks

