Verification scripts
====================

The project's own simulations stand beside the sign-off command. The four-state post-reset simulation shows that no control output of ``fog_chip`` is unknown once ``reset_n`` has acted, with every register and every SRAM word starting unknown. The scan shift simulation traces the eight scan chains of a scanned netlist and shifts a pattern through each of them. Both are make targets in ``tests/tests.mk`` and are part of ``make signoff``. The command line of the four-state simulator is in the tools folder. The bench runs beyond the twelve of the sign-off bench, the failing case of the transmit FIFO assertions and the four-state simulation of a gate netlist are described in section "Simulation checks beside the sign-off bench", and the unit bench of the memory BIST drain in section "Memory BIST drain".

.. list-table::
   :header-rows: 1

   * - target
     - input
     - run time
     - passes when
   * - ``reset-x``
     - RTL (``RESET_X_RTL=DIR`` takes another copy)
     - about 2 s
     - the last line of the log is BENCH PASS and the simulator exits 0
   * - ``scan-shift``
     - ``NETLIST=path``, by default the final netlist
     - about 45 s, mostly the Verilator build
     - every chain traces from its scan input to its scan output and shifts the pattern without a mismatch
   * - ``scan-shift-placed``
     - the placed netlist of the flow
     - as ``scan-shift``
     - as ``scan-shift``

Four-state post-reset simulation
--------------------------------

The testbench ``tb/reset_x_tb.sv`` holds ``fog_chip`` with the kit's models of the standard cells, pads and SRAM. The simulator starts every register at X. The kit's SRAM model has no initial block, so its array starts at X as well, and the bench reads word 0 of all twelve SRAMs at 0.1 ns and fails if any is known. It also fails if the outputs are known before reset is asserted, so that a simulator that starts from zeros cannot pass.

Stimulus
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - phase
     - stimulus
   * - whole run
     - ``core_clk`` at 120 MHz, ``adc_clk`` and ``host_clk`` at 50 MHz and ``jtag_tck`` at 25 MHz, each with its own phase. The ADC drives a new pseudo-random sample 5 ns after every edge of ``adc_clk``.
   * - reset
     - ``reset_n`` and ``jtag_trst_n`` are asserted together at 2 ns and released after 20 core cycles. The output checks start 1 ns after the assertion.
   * - configuration
     - ``ID`` is read. For each axis ``GEOMETRY`` is written (N = 64 and W = 1 on axes 0 and 2, N = 32 and W = 2 on axis 1, which restarts that axis and clears its SRAMs again), then ``SEGMENT7``, ``KP``, ``KI``, ``KG`` and ``DECIMATION`` = 4. ``CONTROL`` = 7 enables the axes. Every write must be answered with status 0x00.
   * - test access
     - IDCODE is read through the TAP, so that ``jtag_tdo`` is driven for 32 cycles.
   * - records
     - ``ERROR_COUNT`` of every axis is polled until each axis has demodulated two records, which puts every axis past its first record swap and its first loop update. ``STEP`` and ``GAIN`` are then read. P = 1 and K = 1 are the reset values.
   * - host soft reset
     - ``SOFT_RESET`` bit 1 is written while rate packets flow, at one phase of ``host_clk``, and ``ID`` is read 100 ``host_clk`` cycles after the write.

All segments reset to start bin 0 with zero weights, and the segment that applies to a bin is the highest-numbered one that starts at or below it. ``SEGMENT7`` therefore weights every bin, and the bench gives it non-zero weights on all four lanes. With zero weights an unknown bin sum would never reach the errors or the loop.

Checks
~~~~~~

.. list-table::
   :header-rows: 1

   * - check
     - sample point
     - fails on
   * - ``dac_clk``, ``dac_load``, ``dac_select``, ``dac_data``, ``slot_select``, ``host_tx_valid``, ``host_tx_data``
     - every falling edge of ``core_clk``, from 1 ns after reset is asserted
     - any bit at X or Z
   * - ``jtag_tdo``
     - 1 ns after every falling edge of ``jtag_tck``
     - X or Z in Shift-DR or Shift-IR, any value but Z in the other states
   * - transmit lane
     - end of every packet
     - a broken packet or a bad CRC, except once for a packet that starts before the host soft reset, which the log names
   * - link after the host soft reset
     - after the ``ID`` read
     - fewer than three whole rate packets within 100 us
   * - responses
     - each command
     - a wrong response, a refused write, no response within 20 us, an ``ID`` other than 0x464F4731
   * - IDCODE
     - after the scan
     - a value other than 0x1F06A001
   * - progress
     - end of the run
     - fewer than two records on an axis, ``STEP`` at 0 on an axis (no loop update), no DAC word for an axis, or the 400 us watchdog

