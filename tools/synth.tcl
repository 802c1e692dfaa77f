lassign $argv out_dir sdc_file
set rtl_files [lrange $argv 2 end]

set_thread_count 4

# libraries, macros last
read_liberty $env(STDCELL_LIB)
read_liberty $env(IO_LIB)
read_liberty $env(SRAM_LIB)
read_lef -tech $env(TECH_LEF)

# pads only where the RTL places them
set_dont_use {sg13g2_IOPad*}

# registers keep their names and polarity for the equivalence checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# fine clock gates for register banks of eight bits or more that share a load enable, none behind a gate of
# the RTL, whose registers would then sit a whole tree deeper than the rest
set_clock_gating -cells sg13g2_slgcp_1 -min_bits 8 -not_behind_gates

# design
read_rtl -top fog_chip {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

# Synthesis gates no enable at all while a clear comes from an input without a delay or under an exception,
# and every clear passes the reset muxes from reset_n, jtag_trst_n and test_mode. Here alone these inputs are
# timed to core_clk and the reset inputs lose their one-cycle bound, which layout and sign-off keep.
set_input_delay 0.0 -clock core_clk [get_ports {reset_n jtag_trst_n test_mode scan_enable}]
unset_path_exceptions -from [get_ports {reset_n jtag_trst_n}]
unset_path_exceptions -hold -from [get_ports {reset_n jtag_trst_n}]

# kit cells placed by hand in the wrappers and pads stay as written, also the scan_enable pad that only the scan chains read
set placed_cells [get_cells -hierarchical -filter {ref_name =~ sg13g2_*} *]
puts "dont_touch on [llength $placed_cells] kit cells"
set_dont_touch $placed_cells

synthesize -stages $out_dir/stages
report_results > $out_dir/results.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_estimate > $out_dir/estimate.txt
write_netlist $out_dir/fresh.v

