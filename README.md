# RamonaSpool-FOG

RamonaSpool-FOG is the digital processor of a three-axis closed-loop fiber-optic gyroscope, taken from RTL to a filled GDS in IHP SG13G2 at 120 MHz. One 12-bit ADC at 100 MSPS observes three fiber coils in turn through an optical switch. The chip sums the samples into per-axis records of one modulation period in twelve 512x32 two-port SRAMs, demodulates each finished record into rate, 2π-reset, modulation-depth and intensity errors, runs each axis's rate loop, serrodyne ramp and DAC gain loop on a time-shared multiplier, drives the three phase modulators over one DAC bus, and sends decimated rates over a two-bit host link that also carries the configuration. Memory BIST, an IEEE 1149.1 TAP and eight scan chains are part of the design. The chip is one flat level, `fog_chip`, in a 72-pad ring.

![Routed and filled layout of fog_chip](doc/layout.png)

The picture (`doc/layout.png`) is written by `make layout-image` (`flow/image.tcl`) from `build/pnr/final.def` at commit 70dda73: the pad ring, the core ring and straps on TopMetal1 and TopMetal2, and the twelve SRAMs in three bands with their channels.

## Targets and results

Figures come from the whole sign-off run `so_full3` (`signoff run signoff/fog_chip.toml --record`, recorded in `runs/signoff.csv`) on the routed, ECO'd and filled layout that the flow of commit 70dda73 builds, and from the project's own scripts on the same layout. The run record is `runs/signoff_1.rst`.

| target | specification | measured | state |
|---|---|---|---|
| clock | 120 MHz (8.333 ns) at slow, 1.08 V, 125 C | setup slack +0.396 ns over all four modes and three corners | met |
| hold, recovery and removal, every mode | 0 violations | hold slack +0.051 ns over all modes and corners | met |
| port skew | within the specification's limits | 0.561 ns worst (adc_clk, limit 0.6 ns) | met |
| sample rate | 100 MSPS, no sample lost | 100 MSPS, 0 lost (bench run test=workload) | met |
| loop latency | at most 24 core cycles | 13 cycles (test=workload); worst DAC word 25 cycles after its sample under coincident requests, against the bound of 26 | met |
| size | about 31,000 cells planned, at most twice | 46,362 cells after synthesis, 57,050 placed, with one loop multiplier | met (limit 62,000) |
| utilization | 56% at RTL freeze | 56.9% routed, core 2237.76 um square, die 3024 um square (9.14 mm2) | 0.9 points over, listed as a weakness |
| IR drop | 2% at 1.25 times peak | 0.32% at the workload's 77.0 mW; scan shift sets the peak at 110.7 mW, which puts the bar at 1.11% | met |
| electromigration | 70% of half the LEF figure at 1.25 times peak | worst 0.682 of the limit, on a Metal1 rail (`make check-em`) | met |
| clock trunk | twice minimum width through two buffer levels | five 0.2 um tapers at pins of two second-level nets (`make check-trunk`) | open |
| DRC, LVS | clean | clean; the kit's extra rules not run | met |
| electrical | slew, capacitance, fanout within limits | only the TDO pad: 10.25 pF against its 10 pF tables | open |
| coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | 98.9% lines, 95.4% branches; 26 of 30 and 16 of 20 (27 of 30 in run `so_m1` with the host read in test mode) | met |
| memory BIST on the final netlist | passes on all twelve SRAMs | gate-level run test=mbist passes on the synthesized and final netlists | met |

## Status

The design is **not signed off**. The whole run `so_full3` passed 26 checks, left open the two items that stand in `signoff/pending`, and failed only on two pending rows (the Metal5 density window and the record) that nothing failed under any more. Those rows are removed. A second whole run, `so_full4`, passed drc and record as well, but failed mutants at 25 of 30 because one equivalence proof did not finish while another sign-off run shared the machine; a test added after it catches one more mutant (27 of 30 in the bench and mutant run `so_m1`).

Closed: lock, design, bench (11 runs), coverage, mutants, gate-level simulation, size, structure, equivalence, RTL, crossings, placement, antennas, power grid, parasitics, corners, exceptions, constraints, SDC, slack and clocks in every mode, macros, power and IR drop, DRC with the metal fill, LVS, goals, and the record. The project's scripts pass: four-state reset check, scan shift through all eight chains of the final netlist, floorplan and scan targets on the placed and the routed layout, electromigration at 1.25 times peak power, scan shift and memory BIST power (110.7 mW and 98.4 mW), and the clock skew report (0.283 ns at the slow corner, SRAMs 0.880 ns ahead).

Open:

