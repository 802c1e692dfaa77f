Whole DRC deck on release 1.2's layout
======================================

Release 1.2's GDS (``final.gds`` of so_rel3, sha256 b79d9829a8c431d8..., commit 0e913b6) was judged by every rule of the kit's decks in two runs. Run drc_full_2 is ``make drc-full`` in the clean clone that made so_rel3, on signoff 1.6d, from 18:39 UTC on 2026-12-23. Run drc_tiles_1 is the tiled run of the extra rule set (``make drc-tiles``, with ``tests/drc_tiles.py`` of commit a4c04ce) on the same file.

The sign-off command's parts
----------------------------

.. list-table::
   :header-rows: 1

   * - part
     - rules
     - ended (UTC)
     - markers
   * - extra LU.d, LU.a, LU.d1
     - 3
     - 19:22, 19:54, 20:00
     - 0
   * - density
     - 7
     - 19:34
     - 0
   * - extra metal, fill, vias, slits
     - 88
     - 20:11
     - 0
   * - wells
     - 9
     - 20:17
     - 0
   * - front end (tiled)
     - 41
     - 20:26
     - 0
   * - back end (tiled)
     - 541
     - stopped at 20:43 in its grid rules
     - 904 Pad.fR up to then, as in so_rel3
   * - extra front end, pads, seal ring
     - 179
     - not ended after 1 h 55 min, stopped at 20:43
     - not written
   * - extra LU.c, LU.c1
     - 2
     - not ended after 1 h 55 min, stopped at 20:43
     - not written

The back-end part ran whole in so_rel3 on the same GDS and gave only the 904 Pad.fR markers of the kit's bond pads against their I/O cells, which the command notes and does not count. It was stopped here with the two parts that cannot end, to give their cores to the tiled run.

Why two parts cannot end
------------------------

The command runs each extra part flat on one thread. Windows cut from the GDS that the command checks (``checked.gds``) and run with the same part decks and switches give:

.. list-table::
   :header-rows: 1

   * - window
     - LU.c part
     - extra front-end part
   * - 0.6 mm square at the south-west corner (pads, seal ring, core edge)
     - 71 s
     - 69 s
   * - 0.6 mm square in the core
     - 87 s
     - not run
   * - 1.5 mm square at the south-west corner
     - 56 min
     - 53 min

KLayout's profile puts the time in one statement of each part: the ``interacting`` filter of LU.c, with shapes merged into polygons as long as a row's abutted well ties (3,073 of 3,400 s), and an ``enclosed`` check of the front-end part (2,320 of 3,200 s). Both grow far faster than the area, so a whole 3.02 mm die in one flat run would take many hours more than the 3 h 23 min (drc_full_1) and 1 h 55 min (here) that the runs lasted. The pending row ``drc-full`` gives this with a 'tool:' reason.

The tiled run
-------------

``tests/drc_tiles.py`` cut the GDS into 7 by 7 tiles of 431 um with a halo of 100 um and ran the kit's ``sg13g2_maximal.drc`` (272 rules, recommended rules on) flat on one thread on each. It started at about 20:10 with eight tiles at a time. At 20:55, with twelve tiles ended and the sign-off run above stopped, the tiled run started again with fourteen at a time and ``--keep-finished``, which kept the twelve reports and ran the other 37 afresh. Two core tiles (tile_4_2 and tile_4_3) reached the script's one-hour time-out with fourteen running, and that run ended with FAIL at 22:46. They were run again with ``--keep-finished --timeout 7200``. Both ended (tile_4_2 in 55 min), and the run ended at 23:42 with ``drc_tiles: PASS, no marker on any rule``, 114 Pad.d1R and 10,368 Pad.kR markers noted inside kit cells.

Tiles at the die's edge took 5 to 15 minutes and tiles in the core 25 to 58 minutes.

.. code-block:: text

   drc_tiles: 272 rules in the deck
   drc_tiles: Pad.d1R: 114 markers noted, each wholly inside kit cells
   drc_tiles: Pad.kR: 10368 markers noted, each wholly inside kit cells
   drc_tiles: PASS, no marker on any rule Markers in the halos, 1,000 to 5,000 a tile, come from shapes cut at the window's edge (Act.c, NW.e, GFil.j and the metal fill rules on cut fill shapes), and every part of the die lies in the core of one tile, where its markers count.

.. list-table::
   :header-rows: 1

   * - rule
     - markers
     - class
     - cause
   * - any rule, outside the kit's cells
     - 0
     - 
     - 
   * - Pad.kR (recommended: no TopVia2 under a pad opening)
     - 10,368, all inside the bond pads
     - kit cell
     - the bond pad of the flow's IHP platform (``bondpad_70x70``) draws 144 TopVia2 under its opening; 72 pads
   * - Pad.d1R (recommended: pad opening to Activ 11.2 um)
     - 114, each between a bond pad's opening and the Activ of an I/O cell
     - kit cell
     - the I/O cell's Activ starts 8.1 um from the opening of the bond pad that abuts it (seen on the south side's markers)
   * - Pad.fR (recommended: exit metal 7 um, main rules)
     - 904 in so_rel3
     - kit cell
     - the bond pad against its I/O cell, noted by the sign-off command

The kit describes its extra rule set as not verified. No marker of the layout's own shapes, fill included, was found, and the fault of the fill device that drc_full_1 found (GFil.j) is gone from every tile's core.

Not checked: rules that reach further than 100 um, of which the deck has none, and the sign-off command's own verdict on the two parts that it cannot finish.
