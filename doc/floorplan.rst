Floorplan
=========

The chip is one flat level in a die of 3020 um by 3021 um. A ring of 72 I/O cells with their bond pads surrounds a square core of 2259.36 um by 2256.66 um, and a gap of at least 60 um between the core and the I/O cells holds the core supply ring. The twelve SRAMs stand in three horizontal bands, one per axis, with axis 0 to the north. Samples enter from the ADC pads on the west side, are summed in the channels of the bands and leave the bands at their east ends towards the demodulator and the loop datapath, which sit with the DAC interface in an east column beside the DAC pads.

Sizes
-----

The specification asks for a square core that standard cells and macros fill to 56%. The core is set in whole rows and whole sites, ``core_rows`` and ``core_sites`` in ``flow/settings.tcl``, and the margins and the die follow from them. Every script and the floorplan check take these values from there.

.. list-table::
   :header-rows: 1

   * - item
     - value
     - derivation
   * - SRAMs
     - 1.808 mm2
     - 12 x 685.49 um x 219.77 um (``RM_IHPSG13_2P_512x32_c2_bm_bist``)
   * - standard cells
     - 1.047 mm2
     - the clock-gated design routed by the final flow scripts (run int_3), with scan, clock and reset trees, repair, hold and ECO cells, without fillers
   * - core area at 56%
     - 5.098 mm2
     - (1.808 + 1.047) / 0.56, a side of 2257.9 um
   * - core
     - 597 rows x 4707 sites
     - 2256.66 um high and 2259.36 um wide, 5.099 mm2, 56.00% filled
   * - core margin, west and east
     - 380.16 um
     - 60 um ring gap, 180 um I/O cell, 70 um bond pad and 70 um from bond pad to die edge, 380 um rounded up to 792 sites
   * - core margin, south and north
     - 381.78 um
     - the same 380 um rounded up to 101 rows
   * - die
     - 3020 um x 3021 um
     - 3019.68 um x 3020.22 um rounded up to whole microns, 9.123 mm2
   * - ring gap
     - 60.16 um west, 60.48 um east, 61.78 um south, 62.56 um north
     - what the margin leaves between the I/O cells and the core

A row is 3.78 um high, so a core of whole rows and sites whose sides differ by less than one row is as square as the rows allow. Among such outlines, 597 rows by 4707 sites is the nearest to 56% at the routed area of the clock-gated design (55.996%). The next ones give 56.01% (4706 sites) and 55.98% (4708 sites). The floorplan check holds the routed layout to 56.0% within 0.2 points. In int_3, which was routed on the earlier outline of 599 rows by 4723 sites, the design filled 54.50% of the core after placement and 55.62% after routing, because the trees below the clock gates, repair, hold and ECO cells added 2.06% to the area. The placed layout is therefore held to 54.7% to 55.1%, the routed band divided by that growth. The final layout of this outline (run route_10) filled 54.83% after placement and 56.13% after routing, each within its band.

Release 1.0's outline of 597 rows by 4695 sites (2253.60 um by 2256.66 um in a die of 3014 um by 3021 um) was derived in the same way from 1.040 mm2 of standard cells, the routed area at RTL freeze. Clock gating removes the enable multiplexers of the gated registers, and the synthesized netlist is smaller by 10,444 um2 (44,708 cells and 3,629,792 um2 with macros and pads, against 46,344 cells and 3,640,236 um2). The routed standard cells still grow by 0.9%, because the trees below the gates, the delay buffers behind the gates and the hold cells take more than synthesis saved.

.. list-table::
   :header-rows: 1

   * - standard cells, routed (um2)
     - release 1.0
     - release 1.1 (int_3)
   * - buffers
     - 108,550
     - 99,747
   * - clock tree
     - 30,714
     - 49,007
   * - flip-flops
     - 589,468
     - 589,027
   * - clock gates
     - 31
     - 5,367
   * - hold cells
     - 9,384 (791 cells)
     - 20,907 (2,349 cells)
   * - lockup latches
     - 6,532 (225)
     - 929 (32)
   * - logic
     - 293,641
     - 282,036
   * - antenna diodes
     - 87
     - 87
   * - total
     - 1.038 mm2
     - 1.047 mm2

