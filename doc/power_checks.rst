Power and clock checks
======================

The sign-off command measures the workload's power and the static IR drop of each core rail, and writes the current of every segment of the supply grid without judging it. Scripts of the project cover the rest of the power and clock targets: the power of scan shift and of the memory BIST on the final netlist (``tests/shift_power.py`` and ``tests/bist_power.py``), the supply current against the electromigration limits (``tests/em_check.py``), the width of the ``core_clk`` trunk (``tests/trunk_width.tcl``), and a report of the insertion delay and skew of ``core_clk`` at each corner (``tests/clock_skew.tcl``). Their make targets are in ``tests/power_tests.mk`` and write to ``build/power``.

Scan shift power
----------------

Scan shift power is measured on the final netlist from the activity of a gate-level shift simulation, at the typical corner and with extracted parasitics, as the sign-off run measures the workload's ``power_mw``. ``make shift-power`` runs ``tests/shift_power.py``, which prints the figure and writes it in mW to ``shift_power_mw.txt`` in ``POWER_DIR`` (``build/power`` unless given).

The simulation holds the pads as scan test does ("Test access", section "Scan test"): ``test_mode``, ``scan_enable`` and ``reset_n`` at 1, ``jtag_trst_n`` at 0, the other clocks still, and ``core_clk`` at 25 MHz. The cells are modelled from the functions of the typical Liberty, and the SRAMs by the kit's behavioral model of the memory core. Scan data enter on ``adc_data[7:0]`` at the falling edge of the clock. The chains are first filled for the length of the longest chain in the stitching's chain list plus 16 cycles, and the activity of every pin is then recorded as SAIF over a window of 512 cycles. Two runs are made. In the first the scan data are random, so each scan input changes in half of the cycles. In the second each scan input alternates between 0 and 1, so every scan flop and lockup latch toggles in every cycle, which is the worst case of shift ("Scan chains" (扫描链), section "Limitations and alternatives"). The second run gives the figure that is kept.

OpenSTA computes the power from the SAIF with the shift-mode constraints, the typical Liberty of the cells, pads and SRAM, and the sign-off run's typical-corner parasitics (``POWER_SPEF``), or the finish stage's ``final.spef`` where there is no sign-off run. The finish stage extracts with the kit's rules, which hold one model without corner or temperature terms. With ``final.spef`` the kept figures were 117.20 mW for scan shift and 100.25 mW for the memory BIST, mostly because the pads' loads differ.

The SRAMs' access energy is the internal power of their clock pins in Liberty, with one value for each state of the port's ``MEN``, ``WEN`` and ``REN`` under a ``when`` condition. The power report weighs each state by the product of the three enables' duty cycles as if they were independent, which undercounts enables that move together (a read has ``MEN`` and ``REN`` high at once). The SRAM model of the simulation therefore counts the rising edges of each clock pin in each enable state, and the clock-pin power is taken from these counts and the Liberty energies. Where it is larger than the report's whole macro group, the difference is added to the total. The SRAMs' other pins carry well under 1% of their access energy.

The script fails if an input cannot be read, if the build or a run fails, if ``core_clk`` does not toggle at the shift rate in the window, if the SRAM models count no clock edge, or if the activity covers less than 95% of the pins, clock pins included.

.. list-table:: Scan shift power at the typical corner (mW), netlist of bbc5a27, 2026-12-22
   :header-rows: 1

   * - group
     - random scan data
     - every scan flop toggling
   * - clock
     - 4.75
     - 4.75
   * - register
     - 22.69
     - 34.20
   * - combinational
     - 7.70
     - 12.28
   * - macro (power report)
     - 13.27
     - 15.77
   * - SRAM clock pins (counted accesses)
     - 16.82
     - 19.91
   * - pad
     - 21.83
     - 40.25
   * - total (power report)
     - 70.24
     - 107.25
   * - total with counted SRAM accesses
     - 73.78
     - 111.38

The pad group is the power of the output pads into their 10 pF board loads. It is drawn from IOVDD at 3.3 V rather than from the core rails, and is counted as in the workload's ``power_mw``. The SRAMs are accessed during shift because their enables come from logic that the scan data drive, and only ``test_mode`` and ``scan_enable`` are held.