The first failure prints the signal and the time with ``$error``, then BENCH FAIL, and ends the run.

Reset of the test access port
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The TAP and the boundary register are reset by ``jtag_trst_n`` alone. The bench asserts ``jtag_trst_n`` together with ``reset_n``, and the board must do the same. With ``jtag_trst_n`` held high and ``jtag_tck`` stopped, the instruction register stays unknown, the boundary register's EXTEST selection is unknown, and every output pad follows it (the run with ``jtag_trst_n`` high failed on ``dac_clk`` at 9.6 ns). The outputs recover only after five ``jtag_tck`` cycles with ``jtag_tms`` high.

Results
~~~~~~~

.. code-block:: text

   axis 0: records 4, dac words 265, step 37394, gain 003fefe0
   axis 1: records 5, dac words 287, step -44767, gain 004011b2
   axis 2: records 5, dac words 307, step -47894, gain 00401560
   packet of 3 symbols started at 96397.100 ns cut by the host soft reset
   host soft reset: 1 packet cut, 4 whole rate packets and the ID read after it
   12387 samples of the control outputs, 107 rate packets, all known
   BENCH PASS

Failing input
~~~~~~~~~~~~~

The check was seen to fail on a copy of the RTL in which the phase register of the loop datapath has no reset value. The copy is made outside the repository, and the line ``phase <= '0;`` is deleted from the reset branch of ``loop_datapath.sv``:

.. code-block:: text

   cp -r rtl /var/cache/fog/sims/rtl_bad
   sed -i "/^      phase <= '0;$/d" /var/cache/fog/sims/rtl_bad/loop_datapath.sv
   make reset-x RESET_X_RTL=/var/cache/fog/sims/rtl_bad

The first bias change after reset issues a DAC word from the unknown phase:

.. code-block:: text

   ERROR: tb/reset_x_tb.sv:87: dac_data is xxxxxxxxxxxxxxxx at 376.330 ns
   BENCH FAIL

A run in which the simulator starts registers at 0 fails on the first SRAM check (``sram 0 does not start unknown at 0.100 ns``).

Simulation checks beside the sign-off bench
-------------------------------------------

Three more simulation checks are part of ``make signoff``, and the first two also run in CI. ``sim-cases`` and ``sim-transmit-bad`` are in the Makefile, ``reset-x-netlist`` is in ``tests/tests.mk``. The two bench targets bind ``tb/capture_checks.sv`` and ``tb/transmit_checks.sv`` into every run, as ``make sim`` does.

.. list-table::
   :header-rows: 1

   * - target
     - input
     - run time
     - passes when
   * - ``sim-cases``
     - the RTL and bench, each run of ``SIM_CASES`` (``tx_host_reset``, ``slot_lowered``, ``bias_restart``, ``restart_after_readout``, ``adc_soft_reset_twice``), or one run with ``SIM_CASES=+test=NAME``
     - about 14 s for the five
     - for every run the simulator exits 0, the log has a BENCH PASS line and no BENCH FAIL line
   * - ``sim-transmit-bad``
     - a copy of the RTL in ``build/sim_transmit_bad`` with ``tests/cases/transmit_fifo_release_1_3.patch`` applied, ``+test=tx_host_reset``
     - about 3 s
     - the log has a line that starts with ``BENCH FAIL transmit``
   * - ``reset-x-netlist``
     - ``NETLIST=path``, by default the final netlist (``build/pnr/final.v``)
     - about 15 s
     - as ``reset-x``

``sim-transmit-bad`` passes when the check fails. The patch gives the transmit FIFO release 1.3's immediate view of the host reset (``SYNC_READ_ALIVE`` at 0). On that copy the transmit check fires at all 12 resets, while the packet check and the model pass, and the case ends with BENCH PASS. The runs and the assertions are described in the verification document (sections "Runs", "Host soft reset" and "Transmit FIFO assertions").

``reset-x-netlist`` runs the four-state bench above on a flat gate netlist. When ``RESET_X_NETLIST`` is defined, ``tb/reset_x_tb.sv`` names the twelve SRAM arrays by the netlist's instance paths, because a generate loop cannot build the escaped names of a flat netlist. The target writes a first file that defines it and gives the kit's bond pad an empty module, since the kit has no Verilog model of it. On a netlist the check shows that the core reset flushes the two flops of the transmit FIFO's synchronizer, which have no reset, and that the link comes back from the host soft reset of the stimulus. It finds unknown values and a link that does not come back, not wrong packet contents.

