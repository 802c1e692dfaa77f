# RamonaSpool-FOG

RamonaSpool-FOG is the digital processor of a three-axis closed-loop fiber-optic gyroscope, taken from RTL to a filled GDS in IHP SG13G2 at 120 MHz. One 12-bit ADC at 100 MSPS observes three fiber coils in turn through an optical switch. The chip sums the samples into per-axis records of one modulation period in twelve 512x32 two-port SRAMs, demodulates each finished record into rate, 2π-reset, modulation-depth and intensity errors, runs each axis's rate loop, serrodyne ramp and DAC gain loop on a time-shared multiplier, drives the three phase modulators over one DAC bus, and sends decimated rates over a two-bit host link that also carries the configuration. Memory BIST, an IEEE 1149.1 TAP and eight scan chains are part of the design. Registers that load in few cycles take their clock through 174 clock gates, 24 of them in the RTL. The chip is one flat level, `fog_chip`, in a 72-pad ring. Release 1.4 is a functional ECO on release 1.3's layout: the transmit FIFO's core side sees a host reset only at `core_clk` edges.

![Final layout of fog_chip, units coloured by placement region](doc/layout.png)

`doc/layout.png` is written by `make layout-image` (`flow/image.tcl`) from the final layout of the release run so_rel5 (commit 0f21b71, release 1.4, whose one ECO cell does not show at this scale), with the supply grid and signal wires left out. The twelve SRAMs (light green) stand in three bands, one per axis, with the accumulator's bank pairs (cyan) in the channel of each band and the BIST controllers (red) at the clock spine, which runs north to south between the banks (thin yellow line). The ADC capture and slot sequencer (blue) sit beside the ADC pads on the west side, the accumulator control and demodulator (green) and the loop, DAC and output units (magenta) in the east column beside the DAC pads, and the host link, configuration and TAP (purple) along the south side. The reset logic of each clock domain stands beside the unit that it resets, too small to show at this scale. The core ring and the pad ring surround the core.

## Targets and results

Figures come from the release run so_rel5: `make signoff SIGNOFF_ARGS=--record` on a clean clone of commit 0f21b71 with an empty build folder and an empty `HOME`, which rebuilt release 1.3's layout from the frozen RTL and scripts, applied the ECO of release 1.4, wrote the GDS with seal ring and fill, ran `signoff run signoff/fog_chip_eco.toml` (signoff 1.6d) alone on the machine, then every project script on the changed layout and the hand-off. Its record is `runs/signoff_7.rst`, and its figures are in `runs/signoff.csv` (rows `fog_chip-eco`) and `runs/runs.csv`. The ECO moved no figure of release 1.3 (so_rel4) beyond those named; release 1.2's (so_rel3) and release 1.1's (so_rel2) figures stand beside them.

