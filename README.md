# RamonaSpool-FOG

RamonaSpool-FOG is the digital processor of a three-axis closed-loop fiber-optic gyroscope, taken from RTL to a filled GDS in IHP SG13G2 at 120 MHz. One 12-bit ADC at 100 MSPS observes three fiber coils in turn through an optical switch. The chip sums the samples into per-axis records of one modulation period in twelve 512x32 two-port SRAMs, demodulates each finished record into rate, 2π-reset, modulation-depth and intensity errors, runs each axis's rate loop, serrodyne ramp and DAC gain loop on a time-shared multiplier, drives the three phase modulators over one DAC bus, and sends decimated rates over a two-bit host link that also carries the configuration. Memory BIST, an IEEE 1149.1 TAP and eight scan chains are part of the design. Registers that load in few cycles take their clock through 174 clock gates, 24 of them in the RTL. The chip is one flat level, `fog_chip`, in a 72-pad ring. Release 1.5 is a new layout from the RTL, which now holds release 1.4's transmit FIFO change and four repairs: a slot that ran on after a lowered `SLOT_PERIODS`, the bias polarity after a `GEOMETRY` restart, a record dropped after its readout that was counted nowhere, and a second adc soft reset that could end the pop stop early.

![Final layout of fog_chip, units coloured by placement region](doc/layout.png)

`doc/layout.png` is written by `make layout-image` (`flow/image.tcl`) from the final layout of the release run so_rel6 (commit ddbcffe, release 1.5), with the supply grid and signal wires left out. The twelve SRAMs (light green) stand in three bands, one per axis, with the accumulator's bank pairs (cyan) in the channel of each band and the BIST controllers (red) at the clock spine, which runs north to south between the banks (thin yellow line). The ADC capture and slot sequencer (blue) sit beside the ADC pads on the west side, the accumulator control and demodulator (green) and the loop, DAC and output units (magenta) in the east column beside the DAC pads, and the host link, configuration and TAP (purple) along the south side. The reset logic of each clock domain stands beside the unit that it resets, too small to show at this scale. The core ring and the pad ring surround the core.

## Targets and results

Figures come from the release run so_rel6: `make signoff SIGNOFF_ARGS=--record` on a clean clone of commit ddbcffe beside the project, with an empty build folder and an empty `HOME`, which built the layout from the RTL, wrote the GDS with seal ring and fill, ran `signoff run signoff/fog_chip.toml` (signoff 1.6d), every project script and the hand-off. Its record is `runs/signoff_8.rst`, and its figures are in `runs/signoff.csv` (rows `fog_chip`) and `runs/runs.csv`. Release 1.4's figures (so_rel5) and earlier ones stand beside them.

| target | specification | measured | state |
|---|---|---|---|
| clock | 120 MHz (8.333 ns) at slow, 1.08 V, 125 C | setup slack +0.649 ns over all four modes and three corners (release 1.4: +0.678; release 1.2: +0.429) | met |
| hold, recovery and removal, every mode | 0 violations | hold slack +0.055 ns over all modes and corners, in scan capture at the fast corner (release 1.4: +0.091; release 1.2: +0.055) | met |
| port skew | within the specification's limits | adc_clk 0.046 ns (limit 0.6), host_clk 0.021 ns (0.6), dac_clk 0.015 ns (0.5), jtag_tck 0.135 ns (1.2), core_clk in scan 0.795 ns (1.2; release 1.4: 0.660) | met |
| sample rate | 100 MSPS, no sample lost | 100 MSPS, 0 lost (bench run test=workload) | met |
| loop latency | at most 24 core cycles | 13 cycles (test=workload); worst DAC word 25 cycles after its sample under coincident requests, against the loop document's bound of 27 | met |
| size | about 31,000 cells planned, at most twice | 44,502 cells after synthesis, with one loop multiplier (release 1.3: 44,682) | met (limit 62,000) |
| utilization | square core at 56% | 56.10% routed, 54.82% placed; core 597 rows by 4707 sites (2259.36 x 2256.66 um); die 3020 x 3021 um (9.123 mm2, goal at most 9.26 mm2) | met |
| workload power, release 1.1 | core rails at least 25% under release 1.0 | 43.67 mW on the core rails against 72.95 mW, 40.1% less; 54.82 mW in all against 84.41 mW (`make check-power-saving`; release 1.4: 56.20 mW) | met |
| IR drop | 2% at 1.25 times peak | 0.234% (VDD) at the workload's power against the locked 1.1%; 0.373% at 1.25 times the core-rail peak (memory BIST, 55.73 mW) | met |
| electromigration | 70% of half the LEF figure at 1.25 times peak | worst 0.589 of the limit, on Metal1, at 1.25 times the core-rail peak (`make check-em`; release 1.4: 0.767) | met |
| clock trunk | twice minimum width through two buffer levels | every segment of the 7 trunk nets at 0.4 um (`make check-trunk`) | met |
| DRC, LVS | clean | main rules and density clean with seal ring and fill, LVS clean (so_rel6); all 272 extra rules in tiles on the same GDS (sha256 fed043e0...) gave no marker outside the kit's bond pads and I/O cells (drc_tiles_4); the whole deck with the extra rules through the sign-off command passed on the same GDS (drc_full_5, 3 h 25 min) | met |
| electrical | slew, capacitance, fanout within limits | slew and fanout met; capacitance only at the TDO pad: 10 pF board load plus its own 0.25 pF pin, against 10 pF tables | open |
| coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | 98.7% lines, 95.1% branches (so_rel10, with the later bench: 98.9% and 95.4%); 30 of 30 and 18 of 20, survivors 96 (reached only in the last drain cycle of a BIST run, no port shows it) and 101 (unreachable) (release 1.4: 29 and 18) | met |
| memory BIST on the final netlist | passes on all twelve SRAMs | gatesim item `final/test=mbist` passes from three random start states and from all ones | met |

