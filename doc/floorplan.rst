Floorplan
=========

The chip is one flat level in a square die of 2903.04 um. A ring of 72 I/O cells with their bond pads surrounds a square core of 2116.80 um, and a 60 um gap between the core and the I/O cells holds the core supply ring. The twelve SRAMs stand in three horizontal bands, one per axis, with axis 0 to the north. Samples enter from the ADC pads on the west side, are summed in the channels of the bands and leave the bands at their east ends towards the demodulator and the loop datapath, which sit with the DAC interface in an east column beside the DAC pads.

Sizes
-----

The core is sized once, at RTL freeze, so that standard cells and macros fill 56% of it. The side is set in one place, ``core_side`` in ``flow/settings.tcl``, and every script and the floorplan check take it from there.

.. list-table::
   :header-rows: 1

   * - item
     - value
     - derivation
   * - SRAMs
     - 1.808 mm2
     - 12 x 685.49 um x 219.77 um (``RM_IHPSG13_2P_512x32_c2_bm_bist``)
   * - standard cells
     - 0.70 mm2
     - estimate after scan and repair
   * - core area at 56%
     - 4.478 mm2
     - (1.808 + 0.70) / 0.56, a side of 2116.2 um
   * - core side
     - 2116.80 um
     - rounded up to 70 x 30.24 um, which is 560 rows of 3.78 um and 4410 sites of 0.48 um
   * - core area
     - 4.481 mm2
     - 55.97% filled at the estimate
   * - core margin
     - 393.12 um
     - 60 um ring gap, 180 um I/O cell, 70 um bond pad and at least 70 um to the seal ring, rounded up to 13 x 30.24 um
   * - seal ring clearance
     - 83.12 um
     - the remainder of the margin
   * - die side
     - 2903.04 um
     - 2116.80 + 2 x 393.12, 8.43 mm2

The margin is a whole multiple of 30.24 um, the least common multiple of the site width and the row height, so that the core's corner falls on the site grid and the rows need no snapping. The routing tracks of Metal1 to Metal5 are laid on the cell grid, 0.48 um in x and 0.42 um in y from the core's corner.

Pad ring
--------

The pads stand in the order of the pinout table of the test access document, counter-clockwise from the south-west corner. The ring script finds each pad by its wrapper instance and places the kit cell ``u_cell`` inside it. Each side between the corner cells is 2236.80 um long and is cut into equal slots, with one pad centred in each slot.

.. list-table::
   :header-rows: 1

   * - side
     - pads
     - slot pitch
     - contents
   * - south
     - 19
     - 117.7 um
     - host link, test access, ``test_mode``, ``scan_enable``
   * - east
     - 17
     - 131.6 um
     - ``dac_clk``, ``dac_load``, ``dac_select``, ``dac_data[15:8]``
   * - north
     - 17 in 26 slots
     - 86.0 um
     - ``dac_data[7:0]`` and ``slot_select`` in the east half, ``core_clk`` and ``reset_n`` in the middle, one IOVSS pad in the west half
   * - west
     - 19
     - 117.7 um
     - ADC clock, data and overrange

The north side has nine empty slots, so that pads 37 to 49 fill exactly its east half and ``core_clk`` lands about 30 um west of the centre of the clock spine. Every gap between two pads, at least 6 um, holds I/O fillers, so no supply pad abuts another pad. The four corners hold ``sg13g2_Corner``. Each pad cell carries a 70 um bond pad on its outer edge, whose pin is the port of the chip. The pad cells' supply rails are joined by abutment, and their core rails reach the core ring only at the five VDD and five VSS pads (see the power grid document).

SRAM bands
----------

The SRAM pins all lie on one edge, the bottom edge in the LEF's own orientation. Each band therefore holds the record-0 SRAMs of its axis in the upper row in R0, pins facing down, and the record-1 SRAMs in the lower row in MX, pins facing up, so that all four pin edges face the channel between the rows. The even bank stands west and the odd bank east. The scripts find the SRAMs by master and read axis, bank parity and record from the generate indices ``g_axis``, ``g_pair`` and ``g_sram`` of the instance name.

.. list-table::
   :header-rows: 1

   * - band
     - upper row (record 0, R0)
     - lower row (record 1, MX)
     - channel
   * - axis 0
     - y 2147.04 to 2366.81
     - y 1784.16 to 2003.93
     - 143.1 um
   * - axis 1
     - y 1542.24 to 1762.01
     - y 1179.36 to 1399.13
     - 143.1 um
   * - axis 2
     - y 937.44 to 1157.21
     - y 574.56 to 794.33
     - 143.1 um

Even-bank SRAMs start at x 643.20 and odd-bank SRAMs at x 1379.04, which leaves a 50.35 um clock spine between them. Every edge is snapped down to the rows from the nominal plan, so the channels are 143.1 um and the bands stand 22.2 um apart. The columns and strips outside the bands are:

.. list-table::
   :header-rows: 1

   * - region
     - size
     - contents
   * - west column
     - 250.1 um
     - capture registers, slot sequencer, the sample bus into the channels
   * - east column
     - 445.4 um
     - demodulator, loop datapath, output unit, DAC interface at its north end
   * - north strip
     - 143.1 um
     - clock entry and reset synchronizers under the middle of the north side
   * - south strip
     - 181.4 um
     - host link, configuration registers, test access port

Keep-outs
---------

The placement rows stop 4 um short of every SRAM, which keeps cells off the pin edges and leaves room for the pin access. Hard placement blockages cover the clock spine between the west and east SRAMs of every row and the gap between neighbouring bands, where the facing edges have no pins and cells would be reached only from the ends. The channels themselves are open, because the ``bank_pair`` logic is meant to sit there.

Scan
----

Scan is mux-D full scan, each flip-flop taking a multiplexer in front of its data input under a scan enable, as in "Scan chains" (扫描链), section "Principle of operation" (工作原理). The synthesized netlist has plain flip-flops. Right after the floorplan, before the power grid is built, every flip-flop whose clock does not come from ``jtag_tck`` alone is swapped for its scan twin (``sg13g2_dfrbp_1`` to ``sg13g2_sdfrbp_1``, ``sg13g2_dfrbpq_1`` to ``sg13g2_sdfrbpq_1``, and the same for the larger sizes). The clock is traced back through pads, buffers, inverters, clock muxes, clock gates and dividers, so the TAP and the boundary register, whose only clock is ``jtag_tck``, keep plain flip-flops.

The chains are stitched after the first global placement, by location. The scan flops are sorted from north to south and cut into eight strips of equal count, so the chain lengths differ by at most one. Inside a strip the chain runs through 100 um columns from west to east, down one column and up the next. Several short chains with their own scan input and output keep the shift time short, as in "Scan chains", section "Variants" (变体).

.. list-table::
   :header-rows: 1

   * - item
     - connection
   * - scan input of chain i
     - core side of the ``adc_data[i]`` pad, chain 0 in the northmost strip
   * - scan output of chain i
     - input ``A1`` of ``u_core.g_scan_out[i].u_scan_mux``, whose tie to 0 is removed
   * - scan enable
     - core side of the ``scan_enable`` pad, buffered by the design repair after stitching
   * - lockup latch
     - ``sg13g2_dllrq_1`` clocked by the launching flop's clock, ``RESET_B`` tied high, wherever two neighbours in a chain sit on different clock nets

A lockup latch holds the previous bit for half a cycle where a chain crosses from one clock branch to another, which covers the race between a short scan path and clock skew described in "Scan chains", section "Limitations and alternatives" (局限与替代方案). Clock branches are compared on the flip-flops' clock nets, looked through plain buffers, before the clock tree is built. The first stage of a synchronizer (``stage1_reg`` in ``sync_cell``) is always followed in its chain by its own second stage, so that no chain ends on it and its output feeds no other flip-flop. The order of every chain is written to ``build/pnr/scan_chains.txt``.

Clock tree
----------

The tree builder builds every clock tree after placement, with at most eight sinks in a cluster because of the kit's fanout limit of 8. The net from the ``core_clk`` pad and the nets out of the first two buffer levels below it are routed at twice the minimum width and spacing on Metal2 to Metal5 by a non-default rule. The planned trunk down the clock spine, with second-level buffers placed by hand in each band channel and in the north and south strips, and the separate SRAM branches that clock the macros about 0.8 ns early, are not built yet: the tree builder places its own buffers, and the SRAM clock pins hang on the same tree as the registers.

Routing layers
--------------

Signals route on Metal2 to Metal5, with Metal1 used inside the cells and for pin access. The global router keeps 65% of Metal2, 50% of Metal3 and 15% of Metal4 and Metal5 free of its estimate, because the cell pins crowd the lower layers. TopMetal1 and TopMetal2 belong to the power grid, which takes Metal5 only over the SRAMs.

Floorplan check
---------------

``make check-floorplan`` holds the placed DEF to this document and fails on any miss. ``make check-floorplan-bad`` runs the same check on the placed design with one SRAM flipped, two pads swapped and one chain cut (``tests/cases/floorplan_bad.tcl``) and passes only if the check fails.

.. list-table::
   :header-rows: 1

   * - check
     - rule
   * - core
     - square, of the side in the flow settings
   * - utilization
     - standard cells and macros fill 56% of the core, within 2 points
   * - macros
     - 12 SRAMs, record 0 in R0 above record 1 in MX, channels of at least 140 um, spines of at least 50 um, bands at least 20 um apart, axis 0 north, even bank west
   * - keep-outs
     - no standard cell within 4 um of an SRAM or in a hard blockage, and at least eight blockages
   * - pads
     - every pad of the pinout table on its side, in ring order
   * - chains
     - eight chains from ``adc_data[i]`` to ``g_scan_out[i]``, lengths within one, every scan flop in exactly one chain, every scan enable from the ``scan_enable`` pad through buffers, no chain ending on a synchronizer's first stage
   * - layers
     - signal layers up to Metal5 in the flow settings and no signal wire above it, grid shapes on TopMetal1 and TopMetal2, Metal5 supply stripes only over the SRAMs and their halos