| target | specification | measured | state |
|---|---|---|---|
| clock | 120 MHz (8.333 ns) at slow, 1.08 V, 125 C | setup slack +0.678 ns over all four modes and three corners, as in release 1.3 (release 1.2: +0.429; release 1.1: +0.492) | met |
| hold, recovery and removal, every mode | 0 violations | hold slack +0.091 ns over all modes and corners, as in release 1.3 (release 1.2: +0.055; release 1.1: +0.066); the ECO's metal-only form missed by 0.092 ns in scan capture (so_eco1) | met |
| port skew | within the specification's limits | adc_clk 0.026 ns (limit 0.6; release 1.2: 0.524; release 1.1: 0.073), host_clk 0.016 ns (0.6), dac_clk 0.005 ns (0.5), jtag_tck 0.318 ns (1.2; release 1.1: 0.595), core_clk in scan 0.660 ns (1.2; release 1.1: 0.925) | met |
| sample rate | 100 MSPS, no sample lost | 100 MSPS, 0 lost (bench run test=workload) | met |
| loop latency | at most 24 core cycles | 13 cycles (test=workload); worst DAC word 25 cycles after its sample under coincident requests, against the bound of 27 | met |
| size | about 31,000 cells planned, at most twice | 44,682 cells after synthesis of release 1.3's RTL, with one loop multiplier; the ECO adds one cell to its layout (the sign-off run counts 44,477 in its own synthesis of the patched RTL) | met (limit 62,000) |
| utilization | square core at 56% | 56.11% routed, as in release 1.3 (release 1.1: 56.13%); core 597 rows by 4707 sites (2259.36 x 2256.66 um); die 3020 x 3021 um (9.123 mm2, goal at most 9.26 mm2) | met |
| workload power, release 1.1 | core rails at least 25% under release 1.0 | 44.75 mW on the core rails against 72.95 mW, 38.7% less; 56.20 mW in all against 84.41 mW, within 0.01% of release 1.3 (`make check-power-saving`; release 1.1: 55.84 mW, release 1.2: 55.22 mW) | met |
| IR drop | 2% at 1.25 times peak | 0.242% (VDD) at the workload's power against the locked 1.1%; 0.384% at 1.25 times the core-rail peak (memory BIST, 56.76 mW) | met |
| electromigration | 70% of half the LEF figure at 1.25 times peak | worst 0.767 of the limit, on Metal1, at 1.25 times the core-rail peak of the memory BIST (`make check-em`; release 1.3: 0.767; release 1.1: 0.786) | met |
| clock trunk | twice minimum width through two buffer levels | every segment of the 7 trunk nets at 0.4 um (`make check-trunk`) | met |
| DRC, LVS | clean | main rules and density clean with seal ring and fill in so_rel5; the kit's whole deck with the extra rules through the sign-off command on the same GDS (sha256 62857979...): PASS, 863 rules, no marker but the 904 Pad.fR noted inside the kit's bond pads (drc_full_4, 4 h 21 min); all 272 extra rules in tiles gave no marker outside the kit's bond pads and I/O cells (drc_tiles_3) | met |
| electrical | slew, capacitance, fanout within limits | slew and fanout met; capacitance only at the TDO pad: 10 pF board load plus its own 0.25 pF pin, against 10 pF tables | open |
| coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | 98.8% lines, 95.2% branches on the patched RTL; 29 of 30 and 18 of 20 of its draw, survivors 32, 96 and 101 each judged unreachable (release 1.3: 29 and 18; release 1.2: 28 and 18; release 1.1: 27 and 15) | met |
| memory BIST on the final netlist | passes on all twelve SRAMs | gatesim item `final/test=mbist` passes from three random start states and from all ones | met |
| ECO of release 1.4 | goals of the ECO's configuration; frozen start | one cell added (a delay cell on five fillers' sites), none removed, moved or resized, 4 nets rerouted, every other net's wiring, the clock tree, ports, pins, outline and the top metals unchanged (frozen 12 of 12) | met |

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

Release 1.2 (so_rel3) draws 55.22 mW and release 1.3 (so_rel4) 56.20 mW, 44.75 mW of it on the core rails; its record gives the difference. Release 1.4 (so_rel5) draws 56.20 mW as well. The power document gives release 1.1's table by unit, the scan shift and memory BIST power and the peak on the core rails.

## Status

The design is **not signed off**. The figures below come from the release run so_rel5 on commit 0f21b71 unless another run is named (drc_full_4 and drc_tiles_3 on the same GDS, sha256 62857979..., built twice with that checksum). `.ci/run` passed on commit ba63e59 from a clean clone with an empty `HOME` (11 steps, 11 min; on cf700ad 12 min beside a DRC run), with the ECO configuration's lock, design and bench as its new step. The release run ended SIGNOFF OPEN: every check of the command passed or had nothing to judge, the lock, the frozen start and the ECO's goals included, except the two open items below, which stand in `signoff/pending`, and every project script passed with its failing cases, and the hand-off was built.