Workload power at the typical corner by group, release 1.0's layout (so_base) against release 1.1's (so_rel2), in mW:

| group | release 1.0 | release 1.1 | change |
|---|---|---|---|
| registers | 43.58 | 20.94 | -52.0% |
| clock tree | 18.88 | 13.20 | -30.1% |
| SRAMs (accesses counted) | 8.66 | 8.66 | 0.0% |
| logic | 1.83 | 1.58 | -13.3% |
| pads (I/O rails) | 11.46 | 11.45 | -0.1% |
| total | 84.41 | 55.84 | -33.9% |
| core rails | 72.95 | 44.39 | -39.2% |

Release 1.2 (so_rel3) draws 55.22 mW, releases 1.3 and 1.4 (so_rel4, so_rel5) 56.20 mW, and release 1.5 (so_rel6) 54.82 mW, 43.67 mW of it on the core rails; its record gives the groups. The power document gives release 1.1's table by unit, the scan shift and memory BIST power and the peak on the core rails.

## Status

The design is **not signed off**. The figures below come from the release run so_rel6 on commit ddbcffe unless another run is named. Commit a6b9070 keeps release 1.5's RTL, constraints and flow and changes the bench, the project's own runs and scripts, and the documents; its release run so_rel10 rebuilt the same DEF and GDS with the same timing, power and verdict, and the bench, coverage and mutant figures of that bench (section "Release 1.5"). `.ci/run` passed on commit 67f7fc3, after which only the README, run records and one document changed, from a clean clone with an empty `HOME` (14 steps, 10 min), and earlier on a6b9070 (10 min), e884a5a (10 min) and 84c75db (9 min). The release run was also repeated on commits 3c58208 (so_rel7) and e884a5a (so_rel8), with the same DEF, GDS, figures and verdict. The release run ended SIGNOFF OPEN: every check of the command passed or had nothing to judge, the lock included, except the two open items below, which stand in `signoff/pending`, and every project script passed with its failing cases, and the hand-off was built.

Closed: design, bench (12 runs), coverage, mutants, gate-level simulation with the memory BIST on the final netlist, size, structure, equivalence, RTL, crossings (19), placement, antennas, power grid, parasitics, corners, exceptions, constraints, SDC, slack and clocks in every mode, macros, power and IR drop, DRC (main rules and density) with the seal ring and fill, LVS and goals. The kit's 272 extra rules ran in 49 tiles on so_rel6's GDS (sha256 fed043e0..., run drc_tiles_4, `make drc-tiles`, 1 h 29 min): PASS, no marker outside the kit's bond pads and I/O cells. The whole deck with the extra rules through the sign-off command (`make drc-full`, 4 h 21 min in run drc_full_4 on release 1.4's GDS) passed on release 1.5's GDS in run drc_full_5 (3 h 25 min, in so_rel8's clone of commit e884a5a): `PASS  drc  3 of 3 items passed, 12297 s`, with only the 904 Pad.fR markers inside the kit's bond pads noted and not counted. Project scripts, on the final layout: the project's own bench runs beyond the sign-off bench (`make sim-cases`: the host reset sweep and the runs of the four repairs), the transmit FIFO assertions on release 1.3's transmit FIFO, where they must fire (`make sim-transmit-bad`), the four-state reset check on the RTL and on the final netlist with a host soft reset (`make reset-x-netlist`), scan shift through all eight chains of the final netlist, floorplan on the placed (54.82%) and routed (56.10%) layout with the reset synchronizer rule and its failing cases, pinout and its failing case, the clock gates' open fraction in the workload, scan shift power (no SRAM access with `test_mode` at 1), memory BIST power, the workload's SRAM access power against `power.macro_mw`, the power report, IR drop and electromigration at 1.25 times the core-rail peak, the power saving against release 1.0, the clock trunk, the clock skew report with gated and ungated registers, the reset path report, and the register-by-register proof of the loop multiplier, each with its failing cases. The unit bench of the memory BIST drain and its failing case (`make bist-drain`, `make bist-drain-bad`) came after release 1.5's run: they run in CI and in `make signoff`, and passed in so_rel8 and so_rel10.

