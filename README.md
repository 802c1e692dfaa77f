# RamonaSpool-FOG

RamonaSpool-FOG is the digital processor of a three-axis closed-loop fiber-optic gyroscope, taken from RTL to a filled GDS in IHP SG13G2 at 120 MHz. One 12-bit ADC at 100 MSPS observes three fiber coils in turn through an optical switch. The chip sums the samples into per-axis records of one modulation period in twelve 512x32 two-port SRAMs, demodulates each finished record into rate, 2π-reset, modulation-depth and intensity errors, runs each axis's rate loop, serrodyne ramp and DAC gain loop on a time-shared multiplier, drives the three phase modulators over one DAC bus, and sends decimated rates over a two-bit host link that also carries the configuration. Memory BIST, an IEEE 1149.1 TAP and eight scan chains are part of the design. The chip is one flat level, `fog_chip`, in a 72-pad ring.

![Final layout of fog_chip, units coloured by placement region](doc/layout.png)

`doc/layout.png` is written by `make layout-image` (`flow/image.tcl`) from the final layout of the release run so_rel1 (commit 12cbc67), with the supply grid and signal wires left out. The twelve SRAMs (light green) stand in three bands, one per axis, with the accumulator's bank pairs (cyan) in the channel of each band and the BIST controllers (red) at the clock spine, which runs north to south between the banks (thin yellow line). The ADC capture and slot sequencer (blue) sit beside the ADC pads on the west side, the accumulator control and demodulator (green) and the loop, DAC and output units (magenta) in the east column beside the DAC pads, and the host link, configuration and TAP (purple) along the south side. The core ring and the pad ring surround the core.

## Targets and results

Figures come from the release run so_rel1: `make signoff SIGNOFF_ARGS=--record` on a clean clone of commit 12cbc67 with an empty build folder, alone on the machine, which rebuilt the GDS with seal ring and fill, ran `signoff run signoff/fog_chip.toml` (signoff 1.6d), every project script and the hand-off. Its record is `runs/signoff_3.rst`, and its figures are in `runs/signoff.csv` and `runs/runs.csv`. The whole run so_closure1 before it (`runs/signoff_2.rst`) built the same layout and gave the same figures.

| target | specification | measured | state |
|---|---|---|---|
| clock | 120 MHz (8.333 ns) at slow, 1.08 V, 125 C | setup slack +0.668 ns over all four modes and three corners | met |
| hold, recovery and removal, every mode | 0 violations | hold slack +0.050 ns over all modes and corners | met |
| port skew | within the specification's limits | adc_clk 0.282 ns (limit 0.6), dac_clk 0.290 ns (0.5), jtag_tck 0.600 ns (1.2) | met |
| sample rate | 100 MSPS, no sample lost | 100 MSPS, 0 lost (bench run test=workload) | met |
| loop latency | at most 24 core cycles | 13 cycles (test=workload); worst DAC word 25 cycles after its sample under coincident requests, against the bound of 26 | met |
| size | about 31,000 cells planned, at most twice | 46,312 cells after synthesis, 56,493 placed, with one loop multiplier | met (limit 62,000) |
| utilization | square core at 56% at RTL freeze | 55.97% routed; core 597 rows by 4695 sites (2253.60 x 2256.66 um); die 3014 x 3021 um (9.105 mm2, goal at most 9.26 mm2) | met |
| IR drop | 2% at 1.25 times peak | 0.337% (VDD) at the workload's power against the locked 1.1%; 0.565% at 1.25 times the core-rail peak | met |
| electromigration | 70% of half the LEF figure at 1.25 times peak | worst 0.625 of the limit (Metal1 rail); core ring 0.136; supply pads 0.028 to 0.075 (`make check-em`) | met |
| clock trunk | twice minimum width through two buffer levels | every segment of the 7 trunk nets at 0.4 um (`make check-trunk`) | met |
| DRC, LVS | clean | clean, with seal ring and fill; the kit's extra rules not run | met |
| electrical | slew, capacitance, fanout within limits | only the TDO pad: 10 pF board load plus its own 0.25 pF pin, against 10 pF tables | open |
| coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | 98.9% lines, 95.4% branches; 28 of 30 and 17 of 20 | met |
| memory BIST on the final netlist | passes on all twelve SRAMs | gatesim item `final/test=mbist` passes from three random start states and from all ones | met |
| power | measured | workload 76.7 mW; scan shift 92.5 mW with every scan flop toggling; memory BIST 98.1 mW (typical corner) | reported |

## Status

The design is **not signed off**. The release run so_rel1 ended SIGNOFF OPEN: every check of the command passed or had nothing to judge, the lock included, except the two open items below, which stand in `signoff/pending`, and every project script passed.

