Release run so_rel5
===================

``make signoff SIGNOFF_ARGS=--record`` ran on a fresh clone of commit 0f21b71, placed beside the project so that the sign-off command compares the locked limits, with an empty build folder and a new, empty ``HOME``, from 09:37 to 10:54 UTC on 2026-12-24, and exited 0. It rebuilt release 1.3's layout from the frozen RTL and scripts, whose final DEF has the sha256 802a06c5... of so_rel4, applied the ECO of release 1.4 (``eco/eco.tcl``), and ran the ECO's configuration. During the layout rebuild, until 09:55, the tiled DRC run drc_tiles_3 shared the machine. The sign-off run had the machine to itself::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  structure    7 of 7 items passed, 33 s
    PASS  crossings    19 of 19 items passed, 137 s
    PASS  equiv        6 of 6 items passed, 159 s
    PASS  bench        18 of 18 items passed, 164 s
    OPEN  electrical   25 of 37 items passed, 282 s
    PASS  slack        84 of 84 items passed, 295 s
    PASS  frozen       12 of 12 items passed, 321 s
    PASS  coverage     3 of 3 items passed, 340 s
    OPEN  routing      5 of 6 items passed, 473 s
    PASS  gatesim      24 of 24 items passed, 782 s
    PASS  mutants      2 of 2 items passed, 806 s
    PASS  rtl          7 of 7 items passed, 823 s
    PASS  ir           2 of 2 items passed, 825 s
    PASS  lvs          25 of 25 items passed, 1694 s
    PASS  drc          3 of 3 items passed, 1951 s
    PASS  goals        9 of 9 items passed, 0 s
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN fog_chip-eco (not signed off): 28 passed; open: routing, electrical; not applicable: rebuilt, levels, faults, record

The open items are the two rows of ``signoff/pending``. The electrical row now names only the capacitance items, so the command judges slew and fanout on the changed layout, and they pass. Its twelve failing items are the TDO pad's 10.25 pF::

    fail capacitance/capture/fast_1p32V_m40C: 1 pins over; worst u_pad_jtag_tdo.u_cell/pad 1.024e+04 fF (at most 1e+04)

The routing row is the command's reading of the 52 bond pads as signal wires above Metal5 ('tool:', tried again here on signoff 1.6d with the same result). The crossings check has 19 items, one more than so_rel4, for the transmit FIFO's new synchronizer of ``domain_alive``. The RTL comparison leaves 73 points to random cycles, the loop multiplier's 69 and four bits of ``u_core.u_slot_sequencer.period``. The mutant draw of the patched RTL leaves 32, 96 and 101, each judged unreachable ("Verification", section "Mutants").

The ECO against release 1.3 (so_rel4, whose cell area and wire length ``runs/signoff.csv`` keeps to six figures):

