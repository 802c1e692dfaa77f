Route run 8: core outline at 56.0% and the last trunk tapers
============================================================

The core is set in whole rows and sites, 597 rows by 4695 sites (2253.60 um across, 2256.66 um up). Of the outlines whose sides differ by less than one row, it is the nearest to 56% at the routed area of RTL freeze. The ring margin is 60 + 180 + 70 + 70 = 380 um, rounded up to 792 sites across (380.16 um) and 101 rows up (381.78 um). The pad ring is laid in I/O sites of 1 um from the south-west corner. On the earlier 3024 um die this cut the east and north ring gaps to 59.24 um, so the die is rounded up to whole microns, 3014 um by 3021 um (9.105 mm2), and every gap is now at least 60.16 um. The grid's sources were read again from the supply pads' bond pads (``make supply-sources``). A pad strap of ``u_pad_vss_west_0`` came 1.22 um beside a TopMetal2 strap of its own net and left one router violation, so such straps are now widened to meet that strap.

The five tapers that the earlier layout kept lay at the A1 pins of the ADC test clock muxes and at one band 2 pin. In a first run on the new outline, with neighbouring nets routed again around widened tapers, the markers at the ADC muxes stayed in all four rounds::

    Metal Spacing ... on Layer Metal3 between clock_band118014 and _000895_

where ``_000895_`` is the ``adc_clk`` pad net on A0 of the same mux. In the mux cell A1 wraps round A0, so no wire at twice the minimum width can reach A1 without breaking the spacing to A0's wire. Each pad's test muxes now take ``core_clk`` through an ``sg13g2_buf_4`` beside them, and every sink of the trunk is a buffer input. In the final run no marker touched the trunk: 31 tapers were widened at route and 5 at the ECO, and none was kept.

.. list-table::
   :header-rows: 1

   * - figure
     - core 2237.76 um (eco_1)
     - core 597 x 4695 (route_8)
   * - die
     - 3024 x 3024 um, 9.145 mm2
     - 3014 x 3021 um, 9.105 mm2
   * - utilization placed / routed
     - 56.09% / 56.88%
     - 55.23% / 55.97%
   * - smallest ring gap
     - 59.24 um
     - 60.16 um
   * - setup WNS / TNS, flow, slow
     - 0.03 / 0.00 ns
     - 0.02 / 0.00 ns
   * - hold WNS, flow, fast
     - 0.11 ns
     - 0.11 ns
   * - sign-off setup / hold, all modes
     - 0.396 / 0.051 ns (so_full3)
     - 0.668 / 0.050 ns
   * - overflow / router DRC
     - 0 / 0
     - 0 / 0
   * - trunk check
     - FAIL (5 tapers)
     - PASS (7 nets)

Slack at global route was +0.815 ns setup and +0.103 ns hold, and after the tree +0.89 and +0.09 ns, with the SRAMs 0.844, 0.773 and 0.736 ns ahead of their channels' registers. ``make finish`` took 6 minutes and ``make gds`` 2.7 minutes at 4 threads. Sign-off's slack, antenna and IR checks passed on this layout (IR 0.337%), and routing was open only on the bond-pad row. DRC, LVS, power and the whole run were not run on it; the whole run of the release follows.