Memory BIST power
-----------------

``make bist-power`` runs ``tests/bist_power.py`` on the final netlist, in the same way, with the BIST-mode constraints, and writes the figure in mW to ``bist_power_mw.txt`` in ``POWER_DIR``.

The simulation holds ``reset_n`` and ``jtag_trst_n`` low for 200 ns with ``core_clk`` at 120 MHz and ``adc_clk`` and ``host_clk`` at 50 MHz. The ADC data change at random a quarter period after every edge of their clock, and the host link is idle. The bench then loads MBIST_START into the instruction register with ``jtag_tck`` at 25 MHz and enters Run-Test/Idle, which starts the run, and keeps ``jtag_tck`` running there. The window opens 16 cycles after the first BIST access of any SRAM and lasts 4,096 cycles of ``core_clk``, so it lies inside the March C- on port A of band 0 ("Test access", section "Memory BIST"). In every cycle of a March one port of four SRAMs is accessed, and the script fails unless the SRAM models count at least 95% of the 16,384 accesses that the window must hold. The SRAM correction is the same as for scan shift.

Port B's half of the March and bands 1 and 2 are not simulated. They access one port of four SRAMs in every cycle as well, with the same Liberty energies on both ports, and the rest of the chip runs as in the window.

.. list-table:: Memory BIST power at the typical corner (mW), netlist of bbc5a27, 2026-12-22
   :header-rows: 1

   * - group
     - band 0, port A
   * - clock
     - 20.07
   * - register
     - 46.84
   * - combinational
     - 2.02
   * - macro (power report)
     - 15.37
   * - SRAM clock pins (counted accesses)
     - 18.98
   * - pad
     - 10.58
   * - total (power report)
     - 94.88
   * - total with counted SRAM accesses
     - 98.48

``make check-em`` takes the largest of the workload's power, ``shift_power_mw.txt`` and ``bist_power_mw.txt`` as the peak. It fails without the scan shift figure, and uses the memory BIST figure when it is present.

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

``make check-em`` runs it on the final DEF and the sign-off run's ``ir`` folder. It takes the workload's power from the sign-off figure ``power_mw`` (``WORKLOAD_MW``) and scan shift's power from ``make shift-power`` (``SHIFT_MW``), and fails without either. The memory BIST's power from ``make bist-power`` joins the peak when it has been measured. ``make check-em-bad`` runs the small layout in ``tests/cases/em`` with one current file that passes and four that must fail: a via over its limit, an unknown layer, a line that cannot be read and a missing file.

Clock trunk
-----------

The clock trunk runs from the ``core_clk`` pad through the first two buffer levels of the tree, and every routed segment of it must be at least twice the minimum width of its layer, which is the layer's default width in the technology LEF (0.32 um on Metal1, 0.40 um on Metal2 to Metal5). The script starts from the port ``core_clk``, takes the output net of its pad cell, and then twice takes the output nets of the buffers and inverters loaded by the nets found so far. A buffer or inverter is a core cell with exactly one signal input and one signal output. For each net it decodes the routing, takes each segment's width from the net's non-default rule or, for a segment without the rule, from the layer's default, and prints the widths by layer. It fails on a narrower segment, on a net without routing and on a level without a buffer. Patches added by the router are not segments. Tapered segments at a pin are segments and are judged like the others.

``make check-trunk`` runs it on the final DEF. ``make check-trunk-bad`` runs it on ``tests/cases/trunk_bad.def``, in which a second-level net has a Metal1 segment at default width and another second-level net has no routing, and must see both fail.

Clock insertion delay and skew
------------------------------

``make report-clock-skew`` reads the final DEF at each corner with the functional constraints and propagated clocks, and annotates the parasitics that the sign-off run extracted for that corner. It reports the arrival of ``core_clk`` at the flip-flops' clock pins and at the SRAMs' clock pins separately: the least, mean and greatest late arrival, the earliest early arrival, the skew as the spread of the late arrivals, and the mean lead of the SRAM clock over the registers, which the clock plan sets at about 0.8 ns at the slow corner. Lockup latches and clock gates are left out. The arrivals include the 5% derates of the constraints. With ``SKEW_PARASITICS`` empty the parasitics are estimated from placement instead, which serves only for a placed database.