Closed: design, bench (11 runs), coverage, mutants, gate-level simulation with the memory BIST on the final netlist, size, structure, equivalence, RTL, crossings, placement, antennas, power grid, parasitics, corners, exceptions, constraints, SDC, slack and clocks in every mode, macros, power and IR drop, DRC with the seal ring and fill, LVS and goals. Project scripts: four-state reset check, scan shift through all eight chains of the final netlist, floorplan on the placed (55.23%) and routed (55.97%) layout and its failing case, pinout and its failing case, scan shift power (no SRAM access with `test_mode` at 1) and memory BIST power, the power report, IR drop and electromigration at 1.25 times the core-rail peak with their failing cases, the clock trunk and its failing case, and the clock skew report (0.333 ns at the slow corner, SRAMs 0.852 ns ahead).

Open:

- The TDO pad drives the specification's 10 pF board load plus the 0.25 pF of its own output pin, 10.25 pF, beyond the 10 pF tables of every tristate pad in the kit (`runs/tdo_load_1.rst`). TDO meets its budget at that load with 5.09 ns of setup slack.
- The sign-off routing check counts the bond pads of the 52 signal pads as signal wires above Metal5. This is a fault of the command, tried again on signoff 1.6d in this run and listed with a 'tool:' reason; `make check-floorplan-routed` stands in and finds no signal wire above Metal5.

Known weaknesses, found by the power simulations, the tests and reading the results:

- The SRAMs' functional pins are covered by no silicon test: memory BIST drives only their BIST pins, and scan, with the SRAMs idle in test mode, observes none of their inputs ("Test access", section "SRAMs in scan test").
- The scan capture loads 768 flops from SRAM outputs that hold the last read data; a pattern generator must mask them. No scan patterns or fault coverage are part of the hand-off.
- The workload's SRAM power in the sign-off power figures is 0.94 mW, which undercounts the accesses. The supply currents are scaled from the memory BIST's counted peak and are overstated rather than understated, but the IR drop solved at the workload's power is understated by that share.
- Scan shift power is taken with every scan flop toggling (92.5 mW); random scan data give 57.5 mW.
- Two mutants of the whole draw and three of the control draw survive; no legal input reaches them, and one proof of equivalence stops undecided (`doc/verification.rst`).
- The forwarding test runs the ADC clock at 33.3 MHz, inside the interface's 50 MHz maximum, to place bin updates exactly three cycles apart.

## Release 1.0

Release 1.0 is the run so_rel1 on commit 12cbc67, with its documents as of commit 813b69f. The commits between the two change only documents (`README.md`, `doc/integration.rst`) and run records (`runs/`). It is rebuilt from its commit: `git checkout 12cbc67`, then `make signoff`.

| item | result |
|---|---|
| verdict | SIGNOFF OPEN: 27 checks passed, routing and electrical open on their pending rows, none failed; not applicable: frozen, rebuilt, levels, faults, record |
| open rows | `fog_chip:electrical:*` (TDO pad load 10.25 pF against 10 pF tables), `fog_chip:routing:top_layer` ('tool:', bond pads counted as signal wires) |
| project scripts | all pass: four-state reset, scan shift on the final netlist, floorplan placed and routed, pinout, shift and BIST power, power report, IR drop, electromigration, clock trunk, clock skew, and every failing case |
| hand-off (`build/handoff/`) | `fog_chip.gds` with seal ring and fill, `fog_chip.lef`, `fog_chip.v`, Liberty at slow, typical and fast, SPEF at the three corners, the SDC of func, mbist, shift and capture with the files they source, the pinout, power, IR drop and electromigration reports, and `MANIFEST` with the commit, the run and every file's checksum |

The package and test teams' notes are in `doc/integration.rst`.

## RTL freeze

The RTL is frozen at commit 3f11d8f. One change followed it, commit 2a75559, which holds both ports of every SRAM idle while `test_mode` is 1, so that neither scan shift nor capture accesses an SRAM and no `BIST_EN` edge meets an access. Its reason is the scan shift power of the frozen RTL (SRAM accesses 19.9 mW of 111.4 mW with every scan flop toggling) and the SRAM's rule of one idle cycle around a `BIST_EN` change. Its review cases are S5 to S9 of the design review.

The routed standard cells (1.040 mm2) and SRAMs (1.808 mm2) of RTL freeze give a core of 5.086 mm2 at 56%. The core is 597 rows of 3.78 um by 4695 sites of 0.48 um (2253.60 x 2256.66 um), square within one row height, and fills 55.97% in run so_rel1. Each ring margin is its parts (60 um ring gap, 180 um I/O cell, 70 um bond pad and 70 um to the seal ring) rounded up to whole sites across (380.16 um) and whole rows up (381.78 um), and the die is rounded up to whole microns, 3014 x 3021 um (9.105 mm2). The floorplan document gives the derivation.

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
