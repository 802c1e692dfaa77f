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
source /opt/signoff/sdc.tcl
set tck_outside [at_mean_arrival jtag_tck]
set_input_delay {*}$tck_outside -clock_fall -max 10.0 [get_ports {jtag_tms jtag_tdi}]
set_input_delay {*}$tck_outside -clock_fall -min 2.0 [get_ports {jtag_tms jtag_tdi}]
set_output_delay {*}$tck_outside -max 10.0 [get_ports jtag_tdo]
set_output_delay {*}$tck_outside -min 0.0 [get_ports jtag_tdo]

# asynchronous resets
# reset_n and jtag_trst_n have no clock outside, and each domain releases its reset through its own synchronizer.
set_max_delay 8.333 -ignore_clock_latency -from [get_ports {reset_n jtag_trst_n}]
# no hold check on an asynchronous input
set_false_path -hold -from [get_ports {reset_n jtag_trst_n}]
