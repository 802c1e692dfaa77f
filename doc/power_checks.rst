Power and clock checks
======================

The sign-off command measures the workload's power and the static IR drop of each core rail, and writes the current of every segment of the supply grid without judging it. Scripts of the project cover the rest of the power and clock targets: the power of scan shift and of the memory BIST on the final netlist (``tests/shift_power.py`` and ``tests/bist_power.py``), the workload's SRAM access power that the sign-off figure leaves out (``tests/sram_power.py``), the power of each case by group and by supply (``tests/power_report.py``), the drop of each core rail at 1.25 times peak power (``tests/ir_report.py``), the supply current against the electromigration limits (``tests/em_check.py``), the width of the ``core_clk`` trunk (``tests/trunk_width.tcl``), and a report of the insertion delay and skew of ``core_clk`` at each corner (``tests/clock_skew.tcl``). Their make targets are in ``tests/power_tests.mk`` and write to ``build/power``.

Scan shift power
----------------

Scan shift power is measured on the final netlist from the activity of a gate-level shift simulation, at the typical corner and with extracted parasitics, as the sign-off run measures the workload's ``power_mw``. ``make shift-power`` runs ``tests/shift_power.py``, which prints the figure and writes it in mW to ``shift_power_mw.txt`` in ``POWER_DIR`` (``build/power`` unless given).

The simulation holds the pads as scan test does ("Test access", section "Scan test"): ``test_mode``, ``scan_enable`` and ``reset_n`` at 1, ``jtag_trst_n`` at 0, the other clocks still, and ``core_clk`` at 25 MHz. The cells are modelled from the functions of the typical Liberty, and the SRAMs by the kit's behavioral model of the memory core. Scan data enter on ``adc_data[7:0]`` at the falling edge of the clock. The chains are first filled for the length of the longest chain in the stitching's chain list plus 16 cycles, and the activity of every pin is then recorded as SAIF over a window of 512 cycles. Two runs are made. In the first the scan data are random, so each scan input changes in half of the cycles. In the second each scan input alternates between 0 and 1, so every scan flop and lockup latch toggles in every cycle, which is the worst case of shift ("Scan chains" (扫描链), section "Limitations and alternatives"). The second run gives the figure that is kept.

OpenSTA computes the power from the SAIF with the shift-mode constraints, the typical Liberty of the cells, pads and SRAM, and the sign-off run's typical-corner parasitics (``POWER_SPEF``), or the finish stage's ``final.spef`` where there is no sign-off run. The finish stage extracts with the kit's rules, which hold one model without corner or temperature terms. With ``final.spef`` the kept figures were 117.20 mW for scan shift and 100.25 mW for the memory BIST, mostly because the pads' loads differ.

The SRAMs' access energy is the internal power of their clock pins in Liberty, with one value for each state of the port's ``MEN``, ``WEN`` and ``REN`` under a ``when`` condition. The power report weighs each state by the product of the three enables' duty cycles as if they were independent, which undercounts enables that move together (a read has ``MEN`` and ``REN`` high at once). The SRAM model of the simulation therefore counts the rising edges of each clock pin in each enable state, and the clock-pin power is taken from these counts and the Liberty energies. Where it is larger than the report's whole macro group, the difference is added to the total. The SRAMs' other pins carry well under 1% of their access energy.

The script fails if an input cannot be read, if the build or a run fails, if ``core_clk`` does not toggle at the shift rate in the window, if the SRAM models count no clock edge, or if the activity covers less than 95% of the pins, clock pins included. Because ``test_mode`` is 1 throughout and must keep both ports of every SRAM idle ("Test access", section "SRAMs in scan test"), it also fails if fewer than twelve SRAM models report, or if any of them sees a clock edge with ``MEN``, ``BIST_MEN`` or ``BIST_EN`` of a port at 1 or a change of one of these pins in either run.

.. list-table:: Scan shift power at the typical corner (mW), final netlists of release 1.0 (run so_closure1, commit 575090a) and release 1.1 (run so_rel2, commit 0a36956)
   :header-rows: 1

   * - group
     - release 1.0, random scan data
     - release 1.0, every scan flop toggling
     - release 1.1, random scan data
     - release 1.1, every scan flop toggling
   * - clock
     - 4.38
     - 4.38
     - 6.51
     - 6.52
   * - register
     - 22.51
     - 33.89
     - 21.67
     - 32.49
   * - combinational
     - 7.39
     - 11.76
     - 7.26
     - 11.78
   * - macro
     - 1.33
     - 2.19
     - 1.36
     - 2.19
   * - pad
     - 21.86
     - 40.24
     - 21.92
     - 40.25
   * - total
     - 57.46
     - 92.45
     - 58.72
     - 93.22

