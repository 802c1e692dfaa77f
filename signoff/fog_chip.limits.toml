kind = "block"
kit = "ihp-sg13g2"
cells = 62000  # twice the planned 31,000

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
[[corner]]
name = "typ_1p20V_25C"
role = "typical"
[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[limits]
ir_drop_pct = 1.1  # 2% at 1.25 times peak power, scaled to the workload at which the check runs: 2 / (1.25 x 110.7 / 77.0), scan shift with every scan flop toggling against the workload, whole-chip figures

[timing]
max_delay_ns = 8.333

[[timing.clock]]
name = "core_clk"
modes = ["func", "mbist"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "core_clk"
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "dac_*"
modes = ["func", "mbist"]
period_ns = 16.667
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "adc_clk"
modes = ["func", "mbist"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "host_clk"
modes = ["func", "mbist"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.25]

[[timing.port]]
name = "adc_data*"
modes = ["func", "mbist"]
input_ns = [1.0, 4.0]
both_edges = true

[[timing.port]]
name = "adc_overrange"
modes = ["func", "mbist"]
input_ns = [1.0, 4.0]
both_edges = true

[[timing.port]]
name = "dac_data*"
modes = ["func", "mbist"]
output_ns = [0.0, 7.5]

[[timing.port]]
name = "dac_select*"
modes = ["func", "mbist"]
output_ns = [0.0, 7.5]

[[timing.port]]
name = "dac_load"
modes = ["func", "mbist"]
output_ns = [0.0, 7.5]

[[timing.port]]
name = "host_rx_*"
modes = ["func", "mbist"]
input_ns = [2.0, 9.0]

[[timing.port]]
name = "host_tx_*"
modes = ["func", "mbist"]
output_ns = [-2.0, 8.0]  # 12 ns clock-to-out, 2 ns hold

# board
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10000

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

[[goal]]
figure = "bench_sample_rate_msps"
min = 100.0

[[goal]]
figure = "bench_samples_lost"
max = 0

[[goal]]
figure = "bench_loop_latency_cycles"
max = 24

# the outline fixed at RTL freeze: a square core at 56% utilization (about 2255 um) inside the pad ring's 393.12 um margin
[[goal]]
figure = "die_area_um2"
max = 9260000