Closed: design, bench (12 runs of the patched bench), coverage, mutants, gate-level simulation with the memory BIST on the final netlist, size, structure, equivalence with the synthesized patched RTL, RTL, crossings (19, the new synchronizer among them), frozen, placement, antennas, power grid, parasitics, corners, exceptions, constraints, SDC, slack and clocks in every mode, macros, power and IR drop, DRC (main rules and density) with the seal ring and fill, LVS and goals. The kit's whole DRC deck with the extra rules passed through the sign-off command on the same GDS in run drc_full_4 (`make drc-full`, 4 h 21 min), outside the release run, which leaves the extra rules out for their time; the earlier runs on releases 1.1 to 1.3 had been stopped before its two slowest parts ended, and its 'tool:' row is removed. Project scripts, on the changed layout: four-state reset check on the patched RTL and on the changed netlist (`make eco-reset-x`), the ECO's host reset sweep with the transmit FIFO assertions on the patched RTL (`make eco-sim-case`) and on release 1.3's RTL, where they must fire (`make eco-sim-release`), scan shift through all eight chains of the final netlist, floorplan on the placed (54.83%) and routed (56.11%) layout with the reset synchronizer rule and its failing cases, pinout and its failing case, the clock gates' open fraction in the workload, scan shift power (no SRAM access with `test_mode` at 1), memory BIST power, the workload's SRAM access power against `power.macro_mw`, the power report, IR drop and electromigration at 1.25 times the core-rail peak, the power saving against release 1.0, the clock trunk, the clock skew report with gated and ungated registers, the reset path report, and the register-by-register proof of the loop multiplier, each with its failing cases.

Open:

- The TDO pad drives the specification's 10 pF board load plus the 0.25 pF of its own output pin, 10.25 pF, beyond the 10 pF tables of every tristate pad in the kit (`runs/tdo_load_1.rst`). TDO meets its budget at that load with 5.09 ns of setup slack.
- The sign-off routing check counts the bond pads of the 52 signal pads as signal wires above Metal5. This is a fault of the command, tried again on signoff 1.6d on release 1.2's layout (run so_route2), in release 1.3's run so_rel4 and in release 1.4's run so_rel5, and listed with a 'tool:' reason; `make check-floorplan-routed` stands in and finds no signal wire above Metal5.
- Mutants 96 and 101 of the control draw survive, judged unreachable ("Verification", section "Mutants"). Mutant 32 of the patched RTL's whole draw is the one that release 1.2 judged unreachable (the term of axis 0 in the ramp offset selection, read only for the global addresses, where nothing reads it). On release 1.3's RTL the draw proved it equal, and on the patched copies its proof stops at its time limit, so it counts as a survivor.

Known weaknesses, found by the power simulations, the tests and reading the results:

- The SRAMs' functional pins are covered by no silicon test: memory BIST drives only their BIST pins, and scan, with the SRAMs idle in test mode, observes none of their inputs ("Test access", section "SRAMs in scan test").
- The scan capture loads 768 flops from SRAM outputs that hold the last read data; a pattern generator must mask them. No scan patterns or fault coverage are part of the hand-off.
- The workload's SRAM accesses are given to the sign-off power analysis as one figure per macro, the mean of the twelve (0.644 mW). The axis 2 SRAMs draw about 0.95 mW above the sign-off figure and the axis 1 SRAMs about 0.39 to 0.46 mW, so the drop computed near axis 2 is slightly low and near axis 1 slightly high.
- Four clock gates whose registers spread far (slot sequencer registers that all three axes read) are left out of their feeds' delay aim, so their registers arrive up to 0.5 ns after the rest of their feed ("Floorplan", section "Clock tree").
- The bench's twelve runs take 51 to 64 s in Verilator (so_mut3, so_rel4, so_mut4; 59 s in so_rel5 with the host reset sweep), against the 40 s that the sign-off command asks for, which makes its gate-level and mutant runs slow.
- Run `adc_soft_reset` aims four resets at the commit, one of them so that a record ends with the second sample of the last word popped before it, which the chip counts and discards as the reference model now does. The pads show those two samples only through the phase counters, and a reading of the model may take the stream back at any sample of its resume window, the second of a word included, so a count that is a few samples off goes unnoticed. The second stream break, when the FIFO is ready again, costs an axis one more discarded period where a period of that axis starts on one of those two samples. The specification said that it changed nothing and now states this case, which the model follows, but no run places a reset there.
- The capture assertion `pop_at_reset_fall`, which checks that no FIFO pop meets the adc domain reset, is bound only in `make sim`, because the sign-off bench must not reach inside the design. In the sign-off runs the older wait fails only in the 5 of 12 phases that deliver a word.
- Release 1.4 fixes the transmit FIFO's mirror of finding D2 (section "Release 1.4"). Zero-delay simulation cannot show the torn handshake at the ports, so the assertion of `tb/transmit_checks.sv` in the patched bench, bound only in the project's own runs, is the test that tells the two RTLs apart. The sign-off bench runs the host reset sweep without it and passes on both RTLs.
- The ECO is not metal-only. Its first form missed hold in scan shift and capture by up to 0.092 ns (so_eco1), because the host domain's flops take `core_clk` from an earlier branch of the tree in test mode, so one delay cell stands on the sites of five fillers. The base layers change at that cell.
- The assertion's command FIFO terms were seen to fail only on inputs that break the design or the interface's rules: with a plain two-flop synchronized view on the command FIFO the pointer and the alive bit arrive together at zero delay, and the bad case needs one extra flop on the alive bit; a pop in the reset's core cycle needs a packet sent against the 48-cycle rule. No legal host sequence reaches either.
- `make eco-reset-x` finds unknown values and a link that does not come back, not wrong packet contents. Since commit ea5dded its bench writes one host soft reset while rate packets flow (run rx_host1 on release 1.4's netlist: one packet cut, then whole packets), but at one `host_clk` phase only and at zero delay, so the synchronizer's timing after a host reset rests on the zero-delay bench and the sign-off timing.
- In the ECO's RTL comparison 73 compare points rest on random cycles: 69 of the loop multiplier's partial-product registers and four bits of the slot sequencer's `period` register, which the comparison with release 1.3's RTL proved. Equivalence with the synthesized patched RTL passed register by register.
- The sign-off RTL comparison leaves 70 of its compare points (the loop multiplier's `high_partial` and `low_partial` registers) to random cycles. The equivalence checker proves the multiplier alone against its own synthesis register by register (`make prove-multiplier`), and the final netlist against the RTL with registers free, but no register-by-register proof of these points in the chip's netlist exists (`doc/verification.rst`, section "Equivalence").
- Scan shift power is taken with every scan flop toggling; random scan data give less.
- The test for mutant 105 needs 1,024 ramp steps on axis 0 and gets 1,062, and the test for mutant 3 compares packet times within 1 ns, which holds because every clock runs on `core_clk` in test mode.
- The forwarding test runs the ADC clock at 33.3 MHz, inside the interface's 50 MHz maximum, to place bin updates exactly three cycles apart.

## Release 1.4

Release 1.4 is the run so_rel5 on commit 0f21b71. It is rebuilt with `git checkout 0f21b71`, then `make signoff`, which rebuilds release 1.3's layout from the frozen RTL and scripts (final DEF sha256 802a06c5..., as in so_rel4) and applies the ECO. It is a functional ECO on that layout for the transmit FIFO's host reset crossing: a host-domain reset reached the FIFO's core side at once, so `tx_ready` could change between two core edges and the output unit's byte count, packet register and `tx_drop_rest` could split on the handshake while the FIFO was full. The core side now sees the host domain's reset through a two-flop synchronizer without reset of `g_domain[1].domain_alive` on `core_clk` (design review E1 to E3, RTL freeze section). The RTL and bench changes are patches in `eco/` that make applies to copies in `build/eco`, the ECO stage is `eco/eco.tcl`, and its sign-off configuration is `signoff/fog_chip_eco.toml`. The development runs are recorded in `runs/eco_2.rst` and the release run in `runs/signoff_7.rst`.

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

Release 1.3 stays reproducible from the same commit with `make signoff-base`, which runs its own configuration, `signoff/fog_chip.toml`, on the rebuilt layout.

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

The RTL is frozen at commit 3f11d8f. Four changes followed it in `rtl/`, and release 1.4 makes a fifth as a patch.

- Commit 2a75559 holds both ports of every SRAM idle while `test_mode` is 1, so that neither scan shift nor capture accesses an SRAM and no `BIST_EN` edge meets an access. Its reason is the scan shift power of the frozen RTL (SRAM accesses 19.9 mW of 111.4 mW with every scan flop toggling) and the SRAM's rule of one idle cycle around a `BIST_EN` change. Its review cases are S5 to S9 of the design review.
- Commit ad66875 adds 23 clock gates to the configuration registers, the demodulator, the loop datapath, the output unit and the memory BIST controllers, each enabled by every load condition of the registers behind it, with its test pin on `scan_enable`. Its reason is the power of release 1.0 (run so_rel1): registers drew 43.58 mW and the clock tree 18.88 mW of the workload's 76.68 mW, with one clock gate in the chip, although the configuration registers alone (2,622 flops, 12.8 mW) change only on a host write. Its review cases are G1 to G4 of the design review, and B1 for the corrected baseline.
- Commits fbcfbf0 and d21bdf0 take the reset off the storage of the three asynchronous FIFOs and stop the capture unit's pops at the `SOFT_RESET` commit until the adc domain has been seen in reset and out of it, with the stream break starting at the commit. Its reason is design review finding D2: a write-side reset reached the read side of the ADC FIFO at once, so a pop in the cycle where an adc soft reset asserted could take a torn sample, and a torn last sample of a record reached the loop before the stream break marked the record.
- Commit 401e08e ends that pop stop only when the adc domain has returned the request toggle at the end of its pulse (`pulse_served` through `u_served_sync`, three flops) and `adc_in_reset` is 0. Its reason is the remainder of finding D2: the stop ended on `adc_in_reset` alone, which is also 1 while the adc domain holds its `reset_n` reset, so a soft reset written after `reset_n` with `adc_clk` stopped let the pops resume in the three `adc_clk` cycles between the domain's release and its pulse, and a pop could meet the pulse's assertion.
- Commit b4f6fdd is the functional ECO of release 1.4, made as a patch (`eco/rtl.patch`) on release 1.3's RTL. The transmit FIFO's core side now sees the host domain's reset through a two-flop synchronizer without reset on `core_clk` (the existing `u_read_reset_sync` flops) of `g_domain[1].domain_alive`, for assertion as well as release, so `tx_ready` changes only at core edges. Its reason is that in release 1.3 a host-domain reset reached the transmit FIFO's core side between core edges, so `tx_ready` could change between edges, and while the FIFO was full the output unit's byte count, its packet register and `tx_drop_rest` could split on the handshake. Make applies `eco/rtl.patch`, `eco/tb.patch` and `eco/tb_netlist.patch` to copies of `rtl/` and `tb/` in `build/eco`. The frozen RTL stays in `rtl/` and is locked, so make still rebuilds release 1.3's layout. On it the ECO script reconnects the two flops and adds one delay cell (`sg13g2_dlygate4sd3_1`, `eco_alive_delay`) before stage 1, because in scan shift and capture the host domain's flops run on an earlier branch of `core_clk`'s tree and the direct path from `domain_alive` missed hold by 0.092 ns at the fast corner (run so_eco1). The cell stands on the sites of five fillers, 31.8 um from stage 1 and under no Metal1 or Metal2 wire, and four nets are rerouted. No other cell is added, removed, moved or resized, but the base layers change at that cell, so the ECO is not metal-only. Its review cases are E1 to E3 of the design review.

The core is derived at 56% from the routed area of the gated design (run int_3, standard cells 1.047 mm2 and SRAMs 1.808 mm2): 597 rows of 3.78 um by 4707 sites of 0.48 um (2259.36 x 2256.66 um), square within one row height, which fills 56.13% in run so_rel2. Each ring margin is its parts (60 um ring gap, 180 um I/O cell, 70 um bond pad and 70 um to the seal ring) rounded up to whole sites across (380.16 um) and whole rows up (381.78 um), and the die is rounded up to whole microns, 3020 x 3021 um (9.123 mm2). The floorplan document gives the derivation.

The chip is one flat level, so no flat timing across a hierarchy is needed.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the CI test command: sign-off of the lock, design, testbench, coverage and mutants, the ECO configuration's lock, design and patched testbench, the four-state reset check, synthesis, the flow through placement, equivalence of the placed netlist with the RTL, the early sign-off of the constraints on the placed DEF, the macro and grid checks, the floorplan check and its failing cases, and the scan shift simulation on the placed netlist |
| `make sim` | every testbench run in the four-state simulator |
| `make model` | the Murphi models of the record protocol and the bin-update pipeline (needs the Debian package `rumur`; not in CI) |
| `make synth`, `make place`, `make cts`, `make route`, `make eco`, `make finish`, `make gds` | the flow stage by stage into `build/`; a stage is redone when the content of its inputs changes |
| `make signoff` | release 1.4: a clean rebuild of release 1.3's layout, the ECO on it, `signoff run signoff/fog_chip_eco.toml`, the project's own checks and the ECO's on the changed layout, and the hand-off from it |
| `make signoff-base` | release 1.3: a clean rebuild to GDS, `signoff run signoff/fog_chip.toml`, the project's own checks and the hand-off |
| `make eco-copies`, `make eco-synth`, `make eco-layout`, `make eco-timing`, `make eco-gds` | the ECO's patched copies of the RTL and bench in `build/eco`, their synthesis, the ECO stage on release 1.3's routed layout, each mode at each corner, and the ECO's GDS |
| `make eco-sim`, `make eco-sim-case`, `make eco-sim-release`, `make eco-reset-x`, `make eco-check CHECK=name` | the patched bench with its assertions, the host reset sweep alone, the sweep on release 1.3's RTL (the assertions must fire), the four-state reset check on the changed netlist, and any project check on the changed layout |
| `make shift-power`, `make bist-power`, `make sram-power`, `make power-report`, `make check-power-saving`, `make check-ir`, `make check-em` | test-mode power, the workload's SRAM access power, power by group, supply and unit, the saving against release 1.0, IR drop and electromigration on the final layout |
| `make check-trunk`, `make report-clock-skew`, `make check-floorplan-routed`, `make check-pinout`, `make gate-duty`, `make prove-multiplier` | the trunk, skew, floorplan and pinout checks, the clock gates' open fraction in the workload, and the proof of the loop multiplier |
| `make handoff` | GDS, LEF, Liberty of three corners, netlist, SPEF, SDC of each mode, and the pinout, power, IR drop and electromigration reports into `build/handoff/`, with a manifest of the commit and sign-off run (see `doc/integration.rst`) |
| `make layout-image` | a picture of the latest layout with the supply grid left out and the units coloured by placement region |
| `make report-resets` | the `reset_n` and `jtag_trst_n` paths to every reset synchronizer, the host and JTAG reset nets and the adc_clk, host_clk and jtag_tck trees on the final layout |
| `make drc-full` | the kit's whole DRC deck, the extra rules included, on the built GDS through the sign-off command (4 h 21 min on this die, run drc_full_4; not part of `make signoff`) |
| `make drc-tiles` | the kit's 272 extra rules on 49 tiles of the built GDS, twelve at a time in run drc_tiles_2 (eight by default), about 1 h; its failing case `make drc-tiles-bad` is part of `make signoff`; `make eco-check CHECK=drc-tiles` runs it on the ECO's GDS |

The project needs the installed `signoff` command (the project's sign-off: only its SIGNOFF PASS signs the design off), the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts' IHP platform in `$FLOW_HOME`, Verilator, OpenROAD and KLayout. The synthesis, layout, simulation and equivalence tools and their versions are listed in `tools/README.rst`, which is the only place that names them. `build/` is created by the first run; CI starts from an empty one.

## Documents

| document | contents |
|---|---|
| `doc/specification.rst` | the specification: units, sample path, accumulator, demodulator and loop formulas, clocks, resets, modes, test |
| `doc/interface.rst` | ports, host packets, register map, and the outcome wherever requests meet |
| `doc/design_review.rst` | the reviews of the plan, of release 1.1's clock gating, of release 1.2's domain resets and of release 1.4's ECO: failing cases, fixes and the tests that cover them |
| `doc/accumulator.rst`, `doc/loop.rst`, `doc/host.rst`, `doc/clocking.rst`, `doc/test_access.rst` | unit detail: pipelines, schedules, latencies, the Murphi models, clock gates, the pad table |
| `doc/constraints.rst` | constraints by mode and interface, every exception with its reason |
| `doc/floorplan.rst`, `doc/power_grid.rst` | sizes and their derivation, pad ring, SRAM bands, placement regions, clock tree, power grid sizing |
| `doc/verification.rst`, `doc/verification_scripts.rst`, `doc/power_checks.rst` | the testbench and reference model, the four-state and scan shift simulations, the power report and the SRAM access power, the IR drop, electromigration, trunk and skew checks |
| `doc/integration.rst` | outline, pads, supplies, clocks, views and test access for chip integration and for the package and test teams |
| `runs/` | the run table (`runs/runs.csv`), a record of each run that decided something, and the sign-off records |