The pad group is the power of the output pads into their 10 pF board loads. It is drawn from IOVDD at 3.3 V rather than from the core rails, and is counted as in the workload's ``power_mw``. The SRAMs see no access and no clock edge with an enable high, so the macro group is the clock pins' idle power and no correction for counted accesses applies. On the layout of so_full4, before the SRAMs were held idle in scan test, the same script gave 73.78 and 111.38 mW, of which 16.82 and 19.91 mW were SRAM accesses.

In release 1.1 every clock gate is open in scan shift, since its test pin is on ``scan_enable`` ("Test access", section "Clock gates in scan test"), so every scan flop is clocked in every shift cycle as before. The clock group, which now holds the gates, the gate-feed buffers and the trees below the gates, all switching at the shift rate, rises by 2.1 mW. Scan shift with every scan flop toggling draws 52.98 mW from the core rails, against 52.21 mW in release 1.0.

Memory BIST power
-----------------

``make bist-power`` runs ``tests/bist_power.py`` on the final netlist, in the same way, with the BIST-mode constraints, and writes the figure in mW to ``bist_power_mw.txt`` in ``POWER_DIR``.

The simulation holds ``reset_n`` and ``jtag_trst_n`` low for 200 ns with ``core_clk`` at 120 MHz and ``adc_clk`` and ``host_clk`` at 50 MHz. The ADC data change at random a quarter period after every edge of their clock, and the host link is idle. The bench then loads MBIST_START into the instruction register with ``jtag_tck`` at 25 MHz and enters Run-Test/Idle, which starts the run, and keeps ``jtag_tck`` running there. The window opens 16 cycles after the first BIST access of any SRAM and lasts 4,096 cycles of ``core_clk``, so it lies inside the March C- on port A of band 0 ("Test access", section "Memory BIST"). In every cycle of a March one port of four SRAMs is accessed, and the script fails unless the SRAM models count at least 95% of the 16,384 accesses that the window must hold. The SRAM correction is the same as for scan shift.

Port B's half of the March and bands 1 and 2 are not simulated. They access one port of four SRAMs in every cycle as well, with the same Liberty energies on both ports, and the rest of the chip runs as in the window.

.. list-table:: Memory BIST power at the typical corner (mW), band 0, port A, final netlists of release 1.0 (run so_closure1, commit 575090a) and release 1.1 (run so_rel2, commit 0a36956)
   :header-rows: 1

   * - group
     - release 1.0
     - release 1.1
   * - clock
     - 19.70
     - 14.00
   * - register
     - 46.87
     - 21.72
   * - combinational
     - 1.98
     - 1.79
   * - macro (power report)
     - 15.37
     - 15.37
   * - SRAM clock pins (counted accesses, over the macro group)
     - 3.61
     - 3.61
   * - pad
     - 10.60
     - 10.58
   * - total with counted SRAM accesses
     - 98.12
     - 67.06

In release 1.1 the gates of the functional units follow their own enables through the run, and only the running band's BIST controller is clocked ("Test access", section "Memory BIST"), so the registers draw less than half of release 1.0's figure. The SRAM accesses are the same. The finish stage's ``final.spef`` gave 68.71 mW for the same netlist, run route_10.

The pad group, which drives the board loads from IOVDD, is left out of the peak that the IR and supply-current targets are judged at (section "IR drop").

Workload SRAM access power
--------------------------

The sign-off power analysis weighs each enable state of an SRAM clock pin by the product of the enables' duty cycles, as for the test modes, and so gives the twelve SRAMs only 0.94 mW in the workload. ``make sram-power`` runs ``tests/sram_power.py``, which counts the workload's SRAM accesses on the final netlist and gives the access power above the sign-off macro group to the sign-off power analysis as ``power.macro_mw`` in ``signoff/fog_chip.toml``.