The first outline of the gated design, 599 rows by 4723 sites, was derived from its layout on release 1.0's outline (run int_2, 1.066 mm2 of standard cells with 3,791 hold cells). Its routed layout (run route_9) filled 56.22% of the core, outside the band. The scan chains then alternated between registers under different clock gates, and hold repair put cells on their scan data inputs (``SCD``), where a short scan path meets the skew between two trees. The stitching now keeps the flops of one clock net together (section "Scan"), and int_3 was routed on that outline with the final scripts to give the area above.

The margins are whole sites across and whole rows up, so the core's corner lies on the site and row grid from the die's origin. The I/O cells stand 140 um inside every die edge, so the 70 um bond pads end 70 um from it. The kit's seal ring generator draws the ring from 25.0 to 36.4 um inside the die edge, which leaves 33.6 um between the ring and the bond pad metal. The kit's rules ask for at least 7.5 um from pad to seal ring (Pad.d) and recommend 25 um for wedge-wedge wire bonding (Pad.dR), so the margin holds the recommended space with 8.6 um to spare. Cutting it to the recommendation would save 8.6 um on each side, about 0.10 mm2 or 1.1% of the die, and would move every pad and the whole outline after RTL freeze, so the 70 um is kept. The pad ring is laid in I/O sites of 1 um from the south-west corner, and on a die of a fraction of a micron more its east and north sides would move towards the core and cut the ring gap to 59.48 um. The die is therefore rounded up to whole microns, and the fraction goes to the east and north gaps.

The routing tracks of Metal1 to Metal5 are laid on the cell grid, 0.48 um in x and 0.42 um in y, a ninth of a row, from the core's corner. With the corner at 792 sites and 909 tracks from the origin, the tracks also fall on whole pitches from the die's origin.

Pad ring
--------

The pads stand in the order of the pinout table of the test access document, counter-clockwise from the south-west corner. The ring script finds each pad by its wrapper instance and places the kit cell ``u_cell`` inside it. The sides between the corner cells are 2380 um long on the south and north and 2381 um long on the east and west, and each is cut into equal slots, with one pad centred in each slot.

.. list-table::
   :header-rows: 1

   * - side
     - pads
     - slot pitch
     - contents
   * - south
     - 19
     - 125.3 um
     - host link, test access, ``test_mode``, ``scan_enable``
   * - east
     - 17
     - 140.1 um
     - ``dac_clk``, ``dac_load``, ``dac_select``, ``dac_data[15:8]``
   * - north
     - 17 in 26 slots
     - 91.5 um
     - ``dac_data[7:0]`` and ``slot_select`` in the east half, ``core_clk`` and ``reset_n`` in the middle, one IOVSS pad in the west half
   * - west
     - 19
     - 125.3 um
     - ADC clock, data and overrange

The north side has nine empty slots, so that pads 37 to 49 fill exactly its east half and ``core_clk`` lands about 32 um east of the centre of the clock spine. Every gap between two pads, at least 6 um, holds I/O fillers, so no supply pad abuts another pad. The four corners hold ``sg13g2_Corner``. Each pad cell carries a 70 um bond pad on its outer edge, whose pin is the port of the chip. The pad cells' supply rails are joined by abutment, and their core rails reach the core ring only at the five VDD and five VSS pads (see the power grid document).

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
     - y 2275.56 to 2495.33
     - y 1912.68 to 2132.45
     - 143.1 um
   * - axis 1
     - y 1670.76 to 1890.53
     - y 1307.88 to 1527.65
     - 143.1 um
   * - axis 2
     - y 1065.96 to 1285.73
     - y 703.08 to 922.85
     - 143.1 um

Even-bank SRAMs start at x 630.24 and odd-bank SRAMs at x 1366.08, which leaves a 50.35 um clock spine between them. Every edge is snapped down to the rows from the nominal plan, so the channels are 143.1 um and the bands stand 22.2 um apart. The columns and strips outside the bands are:

.. list-table::
   :header-rows: 1

   * - region
     - size
     - contents
   * - west column
     - 250.1 um
     - capture registers, slot sequencer, the sample bus into the channels
   * - east column
     - 588.0 um
     - demodulator, loop datapath, output unit, DAC interface at its north end
   * - north strip
     - 143.1 um
     - clock entry, core and DAC reset synchronizers under the middle of the north side
   * - south strip
     - 321.3 um
     - host link, configuration registers, test access port, host and JTAG reset synchronizers

Keep-outs
---------

The placement rows stop 4 um short of every SRAM, which keeps cells off the pin edges and leaves room for the pin access. Hard placement blockages cover the clock spine between the west and east SRAMs of every row and the gap between neighbouring bands, where the facing edges have no pins and cells would be reached only from the ends. The channels themselves are open, because the ``bank_pair`` logic is meant to sit there.

Placement regions
-----------------

Global placement keeps every unit in a region along the data flow. The placement script derives the regions from the placed SRAMs and the core box, finds each unit's registers and hand-placed cells by their hierarchical names, and adds to the same group the logic of generic name that feeds them (nearest register first, nets of more than 32 pins not followed). The boundary register has no region, so that its cells stay beside their pads.

.. list-table::
   :header-rows: 1

   * - region
     - extent
     - units
   * - channel, even and odd
     - each band's channel west and east of the BIST box, rows above and below a 20 um lane in its middle
     - the ``bank_pair`` of that band and parity
   * - BIST
     - 160 um of each channel centred on the clock spine
     - the band's ``mbist_controller``
   * - axis control
     - 100 um east of the band's east SRAMs, the channel's height plus 60 um each way
     - the accumulator's per-axis control, where the readout leaves the channel
   * - east, north
     - the east column above the loop region
     - demodulator and the accumulator's shared readout registers
   * - east, middle
     - the east column from 450 um below to 200 um above the middle channel
     - loop datapath, DAC interface, output unit
   * - south strip
     - below the lowest band, east of the west column, and the east column below the loop region
     - configuration registers, host link, TAP, the host domain's reset logic (``g_domain[1]``), the JTAG reset synchronizer and its mux
   * - west column
     - between the core's west edge and the west SRAMs, full height
     - capture unit, slot sequencer, the ADC domain's reset logic (``g_domain[0]``)
   * - north strip
     - 400 um centred on the spine, above the top band
     - the rest of ``clock_reset``: core and DAC reset synchronizers, DAC clock divider, gate and forwarding mux

The configuration registers take about a third of the logic area, far more than the south strip holds, so their region takes the lower end of the east column too, where the demodulator tables, loop gains and decimation they feed stand. The output unit shares the loop datapath's region, because its rate sums are taken from the loop in the same cycle. Lanes of 20 um are left free between the regions.

Each domain's reset logic stands with the logic that it resets. The ADC domain's synchronizers, soft-reset pulse counter and reset muxes stand in the west column, and the host domain's in the south strip, each with the request toggle and alive synchronizer of its crossing, so that both ends of every crossing stay together. In release 1.1 they all stood in the north strip at the spine, so the host and JTAG resets ran back south across the core, the host_clk and jtag_tck trees reached the north strip only for these flops, and ``jtag_trst_n`` climbed from its pad at the south-west corner through 30 repair buffers (4.2 ns of its 8.333 ns bound, +0.23 ns of slack). The regions alone leave this logic where its other pins pull it. The JTAG reset drives the boundary cells round the whole pad ring, which pulled its synchronizer towards the middle of the core, and the ``reset_n`` and ``core_clk`` pins pulled the host domain's logic to the spine end of the south strip, 530 um from the host link. After global placement the placement script therefore moves each domain's reset logic, with the logic of generic name that feeds it, onto the centre of the unit's cells (the capture unit, the host link and the TAP), and detailed placement legalizes it there.

The global placer closes every region to all cells outside its group, whatever the region's type. The regions therefore hold for both global placement passes only and are removed before the design repair, so that repair buffers, the scan latches and the clock tree can stand anywhere. The share of each region's rows that its own group takes is printed before global placement, and the fill after detailed placement, by its own cells and by others, is written to ``place_regions.rpt`` in the placement reports. The axis control regions and the middle of the east column are the fullest after detailed placement, at 46% to 50%.

