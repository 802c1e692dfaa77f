include = "signoff/fog_chip.limits.toml"
name = "fog_chip-eco"
design = "build/eco/design.json"

# a run of every check takes about an hour on this die
patience = 3

# release 1.3's layout, which make rebuilds from the frozen RTL and scripts, is the ECO's start; the design file,
# RTL, bench and netlist are the patched copies in build/eco
[vars]
start = "build/pnr/final.def"
layout = "build/eco/pnr/final.def"
synth = "build/eco/synth/fog_chip.v"
gds = "build/eco/pnr/final.gds"

[files]
synth = "$synth"
def = "$layout"
gds = "$gds"

# the views that the layout reads, pads included
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]
gds = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds", "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"]
netlist = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/cdl/sg13g2_stdcell.cdl", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/cdl/sg13g2_io.cdl"]

# the centres of the supply pads' bond pads, on TopMetal2, as make supply-sources reads them from the floorplan
[power.sources]
VDD = [["TopMetal2", 2915.00, 2351.00], ["TopMetal2", 1464.00, 2916.00], ["TopMetal2", 758.00, 105.00], ["TopMetal2", 2637.00, 105.00], ["TopMetal2", 105.00, 1511.00]]
VSS = [["TopMetal2", 2915.00, 1090.00], ["TopMetal2", 2380.00, 2916.00], ["TopMetal2", 1510.00, 105.00], ["TopMetal2", 105.00, 2638.00], ["TopMetal2", 105.00, 759.00]]

# access power of each SRAM above the sign-off macro group, the mean of the twelve from the workload's counted
# accesses on the final netlist (make sram-power, which fails when this figure is more than 2% from its count)
[power.macro_mw]
RM_IHPSG13_2P_512x32_c2_bm_bist = 0.644

# the extra rules take over an hour on this die and are left out, as at a release
[decks]
extra_rules = false

[[mode]]
name = "func"
sdc = ["constraints/fog_chip_func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/fog_chip_mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fog_chip_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/fog_chip_capture.sdc"]

# pad views of each corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# budgets that the specification leaves to the implementation
[[timing.port]]
name = "jtag_tms"
input_ns = [2.0, 10.0]

[[timing.port]]
name = "jtag_tdi"
input_ns = [2.0, 10.0]

[[timing.port]]
name = "jtag_tdo"
output_ns = [0.0, 8.0]

[[timing.port]]
name = "adc_*"
modes = ["shift", "capture"]
input_ns = [1.0, 5.0]

[[timing.port]]
name = "host_rx_*"
modes = ["shift", "capture"]
input_ns = [1.0, 5.0]

[[timing.port]]
name = "reset_n"
modes = ["shift", "capture"]
input_ns = [4.0, 5.0]

[[timing.port]]
name = "dac_data*"
modes = ["shift", "capture"]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "dac_select*"
modes = ["shift", "capture"]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "dac_load"
modes = ["shift", "capture"]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "host_tx_*"
modes = ["shift", "capture"]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "slot_select*"
modes = ["shift", "capture"]
output_ns = [0.0, 10.0]

# output pads against the board
[[timing.macro_pin]]
name = ["u_pad_dac_*.u_cell/pad", "u_pad_host_tx_*.u_cell/pad", "u_pad_slot_select_*.u_cell/pad", "u_pad_jtag_tdo.u_cell/pad"]
reason = "the 10 pF board load lies above the output pads' Liberty limit but inside their delay tables"

# scan
[[inserted]]
hold = { scan_enable = 0, test_mode = 0 }
stage = "layout"
reason = "scan flops, chains and lockup latches are added in layout; test_mode at 0 keeps the chain ends, which are joined to the DAC data muxes, off the pads"

# lockup latches
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock branch to another, open while the test clock is low"