The script builds the locked testbench with the final netlist, the cell models of the typical Liberty and the SRAM model of the scan shift script, which counts the rising edges of each clock pin by the state of that port's ``MEN``, ``WEN`` and ``REN``. It runs the workload as the sign-off power analysis does: the run ``test=workload`` of ``design.json`` with the period of ``core_clk`` and seed 1, over the window of ``power.from_ns`` and ``power.to_ns``. The configuration sets neither, so the window is the whole run, from time zero to the testbench's finish at 686,856.1 ns, which is the sign-off figure ``workload_ns``. An instance's access power is the sum of its counted edges times the Liberty energy of each pin and state, over the window. Its power in the sign-off table ``power/instances.tsv``, the whole macro group share, is then subtracted. The key ``power.macro_mw`` names a macro and adds its figure to every instance of it, so the figure is the mean of the twelve differences:

.. math::

   P_\mathrm{macro} = \frac{1}{12} \sum_{i=1}^{12} \left( \frac{1}{T} \sum_{\mathrm{pin},\,\mathrm{state}} N_{i,\mathrm{pin},\mathrm{state}} \, E_{\mathrm{pin},\mathrm{state}} - P_{\mathrm{signoff},i} \right)

The total that is added is exact, but each instance gets the mean rather than its own share. The drop computed near the axis 2 SRAMs is therefore slightly low and near the axis 1 SRAMs slightly high. The table in the power analysis keeps the macros' leakage and output switching (under 0.001 mW an instance), which the subtraction removes.

.. list-table:: Workload SRAM accesses and power at the typical corner, final netlist of release 1.0 (commit 12cbc67), sign-off run so_base; each row is one bank of one axis, and its two records are equal within two accesses
   :header-rows: 1

   * - SRAM
     - writes (port A)
     - reads (port B)
     - counted (mW)
     - sign-off (mW)
     - difference (mW)
   * - axis 0, bank 0
     - 6,656
     - 5,120
     - 0.679
     - 0.062
     - 0.616
   * - axis 0, bank 1
     - 5,632
     - 4,096
     - 0.562
     - 0.045
     - 0.517
   * - axis 1, bank 0
     - 5,036
     - 3,500
     - 0.494
     - 0.037
     - 0.457
   * - axis 1, bank 1
     - 4,336
     - 2,800
     - 0.414
     - 0.027
     - 0.387
   * - axis 2, bank 0
     - 10,552
     - 8,504
     - 1.096
     - 0.149
     - 0.947
   * - axis 2, bank 1
     - 10,496
     - 8,448
     - 1.090
     - 0.147
     - 0.942
   * - all twelve
     - 85,414
     - 64,934
     - 8.667
     - 0.936
     - 7.731

No SRAM sees a BIST access or a clock edge in any other enable state. A write (``MEN`` and ``WEN`` high) costs 42.32 pJ and a read (``MEN`` and ``REN`` high) 36.01 pJ at the typical corner. The figure is therefore (8.667 - 0.936) mW / 12 = 0.644 mW for ``RM_IHPSG13_2P_512x32_c2_bm_bist``.

With this figure the sign-off run so_base on release 1.0's layout gives the corrected workload power below. Only the macro group changes, and the corrected core-rail figure of 72.95 mW is the baseline of release 1.1's power target.

.. list-table:: Workload power at the typical corner (mW), release 1.0's layout, before and after the SRAM accesses are counted
   :header-rows: 1

   * - group
     - so_rel1
     - so_base
   * - clock
     - 18.88
     - 18.88
   * - register
     - 43.58
     - 43.58
   * - combinational
     - 1.83
     - 1.83
   * - macro
     - 0.94
     - 8.66
   * - pad (I/O rails)
     - 11.46
     - 11.46
   * - total
     - 76.68
     - 84.41
   * - core rails
     - 65.22
     - 72.95

The script writes the table and the figure to ``sram_power.rpt`` and ``sram_power.json`` in ``POWER_DIR``. It fails if the configuration's ``power.macro_mw`` differs from the count by more than 2% or 0.02 mW, whichever is larger, so a release run checks its own figure after the sign-off run. It also fails if the netlist or the simulation holds other than twelve SRAMs, if an SRAM sees no access in the window, if the window differs from the sign-off ``workload_ns`` by more than 1%, if the workload run does not pass, and if the Liberty, the configuration or the sign-off table cannot be read. ``make sram-power-bad`` runs the same analysis on kept logs in ``tests/cases/sram_power``. The workload's own counts pass, and a window of the first 100 ns (during reset), a log with eleven SRAMs, a missing Liberty and a ``power.macro_mw`` of 0.60 mW must each fail.

Power report
------------