.. list-table::
   :header-rows: 1

   * - figure
     - so_rel4 (release 1.3)
     - so_rel5 (release 1.4)
   * - cells added, removed, moved, resized
     - 
     - 1, 0, 0, 0 (``eco_alive_delay`` on five fillers' sites)
   * - nets rerouted
     - 
     - 4
   * - wire length
     - 5,524,240 um
     - 5,524,310 um
   * - cell area
     - 1,052,880 um2
     - 1,052,896 um2
   * - setup slack
     - +0.678 ns
     - +0.678 ns
   * - hold slack
     - +0.091 ns
     - +0.091 ns
   * - workload power
     - 56.20 mW
     - 56.20 mW
   * - IR drop at the workload, at 1.25 times the core-rail peak
     - 0.242%, 0.384%
     - 0.242%, 0.384%
   * - electromigration, worst share of the limit
     - 0.767
     - 0.767

Every project script passed on the changed layout, with its failing cases: the ECO's host reset sweep with the transmit FIFO assertions on the patched RTL and on release 1.3's RTL (where they fire at all 12 resets), the four-state reset check on the patched RTL and on the changed netlist, scan shift through the eight chains, scan shift power 93.41 mW, memory BIST power 67.35 mW, floorplan (placed 54.83%, routed 56.11%), pinout, gate duty, SRAM access power, power report and saving, IR drop, electromigration, trunk (7 nets), clock skew, reset paths and the multiplier proof.

The GDS has no write time in its header since commit 74a77ae. The project's own build and this clone built it with the same checksum, and so the tiled run of the kit's 272 extra rules (drc_tiles_3, 1 h 41 min at six jobs) judged this GDS: PASS, no marker outside the kit's cells, Pad.kR 10,368 and Pad.d1R 114 noted inside them. Release 1.3's GDS, rebuilt in the same run, also came out with the same checksum in both builds.

.. list-table::
   :header-rows: 1

   * - file
     - sha256
   * - release 1.3's final DEF
     - 802a06c52c184b956ad87c6f9dd0a35552b1f8277d588c9c0a9e3fa81e942c7f
   * - release 1.3's GDS
     - 6862d194165a2b83f67ba2c7e99aa367ff99b0d97e31633a08cfd7c3142ea9d7
   * - release 1.4's final DEF
     - b05970861fa059b16e7198b636ef722f046bc70f69f4103e14c76ade08286ea8
   * - release 1.4's GDS
     - 628579799186167d28941d43e778f3f827e7ec52c33b98be37866e6c4c72dddb

The hand-off manifest reads::

    commit 0f21b712924b1056d4191f72504f99f0d0f1812a, with uncommitted changes to runs/signoff.csv
    sign-off run /work/rel14/build/signoff/fog_chip-eco, verdict OPEN
    layout /work/rel14/build/eco/pnr/final.def, sha256 b05970861fa059b16e7198b636ef722f046bc70f69f4103e14c76ade08286ea8
    scan shift and memory BIST power /work/rel14/build/eco/power

The whole DRC deck through the sign-off command
-----------------------------------------------

Run drc_full_4 is ``make drc-full`` with the ECO's configuration and files (``CONFIG=signoff/fog_chip_eco.toml``, ``FINAL_DEF``, ``FINAL_GDS`` and ``SYNTH_NETLIST`` of ``build/eco``, ``DRC_FULL_DIR=build/drc_full_eco``) in the project's own build, on commit 304ae8f, from 14:41 to 19:03 UTC on 2026-12-24, on signoff 1.6d. The GDS is release 1.4's (sha256 62857979..., the same file as so_rel5's). The run had the machine to itself but for a local ``.ci/run`` of 12 minutes and a few four-state simulations of 15 s. Every part of the kit's decks ended, the extra rules included, with no marker but the 904 Pad.fR where the kit's bond pads meet their I/O cells, which the command notes and does not count::

   PASS  drc          3 of 3 items passed, 15673 s
           note: not counted: 904 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
   SIGNOFF PARTIAL fog_chip-eco (not signed off): 1 passed; not run: lock, design, ...

The deck item reads ``ran 863 KLayout rules, density``.

.. list-table::
   :header-rows: 1

   * - part
     - time on one thread
     - markers
   * - front-end main rules (tiled)
     - 559 s
     - 0
   * - back-end main rules (tiled)
     - 668 s
     - 904 Pad.fR, noted
   * - wells
     - 756 s
     - 0
   * - density
     - 1,504 s
     - 0
   * - extra LU.a, LU.d, LU.d1
     - 1,103 s, 893 s, 868 s
     - 0
   * - extra metal, fill, via and slit rules
     - 599 s
     - 0
   * - extra LU.c and LU.c1
     - 12,869 s (3 h 34 min)
     - 0
   * - extra front end, pads and seal ring
     - 15,327 s (4 h 15 min)
     - 0

The two parts that the earlier runs stopped before they ended (drc_full_1 after 3 h 23 min, drc_full_2 after 1 h 55 min, drc_full_3 after 3 h 0 min beside a tiled run of twelve jobs) need 3 h 34 min and 4 h 15 min on this die. LU.c took 3.8 times as long on the whole die as on the 1.5 mm window of release 1.2 (56 min) for 4 times its area, so the reading of the 'tool:' row, that their time grows far faster than the area and that they could not end in hours, was wrong: the earlier runs were stopped too soon. The row ``drc-full`` is removed from ``signoff/pending``. ``make drc-full`` stays out of ``make signoff``, whose whole run it would more than quadruple; ``make drc-tiles`` is the quicker check of the extra rules.
