Power grid
==========

The core supplies VDD and VSS reach the core only through the five VDD and five VSS pads. Each supply pad is joined by two straps of its own net to a core ring of TopMetal1 and TopMetal2 in the 60 um gap between the pads and the core. From the ring, TopMetal1 straps run north to south and TopMetal2 straps east to west over the whole core, SRAMs included. The standard-cell rails on Metal1 reach the TopMetal1 straps through via stacks outside the SRAMs. Over each SRAM, Metal5 stripes cross the SRAM's Metal4 supply pins (``VDD!``, ``VDDARRAY!`` and ``VSS!``) and are tied to the TopMetal1 straps above. ``VDDARRAY!`` is joined to VDD. Signals keep Metal1 to Metal5, and the grid takes Metal5 nowhere but over the SRAMs.

.. list-table::
   :header-rows: 1

   * - part
     - layer
     - width
     - pitch for one net
     - placement
   * - core ring
     - TopMetal1 (east and west), TopMetal2 (north and south)
     - 20 um
     - 25 um between the VDD and VSS rings
     - 5 um outside the core
   * - pad connection
     - TopMetal2 (VDD, and VSS on the east and west sides), TopMetal1 (VSS on the north and south sides)
     - 2 x 20 um
     - at the five pads of each net
     - from the pad's core-side rail to its own ring, 10 um and 50 um along the pad
   * - other pads
     - TopMetal2, east and west sides only
     - 3 to 20 um
     - every signal and IO supply pad
     - drawn by the grid generator
   * - straps
     - TopMetal1, vertical
     - 10 um
     - 100 um
     - from 20 um inside the core, VSS first, VDD 50 um further
   * - straps
     - TopMetal2, horizontal
     - 10 um
     - 100 um
     - as TopMetal1
   * - SRAM stripes
     - Metal5, horizontal
     - 3 um
     - 55 um, four for each net on every SRAM
     - over the SRAM only
   * - cell rails
     - Metal1
     - 0.44 um
     - every row
     - via stacks of three cuts to every TopMetal1 strap of the same net

Current and limits
------------------