``make power-report`` runs ``tests/power_report.py``, which prints each case by group and by supply with its corner, parasitics and activity: the workload from the sign-off run's figures and its power script, and scan shift and the memory BIST from their reports in ``POWER_DIR``. The core rails (VDD and VSS) carry every group except the pads, and the I/O rails (IOVDD and IOVSS) carry the pad group. The kit's pad Liberty splits a pad cell's internal power between ``vdd`` and ``iovdd``, but the power analysis gives one figure per cell, so the pad group is counted whole on the I/O rails. The core-side part is the share of the pad cells' internal power that is related to ``vdd``, together with the switching of the input pads' short core-side nets. The report prints the pad cells' whole internal power as its bound (4.8 mW of the 40.2 mW pad group in scan shift, runs so_closure1 and so_rel2), and the rest of the group drives the pad nets from IOVDD. The script also writes the core-rail power of each case, the peak, the supply-current factor and the IR bar as JSON (``core_power.json``), which ``make check-ir`` and ``make check-em`` read. It fails if a report, figure or table is missing or cannot be read, or if a table's groups do not add up.

IR drop
-------

The static drop on each core rail must stay within 2% of the supply at 1.25 times peak power, with each rail fed only from its five supply pads. The target concerns the core rails, the output pads draw from IOVDD, and the sign-off IR check solves the core grid at the workload's power with the pads' own current left out. The peak is therefore taken on core-rail power, each case's total less its pad group. The drop of a resistive grid grows in proportion to its current, so the bar at the workload's power is

.. math::

   \mathrm{bar} = \frac{2\,\%}{1.25 \cdot P_\mathrm{core,peak} / P_\mathrm{core,workload}}

and the supply currents that the grid was solved for are scaled by the factor 1.25 x P_core,peak / P_core,workload. The specification takes the peak from the workload and scan shift. The memory BIST is counted as well, which is stricter.

.. list-table:: Core-rail power at the typical corner (mW), run so_closure1 (commit 575090a): the workload from sign-off, scan shift and memory BIST from ``make shift-power`` and ``make bist-power`` on the final netlist
   :header-rows: 1

   * - case
     - total
     - pad group
     - core rails
   * - workload
     - 76.68
     - 11.46
     - 65.22
   * - scan shift, every scan flop toggling
     - 92.45
     - 40.24
     - 52.21
   * - scan shift, random scan data
     - 57.46
     - 21.86
     - 35.60
   * - memory BIST
     - 98.12
     - 10.60
     - 87.52

