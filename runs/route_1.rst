Route run 1: trunk tapers and the route stage
=============================================

The route stage was rebuilt around the new clock tree: global route with the layer adjustments, repair of setup and hold on the global routes, antenna diodes, a gate that stops before detailed routing unless the ``core_clk`` registers and the reset checks are within 0.1 ns of met, detailed routing, one round of repair on extracted wires, and the widening of the trunk's tapers. Run 1 used the RTL of b08ffe4, runs 2 and 3 the RTL of 543ee8c (46,292 cells and 9,146 registers in synthesis), all with the core side of 2116.80 um.

Cause
-----

The router ends every net of a non-default rule at its pins with short segments at the default width, and writes them as tapers (24 in run 1, 18 in run 2). The trunk check judges those segments like any other, and the committed flow failed it at the ``core_clk`` pad::

   FAIL level 0 net _00853_: Metal3 0.200 um x1, Metal4 0.200 um x1, Metal4 0.400 um x1, Metal5 0.400 um x1
     under twice minimum: Metal4 0.200 um from (1322.4, 2568.18) to (1322.4, 2569.22)

Widened in place, four tapers in run 2 broke the spacing to wires of neighbouring cells at buffer pins on the spine. The router mended the spacing by making the same four tapers again in each of three rounds, and run 2 failed the check on them::

   FAIL level 1 net clock_spine19448: Metal2 0.200 um x1, Metal2 0.400 um x2, Metal3 0.400 um x3, Metal4 0.400 um x10, Metal5 0.400 um x6
     under twice minimum: Metal2 0.200 um from (1364.64, 2077.32) to (1364.64, 2078.28)

Fix
---

Each taper of a trunk net is redrawn at the rule's width after the last detailed route, and the design rules are checked at once. Only if that check fails is the design routed again and the round repeated. Every cell with a pin on the trunk keeps four free sites on either side from the clock tree stage on, so the widened wires find room. Route run 3 (in the record of route run 2, on the core side of 2237.76 um) widened 22 tapers with no violation and passed the check on all six trunk nets.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 1
     - run 2
   * - setup WNS / TNS, slow
     - -1.14 / -4.91 ns
     - -0.96 / -3.61 ns
   * - hold WNS, fast
     - 0.11 ns
     - 0.11 ns
   * - global route overflow
     - 0
     - 0
   * - router DRC after widening
     - 0
     - 0
   * - trunk check
     - PASS (6 nets)
     - FAIL (4 tapers)
   * - route stage time, 4 threads
     - 4 min
     - 3 min

The setup misses are not register paths. They are the scan inputs from the ``adc_data`` pads to the ``SCD`` pins of the first flop of each chain, which the functional constraints bound to 8.333 ns from ``adc_clk`` (up to -0.73 ns), and ``jtag_tdo`` (-1.14 to -1.15 ns), whose launch clock now has the tree's latency while its output delay counts from the ideal ``jtag_tck``. The register paths of ``core_clk`` met setup with 0.25 to 0.6 ns at global route.

Open
----

Global routing meets its adjusted capacity only with 2,000 to 4,000 gcell edges over it, all with free tracks, with either the old or the new clock tree, so this is the netlist's density at a placement density of 0.62. Parasitics are extracted with one rule set for both corners in this stage, and sign-off timing was not run.
