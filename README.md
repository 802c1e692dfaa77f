# RamonaSpool-FOG

RamonaSpool-FOG is the digital processor of a three-axis closed-loop fiber-optic gyroscope, taken from RTL to a filled GDS in IHP SG13G2 at 120 MHz. One 12-bit ADC at 100 MSPS observes three fiber coils in turn through an optical switch. The chip sums the samples into per-axis records of one modulation period in twelve 512x32 two-port SRAMs, demodulates each finished record into rate, 2π-reset, modulation-depth and intensity errors, runs each axis's rate loop, serrodyne ramp and DAC gain loop on a time-shared multiplier, drives the three phase modulators over one DAC bus, and sends decimated rates over a two-bit host link that also carries the configuration. Memory BIST, an IEEE 1149.1 TAP and eight scan chains are part of the design. The chip is one flat level, `fog_chip`, in a 72-pad ring.

No layout picture is committed yet. `make layout-image` (`flow/image.tcl`) writes one from the latest DEF into `build/pnr/layout.png`.

## Targets and results

Figures come from the whole sign-off run `so_full2` on the routed and filled layout that the flow of commit 162023e builds (the testbench files were still being edited during that run and were committed in 3f11d8f).

| target | specification | measured | state |
|---|---|---|---|
| clock | 120 MHz (8.333 ns) at slow, 1.08 V, 125 C | setup slack +0.097 ns over all modes and corners | met |
| hold, every mode | 0 violations | functional modes met; scan modes -0.29 ns hold and -1.49 ns removal | open |
| sample rate | 100 MSPS, no sample lost | 100 MSPS, 0 lost (bench run test=workload) | met |
| loop latency | at most 24 core cycles | 13 cycles (bench run test=workload) | met |
| size | about 31,000 cells planned, at most twice | 46,362 cells after synthesis, with one loop multiplier | met (limit 62,000) |
| utilization | 56% at RTL freeze | 56.9% placed, core 2237.76 um square, die 3024 um square (9.14 mm2) | met |
| IR drop | 2% at 1.25 times peak | sign-off ir check passes at the workload's 77.1 mW; scan shift power not measured | open |
| electromigration | 70% of half the LEF figure at 1.25 times peak | not judged on this run: scan shift power unknown | open |
| clock trunk | twice minimum width through two buffer levels | routed trunk widened by the route stage; `make check-trunk` not run on this layout | open |
| DRC, LVS | clean | LVS clean; DRC one Metal5 density window (M5Fil.h); the kit's extra rules not run | open |
| memory BIST on the final netlist | passes on all twelve SRAMs | gate-level run test=mbist passes on the synthesized and final netlists | met |


## Status

The design is **not signed off**: the last whole run ended SIGNOFF FAIL. Every miss stands in `signoff/pending` with its figure.

Closed: lock, design, size, structure, equivalence of the final netlist with the synthesized one and with the RTL, placement, antennas, power grid, parasitics, corners, exceptions, macros, LVS, goals, and the IR-drop check at workload power.

Open: the testbench run test=resets (and so coverage and mutants, which need every run to pass), scan-mode hold and removal, port skew of the adc_clk port registers (a regression of commit 162023e, which moved the ADC clock muxes), electrical limits (the 10 pF board load on the tristate TDO pad exceeds the kit's tables, and twelve data pins), crossings and the bound on boundary-cell paths in scan modes, one Metal5 density window, the routing check's reading of bond pads as signal wires (a fault of the sign-off command, listed with a 'tool:' reason; `make check-floorplan-routed` stands in), scan shift and BIST power with the electromigration check, the sign-off record, the layout picture and the hand-off views. RTL freeze is not declared.

The chip is one flat level, so no flat timing across a hierarchy is needed.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the CI test command: sign-off of the lock, design and testbench, the four-state reset check, synthesis, the flow through placement, equivalence of the placed netlist with the RTL, the early sign-off of the constraints on the placed DEF, the macro and grid checks, the floorplan check and its failing case, and the scan shift simulation on the placed netlist |
| `make sim` | every testbench run in the four-state simulator |
| `make model` | the Murphi models of the record protocol and the bin-update pipeline (needs the Debian package `rumur`; not in CI) |
| `make synth`, `make place`, `make cts`, `make route`, `make finish` | the flow stage by stage into `build/`; a stage is redone when the content of its inputs changes |
| `make signoff` | a clean rebuild to GDS, then `signoff run signoff/fog_chip.toml` and the project's own checks |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC into `build/handoff/` |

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
| `doc/verification.rst`, `doc/verification_scripts.rst`, `doc/power_checks.rst` | the testbench and reference model, the four-state and scan shift simulations, the electromigration, trunk and skew checks |
| `runs/` | the run table (`runs/runs.csv`), a record of each run that decided something, and the sign-off record |