With the SRAMs idle in scan test, scan shift draws less from the core rails than the workload, so by the specification's definition the workload sets the peak, the factor is 1.25 and the bar at the workload's power is 1.6%. The memory BIST sets the core-rail peak once it is counted, at 87.52 mW, so the factor is 1.25 x 87.52 / 65.22 = 1.677 and the bar at the workload's power is 2% / 1.677 = 1.19%. The project's scripts use these stricter figures. The locked ``ir_drop_pct`` of 1.1% was set from whole-chip figures (scan shift at 110.7 mW against the workload's 77.0 mW, before the SRAMs were held idle). It is below both core-rail bars, so the lock is the stricter bar and the sign-off IR check judges the drop against it. Run so_closure1 measured 0.337% on VDD and 0.248% on VSS, which is 0.565% and 0.417% at 1.25 times the peak.

With the workload's SRAM accesses counted (section "Workload SRAM access power") the workload draws 72.95 mW from the core rails on release 1.0's layout (run so_base), so the factor is 1.25 x 87.52 / 72.95 = 1.500 and the bar at the workload's power is 2% / 1.500 = 1.33%, still above the locked 1.1%. Run so_base measured 0.365% (4.38 mV) on VDD and 0.269% (3.22 mV) on VSS, which is 0.548% and 0.403% at 1.25 times the peak. The total supply current at 1.25 times peak is unchanged, because the peak is the memory BIST's and the factor falls as the workload's power rises. Only its share near the SRAMs grows, and ``make check-em`` with these figures gives a worst fraction of 0.583 on a Metal1 rail, against 0.625 before.

In release 1.1 the clock gates lower the workload's power much more than the test modes' power, so the peak, the factor and the bar follow from new figures:

.. list-table:: Core-rail power at the typical corner (mW), release 1.1, run so_rel2 (commit 0a36956): the workload from sign-off with the SRAM accesses counted, scan shift and memory BIST from ``make shift-power`` and ``make bist-power`` on the final netlist with sign-off's typical parasitics
   :header-rows: 1

   * - case
     - total
     - pad group
     - core rails
   * - workload
     - 55.84
     - 11.45
     - 44.39
   * - scan shift, every scan flop toggling
     - 93.22
     - 40.25
     - 52.98
   * - scan shift, random scan data
     - 58.72
     - 21.92
     - 36.80
   * - memory BIST
     - 67.06
     - 10.58
     - 56.48

The memory BIST sets the core-rail peak at 56.48 mW, so the factor is 1.25 x 56.48 / 44.39 = 1.591 and the bar at the workload's power is 2% / 1.591 = 1.257%. By the specification's definition, the workload and scan shift alone, scan shift sets the peak at 52.98 mW, the factor is 1.492 and the bar 1.341%. Both bars lie above the locked ``ir_drop_pct`` of 1.1%, so the lock stays the stricter bar and no pending row is needed. Run so_rel2 measured 0.244% (2.93 mV) on VDD and 0.236% (2.83 mV) on VSS at the workload's power, which is 0.388% and 0.375% at 1.25 times the peak.

``make check-ir`` runs ``tests/ir_report.py`` on the sign-off run's ``ir`` folder. For each core rail it takes the worst pin voltage from ``NET.voltage.csv`` and the solved power, supply and worst drop from the solver's log, and prints the drop in mV and in percent at the workload's power and scaled to 1.25 times peak. It fails if a drop exceeds 2% at 1.25 times peak or the locked ``ir_drop_pct`` at the workload's power, if the grid was solved at another power than the workload's core-rail power, if the pins' worst drop differs from the solver's, and if a file is missing or cannot be read. ``make check-ir-bad`` runs it on the small case in ``tests/cases/ir``, which passes with a peak 17% above the workload and must fail with a peak 3.3 times the workload and with a missing solver log.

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

The sign-off IR check leaves ``NET.current.csv`` and ``NET.voltage.csv`` for each supply net in its ``ir`` folder. Each row of the current file is one connection of the solver's network, given by the layer and location (um) of its two nodes and its current in amperes, without a sign. The currents are multiplied by the supply-current factor of section "IR drop", 1.25 times the peak core-rail power over the workload's core-rail power. Both powers are arguments, so the powers of the same corner and activity must be given. Where the solver's log ``NET.log`` lies beside the current file, its total power must equal the workload's core-rail power within 1%.

A connection between two nodes of one layer is a wire segment. Its width is the cross-section, across the current, of the union of the net's drawn shapes that hold both nodes: the special wiring of the routed DEF and the supply pins of the placed cells, pads, bond pads and SRAMs. A segment that runs from one shape into an abutting one, as along the pad ring, takes the narrower of the two cross-sections. Segments that lie only in a standard cell's own supply pins are inside the cell, which is the library's concern, so they are counted but not judged. The Metal1 rails that run over those pins are judged.

A connection between two layers passes through a via. The solver splits a via array into its cuts and merges cut nodes that lie close together, so the number of cuts behind one connection is not known. The connections are therefore added up for each via array, taking the nearest array of that cut layer within 5 um, and the sum is judged against the array's cut count. This assumes that the cuts of one array share its current evenly.

Ring segments are the wire segments that lie on the core ring's shapes, and they are also listed apart. The current into a supply pad is the sum of the segments that leave its bond pad. Its connection is the pad cell's own core rails, which run through the whole width of the pad, together with the grid's straps that overlap the pad cell. The figure compares the pad's whole current with the capacity of all these wires in one direction, so it overstates the load where the current divides along the pad ring.

The script prints the worst current as a fraction of its limit for every routing and cut layer of the technology LEF, and then apart for each side of the core ring on each rail, for each via definition of the grid and for each supply pad's connection. A layer without a judged figure is printed with its reason: no DC limit in the LEF (``Cont``, which the grid does not use), segments only inside standard-cell pins, only pins of cells, pads or SRAMs without current, or no supply wire or via on the layer. It fails if any fraction is above 1.0, if a file is missing or cannot be read, if a line cannot be parsed, on an unknown layer, on a segment that lies on no shape or near no via of the layout, on a supply net without a port, on grid shapes on a layer without a limit, and on currents solved at another power than the workload's.

``make check-em`` runs it on the final DEF and the sign-off run's ``ir`` folder, with the workload's and the peak core-rail power from ``make power-report``, which needs the sign-off run and both test-mode power reports. ``make check-em-bad`` runs the small layout in ``tests/cases/em`` with one current file that passes and four that must fail: a via over its limit, an unknown layer, a line that cannot be read and a missing file.

With the figures of section "IR drop" the currents of run so_closure1 are scaled by 1.677, and the worst fraction is 0.625 on a Metal1 rail. The core ring reaches 0.136 (TopMetal2, south side of VDD) and the supply pad connections 0.028 to 0.075. The currents into the supply pads at 1.25 times peak are 9.9 to 25.7 mA for VDD and 14.2 to 26.5 mA for VSS.

In release 1.1 (run so_rel2) the currents are scaled by 1.591, and the worst fraction is 0.786, on a Metal1 rail of VSS at (1500, 2506) beside the north clock tap, whose ``sg13g2_buf_16`` clock buffers and the DAC clock gate sit on that row. Via1 to Via4 reach 0.175, the core ring 0.072 (TopMetal2, south side of VDD) and the supply pad connections 0.020 to 0.050. The currents into the supply pads at 1.25 times peak are 7.2 to 17.8 mA for VDD and 10.2 to 14.2 mA for VSS. The figure of release 1.0 with the SRAM accesses counted was 0.583 (run so_base).

Clock trunk
-----------

The clock trunk runs from the ``core_clk`` pad through the first two buffer levels of the tree, and every routed segment of it must be at least twice the minimum width of its layer, which is the layer's default width in the technology LEF (0.32 um on Metal1, 0.40 um on Metal2 to Metal5). The script starts from the port ``core_clk``, takes the output net of its pad cell, and then twice takes the output nets of the buffers and inverters loaded by the nets found so far. A buffer or inverter is a core cell with exactly one signal input and one signal output. For each net it decodes the routing, takes each segment's width from the net's non-default rule or, for a segment without the rule, from the layer's default, and prints the widths by layer. It fails on a narrower segment, on a net without routing and on a level without a buffer. Patches added by the router are not segments. Tapered segments at a pin are segments and are judged like the others.

``make check-trunk`` runs it on the final DEF. ``make check-trunk-bad`` runs it on ``tests/cases/trunk_bad.def``, in which a second-level net has a Metal1 segment at default width and another second-level net has no routing, and must see both fail.

Clock insertion delay and skew
------------------------------

``make report-clock-skew`` reads the final DEF at each corner with the functional constraints and propagated clocks, and annotates the parasitics that the sign-off run extracted for that corner. It reports the arrival of ``core_clk`` at the flip-flops' clock pins, at those behind a clock gate and those without one, and at the SRAMs' clock pins separately: the least, mean and greatest late arrival, the earliest early arrival, the skew as the spread of the late arrivals, and the mean lead of the SRAM clock over the registers, which the clock plan sets at about 0.8 ns at the slow corner. The mean delay of the gated flip-flops behind the ungated ones is reported as well. Lockup latches and the clock gates' own pins are left out. The arrivals include the 5% derates of the constraints. With ``SKEW_PARASITICS`` empty the parasitics are estimated from placement instead, which serves only for a placed database.

.. list-table:: ``core_clk`` insertion delay and skew (ns) on the final layout of release 1.1, run so_rel2 (commit 0a36956), with sign-off's parasitics of each corner
   :header-rows: 1

   * - corner
     - registers (8,529 pins): mean, skew
     - ungated (3,380): mean, skew
     - gated (5,149): mean, skew
     - gated behind ungated
     - SRAM clock lead
   * - slow_1p08V_125C
     - 2.972, 0.355
     - 3.011, 0.300
     - 2.946, 0.283
     - -0.065
     - 0.878
   * - typ_1p20V_25C
     - 1.929, 0.178
     - 1.951, 0.147
     - 1.915, 0.136
     - -0.036
     - 0.567
   * - fast_1p32V_m40C
     - 1.331, 0.101
     - 1.349, 0.071
     - 1.319, 0.080
     - -0.031
     - 0.387

The gated registers arrive slightly earlier than the ungated ones at every corner, since each gate's output is delayed towards the latest gate of its feed rather than towards the ungated taps. The spread over all registers at the slow corner, 0.355 ns, is larger than in release 1.0 (0.333 ns, run so_rel1), and the sign-off ``slack`` check meets setup and hold in every mode and corner with it.