Scan
----

Scan is mux-D full scan, each flip-flop taking a multiplexer in front of its data input under a scan enable, as in "Scan chains" (扫描链), section "Principle of operation" (工作原理). The synthesized netlist has plain flip-flops. Right after the floorplan, before the power grid is built, every flip-flop whose clock does not come from ``jtag_tck`` alone is swapped for its scan twin (``sg13g2_dfrbp_1`` to ``sg13g2_sdfrbp_1``, ``sg13g2_dfrbpq_1`` to ``sg13g2_sdfrbpq_1``, and the same for the larger sizes). The clock is traced back through pads, buffers, inverters, clock muxes, clock gates and dividers, so the TAP and the boundary register, whose only clock is ``jtag_tck``, keep plain flip-flops.

The chains are stitched after the first global placement, by location. The scan flops are sorted from north to south and cut into eight strips of equal count, so the chain lengths differ by at most one. Inside a strip the chain runs through 100 um columns from west to east, down one column and up the next. Within a column the flops of one clock net follow each other, in the order in which the first flop of each net is met along the column. Neighbours behind different clock gates sit on trees that end at different times, and their short scan paths would take hold cells. Several short chains with their own scan input and output keep the shift time short, as in "Scan chains", section "Variants" (变体).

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

A lockup latch holds the previous bit for half a cycle where a chain crosses from one clock branch to another, which covers the race between a short scan path and clock skew described in "Scan chains", section "Limitations and alternatives" (局限与替代方案). Clock branches are compared on the flip-flops' clock nets, looked through plain buffers and clock gates, before the clock tree is built. Every gate is open in scan shift, so a gate adds no latch. The first stage of a synchronizer (``stage1_reg`` in ``sync_cell``) is always followed in its chain by its own second stage, so that no chain ends on it and its output feeds no other flip-flop. The order of every chain is written to ``build/pnr/scan_chains.txt``.

Clock tree
----------

The ``core_clk`` tree has a trunk of fixed shape and leaves that the tree builder balances. The root buffer stands in the top row of the core beside the ``core_clk`` pad. From it the spine runs south down the clock spine between the west and east SRAMs to one second-level buffer on the spine in the middle of each band channel and of the north strip. The south strip gets a second-level buffer of its own only when it holds ``core_clk`` sinks. Every sink of ``core_clk`` hangs on the second-level buffer that is nearest to it in y, so the regions meet midway between the buffers.

.. list-table::
   :header-rows: 1

   * - level
     - cell
     - drives
   * - root, beside the pad
     - ``sg13g2_buf_16``
     - the spine
   * - second level, one per region
     - ``sg13g2_buf_16``
     - the region's tap, the region's gate feeds, the feed buffer of a test clock mux that takes its ``core_clk`` from the region, and in a channel the two SRAM branches
   * - unit gate feed, one per region with gates of the RTL
     - ``sg13g2_buf_8``
     - the tree of the region's ``clock_gate`` instances (the unit gates and the ``dac_clk_int`` gate), built by the tree builder
   * - bank gate feed, one per region with gates from synthesis
     - ``sg13g2_buf_8``
     - the tree of the region's gates that synthesis adds for register banks, built by the tree builder
   * - tap
     - ``sg13g2_buf_16``
     - the tree of the region's registers and latches, built by the tree builder with at most eight sinks a cluster because of the kit's fanout limit of 8
   * - SRAM branch, one per bank of a channel
     - ``sg13g2_buf_8``
     - the eight clock pins (``A_CLK``, ``A_BIST_CLK``, ``B_CLK``, ``B_BIST_CLK``) of the bank's two SRAMs

The pad net, the spine and the nets of the second-level buffers form the trunk. They are routed at twice the minimum width and twice the minimum spacing on Metal1 to Metal5 by the non-default rule ``clock_trunk``. The router ends such nets at their pins with short segments at the default width (tapers). The route stage redraws every taper of a trunk net at the rule's width and routes again around the wider metal until no violation is left, so the trunk is wide up to its pins. A signal net that then stands too close to a redrawn taper loses its wire and is routed again around it, because the router would otherwise narrow the taper again. A taper that meets a pin, fixed metal or a net that was routed again once already keeps the default width, and the trunk check reports it. Every cell on the trunk keeps four free sites on each side, which leaves room for the wide wires into its pins.

