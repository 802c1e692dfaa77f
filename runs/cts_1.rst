Clock tree run 1: planned trunk, SRAM lead and reset tree
=========================================================

Both runs below start from the same placed database (RTL of b08ffe4, 43,596 cells and 7,914 registers in synthesis, core side 2116.80 um). The first ran the clock tree stage as it stood, the second the stage with the planned trunk and the reset tree.

Cause
-----

The tree builder built ``core_clk`` from the pad as one tree. It spent skew on setup (latency 1.65 to 2.80 ns, 1.15 ns of skew), and the SRAM clock pins sat on the same tree as the registers, so the SRAMs led the registers of their channels by only 0.51 ns at the slow corner. Hold into the SRAM inputs then took hold cells in every channel, and 132 of them stood in the channels after routing. Only one second-level buffer hung off the root, and the trunk rule did not cover Metal1, so the trunk check failed.

At placement the core reset reached its 7,139 reset pins through chains of repair buffers up to 30 deep, and recovery missed by 0.22 ns::

   u_core.u_config_registers.error_last[5]$_DFFE_PN0P_/RESET_B    7.76    7.98   -0.22 (VIOLATED)

Fix
---

The clock tree stage now builds the trunk itself (root beside the pad, spine, one second-level buffer per band channel and strip), hangs the registers of each region on a tap under which the tree builder works with at most eight sinks a cluster and 0.2 ns of skew, and gives each bank's pair of SRAMs its own branch off the channel's second-level buffer. Delay buffers ahead of the taps, the clock gate and the SRAM branches balance the regions and set the SRAM lead to about 0.8 ns. The reset repair buffers (1,579) are removed and the reset gets a tree by location of 1,022 buffers, at most eight loads each.

Results
-------

Figures from the clock tree stage with placement parasitics. The SRAM lead and register skew are those of the project's clock skew script on the stage's DEF (estimates of the open timer, derates included). Hold cells were counted by location in the band channels.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - core_clk skew at the registers, slow / fast
     - 0.41 / 0.38 ns
     - 0.20 / 0.29 ns
   * - SRAM lead over the registers, slow / fast
     - 0.51 / 0.26 ns
     - 1.00 / 0.53 ns (0.78, 0.77, 0.76 ns by channel in the stage's own timer)
   * - hold cells after the tree, channels 0, 1, 2 / elsewhere
     - 2, 8, 5 / 185
     - 1, 0, 2 / 240
   * - core reset recovery, slow
     - -0.22 ns (placement)
     - +1.55 ns or more (worst recovery check of the design)
   * - setup WNS, slow / hold WNS, fast
     - 0.10 / 0.05 ns
     - 0.50 / 0.10 ns
   * - standard cell and macro area
     - 2,716,368 um2
     - 2,725,798 um2

Open
----

The south strip holds no ``core_clk`` sink in this placement, so the trunk ends at the band 2 channel there. The other clocks' trees leave ``adc_clk``, ``host_clk`` and ``jtag_tck`` at 0.5 to 1.3 ns of latency, which their port budgets must allow for. Sign-off timing was not run on this database.
