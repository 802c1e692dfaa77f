ECO run 2: the transmit FIFO's host reset synchronizer
=====================================================

Release 1.4 changes the transmit FIFO on release 1.3's routed database, which ``make`` rebuilds from the frozen RTL and scripts (final DEF sha256 802a06c5..., as in so_rel4). ``eco/eco.tcl`` finds the two flops of ``u_core.u_host_link.u_transmit_fifo.u_read_reset_sync`` and ``g_domain[1].domain_alive`` by register name, checks that stage 1's D net is tied high through the repair tree's buffers and inverters, moves stage 1's D to ``domain_alive`` and both RESET_B pins from the host reset leaf net to the tie, and reroutes only the touched nets.

First form, metal-only (run so_eco1). Only the three touched nets changed (the tie ``net434``, now 7 loads; the host reset leaf ``net4412``; ``domain_alive``), with no routing violation and no cell changed. Structure, equivalence with the synthesized patched RTL, the RTL comparison, crossings (19 of 19, the new synchronizer among them) and clocks passed. Slack failed on one endpoint in both scan modes::

    fail hold/capture/fast_1p32V_m40C: -0.091738 ns (at least 0),
      u_core.u_clock_reset.g_domain[1].domain_alive$_DFF_PN0_/Q to
      u_core.u_host_link.u_transmit_fifo.u_read_reset_sync.stage1_reg$_DFF_PN0_/D; 1 of 18464 endpoints miss

In scan test the host domain runs on ``core_clk`` through its test clock mux, and its flops' clock arrives before the transmit FIFO's (1.42 against 1.89 ns at the fast corner in the flow's report). The direct path has 0.17 ns of clock-to-output and no wire delay to speak of, so no rerouting can close it. The release flow puts delay cells before such pins too (ECO run 1), so the change cannot stay metal-only.

Second form (runs so_frozen4 and so_eco3). Stage 1 takes ``domain_alive`` through one ``sg13g2_dlygate4sd3_1`` (``eco_alive_delay``, net ``eco_alive_delayed``). The script places it on the nearest run of fillers that it fits exactly and that lies under no Metal1 or Metal2 wire or via, 31.8 um from stage 1, in place of FILLER_34_2356 to FILLER_34_2364. A first trial 11.5 um away sat under a wire of the core_clk leaf net ``clknet_leaf_30_clock_tap_south17176``, which the router then rerouted. The frozen check excepts the cell and the five fillers, and keeps ports, clock tree, placement, every other cell of the base layers, pins, pin order, outline and the top metals.

.. list-table::
   :header-rows: 1

   * - figure
     - so_eco1 (metal-only)
     - so_eco3 (one delay cell)
   * - cells added, removed, moved, resized
     - 0, 0, 0, 0
     - 1, 0, 0, 0
   * - nets rerouted
     - 3
     - 4
   * - setup slack
     - +0.678 ns
     - +0.678 ns
   * - hold slack
     - -0.092 ns (shift and capture, fast)
     - +0.091 ns
   * - verdict
     - FAIL on slack (partial run)
     - every check passed but the two pending rows and the record, which has no row before a run with ``--record``

so_eco3 is a whole sign-off run of the ECO's configuration on commit 4de1a0b's layout: 28 passed, routing and electrical open on their pending rows, bench 18 of 18 in 58 s, gatesim 24 of 24, mutants 29 of 30 and 18 of 20 (32, 96 and 101 survive, each judged unreachable in "Verification", section "Mutants"), LVS 25 of 25 and the main DRC rules clean, 36 min on a machine shared with a tiled DRC run and a CI run. The electrical row, narrowed to the capacitance items, leaves slew and fanout judged: they pass. The tie net carries 7 loads and the delay cell one.