The regions differ in their count of registers and in their distance from the root, so their trees end at different times. After the trees are built, the mean late arrival of each branch's sinks is taken at the slow corner. Each gate feed is one branch, whose sinks are all the registers behind its gates. The aim is the latest register branch, gated or not, or 0.8 ns after the latest SRAM branch if that is later. Every other register branch and gate feed gets ``sg13g2_buf_2`` delay buffers ahead of their input until their sinks lie within half a buffer of the aim. The SRAM branches aim 0.8 ns earlier, so the SRAMs are clocked about 0.8 ns ahead of the registers of their channel. The SRAM inputs (``A_DIN``, ``A_ADDR`` and the BIST inputs) need 0.85 to 1.04 ns of hold at the slow corner, which this lead covers without delay cells, and the SRAM read path gains the same time. Repairs leave the trunk, the branches and their delay buffers as they are.

A gate of the RTL drives a tree of its own, up to several hundred registers, while a gate from synthesis drives a bank of a few flip-flops, so the registers behind the two kinds lie at different depths and the two kinds take separate feeds. The gates of one feed still differ in depth. Before the branches are balanced, the registers behind each gate are taken at their mean late arrival, and each gate's output gets ``sg13g2_buf_2`` delay buffers towards the latest gate of its feed, one for every 0.1 ns and at most eight. These buffers stand behind the gate, so they switch only while it is open. A gate whose registers spread more than four times as far as the median of its feed's gates is left out of that aim and gets no delays, because its own tree makes it late. Release 1.2's regions spread two registers of the slot sequencer, which all three axes read, over 1.4 mm, and their gates, 0.4 to 0.5 ns later than the rest, put up to eight delays behind every other gate of their feeds (487 delay buffers in all, against 142 with the rule). The registers behind the four gates left out arrive up to 0.5 ns after the rest of their feed. On release 1.0's outline this put the registers behind the gates of each feed within 0.11 ns of each other, where they had spread over 2.6 to 4.8 ns, and cut the hold cells from 6,507 to 3,791 and the insertion delay from 3.34 to 2.92 ns.

The other clocks (``adc_clk``, ``host_clk``, ``jtag_tck`` and the gated ``dac_clk_int``) get ordinary trees from the tree builder. A clock net that the builder leaves without a buffer, as it may do for ten sinks or fewer, gets one buffer after the branches are balanced. The nets of clock gates and gate feeds are left out of that step, because they belong to balanced branches. No gate pin lies on a trunk net, so the trunk keeps its seven nets with clock gates added.

The test clock muxes of the adc and host domains stand beside their clock pads and take ``core_clk`` from the region buffer nearest to them through an ``sg13g2_buf_4`` beside them, one for each pad. The A1 pin of the mux cell wraps round its A0 pin, which carries the clock pad's net, so a wide trunk wire on A1 stood closer to the wire on A0 than the spacing rule allows, and the router kept tapers there. The clock inverters of the falling-edge registers (the ADC's fall capture, the TAP's and the boundary register's update stages) stand beside their clock pads as ``sg13g2_inv_4``, ahead of every tree, and the TCK pad's registers hang on an ``sg13g2_buf_8`` beside the pad, so that the inverters are not sinks of the TCK tree. Registers of both edges at one port then start from the same point and their trees end within the port skew limit. Left among its registers, the ADC's inverter put the fall capture registers 1.4 ns behind the rise ones, and the boundary register's update stage was 1.3 ns behind its capture stage.

The ADC clock pad's output falls about 0.6 ns later than it rises at the slow corner (0.77 against 0.16 ns with the port's input slew), and the two ADC capture trees are of equal depth, so the falling-edge registers end that much after the rising-edge ones. After the trees are built, ``sg13g2_buf_2`` delay buffers are added one at a time ahead of the A0 input of the rising-edge mux until the rising-edge registers' mean arrival is within half a buffer of the falling-edge ones', measured from the falling edge. Six buffers are needed. They lie on the functional input only, so scan test does not see them. Release 1.2 has no such delay, and its port skew is 0.524 ns. In release 1.1 (0.073 ns) the rising-edge tree also reached the ADC reset logic in the north strip, about 0.6 mm from the capture unit, and its registers ended later by about the pad's difference. That match was not designed, and it was lost when release 1.2 moved the reset logic onto the capture unit.