Open:

- The TDO pad drives the specification's 10 pF board load plus the 0.25 pF of its own output pin, 10.25 pF, beyond the 10 pF tables of every tristate pad in the kit (`runs/tdo_load_1.rst`). TDO meets its budget at that load with 5.09 ns of setup slack.
- The sign-off routing check counts the bond pads of the 52 signal pads as signal wires above Metal5. This is a fault of the command, tried again on signoff 1.6d in runs so_route2, so_rel4, so_rel5, so_rel6, so_rel7, so_rel8, so_rel9 and so_rel10, and listed with a 'tool:' reason; `make check-floorplan-routed` stands in and finds no signal wire above Metal5.
- Mutants 96 and 101 of the control draw survive ("Verification", section "Mutants"). No legal input reaches 101. A restart or a stream break taken in the last cycle of the memory BIST drain reaches 96, but no port shows it: the clear that it starts writes band 0's SRAMs only while their BIST_EN is 1, when the macro ignores its functional pins. The SRAM wrapper's assertion on the idle cycles at a BIST_EN edge fires on it in the drain bench (`make bist-drain-bad`), and the mutant runs leave assertions out. No sign-off bench run aims a restart at that cycle.

Known weaknesses, found by the power simulations, the tests and reading the results:

- The SRAMs' functional pins are covered by no silicon test: memory BIST drives only their BIST pins, and scan, with the SRAMs idle in test mode, observes none of their inputs ("Test access", section "SRAMs in scan test").
- The scan capture loads 768 flops from SRAM outputs that hold the last read data; a pattern generator must mask them. No scan patterns or fault coverage are part of the hand-off.
- The workload's SRAM accesses are given to the sign-off power analysis as one figure per macro, the mean of the twelve (0.644 mW). The axis 2 SRAMs draw about 0.95 mW above the sign-off figure and the axis 1 SRAMs about 0.39 to 0.46 mW, so the drop computed near axis 2 is slightly low and near axis 1 slightly high.
- Four clock gates whose registers spread far (slot sequencer registers that all three axes read) are left out of their feeds' delay aim, so their registers arrive up to 0.5 ns after the rest of their feed ("Floorplan", section "Clock tree"). The core_clk register skew is 0.552 ns at the slow corner in so_rel6.
- The bench's twelve runs take 82 s in so_rel6, 68 s in so_rel7 and 72 s in so_rel10 with the later bench (59 s in so_rel5), against the 40 s that the sign-off command asks for, which makes its gate-level and mutant runs slow. The second BIST run of `mbist` with its two adc soft resets and the bias check of every DAC word added the difference.
- The runs of the four repairs stand in `make sim-cases`, outside the sign-off bench, which takes at most twelve runs. Run `geometry` of the sign-off bench repeats the restarts of `restart_after_readout`, so the sign-off coverage and mutant draw reach the count of a record dropped after its readout and the demodulator's return to idle on a restart during scaling. The slot and bias repairs are reached by the sign-off runs only through the bias check of every DAC word after a set-up restart, and the held second adc soft reset request only in `adc_soft_reset_twice`.
- `adc_soft_reset_twice` is judged at the ports with the reference model switched off. It checks that no sample is delivered until the second request's pulse can have ended at the earliest and that samples come back 200 us later, not when the second pulse starts or ends within its window of 3 to 5 `adc_clk` cycles.
- `restart_after_readout` aims its restarts with a latency from command to restart that was measured once (5 cycles). An aim that lands before the readout ends also counts two records and passes, so a late aim is caught and an early one is not.
- `slot_lowered` changes `SLOT_PERIODS` at three points, each aimed at one period of a slot (lowered below and to the number of periods that have ended, raised in the second period). A write within a few samples of a period end is not run.
- Run `mbist` catches mutant 104 only because its second BIST run starts inside the slot of axis 0, which the deterministic timing of the simulation fixes. Started elsewhere, the mutant passes.
- Run `adc_soft_reset` aims four resets at the commit, one of them so that a record ends with the second sample of the last word popped before it, which the chip counts and discards as the reference model does. The pads show those two samples only through the phase counters, and a reading of the model may take the stream back at any sample of its resume window, the second of a word included, so a count that is a few samples off goes unnoticed. The second stream break, when the FIFO is ready again, costs an axis one more discarded period where a period of that axis starts on one of those two samples. The specification states this case, which the model follows, but no run places a reset there.
- The drain bench (`make bist-drain`) drives the accumulator's inputs directly and places each readout, restart and stream break on a chosen cycle; the drain lengths of the documents come from it. At the chip's ports they were not measured by the project, and a `GEOMETRY` write during the drain, which delays the run by up to 519 cycles each time, is run only there.
- The capture assertion `pop_at_reset_fall` and the transmit FIFO assertions are bound only in the project's own runs, because the sign-off bench must not reach inside the design. Zero-delay simulation cannot show the torn handshake of release 1.3's transmit FIFO at the ports, so the sign-off bench's host reset sweep passes on both transmit FIFOs, and the assertion tells them apart (`make sim-transmit-bad`).
- The transmit FIFO assertion's command FIFO terms were seen to fail only on inputs that break the design or the interface's rules: with a plain two-flop synchronized view on the command FIFO the pointer and the alive bit arrive together at zero delay, and the bad case needs one extra flop on the alive bit; a pop in the reset's core cycle needs a packet sent against the 48-cycle rule. No legal host sequence reaches either.
- `make reset-x-netlist` finds unknown values and a link that does not come back, not wrong packet contents. Its host soft reset is written at one `host_clk` phase and at zero delay, so the synchronizer's timing after a host reset rests on the zero-delay bench and the sign-off timing.
- The sign-off RTL comparison leaves 74 of its 31,727 compare points (the loop multiplier's `high_partial` and `low_partial` registers among them) to random cycles. The equivalence checker proves the multiplier alone against its own synthesis register by register (`make prove-multiplier`), and the final netlist against the RTL with registers free, but no register-by-register proof of these points in the chip's netlist exists (`doc/verification.rst`, section "Equivalence").
- Scan shift power is taken with every scan flop toggling; random scan data give less (58.68 against 93.48 mW in so_rel6).
- The test for mutant 105 needs 1,024 ramp steps on axis 0 and gets 1,062, and the test for mutant 3 compares packet times within 1 ns, which holds because every clock runs on `core_clk` in test mode.
- The forwarding test runs the ADC clock at 33.3 MHz, inside the interface's 50 MHz maximum, to place bin updates exactly three cycles apart.

## Release 1.5

Release 1.5 is the run so_rel6 on commit ddbcffe. It is rebuilt with `git checkout ddbcffe`, then `make signoff`. It is a layout from the RTL, in which commit ec19daf folds release 1.4's transmit FIFO change and its bench, and commits 0fdc031, d83cea9 and c923a52 make four repairs, each with a run of its own in `make sim-cases` that fails on the RTL before it (RTL freeze section). The run record is `runs/signoff_8.rst`.

| item | result |
|---|---|
| verdict | SIGNOFF OPEN: 27 checks passed, routing and electrical open on their pending rows, none failed; not applicable: frozen, rebuilt, levels, faults, record (written with `--record`) |
| open rows | `fog_chip*:electrical:capacitance/*` (TDO pad load 10.25 pF against 10 pF tables), `fog_chip*:routing:top_layer` ('tool:', bond pads counted as signal wires) |
| repairs | slot length after a lowered `SLOT_PERIODS`, bias state after a `GEOMETRY` restart, `INVALID_RECORDS` for a record dropped after its readout, the adc soft reset pop stop after a second commit; runs `slot_lowered`, `bias_restart`, `restart_after_readout` and `adc_soft_reset_twice`, and the scoreboard's bias check in every run |
| memory BIST and adc soft reset | run `mbist` writes two adc soft resets in its second BIST run, one with `adc_clk` running and one with it stopped across the write, with the reference model following to the end; the earlier mismatch was in the model, whose quiet-wait rule of commit fe5e3bf mends it |
| timing | setup +0.649 ns, hold +0.055 ns; the repair stage after routing placed the delay cells that scan capture hold needed, one of them before the transmit FIFO's host alive synchronizer |
| power | workload 54.82 mW, core rails 43.67 mW |
| project scripts | all pass, with every failing case; scan shift 93.48 mW, memory BIST 66.30 mW, IR drop 0.234% (0.373% at 1.25 times the core-rail peak of 55.73 mW), electromigration worst 0.589, trunk 7 nets, core rails 40.1% under release 1.0 |
| extra DRC rules | all 272 in tiles on its GDS (drc_tiles_4): PASS, no marker outside the kit's cells; Pad.kR 10,368 and Pad.d1R 114 noted inside them; the sign-off command's run of the whole deck (`make drc-full`, run drc_full_5, 3 h 25 min): PASS, 904 Pad.fR noted inside the bond pads |
| hand-off (`build/handoff/`) | as in release 1.1, with `MANIFEST` naming commit ddbcffe and run so_rel6 |

The release run so_rel10 on commit a6b9070 rebuilt the same layout (DEF faf88144..., GDS fed043e0...) with the later bench: the displacement bound of the loop document, the union of the bias flags in the model's merged word requests, and run `geometry` carrying the restarts of `restart_after_readout`. Its coverage is 98.94% of lines and 95.39% of branches, mutants 30 of 30 and 18 of 20, gate-level runs 24 of 24, the verdict SIGNOFF OPEN on the same two rows, and every project script passed, the memory BIST drain bench included (`runs/signoff_8.rst`, section "Run so_rel10").

## Release 1.4

Release 1.4 is the run so_rel5 on commit 0f21b71. It is rebuilt with `git checkout 0f21b71`, then `make signoff`, which rebuilds release 1.3's layout from the frozen RTL and scripts (final DEF sha256 802a06c5..., as in so_rel4) and applies the ECO. It is a functional ECO on that layout for the transmit FIFO's host reset crossing: a host-domain reset reached the FIFO's core side at once, so `tx_ready` could change between two core edges and the output unit's byte count, packet register and `tx_drop_rest` could split on the handshake while the FIFO was full. The core side now sees the host domain's reset through a two-flop synchronizer without reset of `g_domain[1].domain_alive` on `core_clk` (design review E1 to E3, RTL freeze section). The RTL and bench changes were patches in `eco/` that make applied to copies in `build/eco`, the ECO stage is `eco/eco.tcl`, and its sign-off configuration `eco/fog_chip_eco.toml` (in `signoff/` until commit cbea061). Since release 1.5 builds its layout from the RTL, these stay in `eco/` outside the build and CI; they run at commit cbea061, the last commit whose make includes `eco/eco.mk`, with `make signoff`. The development runs are recorded in `runs/eco_2.rst` and the release run in `runs/signoff_7.rst`.

| item | result |
|---|---|
| verdict | SIGNOFF OPEN: 28 checks passed, routing and electrical open on their pending rows, none failed; not applicable: rebuilt, levels, faults, record (written with `--record`) |
| open rows | `fog_chip*:electrical:capacitance/*` (TDO pad load 10.25 pF against 10 pF tables; slew and fanout are now judged and pass), `fog_chip*:routing:top_layer` ('tool:', bond pads counted as signal wires) |
| ECO | one `sg13g2_dlygate4sd3_1` added on the sites of five fillers, for hold in scan capture; 4 nets rerouted (the tie, the host reset leaf, `domain_alive` and the new net), wire length +70 um (5,524,240 to 5,524,310 um), cell area +16 um2; frozen start, goals, equivalence with the synthesized patched RTL and the RTL comparison pass |
| timing | setup +0.678 ns, hold +0.091 ns, port skews as in release 1.3 |
| power | workload 56.20 mW, as release 1.3 |
| project scripts | all pass, with every failing case; scan shift 93.41 mW, memory BIST 67.35 mW, IR drop 0.242% (0.384% at 1.25 times the core-rail peak of 56.76 mW), electromigration worst 0.767, trunk 7 nets, core rails 38.7% under release 1.0 |
| extra DRC rules | all 272 in tiles on its GDS (drc_tiles_3): PASS, no marker outside the kit's cells; Pad.kR 10,368 and Pad.d1R 114 noted inside them |
| GDS | written without a write time, so that a clean rebuild reproduces it: two builds (the project's own and so_rel5's clone) gave sha256 62857979... |
| hand-off (`build/handoff/`) | as in release 1.1, from the changed layout, with `MANIFEST` naming commit 0f21b71 and run so_rel5 |

Release 1.3 stays reproducible from commits 0f21b71 to cbea061 with `make signoff-base`, which runs its own configuration, `signoff/fog_chip.toml`, on the rebuilt layout.

## Release 1.3

Release 1.3 is the run so_rel4 on commit 1121955. It is rebuilt with `git checkout 1121955`, then `make signoff`, or from release 1.4's commit with `make signoff-base` (the same layout; its GDS has no write time in its header since commit 74a77ae). It adds the six ADC delay buffers of the clock tree stage, which bring the adc_clk port skew from 0.524 to 0.026 ns, and completes the D2 fix: the capture unit's pop stop now ends only when the adc domain has returned the request toggle at the end of its soft reset pulse, so a soft reset written after `reset_n` while `adc_clk` is stopped no longer lets pops resume before the pulse. Run `adc_soft_reset` covers that case at 12 start phases. The run record is `runs/signoff_6.rst`.

| item | result |
|---|---|
| verdict | SIGNOFF OPEN: 27 checks passed, routing and electrical open on their pending rows, none failed; not applicable: frozen, rebuilt, levels, faults, record |
| open rows | `fog_chip:electrical:*` (TDO pad load 10.25 pF against 10 pF tables), `fog_chip:routing:top_layer` ('tool:', bond pads counted as signal wires) |
| timing | setup +0.678 ns, hold +0.091 ns; adc_clk port skew 0.026 ns; least slack of a path bounded by `set_max_delay` in the flow's final report +1.70 ns (release 1.2: +1.47 ns) |
| power | workload 56.20 mW (release 1.1: 55.84 mW, 0.6% more; release 1.2: 55.22 mW) |
| project scripts | all pass, with every failing case; scan shift 93.41 mW, memory BIST 67.35 mW, IR drop 0.242% (0.384% at 1.25 times the core-rail peak of 56.76 mW), electromigration worst 0.767, trunk 7 nets, core rails 38.7% under release 1.0 |
| extra DRC rules | all 272 in tiles on its GDS (drc_tiles_2): PASS, no marker outside the kit's cells; Pad.kR 10,368 and Pad.d1R 114 noted inside them |
| hand-off (`build/handoff/`) | as in release 1.1, with `MANIFEST` naming commit 1121955 and run so_rel4 |

## Release 1.2

Release 1.2 is the run so_rel3 on commit 0e913b6. It is rebuilt with `git checkout 0e913b6`, then `make signoff`. Each clock domain's reset logic stands beside the logic that it resets, `reset_n` and `jtag_trst_n` have planned buffered routes, the capture unit no longer pops the ADC FIFO while an adc soft reset can reach it (design review D1 and D2), and the testbench catches five of release 1.1's mutant survivors. The run records are `runs/reset_1.rst` and `runs/signoff_5.rst`.

| item | result |
|---|---|
| verdict | SIGNOFF OPEN: 27 checks passed, routing and electrical open on their pending rows, none failed; not applicable: frozen, rebuilt, levels, faults, record |
| open rows | `fog_chip:electrical:*` (TDO pad load 10.25 pF against 10 pF tables), `fog_chip:routing:top_layer` ('tool:', bond pads counted as signal wires) |
| reset paths | every `reset_n` and `jtag_trst_n` path keeps more than 5.7 ns of its 8.333 ns bound (`jtag_trst_n` from +3.22 to +6.80 ns in `make report-resets`); `jtag_trst_n` through 2 route buffers where it had 29; the least slack of a bounded path in the flow's final report +1.47 ns where it was +0.23 ns; every domain synchronizer within 63 um of its unit's registers (`runs/reset_1.rst`) |
| power | workload 55.22 mW (release 1.1: 55.84 mW, 1.1% less) |
| project scripts | all pass, with every failing case; scan shift 93.06 mW, memory BIST 66.34 mW, IR drop 0.245% (0.390% at 1.25 times the core-rail peak of 55.75 mW), electromigration worst 0.688, trunk 7 nets, core rails 40.0% under release 1.0 |
| hand-off (`build/handoff/`) | as in release 1.1, with `MANIFEST` naming commit 0e913b6 and run so_rel3 |

## Release 1.1

Release 1.1 is the run so_rel2 on commit 0a36956, with its documents as of commit d943417. It is rebuilt with `git checkout 0a36956`, then `make signoff`. It recovers the workload's power by clock gating and keeps every target of release 1.0.

| item | result |
|---|---|
| verdict | SIGNOFF OPEN: 27 checks passed, routing and electrical open on their pending rows, none failed; not applicable: frozen, rebuilt, levels, faults, record |
| open rows | `fog_chip:electrical:*` (TDO pad load 10.25 pF against 10 pF tables), `fog_chip:routing:top_layer` ('tool:', bond pads counted as signal wires) |
| project scripts | all pass, with every failing case |
| hand-off (`build/handoff/`) | `fog_chip.gds` with seal ring and fill, `fog_chip.lef`, `fog_chip.v`, Liberty at slow, typical and fast, SPEF at the three corners, the SDC of func, mbist, shift and capture with the files they source, the pinout, power, IR drop and electromigration reports, and `MANIFEST` with the commit, the run and every file's checksum |

The package and test teams' notes are in `doc/integration.rst`.

## Release 1.0

Release 1.0 is the run so_rel1 on commit 12cbc67, with its documents as of commit 813b69f. It is rebuilt with `git checkout 12cbc67`, then `make signoff`. Its record is `runs/signoff_3.rst`.

## RTL freeze

The RTL is frozen at commit 3f11d8f. The changes below followed it in `rtl/`.

- Commit 2a75559 holds both ports of every SRAM idle while `test_mode` is 1, so that neither scan shift nor capture accesses an SRAM and no `BIST_EN` edge meets an access. Its reason is the scan shift power of the frozen RTL (SRAM accesses 19.9 mW of 111.4 mW with every scan flop toggling) and the SRAM's rule of one idle cycle around a `BIST_EN` change. Its review cases are S5 to S9 of the design review.
- Commit ad66875 adds 23 clock gates to the configuration registers, the demodulator, the loop datapath, the output unit and the memory BIST controllers, each enabled by every load condition of the registers behind it, with its test pin on `scan_enable`. Its reason is the power of release 1.0 (run so_rel1): registers drew 43.58 mW and the clock tree 18.88 mW of the workload's 76.68 mW, with one clock gate in the chip, although the configuration registers alone (2,622 flops, 12.8 mW) change only on a host write. Its review cases are G1 to G4 of the design review, and B1 for the corrected baseline.
- Commits fbcfbf0 and d21bdf0 take the reset off the storage of the three asynchronous FIFOs and stop the capture unit's pops at the `SOFT_RESET` commit until the adc domain has been seen in reset and out of it, with the stream break starting at the commit. Its reason is design review finding D2: a write-side reset reached the read side of the ADC FIFO at once, so a pop in the cycle where an adc soft reset asserted could take a torn sample, and a torn last sample of a record reached the loop before the stream break marked the record.
- Commit 401e08e ends that pop stop only when the adc domain has returned the request toggle at the end of its pulse (`pulse_served` through `u_served_sync`, three flops) and `adc_in_reset` is 0. Its reason is the remainder of finding D2: the stop ended on `adc_in_reset` alone, which is also 1 while the adc domain holds its `reset_n` reset, so a soft reset written after `reset_n` with `adc_clk` stopped let the pops resume in the three `adc_clk` cycles between the domain's release and its pulse, and a pop could meet the pulse's assertion.
- Commit b4f6fdd gives the transmit FIFO's core side a view of the host domain's reset through a two-flop synchronizer without reset on `core_clk` (the existing `u_read_reset_sync` flops) of `g_domain[1].domain_alive`, for assertion as well as release, so `tx_ready` changes only at core edges. Its reason is that in release 1.3 a host-domain reset reached that side between core edges, and while the FIFO was full the output unit's byte count, its packet register and `tx_drop_rest` could split on the handshake. Release 1.4 made it as a functional ECO on release 1.3's layout, from patches in `eco/` applied to copies of the RTL and bench. Commit ec19daf folds the patches into `rtl/` and `tb/`, and release 1.5 lays the change out from the RTL. Its review cases are E1 to E3 of the design review.
- Commit 0fdc031 ends a slot when its count reaches `SLOT_PERIODS` or more, where an equality kept the switch on one axis for 253 more periods after a write that lowered `SLOT_PERIODS` below the running count, and makes the first word request after a `GEOMETRY` restart set the bias state to 1, where a restart in the first half of a period left the modulation inverted against the phase counter and turned the rate loop into positive feedback.
- Commit d83cea9 counts in `INVALID_RECORDS` a record that a restart drops after its readout and before its errors, which was counted in neither `INVALID_RECORDS` nor `ERROR_COUNT`.
- Commit c923a52 keeps an adc soft reset request open until the adc domain returns it. A second commit before the domain had acted on the first toggle cancelled it, so the pop stop ended before the first request's pulse and words were popped within a few cycles of the write-side reset.

The core is derived at 56% from the routed area of the gated design (run int_3, standard cells 1.047 mm2 and SRAMs 1.808 mm2): 597 rows of 3.78 um by 4707 sites of 0.48 um (2259.36 x 2256.66 um), square within one row height, which fills 56.13% in run so_rel2. Each ring margin is its parts (60 um ring gap, 180 um I/O cell, 70 um bond pad and 70 um to the seal ring) rounded up to whole sites across (380.16 um) and whole rows up (381.78 um), and the die is rounded up to whole microns, 3020 x 3021 um (9.123 mm2). The floorplan document gives the derivation.

The chip is one flat level, so no flat timing across a hierarchy is needed.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the CI test command: sign-off of the lock, design, testbench, coverage and mutants, the project's own bench runs and the failing case of the transmit FIFO assertions, the memory BIST drain bench and its failing case, the four-state reset check, synthesis, the flow through placement, equivalence of the placed netlist with the RTL, the early sign-off of the constraints on the placed DEF, the macro and grid checks, the floorplan check and its failing cases, and the scan shift simulation on the placed netlist |
| `make sim` | every run of the sign-off testbench in the four-state simulator, with the capture and transmit FIFO assertions bound |
| `make sim-cases`, `make sim-transmit-bad` | the project's own runs beyond the sign-off bench's twelve (the host reset sweep and the runs of the four RTL repairs of release 1.5), and the host reset sweep on release 1.3's transmit FIFO, where the assertions must fire |
| `make bist-drain`, `make bist-drain-bad` | the unit bench of the memory BIST drain: drain and run lengths with a readout, a restart's clear or a stream break against the start; and the same bench with the SRAM hold released at the start of the run, where the SRAM wrapper's BIST_EN assertion must fire |
| `make model` | the Murphi models of the record protocol and the bin-update pipeline (needs the Debian package `rumur`; not in CI) |
| `make synth`, `make place`, `make cts`, `make route`, `make eco`, `make finish`, `make gds` | the flow stage by stage into `build/`; a stage is redone when the content of its inputs changes |
| `make signoff` | a clean rebuild to GDS, `signoff run signoff/fog_chip.toml`, the project's own checks on the final layout and the hand-off |
| `make reset-x-netlist` | the four-state reset check with a host soft reset on a gate netlist, by default the final one |
| `make shift-power`, `make bist-power`, `make sram-power`, `make power-report`, `make check-power-saving`, `make check-ir`, `make check-em` | test-mode power, the workload's SRAM access power, power by group, supply and unit, the saving against release 1.0, IR drop and electromigration on the final layout |
| `make check-trunk`, `make report-clock-skew`, `make check-floorplan-routed`, `make check-pinout`, `make gate-duty`, `make prove-multiplier` | the trunk, skew, floorplan and pinout checks, the clock gates' open fraction in the workload, and the proof of the loop multiplier |
| `make handoff` | GDS, LEF, Liberty of three corners, netlist, SPEF, SDC of each mode, and the pinout, power, IR drop and electromigration reports into `build/handoff/`, with a manifest of the commit and sign-off run (see `doc/integration.rst`) |
| `make layout-image` | a picture of the latest layout with the supply grid left out and the units coloured by placement region |
| `make report-resets` | the `reset_n` and `jtag_trst_n` paths to every reset synchronizer, the host and JTAG reset nets and the adc_clk, host_clk and jtag_tck trees on the final layout |
| `make drc-full` | the kit's whole DRC deck, the extra rules included, on the built GDS through the sign-off command (3 h 25 min on release 1.5's GDS, run drc_full_5; not part of `make signoff`) |
| `make drc-tiles` | the kit's 272 extra rules on 49 tiles of the built GDS, twelve at a time in run drc_tiles_2 (eight by default), about 1 h; its failing case `make drc-tiles-bad` is part of `make signoff` |

