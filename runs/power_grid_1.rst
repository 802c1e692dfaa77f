Power grid run 1: supply pad connections
========================================

The grid was judged on the placed database of the RTL of 39754cc with the core side of 2116.80 um, by the grid tool's static analysis at the slow corner with the default switching activity (240 mW at placement), and by the project's electromigration check with the currents scaled by 1.25. Each variant of the grid was built on the same placement, so the figures differ only by the grid. The routed layout of the final variant (core side 2237.76 um, 176 mW with its clock tree) was judged the same way.

Cause
-----

The grid generator joins the pad cells' core rails to the core ring only on the east and west sides, one TopMetal2 strap per pad cell, and at a supply pad the strap of the other net takes most of the cell's width. No north or south pad had any strap, so the current of ``u_pad_vdd_south_0``, ``u_pad_vdd_south_1``, ``u_pad_vdd_north_0``, ``u_pad_vss_south_0`` and ``u_pad_vss_north_0`` ran along the pad cells' rails to the nearest east or west pad. The rails at the south-east corner, beside ``u_pad_vdd_south_1``, were the worst::

   Metal4               0.7 mA/um   0.700  VDD 7.739 mA in 15.8 um at (2568.62, 301.02)-(2570.12, 301.02)
   pad connection                   0.626  VDD 81.85 mA into u_pad_vdd_east_0.u_cell against 130.8 mA

The Metal1 rail ends at the east core edge carry current from the ring to the first strap, and the via stacks at the rails had two cuts::

   Metal1              0.35 mA/um   0.199  VDD 0.031 mA in 0.44 um at (2463.12, 1916.46)-(2549.92, 1916.46)
   Via1             0.14 mA a cut   0.838  VSS 0.235 mA in 2 cuts of via1_2_10000_440_1_2_410_410 at (1113.12, 2131.92)

Fix
---

Every supply pad gets two 20 um straps of its own net in place of the generator's straps over it, from its core-side rail to its own ring (``flow/pdn.tcl``), and the rail via stacks have three cuts. Three other changes were tried on the same placement and dropped: VSS and VDD straps in pairs centred on the core (VDD drop 2.68%), 20 um TopMetal2 straps (1.42% with the pad straps), and an extra VSS strap at the east edge, which shortened the rail ends and raised their current (Metal1 0.42).

Results
-------

.. list-table::
   :header-rows: 1

   * - figure (fraction of the limit at 1.25 times the power)
     - generator's pad connections, 240 mW
     - supply pad straps, 240 mW
     - routed, core 2237.76 um, 176 mW
   * - worst drop VDD / VSS
     - 1.84% / 1.69%
     - 1.31% / 1.34%
     - 1.08% / 0.85%
   * - pad cell rails, Metal3 / Metal4
     - 0.37 / 0.70
     - 0.10 / 0.22
     - 0.09 / 0.22
   * - supply pad connection
     - 0.63
     - 0.30
     - 0.25
   * - Metal1 rail
     - 0.20
     - 0.13
     - 0.15
   * - Via1 to Via4 at a rail
     - 0.84
     - 0.56
     - 0.36
   * - TopMetal1 / TopMetal2
     - 0.52 / 0.53
     - 0.40 / 0.34
     - 0.25 / 0.21
   * - core ring
     - 0.24
     - 0.26
     - 0.19

The first routed layout with the new grid left 475 router markers on TopVia2, where a pad strap's via array fell on a generator strap's array at the same ring crossing, and one TopMetal2 spacing marker beside a VDD strap. The pad straps now keep 5 um from the other net's wires and add no vias where the generator's are, and the next route was clean. ``u_pad_vss_north_0`` and ``u_pad_vss_west_0`` keep one strap each, because the other would come within 5 um of a VDD strap.

Not checked here: the sign-off drop and current at the workload's activity, which need the workload to run on the final netlist, and scan shift power.
