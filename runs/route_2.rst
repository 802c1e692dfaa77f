Route run 2: core size at RTL freeze
====================================

The routed run of route run 1 (RTL of 543ee8c, core side 2116.80 um) filled the core to 63.1%: 1,807,802 um2 of SRAMs and 1,020,533 um2 of standard cells (56,213 cells without fillers). At 56% this area asks for a core of 5.051 mm2, a side of 2247.4 um. The nearest side on the grid of 30.24 um is 2237.76 um (74 steps, 592 rows and 4662 sites), which gives 56.5%. The next step up, 2268.00 um, would give 55.0%. ``core_side`` is now 2237.76 um, the die 3024.00 um (9.145 mm2), and the floorplan document carries the derivation.

The whole flow was run again on the new size, from the same netlist.

.. list-table::
   :header-rows: 1

   * - figure
     - core 2116.80 um
     - core 2237.76 um
   * - utilization, placed / routed
     - 62.4% / 63.1%
     - 55.7% / 56.5%
   * - setup WNS / TNS after the tree, slow
     - 0.49 / 0.00 ns
     - 0.48 / 0.00 ns
   * - setup WNS / TNS after routing, slow
     - -0.96 / -3.61 ns
     - -1.15 / -4.68 ns
   * - hold WNS after routing, fast
     - 0.11 ns
     - 0.11 ns
   * - overflow / router DRC
     - 0 / 0
     - 0 / 0
   * - trunk check
     - FAIL (4 tapers)
     - PASS (6 nets)
   * - SRAM lead after the tree, channels 0, 1, 2 (stage timer, slow)
     - 0.79, 0.73, 0.70 ns
     - 0.75, 0.76, 0.82 ns
   * - hold cells after the tree, channels 0, 1, 2 / elsewhere
     - 0, 2, 2 / 224
     - 0, 0, 0 / 247
   * - hold cells after routing, channels 0, 1, 2 / elsewhere
     - 6, 25, 101 / 461
     - 7, 54, 34 / 499
   * - stage times: floorplan, place, tree, route, finish
     - 1, 31, 48, 175, 4 s
     - 1, 16, 24, 237, 4 s

On the routed database with its own extracted parasitics, the project's clock skew script reads, for ``core_clk``:

.. list-table::
   :header-rows: 1

   * - corner
     - register insertion, mean
     - register skew
     - SRAM insertion, mean
     - SRAM lead
   * - slow
     - 4.164 ns
     - 0.390 ns
     - 3.327 ns
     - 0.836 ns
   * - fast
     - 1.753 ns
     - 0.138 ns
     - 1.392 ns
     - 0.361 ns

The insertion delays include the 5% derates and about 2 ns of the port's own wire at the slow corner. The floorplan check passes on the new placement, utilization included (55.7%).

Open
----

At the fast corner the SRAM lead is 0.36 ns, so the hold repair after extraction still puts a few cells ahead of SRAM inputs (19 in channel 1, into ``A_DIN`` and ``B_ADDR``), against the thousands that a balanced tree would need. The other hold cells in the channels feed scan inputs and gates of the ``bank_pair`` logic. The placement of this run leaves the south strip and the south-east corner almost empty, so the south strip has no ``core_clk`` sink and no second-level buffer. The setup misses are the port paths of route run 1. Sign-off was not run on this database.

Newest RTL
----------

The flow was run once more on the RTL and placement script of 39754cc (46,346 cells and 9,302 registers in synthesis, units fenced to their regions in the first placement passes), at the new core size. The south strip now holds 1,900 ``core_clk`` sinks and gets its own second-level buffer, so the trunk has seven nets.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - utilization, placed / routed
     - 56.1% / 56.8% (floorplan check passes)
   * - setup WNS / TNS after the tree, slow
     - 0.24 / 0.00 ns
   * - ``core_clk`` setup and hold slack at global route
     - 0.87 / 0.11 ns, reset recovery 2.68 ns, removal 0.32 ns
   * - setup WNS / TNS after routing, slow
     - -1.67 / -5.13 ns, only ``jtag_tdo`` and the ``adc_data`` scan inputs
   * - hold WNS after routing, fast
     - 0.11 ns
   * - overflow / router DRC
     - 0 / 0
   * - trunk check
     - PASS (7 nets, 26 tapers widened)
   * - SRAM lead after the tree, channels 0, 1, 2 (stage timer, slow)
     - 0.79, 0.71, 0.84 ns
   * - SRAM lead on extracted wires (clock skew script), slow / fast
     - 0.77 / 0.35 ns, register skew 0.46 / 0.13 ns
   * - hold cells after the tree, channels 0, 1, 2 / elsewhere
     - 0, 0, 0 / 407
   * - hold cells after routing, channels 0, 1, 2 / elsewhere
     - 80, 125, 1 / 835
   * - stage times: floorplan, place, tree, route, finish
     - 1, 30, 42, 209, 5 s

Of the hold cells that routing added in channels 0 and 1, 55 stand ahead of SRAM inputs and about 260 ahead of ``and2`` gates of the ``bank_pair`` logic. The routed standard-cell area (1,037,554 um2) still gives 56.8% in the chosen core, within the floorplan check's two points, so the core side stands.
