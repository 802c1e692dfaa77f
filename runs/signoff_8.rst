Release run so_rel6
===================

``make signoff SIGNOFF_ARGS=--record`` ran on a fresh clone of commit ddbcffe, placed beside the project so that the sign-off command compares the locked limits, with an empty build folder and a new, empty ``HOME``, from 09:48 to 11:14 UTC on 2026-12-25 (86 min), and exited 0. It built the layout from the RTL that now holds release 1.4's transmit FIFO change and the four repairs below, ran ``signoff run signoff/fog_chip.toml``, every project script and the hand-off. The machine was shared with single-threaded simulation runs only::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 8 s
    PASS  structure    7 of 7 items passed, 31 s
    PASS  equiv        6 of 6 items passed, 122 s
    PASS  antenna      1 of 1 items passed, 158 s
    PASS  crossings    19 of 19 items passed, 182 s
    PASS  placement    3 of 3 items passed, 204 s
    PASS  bench        18 of 18 items passed, 289 s
    PASS  grid         11 of 11 items passed, 322 s
    PASS  macros       7 of 7 items passed, 370 s
    PASS  coverage     3 of 3 items passed, 390 s
    PASS  parasitics   3 of 3 items passed, 458 s
    OPEN  electrical   25 of 37 items passed, 481 s
    PASS  exceptions   3 of 3 items passed, 645 s
    PASS  slack        84 of 84 items passed, 646 s
    PASS  clocks       38 of 38 items passed, 653 s
    PASS  constrained  33 of 33 items passed, 654 s
    PASS  sdc          45 of 45 items passed, 656 s
    PASS  corners      18 of 18 items passed, 658 s
    OPEN  routing      5 of 6 items passed, 664 s
    PASS  power        5 of 5 items passed, 714 s
    PASS  rtl          7 of 7 items passed, 799 s
    PASS  gatesim      24 of 24 items passed, 820 s
    PASS  ir           2 of 2 items passed, 875 s
    PASS  mutants      2 of 2 items passed, 1029 s
    PASS  lvs          25 of 25 items passed, 1917 s
    PASS  drc          3 of 3 items passed, 2197 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF OPEN fog_chip (not signed off): 27 passed; open: routing, electrical; not applicable: frozen, rebuilt, levels, faults, record

The open items are the two rows of ``signoff/pending``, as in releases 1.1 to 1.4. The routing row was tried again and the command gave the same reading of the bond pads::

    fail top_layer: 52 nets above Metal5: adc_clk on TopMetal2 at 105.000 1385.000 um, adc_data[0] on TopMetal2 at 105.000 383.000 um, ...

The electrical row's twelve failing items are the TDO pad's 10.25 pF, and slew and fanout pass. The mutant draw of the changed RTL is caught 30 of 30 (four more proved equivalent) and 18 of 20 in the control logic, where 96 and 101 survive as in earlier releases. Coverage is 98.71% of lines and 95.13% of branches. The two lines of the repairs that the sign-off bench leaves uncovered are the count of a record dropped after its readout (``rtl/accumulator.sv:420``) and the demodulator's return to idle on a restart during scaling (``rtl/demodulator.sv:437``), which only ``restart_after_readout`` in ``make sim-cases`` reaches. The RTL comparison leaves 74 of 31,727 compare points to random cycles, the loop multiplier's partial products among them. The bench's twelve runs took 82 s, against 59 s in so_rel5, with the second BIST run of ``mbist`` and the bias check of every DAC word added.

The flow's repair stage after routing put 131 delay cells before 93 data pins for scan capture hold in the trial layout of commit ec19daf (trial_1) and 93 cells new, resized or moved in so_rel6, with 173 nets rerouted. Stage 1 of the transmit FIFO's host alive synchronizer, which needed the ECO's one delay cell in release 1.4, took one delay cell here (``-0.100 ns in scan capture``). The final DEF has the sha256 faf88144..., the GDS fed043e0....

