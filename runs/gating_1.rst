Gating runs: the gated design from its first layout to the outline of release 1.1
================================================================================

The baseline is release 1.0's layout (commit 12cbc67, run so_rel1) judged again with the workload's SRAM accesses counted, ``power.macro_mw`` 0.644 mW (run so_base, ``signoff run --only power,ir``). It gives 84.41 mW, 72.95 mW of it on the core rails, against 76.68 and 65.22 mW in so_rel1.

The first gated layout, int_1, took the RTL of commit ad66875 with its 23 unit gates, 545 gates that synthesis added for banks of four to eight flops, and the first clock tree script for gates, on release 1.0's outline. Its workload power fell to 55.17 mW, 43.70 mW on the core rails (40.1% under the baseline, run so_p1), but the tree left the registers behind the gates between 2.6 and 4.8 ns, against 3.35 ns at the ungated taps, and hold repair put 6,507 cells into the layout. The tree script's own report showed the cause::

    clock: gates below clock_gate_feed_band117057/A, 37 gates, their registers' mean arrival from 2.605 to 4.119 ns

Gates of eight flops drove their registers directly and came early, and the gates that synthesis had put behind a unit gate sat a whole tree deeper and came late. The feed was balanced as one branch on its mean, so neither showed in the branch report. Synthesis now adds no gate behind a unit gate, the unit gates and the bank gates take feeds of their own, and each gate's output is delayed towards the latest gate of its feed, where the buffers switch only while the gate is open. In int_2 the registers behind every gate of a feed arrived within 0.11 ns of each other, the insertion delay fell from 3.34 to 2.92 ns and the hold cells to 3,791.

The outline derived from int_2 (599 rows by 4723 sites) routed to 56.22% in route_9, over the band of the floorplan check. Of its 3,934 hold cells, 1,366 drove scan data pins: the chains, ordered by location, alternated between registers under different gates. The stitching now keeps the flops of one clock net together within each 100 um column of a chain. In int_3 on the same outline the hold cells fell to 2,349 and the lockup latches to 32, and the routed area to 55.62%. The final outline, 597 rows by 4707 sites, is derived from int_3 (floorplan document).

.. list-table::
   :header-rows: 1

   * - figure
     - so_rel1
     - int_1
     - int_2
     - route_9
     - int_3
   * - outline, rows x sites
     - 597 x 4695
     - 597 x 4695
     - 597 x 4695
     - 599 x 4723
     - 599 x 4723
   * - clock gates (unit, bank)
     - 1
     - 24, 545
     - 24, 150
     - 24, 150
     - 24, 150
   * - gated registers' arrival, spread in a feed
     -
     - 2.6 to 4.8 ns
     - within 0.11 ns
     - within 0.17 ns
     -
   * - hold cells
     - 791
     - 6,507
     - 3,791
     - 3,934
     - 2,349
   * - lockup latches
     - 225
     - 194
     - 199
     - 211
     - 32
   * - standard cells, routed
     - 1.038 mm2
     - 1.075 mm2
     - 1.066 mm2
     - 1.078 mm2
     - 1.047 mm2
   * - utilization placed / routed
     - 55.23% / 55.97%
     - 55.05% / 56.68%
     - 55.05% / 56.52%
     - 54.58% / 56.22%
     - 54.50% / 55.62%
   * - sign-off setup / hold, all modes
     - 0.668 / 0.050 ns
     - 0.771 / 0.051 ns (so_p1)
     - 0.248 / 0.066 ns (so_p2)
     - not run
     - not run
   * - workload power, core rails
     - 72.95 mW (so_base)
     - 43.70 mW (so_p1)
     - 45.01 mW (so_p2)
     - not run
     - not run

``make check-trunk`` passed on int_3 (7 trunk nets at 0.4 um). The int runs were built in a scratch checkout of the commits named in ``runs/runs.csv`` with the script changes that the next commit carries, and DRC, LVS and the test-mode power were not run on them.