The grid is sized for the peak current at 1.25 times peak power. Peak power is not measured yet, so the sizing uses an estimate. A placed netlist of 21,900 cells with the twelve SRAMs drew 233 mW at the slow corner with the default switching activity (136 mW in registers and logic, 78 mW in the SRAMs, 20 mW in the pads' core side). Scaled to 31,000 cells and with a clock tree added, the estimate of peak core power is 250 mW. At 1.25 times that, 312 mW at 1.08 V is 290 mA on each rail, or 58 mA for each of the five pads when they share the load evenly. The estimate is replaced by the workload's measured power once the testbench provides its activity.

The current limits are 70% of half the DC limit of the technology LEF.

.. list-table::
   :header-rows: 1

   * - part
     - worst current (estimate)
     - capacity
     - use
   * - pad connection and ring next to a pad
     - 120 mA, if one pad carried 40% of the rail
     - 105 mA on TopMetal1 (20 um x 5.25 mA/um) in each direction, 112 mA on TopMetal2
     - 57% for half of that current each way
   * - TopMetal1 strap
     - 14 mA, a 100 um column of the core through one end
     - 52 mA (10 um x 5.25 mA/um)
     - 27%
   * - TopMetal2 strap
     - 14 mA
     - 56 mA (10 um x 5.6 mA/um)
     - 25%
   * - Metal1 rail
     - 57 uA, half a strap pitch of a row at three times the mean current density
     - 154 uA (0.44 um x 0.35 mA/um)
     - 37%
   * - Via1 to Via4 stack at a rail
     - 113 uA
     - 0.42 mA (three cuts of 0.14 mA)
     - 27%
   * - TopVia1 at a rail
     - 113 uA
     - 0.49 mA a cut
     - 23%
   * - Metal5 over an SRAM
     - 0.3 mA a segment, 7.5 mA for the SRAM shared by 4 stripes and 7 strap crossings
     - 2.1 mA (3 um x 0.70 mA/um)
     - 14%
   * - TopVia1 over an SRAM
     - 0.27 mA a crossing
     - 0.49 mA a cut, several cuts a crossing
     - under 55%
   * - TopVia2 at a strap crossing
     - 14 mA
     - 3.5 mA a cut, over 20 cuts in a 10 um x 10 um crossing
     - under 20%

The mean current density over the logic is 290 mA less the SRAMs' share over 2.67 mm2, about 1.0e-7 A/um2, and three times that is taken for dense logic.

Pad connections
---------------

The pad cells' core rails (Metal3 to TopMetal1, 16 to 18 um wide) run around the whole ring by abutment and carry current wherever they are joined to the core ring. The grid generator joins them only on the east and west sides, with one TopMetal2 strap per pad, and at a supply pad the strap of the other net takes most of the cell's width. The current of the north and south supply pads therefore ran along the pad cells' rails to the nearest east or west pad, and the rails at the south-east corner, beside ``u_pad_vdd_south_1``, came to 0.90 of their limit on Metal3. Each supply pad now carries two straps of 20 um of its own net, 20 um apart, from its core-side rail to its ring, and the other net's straps over it are removed. A VDD strap lands on the pad's TopMetal2 rail, and a VSS strap on the pad's TopMetal1 rail, running on TopMetal1 under the VDD ring on the north and south sides. The straps are 20 um wide because wider TopMetal plates need slits. Where a pad strap would run beside a grid strap of its own net at less than the 5 um kept between wide TopMetal wires, it is widened to meet that strap, since the narrow gap between them breaks the spacing rule. On the core of 597 rows this joins the strap of ``u_pad_vss_west_0`` to the TopMetal2 strap 1.22 um beside it.

The effect was measured on one placed database at the slow corner with the default activity (240 mW), with the currents scaled by 1.25 and judged by the project's electromigration check. TopMetal2 straps of 20 um were tried as well and raised the drop on the same database to 1.42%, and with the generator's pad connections, VSS and VDD straps in pairs centred on the core raised it from 1.84% to 2.68% on VDD, so the straps stay as planned.

.. list-table::
   :header-rows: 1

   * - figure
     - generator's pad connections
     - supply pad straps, three-cut rail stacks
   * - worst drop, VDD / VSS
     - 19.8 mV / 18.2 mV (1.84% / 1.69% of 1.08 V)
     - 14.2 mV / 14.4 mV (1.31% / 1.34%)
   * - pad cell rails at the south-east corner (Metal4 / Metal3)
     - 0.70 / 0.37
     - 0.22 / 0.10
   * - supply pad connection
     - 0.63
     - 0.30
   * - Metal1 rail end at the east core edge
     - 0.20
     - 0.13
   * - Via1 to Via4 stack at a rail
     - 0.84 (two cuts)
     - 0.56 (three cuts)
   * - core ring
     - 0.24
     - 0.26

IR drop
-------

The drop limit is 2% of the supply at 1.25 times peak power on each rail, which is 1.6% at the workload's power while the workload sets the peak. The sign-off limit is 1.1% (see the power checks document, section "IR drop"). The estimate below adds the drop of each part in series for the worst pad.

.. list-table::
   :header-rows: 1

   * - part
     - drop at 290 mA (estimate)
   * - pad rails and connection to the ring, 60 um of 20 um TopMetal1 for 58 mA
     - 3.7 mV
   * - spreading from one pad into the straps (sheet resistance 0.174 ohm/square for the two layers together, from 40 um to 1 mm)
     - 10.3 mV
   * - uniform load over the strap mesh, fed from the ring
     - 3.6 mV
   * - via stacks and Metal1 rails
     - 1.0 mV
   * - total
     - 18.6 mV, 1.5% of 1.2 V

The TopMetal1 straps alone give 0.021 ohm/square x 100 / 10 = 0.21 ohm/square north to south, and the TopMetal2 straps 0.145 ohm/square east to west.

The drop is measured at the end of placement by the grid tool at the slow corner (1.08 V), fed at the supply pads' bond pads, with the default switching activity until the workload's activity is available. Rails that run on past their last via stack, as beside the SRAMs where the rows are cut, get short straps of their own at their ends (the generator's rail-end feed). Without them, rows east of the axis-0 SRAMs were fed from one end over 95 um and dropped 27.7 mV.

.. list-table::
   :header-rows: 1

   * - netlist
     - power (default activity)
     - VDD worst / mean
     - VSS worst / mean
   * - integrated netlist, 46,900 cells, rail ends not fed
     - 171 mW
     - 27.7 mV / 7.0 mV
     - 15.9 mV / 5.9 mV
   * - the same, rail ends fed
     - 171 mW
     - 14.1 mV (1.2% of 1.2 V) / 6.8 mV
     - 15.9 mV (1.3% of 1.2 V) / 5.9 mV

With the supply pad straps the drop at 240 mW is 1.34%, which scales to 1.4% at 250 mW against the limit of 1.6% at the workload's power. These figures are estimates until the workload's activity and the sign-off analysis at the typical corner are read.

Scan shift
----------

In scan shift every scan flop toggles on every test clock edge, which can draw more than the function does ("Scan chains" (扫描链), section "Limitations and alternatives"). The test clock is 25 MHz against 120 MHz, but every flop toggles in shift and the pads toggle at the chain ends, while the SRAMs are held idle in scan test. Shift power is therefore measured on the final netlist, and the peak on the core rails is taken from the workload, scan shift and the memory BIST (see the power checks document, section "IR drop"). With every scan flop toggling, scan shift draws 52.2 mW from the core rails against the workload's 65.2 mW, and the memory BIST 87.5 mW, which sets the peak (run so_closure1). Disabling chains in groups to bound shift power, as in "A Low Power Deterministic Test Using Scan Chain Disable Technique Based on a TSP Approach", section 1.2, is not needed at this ratio of clocks and is not used.
