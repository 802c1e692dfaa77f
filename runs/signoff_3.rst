Release run so_rel1
===================

``make signoff SIGNOFF_ARGS=--record`` ran on a fresh clone of commit 12cbc67, placed beside the project so that the sign-off command compares the locked limits, with an empty build folder and alone on the machine, from 00:35 to 01:27 UTC. It rebuilt the GDS with seal ring and fill, ran the whole sign-off run (signoff 1.6d), every project script and the hand-off, and exited 0. The hand-off manifest reads::

    commit 12cbc678f1ff17f33bf31969e79f1c64804e5b7a, clean
    sign-off run /work/fog-release/build/signoff/fog_chip, verdict OPEN
    layout /work/fog-release/build/pnr/final.def, sha256 4103d0423a02a1154c731d3cca2d8edc5f33bf8af59a5abf3e16b2360d7f031b

The layout is the same as in the whole run so_closure1 (the final DEF has the same checksum), and every sign-off figure is the same apart from the simulation time. The sign-off run::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        17 of 17 items passed, 117 s
    OPEN  electrical   25 of 37 items passed, 276 s
    PASS  slack        84 of 84 items passed, 286 s
    PASS  gatesim      22 of 22 items passed, 319 s
    PASS  mutants      2 of 2 items passed, 580 s
    OPEN  routing      5 of 6 items passed, 584 s
    PASS  ir           2 of 2 items passed, 652 s
    PASS  lvs          25 of 25 items passed, 1401 s
    PASS  drc          3 of 3 items passed, 1746 s
    SIGNOFF OPEN fog_chip (not signed off): 27 passed; open: routing, electrical; not applicable: frozen, rebuilt, levels, faults, record

The open items are the two rows of ``signoff/pending``::

    capacitance/func/slow_1p08V_125C  1 pins over; worst u_pad_jtag_tdo.u_cell/pad 1.025e+04 fF (at most 1e+04)
    routing  52 nets above Metal5: adc_clk on TopMetal2 at 105.000 1385.000 um, adc_data[0] on TopMetal2 at 105.000 383.000 um, ...

The first is the TDO pad's load (see the TDO load record). The second lists the bond pads of the 52 signal pads, which hold the chip's ports on TopMetal2, as signal nets. No signal wire of the router lies above Metal5, which the project's floorplan check on the routed layout confirms.

Project scripts in the same run, from the report excerpts::

    11569 samples of the control outputs, 100 rate packets, all known
    scan shift: 8 passed, 0 failed
    check_floorplan: all passed                       (placed 55.23%, routed 55.97%)
    pinout: PASS, 72 pads in the order of the pad table
    shift power: 57.46 mW with random scan data, 92.45 mW with every scan flop toggling
    bist power: 98.12 mW
    VDD      65.20 mW     4.04 mV       0.337%          0.565%  _065627_ (1209.1210, 1624.9800)
    VSS      65.20 mW     2.98 mV       0.248%          0.417%  clkbuf_1_0_0_clock_tap_band218206 (1350.4800, 1062.5690)
    em: PASS, worst 0.625 on Metal1
    trunk width: PASS (7 nets)
    slow_1p08V_125C core_clk register pins 8529: insertion min 2.468 mean 2.604 max 2.800 ns, earliest 2.138 ns, skew 0.333 ns
    slow_1p08V_125C core_clk SRAM clock lead over the registers: 0.852 ns

Each failing case (floorplan, pinout, IR drop, electromigration, trunk) failed as it must. The gate-level memory BIST on the final netlist passed on all twelve SRAMs (gatesim item ``final/test=mbist``, from three random start states and from all ones).

The hand-off in ``build/handoff`` holds ``fog_chip.gds``, ``fog_chip.lef``, ``fog_chip.v``, ``lib/fog_chip_{slow,typ,fast}.lib``, ``spef/{slow_1p08V_125C,typ_1p20V_25C,fast_1p32V_m40C}.spef``, the SDC of each mode with the files it sources, ``reports/{pinout.rpt,pinout.csv,power.rpt,ir.rpt,em.rpt,core_power.json}`` and ``MANIFEST``.
