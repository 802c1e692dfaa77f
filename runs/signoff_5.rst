Release run so_rel3
===================

``make signoff SIGNOFF_ARGS=--record`` ran on a fresh clone of commit 0e913b6, placed beside the project so that the sign-off command compares the locked limits, with an empty build folder, an empty ``HOME`` and alone on the machine, from 16:04 to 18:06 UTC on 2026-12-23. It rebuilt the GDS with seal ring and fill, ran the whole sign-off run (signoff 1.6d), every project script and the hand-off, and exited 0. The whole-deck DRC run drc_full_1, which had been running on release 1.1's GDS since 12:40, was stopped before the start so that the machine was free. The final DEF (sha256 19cdd496...) is the same as that of run int_5 on the same commit. The sign-off run::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  equiv        6 of 6 items passed, 159 s
    PASS  bench        18 of 18 items passed, 301 s
    PASS  crossings    17 of 17 items passed, 409 s
    PASS  coverage     3 of 3 items passed, 562 s
    OPEN  electrical   25 of 37 items passed, 792 s
    PASS  slack        84 of 84 items passed, 814 s
    PASS  gatesim      24 of 24 items passed, 853 s
    PASS  power        5 of 5 items passed, 901 s
    OPEN  routing      5 of 6 items passed, 1189 s
    PASS  clocks       38 of 38 items passed, 1229 s
    PASS  ir           2 of 2 items passed, 1417 s
    PASS  mutants      2 of 2 items passed, 1489 s
    PASS  lvs          25 of 25 items passed, 2983 s
    PASS  drc          3 of 3 items passed, 3816 s
    SIGNOFF OPEN fog_chip (not signed off): 27 passed; open: routing, electrical; not applicable: frozen, rebuilt, levels, faults, record

The open items are the two rows of ``signoff/pending``, as in releases 1.0 and 1.1: the TDO pad's 10.25 pF against the 10 pF tables of every tristate pad in the kit, and the routing check's reading of the 52 bond pads as signal wires above Metal5 ('tool:', ``make check-floorplan-routed`` stands in and finds no signal wire above Metal5). The lock now compares the limits alone, since the testbench is no longer locked. The bench has twelve runs, which took 103 s in Verilator against the 40 s that the command asks for (a note, not a failure). The drc check ran the kit's main rules and density, and counted none of the 904 Pad.fR markers where the kit's bond pads meet their I/O cells. The extra rules were not run in this release run.

The hand-off manifest reads::

    commit 0e913b64b69a5713fe033b38633310ad0c361c32, with uncommitted changes to runs/signoff.csv
    sign-off run /work/rel12src/build/signoff/fog_chip, verdict OPEN
    layout /work/rel12src/build/pnr/final.def, sha256 19cdd49631a2cfe93d0975223a82e84e4b89c48fb8d079c5c4e0832ca4ea1748

The one uncommitted file is ``runs/signoff.csv``, which ``--record`` writes in the same run, committed after it. Every project script passed with its failing cases, among them the floorplan check with its new reset synchronizer rule (placed 54.81%, routed 56.01%), scan shift through all eight chains, the four-state reset check and ``make report-resets``.

.. list-table::
   :header-rows: 1

   * - figure
     - so_rel2 (release 1.1)
     - so_rel3 (release 1.2)
   * - setup slack, all modes and corners
     - +0.492 ns
     - +0.429 ns
   * - hold slack
     - +0.066 ns
     - +0.055 ns
   * - least slack of a path bounded by set_max_delay, flow's final report
     - +0.23 ns (jtag_trst_n)
     - +1.47 ns
   * - port skew adc_clk, host_clk, jtag_tck, scan core_clk (slow)
     - 0.073, 0.021, 0.595, 0.925 ns
     - 0.524, 0.019, 0.405, 0.565 ns
   * - core_clk register skew (slow), all, ungated, gated
     - 0.355, 0.300, 0.283 ns
     - 0.571, 0.320, 0.567 ns
   * - cells after synthesis
     - 44,676
     - 44,657
   * - routed utilization
     - 56.13%
     - 56.01%
   * - workload power, core rails
     - 55.84 mW, 44.39 mW
     - 55.22 mW, 43.76 mW (40.0% under release 1.0)
   * - scan shift, memory BIST
     - 93.22 mW, 67.06 mW
     - 93.06 mW, 66.34 mW
   * - core-rail peak (memory BIST)
     - 56.48 mW
     - 55.75 mW
   * - IR drop at the workload, at 1.25 times the core-rail peak (VDD)
     - 0.244%, 0.388%
     - 0.245%, 0.390%
   * - electromigration, worst fraction of the limit
     - 0.786 (Metal1)
     - 0.688 (Metal1)
   * - coverage, lines and branches
     - 98.80%, 95.18%
     - 98.81%, 95.21%
   * - mutants caught, whole and control draw
     - 27 of 30, 15 of 20
     - 28 of 30, 18 of 20
   * - bench runs, time in Verilator
     - 11, 68 s
     - 12, 103 s

The power is 1.1% under release 1.1's. The adc_clk port skew rose, though inside the specification's 0.6 ns: the falling-edge capture registers end about 0.5 ns after the rising-edge ones, because the two ADC trees are built apart and nothing balances them. The core_clk skew over all registers rose with the four spread clock gates that are left out of their feeds' aim (latest 3.148 ns against a mean of 2.733 ns). Both are listed in the README. The two new survivors of the mutant draw (14 and 32) were not analysed.
