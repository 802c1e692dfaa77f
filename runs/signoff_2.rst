Whole run so_closure1
=====================

``make signoff SIGNOFF_ARGS=--record`` ran on a fresh clone of commit 575090a with an empty build folder, alone on the machine, from 23:34 to 00:25 UTC: the rebuild to GDS with seal ring and fill (11 minutes), the whole sign-off run (signoff 1.6d, 29 minutes, drc the longest at 1753 s), every project script and the hand-off. The target exited 0. The layout is that of route run 8 (core of 597 rows by 4695 sites, SRAMs idle in scan test, trunk without tapers)::

    PASS  slack        84 of 84 items passed, 248 s
    PASS  gatesim      22 of 22 items passed, 342 s
    PASS  mutants      2 of 2 items passed, 505 s
    OPEN  routing      5 of 6 items passed, 544 s
    OPEN  electrical   25 of 37 items passed, 240 s
    PASS  lvs          25 of 25 items passed, 1461 s
    PASS  drc          3 of 3 items passed, 1753 s
    SIGNOFF OPEN fog_chip (not signed off): 26 passed; open: routing, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

The two open checks are the rows that stand in ``signoff/pending``: the routing check counts the 52 signal bond pads as signal nets on TopMetal2 (a fault of the command), and the TDO pad's load is 10.25 pF against its 10 pF tables (see the TDO load record). The lock check was not applicable, because the clone lay outside the folder that holds the locked limits. The release run is cloned beside the project so that the lock is compared.

.. list-table::
   :header-rows: 1

   * - figure
     - so_full3 (70dda73)
     - so_closure1 (575090a)
   * - setup / hold slack, all modes and corners
     - +0.396 / +0.051 ns
     - +0.668 / +0.050 ns
   * - cells after synthesis / placed
     - 46,362 / 57,050
     - 46,312 / 56,493
   * - utilization
     - 56.88%
     - 55.97%
   * - die
     - 3024 x 3024 um, 9.145 mm2
     - 3014 x 3021 um, 9.105 mm2
   * - workload power
     - 77.0 mW
     - 76.7 mW
   * - IR drop (VDD)
     - 0.32%
     - 0.337%
   * - mutants, all and control
     - 26 of 30, 16 of 20
     - 28 of 30, 17 of 20
   * - coverage, lines and branches
     - 98.9%, 95.4%
     - 98.9%, 95.4%
   * - scan shift power, every scan flop toggling
     - 110.7 mW
     - 92.5 mW (52.2 mW on the core rails)
   * - electromigration, worst
     - 0.682 at 1.25 x 110.7 / 77.0
     - 0.625 at 1.677 (core-rail BIST peak over workload)
   * - clock trunk
     - FAIL, 5 tapers
     - PASS, 7 nets

The project's scripts all passed in the same run: four-state reset (11,569 samples of the control outputs, all known), scan shift on the final netlist (8 of 8 chains, 9,133 scan flops), floorplan on the placed (55.23%) and routed (55.97%) layout and its failing case, pinout (72 pads) and its failing case, scan shift power (92.45 mW, no SRAM access with ``test_mode`` at 1), memory BIST power (98.12 mW), the power report, IR drop at 1.25 times peak (0.565% on VDD) and its failing case, electromigration (worst 0.625 on Metal1) and its failing case, the trunk check and its failing case, and clock skew (0.333 ns at slow, SRAMs 0.852 ns ahead). The gate-level memory BIST on the final netlist passed on all twelve SRAMs (gatesim item ``final/test=mbist``, from three random start states and from all ones). The hand-off built every view and report.
