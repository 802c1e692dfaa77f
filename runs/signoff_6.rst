Release run so_rel4
===================

``make signoff SIGNOFF_ARGS=--record`` ran on a fresh clone of commit 1121955, placed beside the project so that the sign-off command compares the locked limits, with an empty build folder and a new, empty ``HOME``, from 01:02 to 02:09 UTC on 2026-12-24, and exited 0. The sign-off run had the machine to itself. During the project scripts that follow it, from 01:53, single-thread testbench runs of a separate worktree shared the machine. The commit holds two changes over release 1.2: the six ADC delay buffers of the clock tree stage (commit 71e1a0b, run so_adc) and the capture unit's wait for the end of the soft reset pulse (commit 401e08e) with its testbench case. The sign-off run::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  equiv        6 of 6 items passed, 93 s
    PASS  crossings    18 of 18 items passed, 116 s
    PASS  bench        18 of 18 items passed, 158 s
    PASS  coverage     3 of 3 items passed, 308 s
    OPEN  electrical   25 of 37 items passed, 382 s
    PASS  slack        84 of 84 items passed, 403 s
    PASS  clocks       38 of 38 items passed, 509 s
    PASS  power        5 of 5 items passed, 694 s
    PASS  gatesim      24 of 24 items passed, 712 s
    OPEN  routing      5 of 6 items passed, 733 s
    PASS  rtl          7 of 7 items passed, 842 s
    PASS  ir           2 of 2 items passed, 848 s
    PASS  mutants      2 of 2 items passed, 997 s
    PASS  lvs          25 of 25 items passed, 1825 s
    PASS  drc          3 of 3 items passed, 2093 s
    SIGNOFF OPEN fog_chip (not signed off): 27 passed; open: routing, electrical; not applicable: frozen, rebuilt, levels, faults, record

The open items are the two rows of ``signoff/pending``, as in the earlier releases: the TDO pad's 10.25 pF against the 10 pF tables of every tristate pad in the kit, and the routing check's reading of the 52 bond pads as signal wires above Metal5 ('tool:', tried again here on signoff 1.6d with the same result; ``make check-floorplan-routed`` finds no signal wire above Metal5). The crossings check has 18 items, one more than in so_rel3, for the returned pulse toggle (``pulse_served``). The drc check ran the kit's main rules and density.

The hand-off manifest reads::

    commit 1121955927660c5ee7a9f5163bff8713ded75e86, with uncommitted changes to runs/signoff.csv
    sign-off run /work/rel13/build/signoff/fog_chip, verdict OPEN
    layout /work/rel13/build/pnr/final.def, sha256 802a06c52c184b956ad87c6f9dd0a35552b1f8277d588c9c0a9e3fa81e942c7f

The GDS with seal ring and fill has sha256 8ca82c71.... Every project script passed with its failing cases: the floorplan check with the reset synchronizer rule (placed 54.83%, routed 56.11%), scan shift through all eight chains of the final netlist, the four-state reset check, pinout, gate duty, the power scripts, IR drop, electromigration, trunk, clock skew, the power saving against release 1.0 and ``make report-resets``.