Reset tree
----------

The core reset leaves ``u_core_reset_sync`` through the test mux ``u_core_reset_mux`` to about 7,100 reset pins. Placement repair strings it through chains of up to 30 buffers, which miss recovery. The clock tree stage removes those buffers and builds a tree by location in their place. The reset pins are cut into groups of at most eight by repeated halving across the wider side of each group, each group gets an ``sg13g2_buf_4`` at its centre, and the buffers are grouped again in the same way with ``sg13g2_buf_8`` until one ``sg13g2_buf_16`` beside the mux drives the top level. The tree is timed as data by the recovery and removal checks, and repairs leave it as it is.

Reset inputs
------------

``reset_n`` resets the core, DAC, ADC and host synchronizers directly and the JTAG synchronizer through its gate with ``jtag_trst_n``, and in scan test it drives every domain reset through the test muxes. Its pad stands at mid-north, so with the synchronizers beside their domains its wire reaches the west column and the south strip. Placement repair strings such a wire through dozens of small buffers, so the clock tree stage removes them and lays a planned route by location instead, as it does for the core reset. A root ``sg13g2_buf_8`` stands 5 um inside the core's north edge below the pad and drives the core and DAC synchronizers. From it one route runs down the clock spine, 10 um east of the trunk buffers, to the south strip and on to the host synchronizer, and another runs west along the north edge of the core and down to the ADC synchronizer. Each route has an ``sg13g2_buf_8`` every 400 um and one at its far end, and each reset pin hangs on the nearest of these buffers. ``jtag_trst_n`` gets the same treatment from its pad at the south-west corner, along the south edge of the core to the JTAG gate. The route buffers and their nets are marked so that later repairs leave them as they are. Both inputs are bounded at 8.333 ns by the constraints.

Hold
----

Hold is repaired at the fast corner after the tree and again after global and detailed routing, with a margin of 0.1 ns, which the SRAM inputs need. The clock tree stage counts the hold cells that stand in each band channel. Setup is repaired at the slow corner in the same steps.

Routing
-------

Signals route on Metal2 to Metal5, with Metal1 used inside the cells and for pin access. The global router keeps 65% of Metal2, 50% of Metal3 and 15% of Metal4 and Metal5 free of its estimate, because the cell pins crowd the lower layers. TopMetal1 and TopMetal2 belong to the power grid, which takes Metal5 only over the SRAMs.

The global route stops the run on any overflow. Setup and hold are repaired on the global routes, antennas are repaired with ``sg13g2_antennanp`` diodes at a ratio margin of 30%, and the changed nets are routed again. Detailed routing starts only when the worst setup and hold slack of the ``core_clk`` registers and of the reset recovery and removal checks, on the global routes, is at least -0.1 ns. After detailed routing the parasitics are extracted, and if any check fails, one round of setup and hold repair is made and the touched nets are routed again.

Repair after routing
--------------------

A last stage of the flow, the ECO stage, changes the routed layout only where the checks after routing call for it, and reroutes only the nets whose pins it changed. Sign-off's own extraction of the routed layout is read first, since the flow's extraction put hold in the scan modes about 0.2 ns away from sign-off's.

