Whole DRC deck on release 1.1's layout
======================================

The release run so_rel2 judged its GDS with the kit's main rules only, because ``[decks] extra_rules = false`` leaves the kit's extra rule set out of every whole run for time. Run drc_full_1 ran the main and the extra rules once on the same GDS (``final.gds``, sha256 4ffd0737..., from the final DEF a92ef3e6... of so_rel2). It ran the commands of ``make drc-full`` by hand in a clean checkout of commit d943417 whose build folder is so_rel2's, since the target came after the release::

    signoff run build/drc_full/fog_chip.toml --only drc -j 4 --out build/drc_full/report

The configuration is ``signoff/fog_chip.toml`` with ``extra_rules = true`` and nothing else changed, so the run is named fog_chip and reads the same limits and pending rows. It started at 12:40 UTC on 2026-12-23 on signoff 1.6d.

Rules in each run
-----------------

.. list-table::
   :header-rows: 1

   * - part
     - rules
     - so_rel2
     - drc_full_1
   * - front end (12 tables, tiled)
     - 41
     - ran
     - ran
   * - back end, forbidden layers, grid, angles, pins (tiled)
     - 541
     - ran
     - ran
   * - wells (NWell, nBuLay)
     - 9
     - ran
     - ran
   * - density
     - 7
     - ran
     - ran
   * - extra: front end, pads, seal ring, MIM, resistors, bipolar devices
     - 179
     - left out
     - ran
   * - extra: latch-up LU.a, LU.d, LU.d1, LU.c with LU.c1
     - 5
     - left out
     - ran, each part alone
   * - extra: metal enclosure and area, metal fill, via arrays, slits
     - 88
     - left out
     - ran

The sign-off command runs each extra part on one thread and in flat mode, four parts at a time under ``-j 4``.

Results
-------

At 15:06 UTC, 2 h 26 min after the start, every part had ended except the extra front-end part and the LU.c part, which were still running on one thread each, with nothing in their logs after reading the GDS. At 16:03 UTC, after 3 h 23 min, they had still not ended, and the run was stopped so that the release 1.2 run could have the machine alone. The command printed no verdict, and the markers of those two parts were never written.

.. list-table::
   :header-rows: 1

   * - part
     - ended (UTC)
     - markers
   * - density
     - 13:24
     - 0 (Activ 37.33%, GatPoly 16.75%, Metal1 to Metal5 50.70% to 54.39%)
   * - extra LU.a, LU.d, LU.d1
     - 13:15, 13:46, 13:53
     - 0
   * - extra metal, fill, vias, slits
     - 14:07
     - 0 of 88 rules
   * - wells
     - 14:11
     - 0
   * - front end
     - 14:21
     - 0
   * - back end
     - 14:41
     - 904 on Pad.fR_M2 to Pad.fR_TM2, as in so_rel2
   * - extra front end, pads, seal ring
     - stopped at 16:03 without ending
     - not written
   * - extra LU.c, LU.c1
     - stopped at 16:03 without ending
     - not written

The 904 Pad.fR markers lie where each bond pad meets its I/O cell, the same count as in so_rel2. The command notes them and does not count them.

.. list-table::
   :header-rows: 1

   * - rule
     - markers
     - class
     - cause
   * - Pad.fR_M2, M3, M4, M5, TM1, TM2
     - 514, 72, 72, 72, 72, 102
     - kit cell
     - the kit's bond pad against its I/O cell
   * - GFil.j (extra, front end)
     - 72,368 expected, never written (its part was stopped)
     - layout
     - fill poly overhangs its Activ by 0.1 um

Fill devices and GFil.j
-----------------------

The final GDS holds 29,936 large and 6,248 small fill devices, each an Activ rectangle under a GatPoly bar that overhangs it by 0.1 um at both ends. The kit's GFil.j asks 0.18 um. The extra deck run alone on 5 x 5 arrays of each device gives 100 markers on GFil.j and none on any other rule, and the main deck gives none. On a 300 um window of the core, cut from the final GDS, it gives 824 markers on GFil.j. The fill script now draws the Activ 0.2 um narrower and the bars 0.18 um beyond it, 0.84 um apart (GFil.c asks 0.8). The same window with the new devices leaves 2 markers on GFil.j, both at the cut. Every other rule gives the same count before and after, and these lie on shapes cut by the window's edge. The positions of the devices do not change, so fill adds 6.31% Activ in place of 6.63% and 5.56% GatPoly in place of 5.62%, which takes the chip to about 37.0% Activ (at least 35%) and 16.7% GatPoly (at least 15%). The window densities are judged at the next build.

Not checked: the 179 extra front-end, pad and seal ring rules and LU.c with LU.c1 on the chip, since those parts did not end in 3 h 23 min and were stopped. The GFil.j fault was found on test arrays of the chip's own fill devices, not from the chip's markers. The whole deck has not been run on release 1.2's GDS. The kit describes its extra rule set as not verified.