Failing inputs
~~~~~~~~~~~~~~

Each input below is a copy outside the repository, except the RTL in ``rtl/``. The rows of ``sim-cases`` concern its run ``tx_host_reset``. The failing inputs of its other four runs are given in the verification document (section "Runs").

.. list-table::
   :header-rows: 1

   * - target
     - input
     - result
   * - ``sim-cases``
     - ``tx_drop_rest`` never set
     - BENCH FAIL, the first packet after the reset is cut short
   * - ``sim-cases``
     - the first byte after each host reset lost
     - BENCH FAIL, the first packet after the reset is cut short
   * - ``sim-cases``
     - the model not told of the host resets
     - BENCH FAIL from the model
   * - ``sim-cases``
     - the command FIFO given the synchronized view of the host reset, with one flop more on its alive bit
     - BENCH FAIL transmit, a command FIFO pop after a jump of its synchronized write pointer, once in 12 resets
   * - ``sim-cases``
     - a bench that sends a packet one cycle after the ``SOFT_RESET`` write
     - BENCH FAIL transmit, the host reset falls in a core cycle that opened with a command FIFO pop
   * - ``sim-transmit-bad``
     - the RTL in ``rtl/`` without the patch, which has the synchronized view
     - the case passes with no BENCH FAIL line, and the target fails
   * - ``reset-x-netlist``
     - a netlist in which stage 1 of the synchronizer takes its own Q as its D input
     - ``host_tx_valid is x at 401.332 ns``, BENCH FAIL
   * - ``reset-x-netlist``
     - the netlist of so_rel5 with 0 at the D input of bit 3 of the host domain's reset pulse count, so that a host soft reset never ends
     - ``no response for address 00 at 119576.100 ns``, BENCH FAIL
   * - ``reset-x-netlist``
     - the bench with no packet allowed to be cut by the host soft reset
     - ``packet of 3 symbols at 96457.100 ns``, BENCH FAIL

Memory BIST drain
-----------------

``make bist-drain`` simulates ``tb/bist_drain_tb.sv``, a unit bench of the accumulator and the three BIST controllers wired as in ``fog_core``, and runs in CI and in ``make signoff``. It drives the accumulator's inputs directly (tags, grants, restarts, stream breaks and the BIST start request) and judges only its outputs: the drain lasts from the rise of ``bist_active`` to the ``bist_go`` pulse. Each case starts from a core reset and the clear after it, with every axis at N = 1,024 unless the table says otherwise, and runs the BIST to its end. A case passes when the drain and ``bist_active`` last as the table gives, ``bist_active`` rises 4 cycles after the start request, every band ends done with no fail bit, every axis is ready again, and ``invalid_record`` counts the records given. The SRAM wrapper's assertions on the idle cycles around each BIST_EN edge are live. The ten cases take about 6 s in all.

.. list-table::
   :header-rows: 1

   * - case
     - against the start
     - drain, cycles
   * - ``idle``
     - nothing in progress
     - 4
   * - ``readout_running``
     - N = 512, a readout granted 42 cycles before the drain's first cycle
     - 221
   * - ``readout_first``
     - a readout granted in the drain's first cycle, from a ``record_ready`` seen before the start
     - 519 (N / 2 + 7)
   * - ``restart_before``
     - a restart in the cycle before the drain's first cycle
     - 518
   * - ``restart_first``
     - a restart in the drain's first cycle
     - 519
   * - ``restart_again``
     - restarts in the drain's first cycle and 300 cycles later
     - 819
   * - ``break_before``
     - a stream break committed in the cycle before the drain's first cycle, with the filling record of axis 0 holding samples (one record invalid)
     - 524 (N / 2 + 12)
   * - ``break_during``
     - as ``readout_first`` with the filling record holding samples, and a stream break committed 300 cycles into the drain (one record invalid)
     - 825 (303 + N / 2 + 10)
   * - ``break_last``
     - a stream break committed in the drain's first cycle, applied in its last (one record invalid)
     - 4
   * - ``restart_last``
     - a restart in the drain's last cycle
     - 4

In every case ``bist_active`` stays 1 for the drain and 31,252 cycles more. In ``break_last`` and ``restart_last`` the clear runs through the hold into the run, and only the SRAM hold keeps its port A writes from the SRAMs.

Failing inputs, each a copy of the RTL outside the repository except the patch of the last row:

.. list-table::
   :header-rows: 1

   * - input
     - result
   * - a drain of three quiet cycles instead of four (``quiet_count`` compared with 2)
     - BENCH FAIL in every case, each drain one cycle short, and ``break_before`` 3 cycles, since its break is then applied in the drain's last cycle
   * - the SRAM hold released in the first cycle of the run, as mutant 96 of the sign-off draw (``tests/cases/accumulator_memory_hold_early.patch``, run by ``make bist-drain-bad`` on ``restart_last``)
     - the SRAM wrapper's assertions ``bist_enable_edge_idle`` and ``bist_enable_edge_idle_after`` fire on the four SRAMs of axis 0 at the rise of band 0's BIST_EN, and the simulator exits 1; the bands still pass, since the macro ignores its functional pins while BIST_EN is 1

``make bist-drain-bad`` passes when the assertion fires. With the patch, ``break_last`` fires nothing: the clear after a stream break starts three cycles later and writes only while BIST_EN is 1.

Scan shift simulation
---------------------

``tests/scan_shift.py`` takes a scanned netlist of ``fog_chip`` as the layout writes it, flat, with the scan flops, lockup latches and the test-mode muxes in front of the scan output pads.

Chain trace
~~~~~~~~~~~

Chain i starts at the core side of the ``adc_data[i]`` input pad. From each net the trace follows buffers and inverters, counting the inversions, to the loads that a chain can take: the SCD pin of a scan flop, the D pin of a lockup latch, or the A1 pin of a scan output mux. A scan flop adds one to the chain's length and the trace goes on from its Q. A lockup latch adds no cycle. The scan output mux of ``dac_data[i]`` is found backwards from the pad through at most eight gates, as the mux whose select is ``test_mode`` through buffers or inverter pairs. The trace fails when a net reaches no chain load, reaches more than one, loops, or ends at the mux of another pad. The chains and their flops are written to ``chains.txt`` in the output folder.

Shift mode
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - pin
     - value
   * - ``test_mode``, ``scan_enable``, ``reset_n``
     - 1
   * - ``jtag_trst_n``
     - 0, so that the boundary register passes the core outputs to the pads
   * - ``core_clk``
     - 25 MHz, the only clock
   * - ``adc_clk``, ``host_clk``, ``jtag_tck`` and the other inputs
     - 0
   * - ``adc_data[i]``
     - bit i of the pattern, driven at the falling edge of ``core_clk``

Each chain gets its own xorshift sequence. The run lasts twice the longest chain plus 64 cycles, so every chain is filled and flushed at least once. At each falling edge ``dac_data[i]`` must equal the bit driven L cycles earlier (inverted if the chain inverts), where L is the chain's traced length. A chain passes when none of the compared bits differs, more bits than its length were compared, and its output took both values.

Verilator runs the netlist with cell models written from the functions in the standard-cell Liberty. The script adds models for the cells that have none there: the pads, which pass their data through, the clock gate ``sg13g2_slgcp_1``, the filler and supply cells, and an SRAM whose outputs are 0, since shift mode reads no SRAM. The simulation has no delays. A copy of the placed netlist in which every other flop of chain 0 was put behind three clock buffers still passed, so flops behind a deeper clock tree do not take the new value of their predecessor in this simulator.

The layout names each lockup latch and its output net alike (``scan_lockup_N``), which Verilator refuses. The simulated copy of the netlist renames such instances with the suffix ``_instance``, and the script reports how many it renamed.

Results
~~~~~~~

The placed netlist of the flow, with 7,950 scan flops and 211 lockup latches:

.. code-block:: text

   chain    flops  lockups  compared mismatches  result
   0          993        0      1059          0  PASS
   1          994        2      1058          0  PASS
   2          994       28      1058          0  PASS
   3          994        0      1058          0  PASS
   4          993       52      1059          0  PASS
   5          994       43      1058          0  PASS
   6          994       12      1058          0  PASS
   7          994       74      1058          0  PASS
   scan shift: 8 passed, 0 failed

The final netlist has not been run yet, because the layout has not reached it.

Failing inputs
~~~~~~~~~~~~~~

Two copies of the placed netlist were changed at the 500th flop of chain 3 (``u_core.u_accumulator.g_axis[1].g_pair[1].u_bank_pair.w_sum[15]``). In the first, its SCD pin was tied to ``1'b0``, which cuts the chain. The trace fails and the other seven chains are still simulated:

.. code-block:: text

   3            -        -         -          -  FAIL (chain stops after u_core.u_accumulator.readout_last$_DFF_PN0_ (499 flops), net \u_core.u_accumulator.readout_last reaches no scan input)
   scan shift: 7 passed, 1 failed

