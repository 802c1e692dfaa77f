Release run so_rel2
===================

``make signoff SIGNOFF_ARGS=--record`` ran on a fresh clone of commit 0a36956, placed beside the project so that the sign-off command compares the locked limits, with an empty build folder, an empty ``HOME`` and alone on the machine, from 06:54 to 08:32 UTC on 2026-12-23. It rebuilt the GDS with seal ring and fill, ran the whole sign-off run (signoff 1.6d), every project script and the hand-off, and exited 0. An earlier start of the same command on the same commit had reached the project scripts with the same sign-off verdict when the machine stopped. Its results were lost, and it is not counted. The hand-off manifest reads::

    commit 0a3695675fe2db281e53549c9351aa87f75f52e4, with uncommitted changes to runs/signoff.csv
    sign-off run /work/fog-release2/build/signoff/fog_chip, verdict OPEN
    layout /work/fog-release2/build/pnr/final.def, sha256 a92ef3e62bcc6d429b156891ccb8ab6c6b8c758448dfbbc224f0fcc87a24a44e

The one uncommitted file is ``runs/signoff.csv``, which ``--record`` writes in the same run. It is committed after the run. The layout is the same as in run route_10 and the whole run so_pre1 (the final DEF has the same checksum). The sign-off run::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        17 of 17 items passed, 207 s
    PASS  coverage     3 of 3 items passed, 464 s
    OPEN  electrical   25 of 37 items passed, 539 s
    PASS  slack        84 of 84 items passed, 555 s
    PASS  gatesim      22 of 22 items passed, 661 s
    OPEN  routing      5 of 6 items passed, 901 s
    PASS  power        5 of 5 items passed, 1117 s
    PASS  mutants      2 of 2 items passed, 1198 s
    PASS  ir           2 of 2 items passed, 1326 s
    PASS  rtl          7 of 7 items passed, 1335 s
    PASS  lvs          25 of 25 items passed, 2526 s
    PASS  drc          3 of 3 items passed, 3308 s
    SIGNOFF OPEN fog_chip (not signed off): 27 passed; open: routing, electrical; not applicable: frozen, rebuilt, levels, faults, record

The open items are the two rows of ``signoff/pending``, as in release 1.0::

    capacitance/func/slow_1p08V_125C: 1 pins over; worst u_pad_jtag_tdo.u_cell/pad 1.025e+04 fF (at most 1e+04)
    top_layer: 52 nets above Metal5: adc_clk on TopMetal2 at 105.000 1385.000 um, adc_data[0] on TopMetal2 at 105.000 383.000 um, ...

The first is the TDO pad's load (the TDO load record), in each of the twelve mode and corner items. The second lists the bond pads of the 52 signal pads, which hold the chip's ports on TopMetal2, as signal nets. It was tried again with signoff 1.6d in this run and stays open with its 'tool:' reason. The project's floorplan check on the routed layout finds no signal wire above Metal5. The ``structure`` check lists 31 lockup latches. The ``rtl`` check notes again that 70 of its 31,652 compare points rest on 20,000 random cycles (run eq_multiplier_1 proves them on the multiplier alone). Figures written by ``--record`` to ``runs/signoff.csv``: setup slack +0.492 ns, hold slack +0.066 ns, 44,676 cells after synthesis, standard-cell area 1,054,060 um2, die 9,123,420 um2, workload power 55.84 mW, wire length 5.479 m.

Project scripts in the same run, from the log::

    11569 samples of the control outputs, 100 rate packets, all known
    scan shift: 8 passed, 0 failed                    (9,133 scan flops, 31 lockup latches)
    check_floorplan: all passed                       (placed 54.83%, routed 56.13%)
    pinout: PASS, 72 pads in the order of the pad table
    4118 flops behind the gates, 323.1 clocked in an average cycle (7.85%)
    shift power: 58.72 mW with random scan data, 93.22 mW with every scan flop toggling
    bist power: 67.06 mW
    sram power: power.macro_mw.RM_IHPSG13_2P_512x32_c2_bm_bist 0.644 mW against the counted 0.644 mW, within 0.020 mW
    supply-current factor 1.25 x 56.48 / 44.39 = 1.591
    IR bar at the workload's power 2% / 1.591 = 1.257%
    VDD      44.40 mW     2.93 mV       0.244%          0.388%  _69508_ (1363.9450, 997.5850)
    VSS      44.40 mW     2.83 mV       0.236%          0.375%  clock_band017735 (1345.2000, 2204.1290)
    em: PASS, worst 0.786 on Metal1
    trunk width: PASS (7 nets)
    slow_1p08V_125C core_clk register pins 8529: insertion min 2.804 mean 2.972 max 3.159 ns, earliest 2.432 ns, skew 0.355 ns
    slow_1p08V_125C core_clk ungated register pins 3380: insertion min 2.859 mean 3.011 max 3.159 ns, earliest 2.487 ns, skew 0.300 ns
    slow_1p08V_125C core_clk gated register pins 5149: insertion min 2.804 mean 2.946 max 3.088 ns, earliest 2.432 ns, skew 0.283 ns
    slow_1p08V_125C core_clk SRAM clock lead over the registers: 0.878 ns
    slow_1p08V_125C core_clk gated registers behind the ungated ones: -0.065 ns
    core rails       72.949 ->   44.386 mW, 39.2% less
    power units: PASS

