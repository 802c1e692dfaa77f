Placement run: regions along the data flow
==========================================

Without regions the placer put the slot sequencer in the east, the configuration registers in the east column and the demodulator across most of the core width. The worst placed paths ran on long wires between units (configuration to sequencer, readout to the demodulator lanes, the accumulator's per-axis counters), and the worst core_clk setup slack moved by up to 1 ns from one netlist to the next.

The placement script now gives every unit a region that it derives from the placed SRAMs and the core box (see the floorplan document, section "Placement regions"). The global placer closes every region to all cells outside its group, whatever the region's type, so a group of registers alone pushed their logic out of the region and left no rows for it (utilization of 6,400% outside the regions). Each group therefore also takes the generic logic that feeds its registers, free lanes of 20 um are left between the regions, and the regions are removed after the second global placement pass so that repair, scan latches and the clock tree are not blocked. Removing them before that pass was tried and spread the units again (worst slack -3.0 and -3.7 ns).

Two changes to the plan's layout were needed. The east column is 445 um wide and 1.9 mm tall, and with all four east units in one region the demodulator stretched over 1.75 mm and its weight table paths missed by 1 ns, so the column is cut across into a demodulator region to the north and a loop region beside the middle band. The configuration registers take 244,000 um2 with their logic (2,466 flip-flops), which is more than the whole south strip, so their region also takes the lower end of the east column, and the output unit moved to the loop region after the loop to output path missed by 1.1 ns across the demodulator region.

Every run used the same netlist, synthesized from the RTL of commit a8d7bf4 with the functional constraints, and the same floorplan. Each placement took 20 to 40 s with 4 threads, runs two at a time. Slacks are at the slow corner with ideal clocks and placement parasitics, without the boundary register path from the core_clk port.

.. list-table:: worst core_clk setup slack (ns) by placement seed
   :header-rows: 1

   * - placement
     - seed 1
     - seed 2
     - seed 3
     - seed 4
   * - no regions
     - -0.89
     - -0.80
     - -0.88
     -
   * - plan regions, one east column
     - -0.91
     - -0.69
     - -1.05
     -
   * - east column cut, configuration in the south strip and the west column
     - -2.52
     - -1.50
     -
     -
   * - final (configuration in the south strip and the east column)
     - -2.10
     - -0.54
     - -1.03
     - -1.71

.. list-table:: worst core_clk setup slack (ns) by unit, seed 1 and seed 2
   :header-rows: 1

   * - unit
     - no regions, seed 1
     - final, seed 1
     - final, seed 2
   * - accumulator per-axis control
     - -0.89
     - +0.13
     - +0.53
   * - configuration registers
     - -0.68
     - -2.10
     - -0.06
   * - bank pairs
     - -0.47
     - +0.20
     - -0.36
   * - slot sequencer
     - -0.45
     - +0.14
     - +0.32
   * - loop datapath
     - -0.36
     - -0.65
     - -0.54
   * - demodulator
     - -0.25
     - +0.07
     - +0.40
   * - output unit
     - -0.07
     - +0.26
     - +0.04

With the final regions every path between units meets at placement in both seeds. The worst paths now lie inside the configuration registers, from the registered request address through the write decode to the enables of registers spread over 1.3 mm of the south strip. Single-drive gates there drive 0.09 to 0.16 pF:

::

   u_core.u_config_registers.request_address[1]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)  0.36
   _043193_/Y (sg13g2_nor2_1)     fanout 3  0.14 pF   1.59   3.81
   _043195_/Y (sg13g2_nor2_1)     fanout 2  0.09 pF   1.00   5.35
   _074512_/Y (sg13g2_nand3_1)    fanout 1  0.09 pF   1.00   7.96
   u_core.u_config_registers.write_refused$_DFFE_PN0P_/D   arrival 9.77   slack -2.10

Whether the placer's own buffering reaches these nets decides the worst slack, which is why it moves from -0.06 to -2.10 ns between seeds. The target of -0.42 ns is met by no seed with regions in the final form, nor without them. The write decode of the configuration registers needs a pipeline stage (registered write enables) before the placement can hold it steadily. Timing after the clock tree and routing was not run with the regions.

.. list-table:: region fill after detailed placement, seed 1
   :header-rows: 1

   * - region
     - rows (um2)
     - own cells
     - other cells
   * - channel, each half
     - 68,440
     - 38%
     - 4 to 5%
   * - BIST, each band
     - 20,838
     - 29%
     - 6 to 7%
   * - axis control, each band
     - 26,275
     - 47%
     - 2 to 5%
   * - east, north
     - 284,673
     - 45%
     - 2%
   * - east, middle
     - 296,955
     - 62%
     - 3%
   * - south strip
     - 430,533
     - 62%
     - 4%
   * - west column
     - 478,566
     - 16%
     - 1%
   * - north strip
     - 54,559
     - 5%
     - 1%