The project needs the installed `signoff` command (the project's sign-off: only its SIGNOFF PASS signs the design off), the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts' IHP platform in `$FLOW_HOME`, Verilator, OpenROAD and KLayout. The synthesis, layout, simulation and equivalence tools and their versions are listed in `tools/README.rst`, which is the only place that names them. `build/` is created by the first run; CI starts from an empty one.

## Documents

| document | contents |
|---|---|
| `doc/specification.rst` | the specification: units, sample path, accumulator, demodulator and loop formulas, clocks, resets, modes, test |
| `doc/interface.rst` | ports, host packets, register map, and the outcome wherever requests meet |
| `doc/design_review.rst` | the reviews of the plan, of release 1.1's clock gating, of release 1.2's domain resets and of release 1.4's transmit FIFO change: failing cases, fixes and the tests that cover them |
| `doc/accumulator.rst`, `doc/loop.rst`, `doc/host.rst`, `doc/clocking.rst`, `doc/test_access.rst` | unit detail: pipelines, schedules, latencies, the Murphi models, clock gates, the pad table |
| `doc/constraints.rst` | constraints by mode and interface, every exception with its reason |
| `doc/floorplan.rst`, `doc/power_grid.rst` | sizes and their derivation, pad ring, SRAM bands, placement regions, clock tree, power grid sizing |
| `doc/verification.rst`, `doc/verification_scripts.rst`, `doc/power_checks.rst` | the testbench and reference model, the four-state and scan shift simulations, the power report and the SRAM access power, the IR drop, electromigration, trunk and skew checks |
| `doc/integration.rst` | outline, pads, supplies, clocks, views and test access for chip integration and for the package and test teams |
| `runs/` | the run table (`runs/runs.csv`), a record of each run that decided something, and the sign-off records |