- The TDO pad drives the specification's 10 pF board load plus its bond pad, 10.25 pF, which lies beyond the tables of every tristate pad in the kit.
- The sign-off routing check counts the bond pads of the 52 signal pads as signal wires above Metal5. This is a fault of the command, listed with a 'tool:' reason; `make check-floorplan-routed` stands in and finds no signal wire above Metal5.
- Five 0.2 um tapers of the clock trunk stay narrow where a wide taper breaks spacing to a neighbouring net (`make check-trunk`).
- The specification's IR limit of 1.6% at the workload's power assumes that the workload sets the peak. Scan shift sets it, so the requirement is 1.11% there. The configuration can't tighten an included limit, so the row stands in `signoff/pending` and the figure (0.32%) is compared by hand.

Known weaknesses, found by the power simulations and by reading the results:

- The SRAM enables, BIST enables included, are not gated by `test_mode` or `scan_enable`, so the SRAMs are accessed at random during scan shift and a BIST enable can change next to an access. This costs about 17 mW of shift power and breaks the SRAM's rule around a BIST enable change in test only; the contents are not used in scan test.
- Scan shift power is taken with every scan flop toggling (110.7 mW); random scan data gives 73.2 mW.
- Three mutants survive in the draw over all modules: two registers without reset that are loaded before use, and a forwarding compare that no legal geometry reaches; four survive in control logic. One more counts as a survivor when its equivalence proof does not finish on a loaded machine.
- The core side of 2237.76 um gives 56.9% at the routed area; 56% would ask for 2255.2 um, between two grid steps.

## RTL freeze

The RTL is frozen at commit 3f11d8f, the last to change `rtl/`. The routed standard cells (1.040 mm2) and SRAMs (1.808 mm2) give a core of 5.086 mm2 at 56%, a side of 2255.2 um. The core is 2237.76 um square (5.008 mm2, 56.9%), on the 30.24 um grid of rows and sites, and the die is 3024.00 um square (9.145 mm2), with a 393.12 um margin for the core ring, the I/O cells, the bond pads and the seal ring. The floorplan document gives the derivation.

The chip is one flat level, so no flat timing across a hierarchy is needed.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the CI test command: sign-off of the lock, design, testbench, coverage and mutants, the four-state reset check, synthesis, the flow through placement, equivalence of the placed netlist with the RTL, the early sign-off of the constraints on the placed DEF, the macro and grid checks, the floorplan check and its failing case, and the scan shift simulation on the placed netlist |
| `make sim` | every testbench run in the four-state simulator |
| `make model` | the Murphi models of the record protocol and the bin-update pipeline (needs the Debian package `rumur`; not in CI) |
| `make synth`, `make place`, `make cts`, `make route`, `make eco`, `make finish`, `make gds` | the flow stage by stage into `build/`; a stage is redone when the content of its inputs changes |
| `make signoff` | a clean rebuild to GDS, then `signoff run signoff/fog_chip.toml`, the project's own checks and the hand-off |
| `make shift-power`, `make bist-power`, `make power-report`, `make check-ir`, `make check-em`, `make check-trunk`, `make report-clock-skew`, `make check-floorplan-routed`, `make check-pinout` | the project's own power, IR drop, electromigration, trunk, skew, floorplan and pinout checks on the final layout |
| `make handoff` | GDS, LEF, Liberty of three corners, netlist, SPEF, SDC of each mode, and the pinout, power, IR drop and electromigration reports into `build/handoff/`, with a manifest of the commit and sign-off run (see `doc/integration.rst`) |
| `make layout-image` | a picture of the latest layout with the supply grid left out and the units coloured by placement region |

The project needs the installed `signoff` command (the project's sign-off: only its SIGNOFF PASS signs the design off), the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts' IHP platform in `$FLOW_HOME`, Verilator, OpenROAD and KLayout. The synthesis, layout, simulation and equivalence tools and their versions are listed in `tools/README.rst`, which is the only place that names them. `build/` is created by the first run; CI starts from an empty one.

## Documents

| document | contents |
|---|---|
| `doc/specification.rst` | the specification: units, sample path, accumulator, demodulator and loop formulas, clocks, resets, modes, test |
| `doc/interface.rst` | ports, host packets, register map, and the outcome wherever requests meet |
| `doc/design_review.rst` | the review of the plan: failing cases, fixes and the tests that cover them |
| `doc/accumulator.rst`, `doc/loop.rst`, `doc/host.rst`, `doc/clocking.rst`, `doc/test_access.rst` | unit detail: pipelines, schedules, latencies, the Murphi models, the pad table |
| `doc/constraints.rst` | constraints by mode and interface, every exception with its reason |
| `doc/floorplan.rst`, `doc/power_grid.rst` | sizes and their derivation, pad ring, SRAM bands, placement regions, clock tree, power grid sizing |
| `doc/verification.rst`, `doc/verification_scripts.rst`, `doc/power_checks.rst` | the testbench and reference model, the four-state and scan shift simulations, the power report, the IR drop, electromigration, trunk and skew checks |
| `doc/integration.rst` | outline, pads, supplies, clocks, views and test access for chip integration and for the package and test teams |
| `runs/` | the run table (`runs/runs.csv`), a record of each run that decided something, and the sign-off record |