# clock-domain crossings
# boundary-register capture cells come first, so that the raw reset into cell 15 is not taken as a reset crossing
[[crossing]]
scheme = "other"
from = ["adc_clk", "adc_data", "adc_overrange", "core_clk", "host_clk", "host_rx_data", "host_rx_valid", "reset_n", "u_core.u_clock_reset.dac_divider", "u_core.u_dac_interface.dac_data", "u_core.u_dac_interface.dac_load", "u_core.u_dac_interface.dac_select", "u_core.u_host_link.host_tx_data", "u_core.u_host_link.host_tx_valid", "u_core.u_slot_sequencer.slot_select"]
to = ["u_core.u_boundary_register.shift_reg"]
reason = "boundary-scan capture cells take a snapshot of each pin in Capture-DR, which the board test holds static under EXTEST and reads as asynchronous under SAMPLE/PRELOAD"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_accumulator.bist_active"]
reason = "BIST-active status into the TAP's status synchronizer, a level that changes once a run"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_adc_capture.u_fifo.write_gray", "u_core.u_adc_capture.u_fifo.read_gray", "u_core.u_host_link.u_command_fifo.write_gray", "u_core.u_host_link.u_command_fifo.read_gray", "u_core.u_host_link.u_transmit_fifo.write_gray", "u_core.u_host_link.u_transmit_fifo.read_gray"]
reason = "Gray-coded FIFO pointers, of which one bit changes at a time except where a reset moves a pointer to zero; the side that is not in reset then ignores the synchronized pointer once its peer alive bit falls, and in the transmit FIFO, whose alive bit falls up to two core cycles after the host pointer, a full flag from a mixed pointer can only push bytes that the flush then drops"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_adc_capture.u_fifo.storage", "u_core.u_host_link.u_command_fifo.storage", "u_core.u_host_link.u_transmit_fifo.storage"]
reason = "FIFO words have no reset and are written only at the write pointer, so a word that the synchronized write pointer has passed stays unchanged while the read side selects it; a flush moves only the pointers"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_clock_reset.g_domain[*].request_toggle"]
reason = "soft reset request from the SOFT_RESET commit, one toggle a request, widened to 16 cycles in its own domain; the capture unit pops no ADC word from that commit until the adc domain has returned the toggle at the end of its pulse and is out of reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_clock_reset.g_domain[0].g_served.pulse_served"]
reason = "request toggle returned by the adc domain when a soft reset pulse ends, a level that changes once a request; the capture unit compares it with its own toggle to end the pop stop"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_clock_reset.g_domain[1].domain_alive"]
to = ["u_core.u_host_link.u_transmit_fifo.u_read_reset_sync.stage1_reg"]
reason = "reset state of the host domain into the transmit FIFO's core side, a level that falls when a host reset asserts and rises one host_clk edge after it ends; two core_clk flops without reset, flushed by the core reset's release while reset_n holds the level at 0, so that tx_ready changes only at core_clk edges"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_clock_reset.g_domain[*].domain_alive"]
reason = "reset state of the adc and host domains for the STATUS register"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_jtag_tap.start_request_reg"]
reason = "BIST start toggle from the TAP, whose edges the core detects"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.g_mbist[*].u_mbist.done_reg", "u_core.g_mbist[*].u_mbist.fail_reg"]
reason = "sticky BIST status bits read through MBIST_STATUS"

[[crossing]]
scheme = "reset"
from = ["reset_n", "jtag_trst_n"]
modes = ["func", "mbist"]
reason = "chip and TAP resets, asserted at once and released by each domain's synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core.u_clock_reset.u_core_reset_sync.stage2_reg", "u_core.u_clock_reset.g_domain[*].u_reset_sync.stage2_reg", "u_core.u_clock_reset.g_domain[*].pulse_active"]
modes = ["func", "mbist"]
reason = "a domain reset reaches the far side of the ADC and command FIFOs through the peer reset synchronizer there, whose output falls at once and rises after two far-side edges; no transfer is made as it falls: the ADC FIFO is not popped from the soft reset commit, and the command FIFO is empty when a host reset asserts because that reset is requested by the last command in it and the next command is at least 48 host_clk cycles later. The transmit FIFO's core side takes no raw host reset: it sees the host domain's alive level through a synchronizer of its own"

[[crossing]]
scheme = "other"
from = ["reset_n"]
modes = ["shift", "capture"]
reason = "scan test bypasses the reset synchronizers, and the tester holds reset_n inactive while it clocks"

# The ECO reconnects the transmit FIFO's host reset synchronizer on release 1.3's layout. In scan capture the
# direct path from domain_alive missed hold by 0.092 ns (run so_eco1), so one delay cell takes the place of five
# fillers near it; every other cell and the top metals are as they were.
[frozen]
start = "$start"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
except = ["eco_alive_delay", "FILLER_34_2356", "FILLER_34_2358", "FILLER_34_2360", "FILLER_34_2362", "FILLER_34_2364"]
reason = "the delay cell before stage 1 of the transmit FIFO's host alive synchronizer stands on the sites of five fillers"

# one delay cell, and the four nets that run so_frozen4 measured, the first with the delay cell
[[goal]]
figure = "cells_added"
max = 1

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 4
