# margins
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# board
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# test access port
# The tester drives TMS and TDI on the falling edge of TCK, half a cycle ahead of the rising edge that samples them.
set_input_delay -clock jtag_tck -clock_fall -max 10.0 [get_ports {jtag_tms jtag_tdi}]
set_input_delay -clock jtag_tck -clock_fall -min 2.0 [get_ports {jtag_tms jtag_tdi}]
# TDO gets 8 ns of tester setup, since TCK's pad and tree and the TDO pad at 10 pF take 12 of the half cycle after the falling edge.
set_output_delay -clock jtag_tck -max 8.0 [get_ports jtag_tdo]
set_output_delay -clock jtag_tck -min 0.0 [get_ports jtag_tdo]