In the second, its SCE pin was tied to ``1'b0``. The chain still traces, but the flop captures its functional input, so the simulation fails from the first compared cycle on:

.. code-block:: text

   3          994        0      1058        532  FAIL (first mismatch at cycle 994)
   scan shift: 7 passed, 1 failed

Pinout check
------------

``make check-pinout`` runs ``tests/pinout.py`` on the final DEF and writes the pinout that the hand-off carries (``pinout.rpt`` and ``pinout.csv`` in ``build/pnr``). The script reads the die outline, the pad cells and bond pads, the ports and their nets from the DEF, and the classes and sizes of the cells from the kit's I/O LEF and the bond pad LEF, so it serves any outline. Each pad cell takes the side of the die edge nearest to its centre, and the pads are numbered counter-clockwise from the south-west corner: along the south side from west to east, the east side from south to north, the north side from east to west and the west side from north to south. A pad's signal or supply is the net on the pad pin of its nearest bond pad, and its direction is that of the port. The script fails if a pad of the pad table in the test access document is missing, stands on another side, or stands out of the table's order among the pads of its side, if a pad carries another signal or cell than the table gives, if the layout holds a pad that the table lacks, and if a pad cell's own pad pin is on another net than its bond pad.

Failing input
~~~~~~~~~~~~~

``make check-pinout-bad`` applies the edits of ``tests/cases/pinout_bad.txt`` to the layout as read: two west pads swapped, the ``jtag_tdo`` pad removed and the ``test_mode`` pad moved to the east side. It must fail, and its log must name all three faults. On the layout of so_full4:

.. code-block:: text

   FAIL pad 6 u_pad_jtag_tdo is missing
   FAIL pad 8 u_pad_test_mode is on the east side, not the south
   FAIL west side, position 17: u_pad_adc_data_1 where the table has u_pad_adc_data_2
   FAIL west side, position 18: u_pad_adc_data_2 where the table has u_pad_adc_data_1
   pinout: FAIL, 10 faults

Tiled run of the kit's extra DRC rules
--------------------------------------

The sign-off command runs the kit's extra rule set flat on one thread when ``extra_rules`` is on (``make drc-full``). Two of its parts, the front-end, pad and seal ring rules and the latch-up rule LU.c, take 4 h 15 min and 3 h 34 min on this die (run drc_full_4 on release 1.4's GDS, the whole check 4 h 21 min), because rules that merge touching shapes (the abutted well ties of LU.c, the enclosures of the front-end part) build polygons as long as the rows. Runs on releases 1.1 to 1.3 were stopped before those parts ended, and were read as parts that could not end; drc_full_4 shows that they end and pass, and drc_full_5 passed on release 1.5's GDS in 3 h 25 min with four jobs. The tiled run below checks the same extra rules in under two hours.

``make drc-tiles`` runs ``tests/drc_tiles.py``, which cuts the final GDS into 7 by 7 tiles, each with a halo of 100 um, and runs the kit's whole extra rule deck (``sg13g2_maximal.drc``, 272 rules, recommended rules on) flat on each, eight at a time. A marker counts in the tile that holds the centre of its box, and markers in a halo are dropped, since shapes cut at a window's edge break width, area and enclosure rules there. The halo exceeds the deck's largest reach, 75 um (the pad opening size of Pad.a). The recommended pad rules Pad.kR (TopVia2 under a pad opening) and Pad.d1R (pad opening to Activ, 11.2 um) are reported without failing where every edge of a marker lies inside the kit's I/O cells and bond pads: the bond pad draws TopVia2 under its opening, and its I/O cell's Activ starts 8.1 um from the opening. The run fails on any other marker, on a tile whose run does not end or whose log lacks the deck's closing line, on a report that cannot be read, and on a marker whose geometry the script does not read. ``DRC_TILES_ARGS=--reports-only`` reads the reports of the last run again.

A marker whose rule reaches across more than the halo, or whose shape crosses a tile's edge and is judged only from the part inside one window, could be missed, and a rule over the whole die, such as a density, has no meaning on a tile. The deck has no density rule (those run in the main deck), and no rule of the extra set reaches beyond 75 um.

Failing input
~~~~~~~~~~~~~

``make drc-tiles-bad`` writes ``tests/cases/drc/fill_end_cap.py``'s 5 by 5 array of release 1.1's fill device, whose GatPoly overhangs its Activ by 0.1 um, and runs the script on it as one tile. It must fail with GFil.j markers (50), and it must fail again with GFil.j noted, since the array holds no kit cell.