.. list-table::
   :header-rows: 1

   * - figure
     - so_rel2 (release 1.1)
     - so_rel3 (release 1.2)
     - so_rel4 (release 1.3)
   * - setup slack, all modes and corners
     - +0.492 ns
     - +0.429 ns
     - +0.678 ns
   * - hold slack
     - +0.066 ns
     - +0.055 ns
     - +0.091 ns
   * - least slack of a path bounded by set_max_delay, flow's final report
     - +0.23 ns (jtag_trst_n)
     - +1.47 ns
     - +1.70 ns
   * - port skew adc_clk, host_clk, jtag_tck, scan core_clk (slow)
     - 0.073, 0.021, 0.595, 0.925 ns
     - 0.524, 0.019, 0.405, 0.565 ns
     - 0.026, 0.016, 0.318, 0.660 ns
   * - core_clk register skew (slow), all, ungated, gated
     - 0.355, 0.300, 0.283 ns
     - 0.571, 0.320, 0.567 ns
     - 0.591, 0.239, 0.591 ns
   * - cells after synthesis
     - 44,676
     - 44,657
     - 44,682
   * - routed utilization
     - 56.13%
     - 56.01%
     - 56.11%
   * - workload power, core rails
     - 55.84 mW, 44.39 mW
     - 55.22 mW, 43.76 mW
     - 56.20 mW, 44.75 mW (38.7% under release 1.0)
   * - scan shift, memory BIST
     - 93.22 mW, 67.06 mW
     - 93.06 mW, 66.34 mW
     - 93.41 mW, 67.35 mW
   * - core-rail peak (memory BIST)
     - 56.48 mW
     - 55.75 mW
     - 56.76 mW
   * - IR drop at the workload, at 1.25 times the core-rail peak (VDD)
     - 0.244%, 0.388%
     - 0.245%, 0.390%
     - 0.242%, 0.384%
   * - electromigration, worst fraction of the limit
     - 0.786 (Metal1)
     - 0.688 (Metal1)
     - 0.767 (Metal1)
   * - coverage, lines and branches
     - 98.80%, 95.18%
     - 98.81%, 95.21%
     - 98.81%, 95.22%
   * - mutants caught, whole and control draw
     - 27 of 30, 15 of 20
     - 28 of 30, 18 of 20
     - 29 of 30, 18 of 20
   * - bench runs, time in Verilator
     - 11, 68 s
     - 12, 103 s
     - 12, 63 s

The adc_clk port skew is back under release 1.1's, from the delay buffers ahead of the rising-edge mux, with the capture registers at 1.800 to 1.826 ns. The scan core_clk port skew rose by 0.095 ns, because the same buffers delay the rising-edge capture registers in test mode too, where the falling-edge ones take ``core_clk`` directly (``u_adc_capture.fall_capture[1]`` earliest at 1.894 ns against a mean of 2.554 ns). It stays under the 1.2 ns limit and release 1.1's figure.

The workload power is 0.98 mW (1.8%) above release 1.2's and 0.36 mW (0.6%) above release 1.1's, inside the 2% that the release asks for. The routed wire grew by 1.9% and the clock group draws 13.58 mW against release 1.1's 13.20 mW. The layout was placed from a new netlist, and the run gives no breakdown by net that would place the difference more exactly.

The whole draw has one survivor, mutant 33 (the weights of axis 0's last lane segment loaded on every loop register write of that axis). It is reachable, and run ``registers`` now catches it (run so_mut3 on a later commit, which changes only the testbench and documents). The control draw keeps mutants 96 and 101, judged unreachable before ("Verification", section "Mutants").

Extra DRC rules in tiles
------------------------

Run drc_tiles_2 is ``make drc-tiles DRC_TILES_JOBS=12 DRC_TILES_ARGS="--timeout 7200"`` in the same clone after the release run, from 02:20 to 03:13 UTC, on the GDS of so_rel4 (sha256 8ca82c71...). It ran the kit's 272 extra rules on 49 tiles with a 100 um halo, each tile in 161 to 1,363 s, beside the run drc_full_3 below::

    drc_tiles: 272 rules in the deck
    drc_tiles: Pad.d1R: 114 markers noted, each wholly inside kit cells
    drc_tiles: Pad.kR: 10368 markers noted, each wholly inside kit cells
    drc_tiles: PASS, no marker on any rule

The noted markers are those of release 1.2 (``runs/drc_full_2.rst``): TopVia2 under each bond pad's opening and the I/O cells' Activ 8.1 um from the abutting opening, both inside the kit's cells.

The whole deck through the sign-off command (``make drc-full``, run drc_full_3) was started again at 02:40 UTC on the same GDS, since its row in ``signoff/pending`` has a 'tool:' reason. Every part but two ended, each with no marker, by 03:40: the extra LU and metal, fill, via and slit parts, density, wells, the front-end main rules and, this time whole, the back-end main rules, whose only markers are the 904 Pad.fR where the kit's bond pads meet their I/O cells (514 on Metal2, 102 on TopMetal2 and 72 on each of Metal3 to Metal5), as in so_rel3. The extra front-end part (pSD and the other front-end rules) and LU.c had not ended when the run was stopped at 05:40, after 3 h 0 min on one thread each, so the row stays open.
