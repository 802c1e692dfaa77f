run,commit,stage,wns_ns,tns_ns,hold_wns_ns,overflow,drc,area_um2,notes
cts_1a,b08ffe4,cts,0.10,0.00,0.05,,,2716368,committed tree; core_clk skew 1.15 ns; SRAM lead 0.51 ns; reset recovery -0.22 ns at placement
cts_1b,b08ffe4,cts,0.50,0.00,0.10,,,2725798,planned trunk and reset tree; SRAM lead 0.78/0.77/0.76 ns; hold cells in channels 1/0/2
route_1,b08ffe4,route,-1.14,-4.91,0.11,0,0,2731759,misses on adc_data scan inputs and jtag_tdo only; trunk PASS
route_2,543ee8c,route,-0.96,-3.61,0.11,0,0,2828335,core 2116.80 um at 63.1%; trunk FAIL on 4 tapers remade by the router
route_3,543ee8c,route,-1.15,-4.68,0.11,0,0,2828904,core 2237.76 um at 56.5%; trunk PASS; hold cells in channels 7/54/34
route_4,39754cc,route,-1.67,-5.13,0.11,0,0,2845356,newest RTL and placement regions; core 2237.76 um at 56.8%; trunk PASS with 7 nets; hold cells in channels 80/125/1
route_5,8f5623b,route,0.01,0.00,0.11,0,0,2843976,JTAG budgets from mean TCK arrival; constraints reread after the tree; scan data pins untimed from adc pads in func; utilization 57.4%
route_6,97d533d,route,-0.00,-0.00,0.11,0,0,,chains start at ADC capture registers near their pads; scan-in paths no longer cross into core_clk
route_7,162023e,route,0.04,0.00,0.11,0,0,,test clock muxes beside their pads; sign-off so_full2: setup 0.097 ns all modes; scan hold -0.29 ns; adc_clk port skew 1.14 ns
eco_1,b9158b4,eco,0.02,0.00,0.11,0,0,2848248,inverters beside clock pads; ECO of 31 scan-hold delay cells and design repair; sign-off so_t3 (scan modes with the TAP held in reset): setup 0.396 ns and hold 0.049 ns over all modes; port skew 0.560 ns
so_full3,70dda73,signoff,0.396,0.00,0.051,0,0,2848247,whole sign-off with --record: open only on the TDO pad load and the bond-pad routing fault; drc clean with the new fill; coverage 98.9/95.4%; mutants 26/30 and 16/20
so_full4,27e5347,signoff,0.396,0.00,0.051,0,0,2848247,whole run without the stale rows: drc and record pass; mutants 25 of 30 because one equivalence proof did not finish with another sign-off run on the machine; open on the TDO pad load and the bond-pad routing fault
route_8,6f4f5d7,finish,0.02,0.00,0.11,0,0,2846208,core 597 rows x 4695 sites at 55.97% routed (55.23% placed); die 3014 x 3021 um (9.105 mm2); test clock muxes on a buffer beside them; trunk PASS with 7 nets and no taper kept; sign-off slack setup 0.668 hold 0.050 ns; IR 0.337%
so_closure1,575090a,signoff,0.668,0.00,0.050,0,0,2846208,whole make signoff from a clean clone: OPEN on the bond-pad routing row and the TDO pad load only; mutants 28/30 and 17/20; IR 0.337%; every project script passes; lock not compared (clone outside the project's parent)
so_rel1,12cbc67,signoff,0.668,0.00,0.050,0,0,2846208,release run: whole make signoff from a clean clone beside the project; OPEN on the bond-pad routing row and the TDO pad load only; lock compared and passed; every project script passes; hand-off built
eq_multiplier_1,1f357a4,equivalence,,,,,,,make prove-multiplier: loop_multiplier alone against its own synthesis at 8.333 ns (3146 cells; 164 registers paired): equivalent with exit 0 in 1 s; proves the 70 partial-product points that the so_rel1 RTL comparison left to random cycles; the so_rel1 final netlist against the RTL with free registers: equivalent with exit 0 in 20 s
so_base,12cbc67,signoff,,,,,,2846208,signoff run --only power and ir on so_rel1's layout with power.macro_mw 0.644 (SRAM accesses counted): workload 84.41 mW; core rails 72.95 mW (the baseline); IR 0.365% VDD; EM worst 0.583
int_1,8ee3eb4,finish,0.40,0.00,0.11,0,,2882523,gated RTL on release 1.0's outline; 24 unit and 545 bank gates; gated registers 2.6 to 4.8 ns against 3.35 at the taps; 6507 hold cells; 56.68% routed; so_p1: setup 0.771 hold 0.051 ns; core-rail power 43.70 mW (40.1% under so_base)
int_2,0b6eb6f,finish,,,,0,,2874386,unit and bank gates on feeds of their own; gate outputs delayed to the latest of their feed (within 0.11 ns); no bank gate behind a unit gate (150); 3791 hold cells; 55.05% placed 56.52% routed; so_p2: setup 0.248 hold 0.066 ns; core-rail power 45.01 mW (38.3% under)
route_9,0b6eb6f,finish,0.09,0.00,0.11,0,,2885842,outline 599 x 4723 from int_2 (not committed); 3934 hold cells of which 1366 on scan data pins; 54.58% placed 56.22% routed: over the band
int_3,c178ff2,finish,0.37,0.00,0.09,0,0,2855043,scan chains grouped by clock net within a column on the 599 x 4723 outline; 2349 hold cells; 32 lockup latches; 54.50% placed 55.62% routed; trunk PASS; the final outline 597 x 4707 is derived from it
route_10,c178ff2,finish,0.01,0.00,0.11,0,0,2861865,core 597 x 4707 from int_3; die 3020 x 3021 um (9.123 mm2); 54.83% placed 56.13% routed; 1942 hold buffers inserted by the repairs; 31 lockup latches; trunk PASS; final DEF sha256 a92ef3e6...
so_pre1,c178ff2,signoff,0.492,0.00,0.066,0,0,2861865,whole make signoff from a clean clone beside the project: SIGNOFF OPEN with 27 passed on the TDO pad load and the bond-pad routing row only; layout identical to route_10; project scripts bist-power and sram-power stopped on an internal error of the simulator's compiler with tracing on the gated netlist (fixed in 0a36956) and power-report with its dependents failed behind them; every other script passed
so_rel2,0a36956,signoff,0.492,0.00,0.066,0,0,2861865,release 1.1 run: whole make signoff SIGNOFF_ARGS=--record from a clean clone beside the project with an empty build folder; SIGNOFF OPEN with 27 passed on the TDO pad load and the bond-pad routing row only; lock compared and passed; layout identical to route_10 (final DEF sha256 a92ef3e6...); every project script passes; workload 55.84 mW and 44.39 mW on the core rails (39.2% under so_base); shift 93.22 mW; BIST 67.06 mW; IR 0.244%; EM worst 0.786; hand-off built; record runs/signoff_4.rst
drc_full_1,d943417,drc,,,,,,2861865,main and extra DRC rules on so_rel2's GDS (make drc-full commands by hand); main rules 904 Pad.fR markers as in so_rel2 and not counted; density and 90 of 272 extra rules 0 markers; extra front end and LU.c not ended at 3 h 23 min and stopped for the release run; no verdict; GFil.j on every fill device (0.1 um end cap) fixed in the fill script; record runs/drc_full_1.rst
int_4,156bfc5,signoff-partial,0.413,0.00,0.049,0,0,,reset logic by region and planned reset_n and jtag_trst_n routes on release 1.1's RTL; signoff --only slack clocks electrical crossings: slack clocks crossings pass and electrical open on the TDO pad; host synchronizer 484 um and JTAG 783 um from their units; 561 gate delay buffers from slot sequencer gates spread over 1.4 mm; routed 56.20% at the band's edge; record runs/reset_1.rst
int_5,0e913b6,finish,0.05,0.00,0.11,0,0,,flow's own final figures with the D2 RTL change; domain reset logic moved onto its units' centres (18 to 33 um); spread gates left out of their feeds' aim (487 to 142 gate delay buffers); 412 hold cells at the tree; routed 56.01%; check-floorplan placed and routed pass; final DEF identical to so_rel3
so_rel3,0e913b6,signoff,0.429,0.00,0.055,0,0,1048050,release 1.2 run: whole make signoff SIGNOFF_ARGS=--record from a clean clone beside the project with an empty build folder and HOME alone on the machine; SIGNOFF OPEN with 27 passed on the TDO pad load and the bond-pad routing row only; lock compared; final DEF identical to int_5 (sha256 19cdd496...); every project script passes; workload 55.22 mW and 43.76 mW on the core rails; shift 93.06 mW; BIST 66.34 mW; IR 0.245%; EM worst 0.688; adc_clk port skew 0.524 ns; mutants 28/30 and 18/20; hand-off built; record runs/signoff_5.rst
so_mut2,95d7594,signoff-partial,,,,,,,signoff --only bench coverage mutants on the registers test for mutant 32's fault in the axis 1 and 2 terms; bench 18 of 18 items in 109 s; lines 98.81% branches 95.21%; mutants 28/30 and 18/20 as in so_rel3; survivors 14 32 96 101 with reasons in the verification document
so_route2,0e913b6,signoff-partial,,,,,,,signoff --only routing on release 1.2's build: top_layer still counts the 52 bond pads as signal nets above Metal5 (open on its 'tool:' row); the other 5 items pass
so_adc,71e1a0b,signoff-partial,0.565,0.00,0.056,0,,,release 1.2's database from the tree stage with six delay buffers ahead of the ADC rising-edge mux; signoff --only parasitics slack clocks electrical: adc_clk port skew 0.023/0.017/0.020 ns slow/typ/fast (so_rel3 0.524/0.328/0.218); electrical open on the TDO pad only; not a release; record runs/adc_skew_1.rst
drc_full_2,0e913b6,drc,,,,,,,make drc-full on so_rel3's GDS: density wells front-end main rules LU.a LU.d LU.d1 and 88 extra metal rules ended with 0 markers; back end stopped in its grid rules (whole in so_rel3); extra front end and LU.c not ended at 1 h 55 min and stopped; record runs/drc_full_2.rst
drc_tiles_1,0e913b6,drc,,,,,,,make drc-tiles commands (tests/drc_tiles.py of a4c04ce) on so_rel3's GDS: 272 extra rules on 49 tiles with a 100 um halo; PASS with 0 markers outside kit cells; Pad.kR 10368 and Pad.d1R 114 noted inside the bond pads and I/O cells; restarted once at 14 jobs keeping 12 tiles and two core tiles rerun after the 1 h time-out; record runs/drc_full_2.rst
so_rel4,1121955,signoff,0.678,0.00,0.091,0,0,1052880,release 1.3 run: whole make signoff SIGNOFF_ARGS=--record from a clean clone beside the project with an empty build folder and HOME; sign-off run alone and project scripts beside single-thread bench runs; SIGNOFF OPEN on the two pending rows; adc_clk port skew 0.026 ns; workload 56.20 mW; mutants 29 of 30 and 18 of 20; 67 min; record runs/signoff_6.rst
so_mut3,a66e34d,signoff-partial,,,,,,,signoff --only lock design bench coverage mutants with the registers check for mutant 33: mutants 30 of 30 and 18 of 20 (survivors 96 and 101 of the control draw); lines 98.81% branches 95.22%; bench 51 s
drc_tiles_2,1121955,drc,,,,,,,make drc-tiles DRC_TILES_JOBS=12 on so_rel4's GDS (sha256 8ca82c71...): 272 extra rules on 49 tiles with a 100 um halo; PASS with 0 markers outside kit cells; Pad.kR 10368 and Pad.d1R 114 noted inside the bond pads and I/O cells; 54 min beside drc_full_3; record runs/signoff_6.rst
so_mut4,9545afd,signoff-partial,,,,,,,signoff --only lock design bench coverage mutants with the model's handling of the last word popped before an adc soft reset commit and the bench's cycle numbering at the simulated core_clk period: mutants 30 of 30 and 18 of 20 (96 and 101); lines 98.81% branches 95.22%; bench 64 s
so_gs4,9545afd,signoff-partial,,,,,,,signoff --only gatesim on release 1.3's final netlist (so_rel4's build) with the testbench of 9545afd: 24 of 24 items pass; 8 min
drc_full_3,1121955,drc,,,,,,,make drc-full on so_rel4's GDS beside drc_tiles_2: extra LU and metal parts density wells front end and the whole back end ended by 03:40 with 0 markers but 904 Pad.fR inside the bond pads; extra front end and LU.c not ended after 3 h 0 min and stopped; record runs/signoff_6.rst
so_elec1,b135825,signoff-partial,,,,,,,signoff --only electrical on release 1.3's layout rebuilt by make with the TDO row narrowed to fog_chip:electrical:capacitance/*: OPEN on the 12 capacitance items and 25 of 37 items passed so slew and fanout are judged
so_eco1,58aceb5,signoff-partial,0.678,0.000,-0.092,,,,ECO metal-only form (stage 1 D straight from domain_alive): frozen nets_rerouted 3 and no cell changed; structure equiv rtl crossings (19) clocks pass; hold misses on 1 endpoint in shift and capture (-0.041 slow -0.073 typ -0.092 fast) from domain_alive to the synchronizer; record runs/eco_2.rst
so_ecomut1,a8b5d50,signoff-partial,,,,,,,ECO configuration --only lock design bench coverage mutants on the patched copies: bench 18 of 18 in 63 s; lines 98.81% branches 95.22%; mutants 29 of 30 and 18 of 20 (32 96 101)
so_frozen4,4de1a0b,signoff-partial,,,,,,,ECO with one delay cell on five fillers' sites: frozen passes with the cell and fillers excepted; cells_added 1 removed 0 moved 0 resized 0 nets_rerouted 4
so_eco3,4de1a0b,signoff,0.678,0.000,0.091,0,0,1052896,whole ECO configuration on the dev build: 28 passed; open routing and electrical (pending); record error (no row before --record); gatesim 24 of 24; mutants 29 of 30 and 18 of 20; lvs and main drc pass; 36 min on a shared machine; record runs/eco_2.rst
drc_tiles_3,0f21b71,drc,,,,,0,,make drc-tiles (through make eco-check) on the ECO's GDS of the dev build (sha256 62857979...): all 272 extra rules on 49 tiles at 6 jobs PASS with no marker outside the kit's cells; Pad.kR 10368 and Pad.d1R 114 noted inside them; 1 h 41 min on a shared machine
so_rel5,0f21b71,signoff,0.678,0.000,0.091,0,0,1052896,release 1.4: make signoff SIGNOFF_ARGS=--record on a clean clone beside the project with an empty build folder and HOME; release 1.3's layout rebuilt (DEF 802a06c5...) and the ECO applied; SIGNOFF OPEN fog_chip-eco 28 passed (routing and electrical on their pending rows); cells added 1 nets rerouted 4; every project script passes; GDS 62857979... as in the dev build; 77 min; record runs/signoff_7.rst
rx_host1,ea5dded,simulation,,,,,,,make eco-reset-x NETLIST=<dev build>/eco/pnr/final.v (sha256 79d9d0fc... as so_rel5): four-state check with one host soft reset written while rate packets flow; one packet cut after 3 symbols then the ID read and 4 whole rate packets; 107 rate packets and 12387 output samples all known; BENCH PASS in 15 s; release 1.3 netlist gives the same; fails on a netlist whose host reset pulse never ends and on a bench that allows no cut
drc_full_4,304ae8f,drc,,,,,0,,make drc-full CONFIG=signoff/fog_chip_eco.toml with the ECO files on release 1.4 GDS (sha256 62857979... as so_rel5) in the dev build on signoff 1.6d: whole deck with the extra rules (863 rules) PASS in 15673 s; LU.c part 12869 s and extra front end part 15327 s ended for the first time with 0 markers; 904 Pad.fR noted inside the bond pads; pending row drc-full removed; record runs/signoff_7.rst
trial_1,ec19daf,signoff-partial,,,,0,,,make signoff on a clone outside the project folder (lock not compared) of the first commit with release 1.4's transmit FIFO change in rtl/; core_clk +0.79/+0.11 ns at global route; 131 delay cells for scan capture hold (2 at the transmit FIFO synchronizer); bench coverage crossings equiv antenna grid placement parasitics corners slack 84 of 84 pass and electrical open; stopped in gatesim and mutants; record runs/signoff_8.rst
sim_repairs1,ec19daf,simulation,,,,,,,runs slot_lowered bias_restart restart_after_readout adc_soft_reset_twice each fail on the RTL of ec19daf and pass on 4117a2e; the new bias check of the scoreboard fails 11 of the 12 sign-off runs and tx_host_reset on ec19daf; make sim 12 of 12 and make sim-cases 5 of 5 on 4117a2e; record runs/signoff_8.rst
so_mut5,4117a2e,signoff-partial,,,,,,,signoff run --only lock design bench coverage mutants on the repaired RTL: all pass; coverage 98.71 and 95.13; mutants 30 of 30 and 18 of 20 (96 and 101 survive); bench 59 s
so_rel6,ddbcffe,signoff,0.649,0.000,0.055,0,0,1052513,release 1.5: make signoff SIGNOFF_ARGS=--record on a clean clone beside the project with an empty build folder and HOME; layout from the repaired RTL; SIGNOFF OPEN fog_chip 27 passed (routing and electrical on their pending rows); power 54.82 mW; IR 0.234%; EM 0.589; every project script passes; DEF faf88144... GDS fed043e0...; 86 min; record runs/signoff_8.rst
drc_tiles_4,ddbcffe,drc,,,,,0,,make drc-tiles on so_rel6's GDS (sha256 fed043e0...) in its clone: all 272 extra rules on 49 tiles at 8 jobs PASS with no marker outside the kit's cells; Pad.kR 10368 and Pad.d1R 114 noted inside them; 1 h 29 min beside a CI run
so_rel7,3c58208,signoff,0.649,0.000,0.055,0,0,1052513,repeat of release 1.5's run on the commit with the clocking document's soft reset change: make signoff SIGNOFF_ARGS=--record on a clean clone beside the project with an empty build folder and HOME on a fresh machine; DEF faf88144... and GDS fed043e0... equal to so_rel6's and runs/signoff.csv unchanged by --record; SIGNOFF OPEN fog_chip 27 passed (routing 'tool:' row tried again and electrical on their pending rows); every project script passes; bench 68 s; 75 min; record runs/signoff_8.rst
so_mut6,c3a74a4,signoff-partial,,,,,,,signoff run --only lock design bench coverage mutants (make ci-front) on the bench whose displacement bound is the loop document's 27 cycles and whose segment tables zero tag phases x to x + 22: all pass; coverage 98.71 and 95.13 as so_rel6; mutants 30 of 30 and 18 of 20 (96 and 101 survive); edge displacement 25 cycles; bench 117 s beside a release run
so_mut7,d79de2e,signoff-partial,,,,,,,signoff run --only lock design bench coverage mutants (make ci-front) on the model whose merged word requests take the union of their bias flags: all pass; coverage 98.71 and 95.13; mutants 30 of 30 and 18 of 20 (96 and 101 survive); edge displacement 25 cycles; bench 124 s beside a release run
so_rel8,e884a5a,signoff,0.649,0.000,0.055,0,0,1052513,release 1.5's run on the commit that adds the memory BIST drain bench to the project scripts: make signoff SIGNOFF_ARGS=--record on a clean clone beside the project with an empty build folder and HOME; DEF faf88144... and GDS fed043e0... equal to so_rel6's and runs/signoff.csv unchanged by --record; SIGNOFF OPEN fog_chip 27 passed (routing 'tool:' row and electrical on their pending rows); every project script passes, bist-drain and bist-drain-bad included; bench 72 s beside other runs; 74 min; record runs/signoff_8.rst
so_mut8,6ac29f8,signoff-partial,,,,,,,signoff run --only lock design bench coverage mutants (make ci-front) with run geometry carrying the three restarts of restart_after_readout: all pass; coverage 98.94 and 95.39 (rtl/accumulator.sv:420 and rtl/demodulator.sv:437 now reached); mutants 30 of 30 and 18 of 20 (96 and 101 survive); bench 74 s beside a DRC run and a sign-off run
so_rel9,4ac2c09,signoff,0.649,0.000,0.055,0,0,1052513,make signoff SIGNOFF_ARGS=--record on a clean clone; make stopped at 35 min in the sign-off command's DRC and LVS because the bench changed again; the command ran to its end: SIGNOFF OPEN fog_chip 27 passed (routing and electrical on their pending rows); gatesim 24 of 24 on the bench with the 27-cycle displacement bound; same DEF and GDS; project scripts and hand-off not run; record runs/signoff_8.rst
so_rel10,a6b9070,signoff,0.649,0.000,0.055,0,0,1052513,release 1.5's layout with the later bench (displacement bound 27 cycles; model bias union; geometry with the restarts of restart_after_readout) and project scripts: make signoff SIGNOFF_ARGS=--record on a clean clone beside the project with an empty build folder and HOME; DEF faf88144... and GDS fed043e0... equal to so_rel6's; runs/signoff.csv unchanged by --record; SIGNOFF OPEN fog_chip 27 passed (routing 'tool:' row and electrical on their pending rows); coverage 98.94 and 95.39; mutants 30 of 30 and 18 of 20; gatesim 24 of 24; every project script passes; bench 72 s beside other runs; 71 min; record runs/signoff_8.rst
drc_full_5,e884a5a,drc,,,,,0,,make drc-full in so_rel8's clone on release 1.5's GDS (sha256 fed043e0...) on signoff 1.6d: whole deck with the extra rules PASS in 12297 s; 904 Pad.fR noted inside the bond pads; beside two release runs and two CI runs; record runs/signoff_8.rst
