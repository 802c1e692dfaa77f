Power and clock checks
======================

The sign-off command measures the workload's power and the static IR drop of each core rail, and writes the current of every segment of the supply grid without judging it. Three scripts of the project cover the rest of the power and clock targets: the supply current against the electromigration limits (``tests/em_check.py``), the width of the ``core_clk`` trunk (``tests/trunk_width.tcl``), and a report of the insertion delay and skew of ``core_clk`` at each corner (``tests/clock_skew.tcl``). Their make targets are in ``tests/power_tests.mk`` and write to ``build/power``.

IR drop
-------

The static drop on each core rail must stay within 2% of the supply at 1.25 times peak power, with each rail fed only from its five supply pads. The sign-off IR check solves the grid at the workload's power, so its limit ``ir_drop_pct`` is 1.6%, which is 2% divided by 1.25. This holds while the workload sets the peak. The drop of a resistive grid grows in proportion to its current, so if scan shift draws more than the workload, the limit at the workload's power becomes

.. math::

   \mathrm{limit} = \frac{2\,\%}{1.25} \cdot \frac{P_\mathrm{workload}}{P_\mathrm{peak}}

and ``ir_drop_pct`` must be tightened to that figure. Scan shift at 10% above the workload's power, for example, gives 1.45%.

Electromigration
----------------

Every core supply wire, via, ring segment and pad connection must carry at most 70% of half the DC current limit of the technology LEF (``DCCURRENTDENSITY AVERAGE``) at 1.25 times peak power. The script derives the limits from the LEF and fails if they differ from the table below.

.. list-table::
   :header-rows: 1

   * - layer
     - LEF DC limit
     - limit (0.7 x 0.5 x LEF)
   * - Metal1
     - 1 mA/um
     - 0.35 mA/um
   * - Metal2 to Metal5
     - 2 mA/um
     - 0.70 mA/um
   * - TopMetal1
     - 15 mA/um
     - 5.25 mA/um
   * - TopMetal2
     - 16 mA/um
     - 5.6 mA/um
   * - Via1 to Via4
     - 0.4 mA a cut
     - 0.14 mA a cut
   * - TopVia1
     - 1.4 mA a cut
     - 0.49 mA a cut
   * - TopVia2
     - 10 mA a cut
     - 3.5 mA a cut

The sign-off IR check leaves ``NET.current.csv`` and ``NET.voltage.csv`` for each supply net in its ``ir`` folder. Each row of the current file is one connection of the solver's network, given by the layer and location (um) of its two nodes and its current in amperes, without a sign. The currents are multiplied by 1.25 times the peak power over the workload's power, where the peak is the larger of the workload's and scan shift's power. Both powers are arguments, so the powers of the same corner and activity must be given.

A connection between two nodes of one layer is a wire segment. Its width is the cross-section, across the current, of the union of the net's drawn shapes that hold both nodes: the special wiring of the routed DEF and the supply pins of the placed cells, pads, bond pads and SRAMs. A segment that runs from one shape into an abutting one, as along the pad ring, takes the narrower of the two cross-sections. Segments that lie only in a standard cell's own supply pins are inside the cell, which is the library's concern, so they are counted but not judged. The Metal1 rails that run over those pins are judged.

A connection between two layers passes through a via. The solver splits a via array into its cuts and merges cut nodes that lie close together, so the number of cuts behind one connection is not known. The connections are therefore added up for each via array, taking the nearest array of that cut layer within 5 um, and the sum is judged against the array's cut count. This assumes that the cuts of one array share its current evenly.

Ring segments are the wire segments that lie on the core ring's shapes, and they are also listed apart. The current into a supply pad is the sum of the segments that leave its bond pad. Its connection is the pad cell's own core rails, which run through the whole width of the pad, together with the grid's straps that overlap the pad cell. The figure compares the pad's whole current with the capacity of all these wires in one direction, so it overstates the load where the current divides along the pad ring.

The script prints, for each routing and cut layer, for the ring on TopMetal1 and TopMetal2 and for the pad connections, the worst current as a fraction of its limit. It fails if any fraction is above 1.0, if a file is missing or cannot be read, if a line cannot be parsed, on an unknown layer, on a segment that lies on no shape or near no via of the layout, and on a supply net without a port.

``make check-em`` runs it on the final DEF and the sign-off run's ``ir`` folder. It takes the workload's power from the sign-off figure ``power_mw`` (``WORKLOAD_MW``) and needs scan shift's power as ``SHIFT_MW``, so it fails until scan shift power has been measured. ``make check-em-bad`` runs the small layout in ``tests/cases/em`` with one current file that passes and four that must fail: a via over its limit, an unknown layer, a line that cannot be read and a missing file.

Clock trunk
-----------

The clock trunk runs from the ``core_clk`` pad through the first two buffer levels of the tree, and every routed segment of it must be at least twice the minimum width of its layer, which is the layer's default width in the technology LEF (0.32 um on Metal1, 0.40 um on Metal2 to Metal5). The script starts from the port ``core_clk``, takes the output net of its pad cell, and then twice takes the output nets of the buffers and inverters loaded by the nets found so far. A buffer or inverter is a core cell with exactly one signal input and one signal output. For each net it decodes the routing, takes each segment's width from the net's non-default rule or, for a segment without the rule, from the layer's default, and prints the widths by layer. It fails on a narrower segment, on a net without routing and on a level without a buffer. Patches added by the router are not segments. Tapered segments at a pin are segments and are judged like the others.

``make check-trunk`` runs it on the final DEF. ``make check-trunk-bad`` runs it on ``tests/cases/trunk_bad.def``, in which a second-level net has a Metal1 segment at default width and another second-level net has no routing, and must see both fail.

Clock insertion delay and skew
------------------------------

``make report-clock-skew`` reads the final DEF at each corner with the functional constraints and propagated clocks, and annotates the parasitics that the sign-off run extracted for that corner. It reports the arrival of ``core_clk`` at the flip-flops' clock pins and at the SRAMs' clock pins separately: the least, mean and greatest late arrival, the earliest early arrival, the skew as the spread of the late arrivals, and the mean lead of the SRAM clock over the registers, which the clock plan sets at about 0.8 ns at the slow corner. Lockup latches and clock gates are left out. The arrivals include the 5% derates of the constraints. With ``SKEW_PARASITICS`` empty the parasitics are estimated from placement instead, which serves only for a placed database.
