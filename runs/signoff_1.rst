Sign-off run so_full3: the ECO layout of the frozen RTL
=======================================================

The whole sign-off run ``so_full3`` (``signoff run signoff/fog_chip.toml --record``, signoff 1.6d) read the routed, ECO'd and filled layout that ``make finish gds`` builds at commit 70dda73. It ended SIGNOFF FAIL only because two rows of the pending list (the Metal5 density window and the record) no longer had anything under them. Those rows are removed, which leaves the run open on the two listed items below.

::

  PASS  bench        17 of 17 items passed
  PASS  coverage     3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  PASS  gatesim      22 of 22 items passed
  PASS  slack        84 of 84 items passed
  PASS  clocks       38 of 38 items passed
  PASS  ir           2 of 2 items passed
  PASS  lvs          25 of 25 items passed
  OPEN  routing      5 of 6 items passed   (top_layer: the 52 signal pads' bond pads, a fault of the command)
  OPEN  electrical   25 of 37 items passed (jtag_tdo pad 1.025e+04 fF, at most 1e+04)
  FAIL  drc          3 of 4 items passed   (only the stale pending row rule/M5Fil.h)

.. list-table::
   :header-rows: 1

   * - figure
     - so_full2 (162023e)
     - so_full3
   * - setup slack, every mode and corner
     - 0.097 ns
     - 0.396 ns
   * - hold slack, every mode and corner
     - -0.289 ns
     - 0.051 ns
   * - port skew, worst clock
     - 1.271 ns
     - 0.561 ns
   * - checks failed or open, stale rows aside
     - bench, coverage, mutants, gatesim, slack, clocks, electrical, crossings, constrained, sdc, drc, routing, record
     - electrical (TDO pad), routing (tool)
   * - workload power, IR drop
     - 77.1 mW, passed
     - 77.0 mW, 0.32%
   * - cells placed, utilization
     - not kept
     - 57,050, 56.9%
   * - coverage, lines and branches
     - not run
     - 98.9%, 95.4%
   * - mutants, all and control
     - not drawn
     - 26 of 30, 16 of 20

The project's own scripts on the same layout: ``make check-em`` passes with the currents scaled by 1.25 x 110.71 mW / 76.99 mW, where scan shift with every scan flop toggling sets the peak (worst 0.682 of the limit, on a Metal1 rail). ``make report-clock-skew`` gives 0.283 ns of register skew and an SRAM lead of 0.880 ns at the slow corner. ``make check-floorplan-routed`` passes every item. ``make check-trunk`` fails on five 0.2 um tapers on two second-level trunk nets, where a wide taper breaks spacing to a neighbouring net. The scan shift simulation passes all eight chains on the final netlist. Memory BIST power is 98.4 mW, below scan shift.

The kit's extra DRC rules were not run (``[decks] extra_rules = false``), and the 904 recommended-rule markers where the bond pads meet their I/O cells lie inside the kit's cells.

A second whole run, ``so_full4`` at commit 27e5347, without the two stale rows, passed drc and record and was open on the same two items. It failed mutants at 25 of 30: it shared the machine with a CI run, the equivalence proof of one mutant in the overrun test of ``accumulator`` did not finish, and that mutant counted as a survivor where ``so_full3`` had proved it equivalent. The jtag run then gained a host read in test mode, which catches one more mutant (27 of 30 in the run ``so_m1``), so that one undecided proof leaves the count at the limit. The rtl check notes that 70 of 31,652 compare points, partial products of the loop multiplier, rest on 20,000 random cycles rather than a proof.