Figures against release 1.4 (so_rel5, the ECO on release 1.3's layout):

.. list-table::
   :header-rows: 1

   * - figure
     - so_rel5 (release 1.4)
     - so_rel6 (release 1.5)
   * - setup slack, all modes and corners
     - +0.678 ns
     - +0.649 ns
   * - hold slack, all modes and corners
     - +0.091 ns
     - +0.055 ns (scan capture, fast corner)
   * - port skew: adc_clk, host_clk, dac_clk, jtag_tck, core_clk in scan
     - 0.026, 0.016, 0.005, 0.318, 0.660 ns
     - 0.046, 0.021, 0.015, 0.135, 0.795 ns
   * - cells after synthesis (sign-off's count)
     - 44,477 of the patched RTL
     - 44,502
   * - cell area, routed utilization
     - 1,052,896 um2, 56.11%
     - 1,052,513 um2, 56.10% (placed 54.82%)
   * - wire length
     - 5,524,310 um
     - 5,493,284 um
   * - workload power, core rails
     - 56.20 mW, 44.75 mW
     - 54.82 mW, 43.67 mW (40.1% under release 1.0's 72.95 mW)
   * - scan shift, memory BIST
     - 93.41 mW, 67.35 mW
     - 93.48 mW, 66.30 mW
   * - IR drop at the workload, at 1.25 times the core-rail peak
     - 0.242%, 0.384% (peak 56.76 mW)
     - 0.234%, 0.373% (peak 55.73 mW, memory BIST)
   * - electromigration, worst fraction of the limit
     - 0.767 on Metal1
     - 0.589 on Metal1
   * - core_clk register skew, slow corner (``make report-clock-skew``)
     -
     - 0.552 ns (gated 0.552, ungated 0.268)
   * - coverage, lines and branches
     - 98.81%, 95.22%
     - 98.71%, 95.13%
   * - mutants caught, all and control
     - 29 of 30, 18 of 20
     - 30 of 30, 18 of 20

Every project script passed with its failing cases: the floorplan check on the placed (54.82%) and routed (56.10%) layout, reset synchronizers within 5 to 29 um of their units, the four-state check on the RTL and on the final netlist with a host soft reset (one 3-symbol packet cut, then the ID read and four whole rate packets, 107 rate packets and 12,387 output samples all known), the five runs of ``make sim-cases``, the transmit checks firing on release 1.3's transmit FIFO (``make sim-transmit-bad``, 12 of 12 resets), scan shift through eight chains of 1,143 and 1,144 flops, the pinout, the clock gates' open fraction (7.85% of the 4,118 gated flops clocked in an average cycle), shift and BIST power, the SRAM access power (0.644 mW a macro, within 0.020 mW), IR drop, electromigration, the power saving, the trunk (7 nets), the clock skew and reset path reports, the multiplier proof and the tiled DRC's failing case. The hand-off was built in ``build/handoff``. Its ``MANIFEST`` names commit ddbcffe "with uncommitted changes to runs/signoff.csv", the file that ``--record`` writes during the run.

Trial layout trial_1
--------------------

Before the repairs were merged, ``make signoff`` ran on a clone of commit ec19daf, the first with release 1.4's change in ``rtl/``, to see whether the flow closes on the new RTL without the ECO's hand-placed cell. Its layout ended with core_clk slack +0.79 ns (setup) and +0.11 ns (hold) at global route and 131 delay cells added for scan capture hold, two of them before the transmit FIFO's synchronizer. The sign-off run passed bench, coverage, crossings (19), equivalence, antennas, grid, placement, parasitics, corners and slack (84 of 84), with electrical open on its row, and was stopped during gate-level simulation and mutants, because the release run on the repaired RTL superseded it. It gave no DRC, LVS or power figure, and it ran outside the project's folder, so the lock was not compared.

A first start of so_rel6 on a clone outside the project's folder was stopped after placement: the sign-off command found no locked limits beside it (``N/A lock``), so the run was started again beside the project.
RTL repairs of release 1.5
--------------------------

Each repair was written test first. The new run was seen to fail on the RTL of commit ec19daf (release 1.4's RTL folded into ``rtl/``), and it passes after its repair. The runs are in ``make sim-cases`` beside ``tx_host_reset``, because the sign-off bench takes at most twelve.

.. list-table::
   :header-rows: 1

   * - run
     - first failure on commit ec19daf
     - repair
   * - ``slot_lowered``
     - ``slot_select is 0 2030 ns after SLOT_PERIODS of axis 0 went from 8 to 2, written 2633 ns into its slot; the slot must end with the period in progress``
     - commit 0fdc031: ``last_period`` compares the slot count for K or more
   * - ``bias_restart``
     - ``DAC word 0xc000 of axis 0 for the bias change at ph 0, fed at 32653.6 ns, has b = 0 (t = p - D), where the phase counter gives b = 1``
     - commit 0fdc031: ``word_restart`` from the sequencer, held with the request flags, sets the bias state to 1
   * - ``restart_after_readout``
     - ``restart 6 cycles before the errors of a record read out: INVALID_RECORDS rose by 1, the dropped record and the filling record make 2``
     - commit d83cea9: ``awaiting_errors`` of each axis from the last readout word to ``error_valid``
   * - ``adc_soft_reset_twice``
     - ``SAMPLE_COUNT reads 214 in a read that ended 2.8 us after the first adc soft reset write, 212 at its commit; the pulse of its request ends 73.3 us after it``
     - commit c923a52: ``request_again`` keeps the request open until the domain returns it

The scoreboard's new bias check (every DAC word after the bias change at ph 0 carries b = 1, after ph S / 2 b = 0) also failed 11 of the 12 sign-off runs and ``tx_host_reset`` on commit ec19daf, because each of them restarts an axis in its set-up while b is 1. Only ``jtag`` passed. The reference model had toggled b at a restart exactly as the RTL did, so no run had seen it. ``bias_restart`` passes with one, two and three loop multipliers.

In ``adc_soft_reset_twice`` the first commit came 149 core cycles before the ``adc_clk`` edge that took the toggle into stage 1 of the request synchronizer, and the second before the next edge. Two words were popped after the first commit, 7.7 us and 4.0 us before the reset asserted, so ``SAMPLE_COUNT`` rose by 4. The assertion ``pop_at_reset_fall`` did not fire, since at zero delay those pops lie far from the reset. After the repair the stream stays stopped from the first commit until 191.6 us, the end of the second pulse.

Adc soft resets in a second BIST run
------------------------------------

Run ``mbist`` writes ``SOFT_RESET`` = 1 twice in its second BIST run with the model following to the end, in band 0 with ``adc_clk`` running through the write and in band 2 with ``adc_clk`` stopped across it. When this form was first tried the model ended with word requests that the DAC did not show. No sample is accepted during a BIST run, so after the reset the model keeps readings that differ only in how many samples were discarded, and they predict the same DAC words a few samples apart until the ADC stops. At the quiet wait after the run 44 readings were left with 22 sample counts, and the four with the highest counts each waited for a word request of axis 0 that the chip, which had delivered fewer samples, never made. The quiet wait then asked every reading to be idle. The model now drops a reading that still waits 20 us after the ADC stops if another waits for none (commit fe5e3bf, made for run ``adc_soft_reset``), and the run passes (commit c21dca2). The cause was in the model, and no RTL changed.

With the model's drop rule disabled the run fails with ``chip not quiet 80 us after the ADC stopped: 2/1/0 word requests and 0/0/0 error updates not seen at the DAC``, and with mutant 104 applied by hand with ``INVALID_RECORDS of axis 0 went from 0 to 1 after an adc soft reset in a BIST run``. The run now simulates 790 us in place of 765 us, and its model readings peak at 404 in place of 81.

Tiled run of the extra DRC rules drc_tiles_4
--------------------------------------------

``make drc-tiles`` ran on so_rel6's GDS in its clone, eight tiles at a time, from 11:14 to 12:43 UTC, for 13 minutes of it beside a local ``.ci/run``::

    drc_tiles: 272 rules in the deck
    drc_tiles: Pad.d1R: 114 markers noted, each wholly inside kit cells
    drc_tiles: Pad.kR: 10368 markers noted, each wholly inside kit cells
    drc_tiles: PASS, no marker on any rule

The slowest tiles were those over the SRAM bands, up to 1,535 s. The sign-off command's run of the whole deck with the extra rules (``make drc-full``) was not repeated on this GDS, since it took 4 h 21 min on release 1.4's.

Repeat run so_rel7
------------------

``make signoff SIGNOFF_ARGS=--record`` ran again on a clean clone of commit 3c58208 beside the project, with an empty build folder and an empty ``HOME``, on a fresh machine with nothing else running, from 13:37 to 14:52 UTC (75 min), exit 0. Commit 3c58208 differs from ddbcffe in documents, run records and the README only. The final DEF (sha256 faf88144...) and GDS (fed043e0...) are the same as so_rel6's, ``--record`` left ``runs/signoff.csv`` unchanged, and the hand-off ``MANIFEST`` names the commit as clean. The verdict is the same, SIGNOFF OPEN fog_chip with 27 checks passed and the lock compared, open only on the two rows of ``signoff/pending``. The routing row was tried again on signoff 1.6d, and the command gave the same reading of the 52 bond pads on TopMetal2 (``fail top_layer: 52 nets above Metal5: adc_clk on TopMetal2 at 105.000 1385.000 um, ...``). Every project script passed with its failing cases. The bench's twelve runs took 68 s, against 82 s in so_rel6 with the same bench, so the bench time depends on the machine's load.

Run so_rel8
-----------

``make signoff SIGNOFF_ARGS=--record`` ran on a clean clone of commit e884a5a beside the project, with an empty build folder and an empty ``HOME``, from 17:21 to 18:35 UTC (74 min), exit 0, beside a CI run and a bench, coverage and mutants run for its first 30 minutes. Commit e884a5a adds the unit bench of the memory BIST drain (``make bist-drain`` and ``make bist-drain-bad``, now among the project scripts of ``make signoff``) and the documents of the drain's length; the RTL, constraints and flow are release 1.5's. The final DEF (sha256 faf88144...) and GDS (fed043e0...) are the same as so_rel6's, ``--record`` left ``runs/signoff.csv`` unchanged, and the hand-off ``MANIFEST`` names the commit as clean. The verdict is the same, SIGNOFF OPEN fog_chip with 27 checks passed and the lock compared, open only on the two rows of ``signoff/pending``; the routing row gave the same reading of the 52 bond pads on TopMetal2. Every project script passed with its failing cases, the two new ones included::

    bist-drain: passed
    bist-drain-bad: the SRAM wrapper's BIST_EN assertion fired with the SRAM hold released early

The bench's twelve runs took 72 s on the loaded machine (``note: the runs took 72 s in all``).

Run so_rel9
-----------

``make signoff SIGNOFF_ARGS=--record`` started at 18:22 UTC on a clean clone of commit 4ac2c09, whose bench holds a DAC word's displacement to the loop document's 27 cycles and whose model merges two word requests' bias flags by union. The make was stopped at 18:57, while the sign-off command ran its DRC and LVS, because later commits changed the bench again; the command itself ran to its end. Its verdict is SIGNOFF OPEN fog_chip with 27 checks passed, open only on the two pending rows, with the bench, coverage, mutants and the gate-level runs on both netlists (24 of 24) passing on the new bench, and the same DEF (faf88144...) and GDS (fed043e0...). The project scripts and the hand-off did not run, so so_rel9 is no release run.

Run so_rel10
------------

``make signoff SIGNOFF_ARGS=--record`` ran on a clean clone of commit a6b9070 beside the project, with an empty build folder and an empty ``HOME``, from 19:00 to 20:12 UTC (71 min), exit 0, beside a CI run for its first ten minutes and a run of the kit's whole DRC deck throughout. Commit a6b9070 has release 1.5's RTL, constraints and flow, and a later bench: the displacement bound of the loop document (27 cycles, tag phases x to x + 22), the union of the bias flags in the model's merged word requests, and run ``geometry`` carrying the three restarts of ``restart_after_readout``. The project's own runs ``slot_lowered`` and ``adc_soft_reset_twice`` check more, and the memory BIST drain bench is among the project scripts. The final DEF (faf88144...) and GDS (fed043e0...) are the same as so_rel6's, ``--record`` left ``runs/signoff.csv`` unchanged, and the hand-off ``MANIFEST`` names the commit as clean.

The verdict is SIGNOFF OPEN fog_chip, 27 checks passed, open only on the two pending rows, with the same reading of the bond pads for the routing row::

    fail top_layer: 52 nets above Metal5: adc_clk on TopMetal2 at 105.000 1385.000 um, ...
    SIGNOFF OPEN fog_chip (not signed off): 27 passed; open: routing, electrical; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - so_rel6 (ddbcffe)
     - so_rel10 (a6b9070)
   * - line coverage
     - 98.71%
     - 98.94%
   * - branch coverage
     - 95.13%
     - 95.39%
   * - mutants, all modules and control
     - 30 of 30, 18 of 20
     - 30 of 30, 18 of 20 (96 and 101 survive)
   * - gate-level runs
     - 24 of 24
     - 24 of 24
   * - bench time, twelve runs
     - 82 s
     - 72 s, beside other runs
   * - setup, hold, power
     - +0.649 ns, +0.055 ns, 54.82 mW
     - the same

Lines ``rtl/accumulator.sv`` 420 and ``rtl/demodulator.sv`` 437, outside the sign-off coverage until now, are reached by run ``geometry``. Every project script passed with its failing cases (``sim-cases: 5 passed, 0 failed``, ``bist-drain: passed``).

Run drc_full_5
--------------

``make drc-full`` ran in so_rel8's clone (commit e884a5a) on its GDS, which is release 1.5's (sha256 fed043e0...), on signoff 1.6d with four jobs, from 18:40 to 22:05 UTC, beside the release runs so_rel9 and so_rel10 and two CI runs. Every part of the whole deck with the extra rules ended, the extra front end last::

    PASS  drc          3 of 3 items passed, 12297 s
            note: not counted: 904 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)

The sign-off command's own run of the extra rules therefore passes on release 1.5's GDS, as drc_full_4 did on release 1.4's, and the tiled run drc_tiles_4 agrees with it.