Each failing case (multiplier proof, floorplan with release 1.0's outline, pinout, gate duty, SRAM power, IR drop, electromigration, trunk, power saving) failed as it must. The gate-level memory BIST on the final netlist passed on all twelve SRAMs (gatesim item ``final/test=mbist``, from three random start states and from all ones).

The hand-off in ``build/handoff`` holds ``fog_chip.gds``, ``fog_chip.lef``, ``fog_chip.v``, ``lib/fog_chip_{slow,typ,fast}.lib``, ``spef/{slow_1p08V_125C,typ_1p20V_25C,fast_1p32V_m40C}.spef``, the SDC of each mode with the files it sources, ``reports/{pinout.rpt,pinout.csv,power.rpt,ir.rpt,em.rpt,core_power.json}`` and ``MANIFEST``.

Power before and after
----------------------

Workload power at the typical corner, from ``make check-power-saving`` in this run: release 1.0's layout with the SRAM accesses counted (run so_base, ``runs/power_baseline.json``) against release 1.1's (so_rel2), in mW.

.. list-table:: By group
   :header-rows: 1

   * - group
     - release 1.0 (so_base)
     - release 1.1 (so_rel2)
     - change
   * - registers
     - 43.575
     - 20.937
     - -52.0%
   * - clock tree
     - 18.884
     - 13.204
     - -30.1%
   * - pads
     - 11.463
     - 11.452
     - -0.1%
   * - SRAMs
     - 8.664
     - 8.663
     - 0.0%
   * - logic
     - 1.825
     - 1.582
     - -13.3%
   * - total
     - 84.412
     - 55.838
     - -33.9%
   * - core rails
     - 72.949
     - 44.386
     - -39.2%

.. list-table:: By unit (registers and logic of each unit; the clock tree's buffers and gates apart)
   :header-rows: 1

   * - unit
     - release 1.0 (so_base)
     - release 1.1 (so_rel2)
     - change
   * - clock tree
     - 18.836
     - 12.733
     - -32.4%
   * - accumulator
     - 14.098
     - 13.407
     - -4.9%
   * - config_registers
     - 12.766
     - 1.475
     - -88.4%
   * - pads
     - 11.463
     - 11.452
     - -0.1%
   * - SRAMs
     - 8.664
     - 8.663
     - 0.0%
   * - loop_datapath
     - 4.582
     - 0.962
     - -79.0%
   * - demodulator
     - 4.528
     - 1.270
     - -72.0%
   * - slot_sequencer
     - 2.359
     - 1.816
     - -23.0%
   * - output_unit
     - 2.133
     - 0.110
     - -94.8%
   * - other cells
     - 1.855
     - 1.988
     - +7.2%
   * - host_link
     - 1.011
     - 1.013
     - +0.2%
   * - adc_capture
     - 0.699
     - 0.690
     - -1.2%
   * - scan lockup latches
     - 0.654
     - 0.074
     - -88.6%
   * - mbist_controller
     - 0.590
     - 0.006
     - -98.9%
   * - clock_reset
     - 0.132
     - 0.136
     - +2.7%
   * - dac_interface
     - 0.042
     - 0.043
     - +2.4%

The accumulator, whose bank pairs load in most cycles, keeps most of its power, and is the largest unit left. The SRAMs and pads do not change. Scan shift and memory BIST power, the core-rail peak and the IR drop bar are in "Power and clock checks".

The run before
--------------

The whole run so_pre1 on commit c178ff2 built the same layout and gave the same sign-off verdict and figures. Its project scripts ``bist-power`` and ``sram-power`` stopped on an internal error of the simulator's compiler, which was building the gated netlist with tracing on, and ``power-report``, ``check-ir``, ``check-em``, ``check-power-saving`` and the hand-off, which read their figures, failed behind them. Commit 0a36956 builds the SRAM count without a trace and runs the memory BIST bench's TCK in a block of its own, and both scripts pass in so_rel2.