In scan test the adc and host domains run on ``core_clk`` through their test muxes, and their trees are not balanced against every branch of the core's, so the crossings between the core and those domains are then paths of one clock with a hold check in each direction, which the functional constraints do not check. A register of a domain can be clocked after the core register that feeds it: in release 1.0's layout the host tree ended about 0.5 ns after the core's taps, and the command FIFO's read pointer missed hold into the host side's synchronizer by 0.289 ns at the slow corner (run so_t1, run record "ECO run 1: scan-mode hold, port skew and pin loads"). It can also be clocked before the core register that it feeds: in release 1.3's layout the clock of the host domain's ``domain_alive`` arrived 0.47 ns before that of the transmit FIFO's synchronizer at the fast corner in the flow's report (1.42 against 1.89 ns, run so_eco1, run record "ECO run 2: the transmit FIFO's host reset synchronizer"). A timing session of each corner with the capture-mode constraints lists every data pin under 0.03 ns of hold slack (``build/pnr/scan_hold_fast.txt`` and ``scan_hold_slow.txt``), and the ECO puts ``sg13g2_dlygate4sd3_1`` cells before each of them, one for every 0.25 ns missed at the worse corner. These pins are synchronizer inputs and FIFO pointers, which the functional modes bound to one core period, so the cells cost no functional slack. Slew, capacitance and fanout are then repaired on the extracted wires. Every cell that was there before stays where it is, the new and resized cells are legalized into free sites, and the nets of every cell that changed are routed again.

Floorplan check
---------------

``make check-floorplan`` holds the placed DEF to this document and fails on any miss, and ``make check-floorplan-routed`` does the same on the routed DEF. The stage is given to the check, which judges the utilization against that stage's band. ``make check-floorplan-bad`` runs the same check on the placed design with one SRAM flipped, two pads swapped, the core and JTAG reset synchronizers swapped, one chain cut, a signal wire on TopMetal1 and the core cut back to 592 rows by 4662 sites (2237.76 um square), which the placed design overfills (``tests/cases/floorplan_bad.tcl``). It passes only if each of these fails its own item. It also runs the check with release 1.0's outline of 597 rows by 4695 sites (``tests/cases/floorplan_release_1_0.tcl``) and passes only if the core item fails. The utilization item alone would pass that outline (54.97% on the placed layout of route_10), since the gated design needs only 12 sites more.

The reset synchronizers are found by their instance names, and each of their two flip-flops is measured. The ADC, host and JTAG synchronizers are measured from the mean position of the registers of the unit they reset (capture unit, host link and TAP). The limit is a fifth of the core's width, farther from the mean than nine in ten of each unit's own registers stand (at most 250 um), while the three synchronizers of release 1.1 stood 1,055 um, 2,022 um and 1,852 um from their units, so its placed and routed layouts fail all three items. The placement regions are not kept in the DEF, so the check rebuilds the north strip from the SRAMs as the placement script draws it, and the core and DAC synchronizers must stand inside it. In the placement of release 1.2 the host synchronizer stands at the spine end of the south strip, west of the host link's registers and more than 500 um from their mean, and fails its item.

.. list-table::
   :header-rows: 1

   * - check
     - rule
   * - core
     - the rows and sites of the flow settings, sides within one row height, at the margins of the flow settings in a die of the settings' size
   * - tracks
     - Metal1 to Metal5 at 0.48 um in x and 0.42 um in y, on whole pitches from the core's corner
   * - utilization
     - standard cells and macros fill 55.8% to 56.2% of the core on the routed layout, and 54.7% to 55.1% on the placed layout
   * - macros
     - 12 SRAMs, record 0 in R0 above record 1 in MX, channels of at least 140 um, spines of at least 50 um, bands at least 20 um apart, axis 0 north, even bank west
   * - keep-outs
     - no standard cell within 4 um of an SRAM or in a hard blockage, and at least eight blockages
   * - pads
     - every pad of the pinout table on its side, in ring order, and every I/O cell at least 60 um from the core
   * - reset synchronizers
     - the ADC, host and JTAG synchronizers within 400 um (Manhattan) of the mean of the capture unit's, the host link's and the TAP's registers, the core and DAC synchronizers in the north strip (400 um centred on the clock spine, from the top band's halo to the core's north edge)
   * - chains
     - eight chains from ``adc_data[i]`` to ``g_scan_out[i]``, lengths within one, every scan flop in exactly one chain, every scan enable from the ``scan_enable`` pad through buffers, no chain ending on a synchronizer's first stage
   * - layers
     - signal layers up to Metal5 in the flow settings and no signal wire above it, grid shapes on TopMetal1 and TopMetal2, Metal5 supply stripes only over the SRAMs and their halos
