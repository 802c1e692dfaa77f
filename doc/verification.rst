Verification
============

The top-level testbench ``fog_tb`` drives ``fog_chip`` only through its pads and judges every result against a reference model written from the specification. It runs in Verilator, and the same runs are repeated by the sign-off command on the synthesized and final netlists and for coverage and mutants. No run overrides a parameter, reaches inside the design, writes a file or uses DPI, so the chip is verified as built, with one loop multiplier.

Testbench
---------

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``tb/fog_tb.sv``
     - clocks, resets, the host and TAP command servers, the runs and their checks
   * - ``tb/fog_model_pkg.sv``
     - reference model and scoreboard
   * - ``tb/adc_driver.sv``
     - ADC at 100 MSPS, with a detector signal that follows the last DAC word of the axis that ``slot_select`` names, noise and an overrange spike every 997 samples
   * - ``tb/dac_monitor.sv``
     - DAC words as the DAC takes them, and the check that the outputs change only at a rising edge of ``dac_clk`` and only with ``dac_load``
   * - ``tb/host_agent.sv``
     - both host lanes, packet framing and CRC, rate packets to the scoreboard
   * - ``tb/jtag_driver.sv``
     - TAP cycles, IR and DR scans, and the check that ``jtag_tdo`` is driven in every shift
   * - ``tb/capture_checks.sv``
     - assertions on the capture unit's FIFO pops against the adc domain reset, bound into ``adc_capture``
   * - ``tb/transmit_checks.sv``
     - assertions on the transmit FIFO's write handshake and the command FIFO's pops against the host domain reset, bound into ``host_link``

``tb/capture_checks.sv`` and ``tb/transmit_checks.sv`` are not among the bench files of ``design.json``. ``make sim`` and ``make sim-cases`` bind both into every run (``BENCH_CHECKS`` in the Makefile), and the sign-off runs leave them out, because their bench must not reach inside the design. The assertions print BENCH FAIL, which fails the run in make whatever the last line says.

``core_clk`` runs at the period that the run is given (``+period_ns``, 8.333 ns), ``adc_clk`` and ``host_clk`` at 50 MHz and ``jtag_tck`` at 25 MHz, each with its own phase. While ``test_mode`` is 1 the host agent runs on ``core_clk``, as the host link does. Host commands keep the 48-cycle gap that the interface asks for. Every run starts with a power-on reset and waits for the SRAM clear before it enables an axis.

Runs
----

A run passes when its last line is BENCH PASS. Each run prints its figures as ``FIGURE name value`` lines. Review findings are those of the design review document.

.. list-table::
   :header-rows: 1
   :widths: 12 34 34 10

   * - run
     - drives
     - checks
     - finding
   * - ``workload``
     - three axes at 100 MSPS for 300 us with record swaps on all of them (N, W, P, K of 1,024, 1, 1, 1 and 200, 3, 2, 2 and 64, 2, 3, 4), then one axis alone with its ramp steps moved across the error arrivals
     - no sample lost, every DAC word, rate packet and state register against the model, latency from ``ERROR_TIME`` to the DAC pads at most 24 cycles
     - R2, R4
   * - ``registers``
     - reset values, every writable field with the unused bits set, every segment table again with its weight and start bits inverted and then the other loop registers of its axis written, refused values and addresses, a ``GEOMETRY`` write of the same value, ``GEOMETRY`` writes to axes 1 and 0 that their own ``RAMP_OFFSET`` refuses and allows where that of axis 2 would do the opposite, a ``GEOMETRY`` write to axis 0 that its own ``RAMP_OFFSET`` refuses, five malformed packets
     - read-back, segments unchanged by the writes to the other registers of their axis, write status, ``RX_ERRORS``, ``CYCLE_COUNT`` against the cycle of execution, no answer to a dropped packet
     - R8
   * - ``resets``
     - host soft reset, adc soft reset with the ADC clock stopped across the write and with samples running through it, ``jtag_trst_n`` in the middle of a BYPASS shift, ``reset_n`` in mid-traffic, after which both axes keep the ``GEOMETRY`` of reset and so are not restarted, ``reset_n`` again while both records of axis 1 hold sums because a 1,024-bin record of axis 0 holds the demodulator, and twelve host soft resets at 12 phases against ``core_clk`` while rate packets back up
     - rate packets of axes 0, 1 and 2 in turn while every axis steps faster than the link sends, the first host packet taken after a host reset (at least 19 cycles after the write), stream restart and invalid records after each adc reset, IDCODE from a scan that starts in the first TCK cycle after the TAP reset ends, DAC outputs 0 after ``reset_n``, a read whose first symbol comes at the first edge that the interface allows, records emptied by the clear after ``reset_n`` alone, at most one packet cut by each host reset and the first packet after it whole (section "Host soft reset")
     - R5, R7, E3
   * - ``mbist``
     - two BIST runs from the TAP in mid-workload, the first early in the slot of axis 1 (K = 4), the second in the slot of axis 0 with ``jtag_trst_n`` during the run and two adc soft resets (``adc_clk`` running through the write in band 0, stopped across it in band 2), axis 0 with a decimation of 3
     - BIST pass in both status views over SRAMs that held sums, rate packets whose sums start on ramp steps of either sign, ``INVALID_RECORDS`` unchanged during the run, records cleared and counted as invalid, every DAC word, rate packet, ``SAMPLE_COUNT`` and the loop state against the model afterwards
     - R6
   * - ``jtag``
     - IDCODE, BYPASS, an unlisted code, SAMPLE/PRELOAD, EXTEST, ``test_mode`` at 1 with an ``ID`` read, ``test_mode`` at 1 while an axis updates its records and while a BIST run goes from port A into port B of band 0, an adc soft reset inside a BIST run while axis 0 fills a record, ``reset_n`` pulses between two ``core_clk`` edges in test mode at 32 positions across the ramp steps, MBIST_START left through Select-DR-Scan, BIST with the chip idle
     - captured pads, driven pads held by the update stage during a shift and changed at Update-DR, ``dac_clk`` following ``core_clk`` and the host link answering on ``core_clk`` in test mode, every SRAM enable held at 0 in test mode (assertion ``scan_test_idle``), ``INVALID_RECORDS`` unchanged during a BIST run, the first rate packet after each short ``reset_n`` pulse where a held reset leaves it, no BIST run without Run-Test/Idle, BIST pass
     - R6
   * - ``forwarding``
     - bins of one axis updated in consecutive cycles and up to three cycles apart (W of 1 to 3, odd and even offsets), exact lane tables, then the ADC at 66.7 MSPS, whose two idle cycles between some sample pairs make a bin's updates exactly three cycles apart
     - every record's errors, the loop state and the rate packets against the model, at least 20 records per axis, 40 after the slow ADC
     - R1
   * - ``overrun``
     - one 1,024-bin axis (axis 2) holding the demodulator while a 64-bin axis (axis 1) completes records, then records of three periods, for 340 us in all, with idle axis 0 at ``DECIMATION`` 1,024
     - ``OVERRUNS`` and the period count that travels with an extended record, a rate packet from every axis whose ramp steps reach ``DECIMATION``
     -
   * - ``min_period``
     - S = 64 on three axes with different N and W
     - every DAC word against the model, the longest delay from a requesting sample to its word
     - R8
   * - ``loop_order``
     - ramp steps walked across the error arrival of one axis, record ends walked across the word requests
     - error and word updates of one axis issued close together see each other's state, loop latency at most 24 cycles
     - R3
   * - ``geometry``
     - ``GEOMETRY`` written during a readout and while samples fill a record, then the three restarts of ``restart_after_readout`` (below), 6, 15 and 22 cycles before the errors of a record whose readout has ended
     - the readout is dropped without a loop update, ``INVALID_RECORDS``, restart of the phase counter and of the period count; for the three restarts, the checks of ``restart_after_readout``
     - S3
   * - ``coincident``
     - word requests of all three axes on one sample, with error requests placed just ahead of them
     - every word at the pads at most 27 cycles after its sample, zero weight on every bin a displaced edge can reach, rate packets against the model
     - S1
   * - ``adc_soft_reset``
     - the three axes of ``workload`` at 100 MSPS, and four adc soft resets whose commit is timed against one sample: the last sample of a record after the commit, a word that the commit cycle would pop, a record that ends with the second sample of the last word popped before the commit, and the last sample of a record before the commit. Then twelve times ``reset_n`` with ``adc_clk`` stopped, an adc soft reset written while ``STATUS`` bit 7 is 0, and ``adc_clk`` started at one of 12 phases across a core period
     - no sample delivered from the commit cycle on reaches a record that the loop uses, a record that ends with a sample of the last word popped cut, a record that completed before the commit is used, every DAC word, rate packet and state register against the model. After the stopped-clock writes, ``SAMPLE_COUNT`` at 0 while the pulse runs, no sample fed before the pulse ends taken by the model, records, errors, ``INVALID_RECORDS`` and ``SAMPLE_COUNT`` against the model, and no FIFO pop in a core cycle in which ``adc_rst_n`` falls (``capture_checks``)
     - D2
   * - ``slot_lowered``
     - axes 0 and 1 with N = 64 and W = 1, ``SLOT_PERIODS`` of 8 and 2, and ``SLOT_PERIODS`` of axis 0 written from 8 to 2 in the fifth period of a slot, from 2 to 8 in the second period of the next, and from 8 to 4, the number of periods that have ended, in the fifth period of the one after
     - ``slot_select`` turns to axis 1 within one period of each axis after each lowering takes effect, the raised slot holds axis 0 for seven periods and ends within one period of each axis after the eighth, every DAC word and state register against the model, at least 10 records per axis
     -
   * - ``bias_restart``
     - the rate loop of axis 0 closed with S = 128, then 25 ``GEOMETRY`` writes that alternate between N = 64, W = 2 and N = 128, W = 1, 128 to 417 ``host_clk`` cycles apart, so that the restarts fall in both halves of the period and on the first samples after the bias changes at ph 0 and S / 2, some while the bias request of the old phase is pending. Axis 0 is disabled during the restarts, so that no readout is dropped
     - the bias state of every DAC word against the phase counter (section "Reference model"), every DAC word and the loop state against the model, at least 10 records after the loop closes again
     -
   * - ``restart_after_readout``
     - axis 0 with N = 1,024 and W = 1, and three ``GEOMETRY`` restarts that take effect 6, 15 and 22 cycles before the errors of a record whose readout has ended, aimed from ``ERROR_TIME`` and a ``CYCLE_COUNT`` read
     - no errors from that record, ``INVALID_RECORDS`` up by 2 at each restart (the dropped record and the filling record), state registers and ``SAMPLE_COUNT`` against the model
     -
   * - ``adc_soft_reset_twice``
     - ``adc_clk`` at 250 kHz, two ``SOFT_RESET`` bit 0 writes 48 ``host_clk`` cycles apart, the first committing about 150 core cycles before a rising edge of ``adc_clk`` and the second before the next rising edge
     - ``SAMPLE_COUNT`` unchanged from the first commit until the pulse of the second request has ended at the earliest (19 ``adc_clk`` cycles after the first pulse), ``STATUS`` bit 7 at 1 and samples delivered again 200 us later. The run is judged at the ports alone, because the model is set for 100 MSPS
     -

The first twelve runs are the sign-off bench of ``design.json``, which takes at most twelve, and ``make sim`` runs them. The last four run in ``make sim-cases`` (``SIM_CASES`` in the Makefile) together with ``tx_host_reset``, which is the host reset sweep at the end of ``resets`` run alone.

Each of the four fails on an RTL that lacks the behaviour it checks, ``slot_lowered`` also on one that takes a raise only from the next slot, and ``adc_soft_reset_twice`` also on one that drops the second request. The first failure of each run is below. On the equality RTL, a copy of ``slot_lowered`` without its first write fails the same way at the write from 8 to 4 (``... went from 8 to 4, written 2633 ns into its slot ...``).

.. list-table::
   :header-rows: 1
   :widths: 20 35 45

   * - run
     - RTL
     - first failure
   * - ``slot_lowered``
     - last period of a slot taken as ``slot_count + 1 == SLOT_PERIODS`` (8 bits), so a lowered ``SLOT_PERIODS`` is met only after the count wraps
     - ``slot_select is 0 2030 ns after SLOT_PERIODS of axis 0 went from 8 to 2, written 2633 ns into its slot; the slot must end with the period in progress``
   * - ``slot_lowered``
     - a raise of ``SLOT_PERIODS`` taken only from the next slot (the running slot compared with the smaller of the values at its start and now)
     - ``slot_select is 1 2414 ns into a slot of axis 0 whose SLOT_PERIODS went from 2 to 8, written 794 ns into it; the slot must last eight periods``
   * - ``bias_restart``
     - bias state kept through a restart, so the first word request after it toggles b
     - ``DAC word at 32783.3 ns: DAC word of axis 0 is 0xc000; the model expects 0x4000 from a word request``, the first bias change after the set-up's own restart
   * - ``restart_after_readout``
     - a restart between the end of a readout and its errors drops the record without counting it in ``INVALID_RECORDS``
     - ``restart 6 cycles before the errors of a record read out: INVALID_RECORDS rose by 1, the dropped record and the filling record make 2``
   * - ``adc_soft_reset_twice``
     - a second commit toggles the adc soft reset request back while the first is still open, so the pop stop ends before the first pulse
     - ``SAMPLE_COUNT reads 214 in a read that ended 2.8 us after the first adc soft reset write, 212 at its commit; the pulse of its request ends 73.3 us after it``
   * - ``adc_soft_reset_twice``
     - a request made during a pulse dropped instead of held (``request_again`` never set), so the stream resumes after the first pulse
     - ``SAMPLE_COUNT reads 214 in a read that ended 83.7 us after the first adc soft reset write, 212 at its commit; the pulse of the second request ends at the earliest 149.3 us after that write``

Reference model
---------------

The model keeps the chip's state as the specification defines it: configuration, phase counters and slot schedule, the bin sums of both records of each axis, the demodulator errors, the loop state and the ramp steps that each rate packet must sum. It is driven by the samples that the ADC driver feeds and by the configuration writes, and it is judged by what the pads show: DAC words, ``slot_select`` changes, rate packets and register reads.

Where the specification leaves a latency free (a command's execution time, the moment a soft reset acts, the demodulator's order under contention), the model keeps every reading that the pads have not yet contradicted. An event that takes effect at some time inside a window forks the model at each sample inside it, and a DAC word that more than one pending update could have produced forks it once per match. A reading dies when the pads contradict it, and the run fails when none is left. Silence at the pads counts as well: once the ADC has stood for 20 us (``QUIET_SETTLE_NS``), a reading that still waits for a DAC word or an error update is dropped, provided another reading waits for none. Identical readings are merged. The window widths are constants at the head of the model (``COMMAND_LATENCY_MAX`` of 500 ns, for example), and the peak number of readings is printed as ``model_states_peak``. State registers are compared only while the ADC is stopped and every pending update has reached the DAC.

Expected DAC words follow the update equations of the specification bit for bit. Errors follow the demodulator formula with the lane sums taken from the model's own bin sums, so a lost or double-counted sample shows as a wrong word or a wrong rate packet one record later.

The scoreboard also holds the bias state of every DAC word that answers a bias change to the phase counter, independently of the bias state that each reading of the model carries. The word after the change at ph 0 must have b = 1 (t = p + D), and the word after the change at S / 2 must have b = 0. A reading whose matching word breaks this rule is dropped, and when no reading is left the run reports the rule rather than a value mismatch. The rule therefore also catches a model that goes wrong in the same way as the RTL. With a restart that toggles b in both, every run that restarts an axis while b = 1 fails, ``workload`` for example with::

   BENCH FAIL workload: DAC word at 88071.0 ns: DAC word 0xc000 of axis 0 for the bias change at ph 0, fed at 87933.6 ns, has b = 0 (t = p - D), where the phase counter gives b = 1

Displacement of a DAC word
~~~~~~~~~~~~~~~~~~~~~~~~~~

Run ``coincident`` gives axis 0 N = 64 and W = 2, axis 1 N = 128 and W = 1, and axis 2 N = 32 and W = 8, all with ``RAMP_OFFSET`` 32. The axes are restarted while the ADC stands, so their phase counters stay equal, and all three request a word at ph 0 and 32 of every 128 samples. Errors are registered about N / 2 + 35 cycles after the last sample of a record, so ``OFFSET`` is swept in 13 steps of 2 samples around 129 - (N / 2 + 35) * 5 / 6. That puts error requests from 13 cycles before to 16 cycles after the coincident word requests.

The displacement is measured from the cycle in which the requesting sample is delivered to the first cycle in which its word is on the DAC pads. The pads are read by the DAC monitor one core cycle after the launch edge. The delivery cycle is not visible at the pins, so the model derives it from the capture timing of the clocking document: the word is written at the ``adc_clk`` rising edge after its second sample is taken, its pointer passes two core edges, it is popped at the next edge unless the second sample of the previous word is still being delivered, and its two samples follow in consecutive cycles. Over one whole run this derivation matched the sequencer's word requests on every one of the 1,096 requests.

The model derives the bins that a displaced edge can reach from the loop document's rule, tag phases x to x + 22 after each change at x = 0, S / 2, R and R + S / 2 (one multiplier). Note that x is taken as the change's ph, which is its tag phase when ``OFFSET`` equals the analog and optical delay. The run writes segment tables that give zero weight on exactly those bins, and the model checks every lane of the table in force at the end of the run.

ADC soft reset in mid-traffic
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The model takes an adc soft reset as the specification's section "Capture" states. No word is popped in the commit cycle of the ``SOFT_RESET`` write or later, so the last word popped is delivered whole, and every sample delivered from the commit cycle on is counted in the phase counters and discarded. The stream break takes effect at the first of those samples. The filling record of each axis is then invalid, records completed by a sample delivered before the commit cycle are valid, and no sample reaches the accumulator until the pulse of the request has ended and the adc domain is out of reset. The second stream break, when the FIFO is ready again, is applied as a break of its own, as the sequencer does.

The commit is not visible at the pins, so run ``adc_soft_reset`` measures it. It reads ``CYCLE_COUNT`` with a packet that ends at the same ``host_clk`` phase as the write will, 5 host cycles (12 core cycles) apart or a multiple of that. The command pipeline commits the write three cycles after its execute cycle (host link and configuration document, section "Command execution", with the check and commit stages and the pulse register), and the model takes the commit 2 to 4 cycles after the cycle in which the read executes (``COMMIT_CYCLES_MIN`` and ``COMMIT_CYCLES_MAX``), with one cycle each way for the crossing of the host link. The window is on the delivery cycle of the model (see the next section), and the model forks on each sample delivered inside it. A reading commits before the sample's cycle, so that its word is never popped, in that cycle, so that the sample and the rest of its word are counted and discarded, or later. A commit before the sample needs an empty cycle ahead of its word, because a word's second sample always follows its first. The first sample after the flush is one fed 17 to 22 ``adc_clk`` cycles after the commit (``ADC_RESUME_CYCLES_MIN`` and ``ADC_RESUME_CYCLES_MAX``), taken from the soft reset timing of the clocking document with one cycle of margin each way: the request crosses in two or three cycles and the 16-cycle pulse starts at the next edge.

Before each reset the ADC stands, and the run asks the model for the delivery cycle of every sample that it will feed after resuming. It then picks the host cycle of the write and the resume time of the ADC so that the aimed sample lands in the wanted cycle. Cycles are numbered by the period of ``core_clk`` as simulated, 8.334 ns, because each half period is rounded to 1 ps. The four aimed samples are these, with their place against the commit that a probe on the capture unit, outside the bench, measured in the RTL (3 cycles after the read's execution cycle in every reset):

.. list-table::
   :header-rows: 1

   * - aimed sample
     - cycles after the read
     - in the RTL
     - in every reading of the model
   * - last sample of a record
     - 9
     - 6 cycles after the commit, never popped
     - the record is cut
   * - first sample of a word
     - 4
     - its word would be popped in the commit cycle and is not
     - the word is not popped, or is counted and discarded
   * - last sample of a record that is the second sample of its word
     - 4
     - second sample of the last word popped, delivered in the cycle after the commit and discarded
     - the record is cut
   * - last sample of a record
     - -2
     - 5 cycles before the commit
     - the record completes and is used by the loop

A record whose last sample is delivered at the end of the window or later is cut in every reading, and one whose last sample comes before the window completes in every reading, and the run checks the model's ``INVALID_RECORDS`` and ``ERROR_COUNT`` for both. The third reset was run against a copy of the RTL, outside the repository, whose stream break follows the commit by two cycles, so that the last word popped is accumulated. The record then completes, and the run fails at the loop's next DAC word, 683 ns after the commit::

   BENCH FAIL adc_soft_reset: DAC word at 431748.5 ns: DAC word of axis 2 is 0x3fdb; the model expects 0xffffffff from a word request (0 pending, fed 0.0 ns, not due) or 0xffffffff from an error update (0 pending, registered about 0.0 ns, not due)

.. list-table::
   :header-rows: 1

   * - model
     - RTL
     - stream break 2 cycles after the commit
   * - last word counted and discarded, window 2 to 4 cycles
     - BENCH PASS
     - BENCH FAIL at the DAC word of axis 2
   * - last word counted and discarded, window 0 to 7 cycles
     -
     - BENCH PASS
   * - earlier model (a sample in the window taken into the record, or dropped and not counted), window 2 to 4 cycles
     - BENCH PASS
     - BENCH PASS

The wide window lets a reading commit after the aimed sample, so it takes the record as the copy does. The earlier model passes the copy for the same reason, because it took a sample at the end of the window in one reading and dropped it in another. It also passes the RTL, because the pads show the two samples only through the phase counters. A reading may take the stream back at any sample fed inside the resume window, the second of a word included, and so makes up a count that differs by a few samples. The case therefore checks that no reading completes the cut record, and ``SAMPLE_COUNT`` checks the count only as closely as that window allows.

Before the cycle numbering was fixed, the bench numbered cycles by the nominal period of 8.333 ns and gained one cycle in about 8,300. The window and the aimed samples had then moved by 2, 4 and 6 cycles at the three resets of the earlier run, so the third commit fell outside the model's window. That run passed only because the resume window made up for the three samples that every reading had missed.

The earlier form of the run, with three aimed samples and a window of 0 to 7 cycles, gave the following results. In release 1.1 the capture unit kept popping until the adc domain reset arrived, 5 to 7 cycles after the commit, so the record aimed 9 cycles after the read completed with that sample, swapped and was used by the loop about 40 cycles before the stream break. The run then failed at the first DAC word of that update::

   last sample after the commit: commit aimed at cycle 17658, last sample of a record delivered at cycle 17665 (axis 1)
   BENCH FAIL adc_soft_reset: DAC word at 148609.2 ns: DAC word of axis 1 is 0xc1ff; the model expects 0xffffffff from a word request (0 pending, fed 0.0 ns, not due) or 0xffffffff from an error update (0 pending, registered about 0.0 ns, not due)

On the fixed capture unit the run first failed with no loop update at all. Every reading cut the aimed record, but the stream was allowed back from 200 ns after the commit, and no record completed in the 3 us of traffic before the ADC stopped, so nothing at the pads could tell the readings apart. The readings that took the stream back early had counted up to 23 samples more than the chip and waited for a word request that never came::

   BENCH FAIL adc_soft_reset: chip not quiet 80 us after the ADC stopped: 1/1/0 word requests and 0/0/0 error updates not seen at the DAC

The window from the clocking document alone still left such a reading, so the rule on silence at the pads was needed as well.

.. list-table::
   :header-rows: 1

   * - RTL
     - before the fix of the model
     - after it
   * - release 1.1
     - BENCH FAIL at the first reset, DAC word of axis 1 is 0xc1ff where no reading expects one
     - the same failure
   * - fixed capture unit
     - BENCH FAIL at the first reset, chip not quiet 80 us after the ADC stopped
     - BENCH PASS, all three resets, ``model_states_peak`` 97

The sequencer discards the rest of the current period and one further period after each stream break. When a period of an axis starts on one of the two samples of the last word, the second break therefore discards one more period of that axis, as the specification's section "Capture" now states (it said before that the second break changes nothing). The model applies both breaks, so it follows the RTL there. The difference shows at the pads only when that axis is still in its slot after the flush, and no aimed case is placed on it.

The bench drives only the pins and has no view of the accumulator, so the check is black-box. A sample that reaches a used record changes that record's errors, so it shows as a DAC word or rate packet that no reading of the model expects, or as a wrong ``ERROR_COUNT``, ``INVALID_RECORDS`` or ``SAMPLE_COUNT`` once the chip is quiet.

The simulation has no delays, so it cannot show the fault at the moment the adc domain reset asserts. In silicon the asynchronous clear of the FIFO storage and the fall of ``write_alive_r`` can land within the setup window of a core edge, and ``second_pending``, ``sample_valid``, ``sample_data`` and the read pointer can then capture a mix of old, zeroed and new bits. In this simulation an ``adc_clk`` edge never coincides with a ``core_clk`` edge, so the clear always falls cleanly between two core edges, and the sample popped last is whole. The run covers the sequence: which samples the core still delivers after the commit, whether a record completes with them, and whether the loop uses that record. A zeroed or mixed sample in the last position of a record would reach the loop by the same path. The timing of the crossing itself is left to the clock-domain crossing check of the sign-off.

ADC soft reset before adc_clk runs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After ``reset_n`` the adc domain keeps its reset until ``adc_clk`` has run for two edges, so ``STATUS`` bit 7 reads 0 and ``adc_in_reset`` is already 1 when a ``SOFT_RESET`` write commits. When the clock starts, the domain is released at the second rising edge and runs for about three edges before the request reaches the pulse register. The capture registers write a word in that time. The specification requires that this word is flushed with the pulse and that no sample reaches the accumulator until the pulse has ended.

Run ``adc_soft_reset`` ends with twelve such resets. Each one applies ``reset_n`` with ``adc_clk`` stopped, enables axis 0 with N = 64, a two-segment lane table and nonzero ``KI`` and ``KG``, checks that ``STATUS`` bits 7 to 3 read 01000, and writes ``SOFT_RESET`` bit 0. It then sends a ``SAMPLE_COUNT`` read and starts ``adc_clk`` k twelfths of a core period after a core edge (k = 0 to 11), 70 to 86 ns after the read's first symbol. The read ends 150 to 165 ns after the clock starts and is answered within 330 ns. That is after the last edge at which the pulse can assert (the sixth rising edge, 117.5 ns) and before the first word after the pulse is written (the 23rd rising edge, 457.5 ns), so the read must return 0. The run fails when the read falls outside that window. The model drops every sample fed up to the 21st rising edge after the start and takes the stream back with the one fed at the 22nd or 23rd. This follows from the release at the second edge, a request seen two or three edges later, a 16-cycle pulse and a first word written at the second edge after it. The stream runs for 8 us, after which ``STATUS``, ``SAMPLE_COUNT`` and the errors, ``ERROR_COUNT``, ``INTEGRATOR`` and ``INVALID_RECORDS`` of axis 0 are compared with the model, and at least five records must have been demodulated.

The assertion ``pop_at_reset_fall`` of ``tb/capture_checks.sv`` watches every run. A write-side reset drops ``read_valid`` at once, so at zero delay a pop that was set up for the next core edge simply does not happen, and no sample is torn. The assertion therefore judges the pop at the moment ``adc_rst_n`` falls, from the values just before it: the cycle must neither have opened with a pop nor be about to close with one. A ``reset_n`` assertion is excluded, because the core is reset with the FIFO's read side at the same moment. ``pop_in_reset`` checks that no pop is made while ``adc_rst_n`` is low.

The case was run on the RTL of the fix (commit 401e08e) and on the capture unit, clock and reset unit and core of commit 8d13d2e, whose wait ends on ``adc_in_reset`` alone. The older files were copied outside the repository, and each phase was also run on its own to see every result.

.. list-table::
   :header-rows: 1

   * - start phase k
     - commit 8d13d2e
     - commit 401e08e
   * - 0 to 3, 9 to 11
     - ``pop_at_reset_fall`` fires: the pulse asserts in a core cycle that was to close with a pop. ``SAMPLE_COUNT`` reads 0 and the model passes, because the pop does not happen at zero delay
     - pass
   * - 4 to 8
     - ``pop_at_reset_fall`` fires: the pulse asserts in a core cycle that opened with a pop. The two samples of that word are delivered, and the model fails at the first DAC word, about 110 ns after the pulse asserts
     - pass

On commit 8d13d2e the whole run fails at phase 4 with::

   BENCH FAIL capture: adc_rst_n fell at 731455.985 ns in a core cycle that opened with a word pop
   BENCH FAIL adc_soft_reset: DAC word at 731564.2 ns: DAC word of axis 0 is 0x4000; the model expects 0xffffffff from a word request (0 pending, fed 0.0 ns, not due) or 0xffffffff from an error update (0 pending, registered about 0.0 ns, not due)

Without ``capture_checks``, as the sign-off command runs the bench, the older RTL fails in the 5 phases that deliver the word and passes in the other 7. With the model switched off (``+no_model``) the ``SAMPLE_COUNT`` read returns 2 in phases 4 to 8, but its answer then comes 1.1 us after the clock start, so the run reports the read as outside the window. With the pop stop removed from the capture unit altogether, the assertion fires at every adc soft reset of the run, the three timed in mid-traffic included, until the model fails at phase 4. The model passes the three in mid-traffic. Only the assertion checks the pop stop in mid-traffic, because the samples of a pop made after the commit are discarded in any case.

The assertion covers the order of events at zero delay. It cannot show how close to a core edge the reset may fall in silicon, which is left to the clock-domain crossing check of the sign-off.

Host soft reset
~~~~~~~~~~~~~~~

The transmit FIFO's core side sees a host soft reset through a two-flop synchronizer of the host domain's alive bit, so ``tx_ready`` and the FIFO's write handshake change only at core edges (clocking document, section "Asynchronous FIFO"). A reset that reached that side between two core edges could make the output unit's byte count, its packet register and ``tx_drop_rest`` disagree on the handshake. That needs the FIFO full when the reset asserts, which is its normal state while rate packets are formed faster than the link sends them. The sweep at the end of ``resets`` therefore enables the three axes with N and W of 64 and 1, 32 and 3, and 32 and 2, each with ``DECIMATION`` 1, and checks for 10 us that the packets go to axes 0, 1 and 2 in turn. It then writes ``SOFT_RESET`` bit 1 twelve times. Before write k (k = 0 to 11) the bench holds ``host_clk`` low, waits for a ``core_clk`` rising edge and restarts the clock k twelfths of a core period later, so each reset asserts at another phase against ``core_clk``. Write k starts about 50 + 3k ``host_clk`` cycles after the previous command, so the resets cut the packet on the lane at different symbols.

While packets back up, a packet holds the lane for 40 of every 41 ``host_clk`` cycles, so a reset nearly always cuts the packet on the lane, which the host discards (interface document, section "Packets, chip to host"). The host agent keeps every packet of the sweep with its start, end and length, and the run judges them after each reset:

.. list-table::
   :header-rows: 1

   * - check
     - fails on
   * - the packet that the reset cuts
     - a short packet that ends fewer than 6 or more than 10 ``host_clk`` cycles after the last symbol of the write, which is not where the reset asserts, or a second short packet
   * - the first packet that starts after that
     - a short packet
   * - every whole packet
     - a packet that the model does not expect, as in every run
   * - the write and the next command
     - a response to the write, which the reset must lose, a wrong ``ID`` read after it, or fewer than two rate packets in turn after it
   * - the twelve resets
     - packets cut at fewer than 8 of the 12 phases (``FIGURE host_reset_phases``), or a short packet after the last reset

In ``tx_host_reset`` the resets cut packets at 11 of the 12 phases, and one reset finds the lane idle. Release 1.3's transmit FIFO gives the same (``make sim-transmit-bad``).

The model is told of each reset when the write ends. The packets lost in the reset leave open which ramp steps the next packet of each axis sums, so the model finds that from the packets that follow. Runs of equal steps can fit more than one place, so the stream runs on for 20 us after the last reset until the packets settle it. With the ADC stopped, every axis must then have sent the packets that its ramp steps call for, and ``RX_ERRORS`` is read.

The packet check was seen to fail on three copies outside the repository. With ``tx_drop_rest`` never set, and with the first byte after each reset lost, the run ends with ``the first packet after the reset is cut short``. With the model not told of the resets, the model fails the run.

Zero-delay simulation cannot show the torn handshake at the ports. With release 1.3's transmit FIFO, whose core side takes the host reset without the synchronizer, the packet check and the model pass at every reset, because at zero delay the flops that load on the handshake all take the same values at each core edge. The assertion of the next section is the test that tells the two apart.

The synchronizer has no reset and is flushed by the release of the core reset, which only a four-state simulation shows. The four-state reset check runs on the RTL (``make reset-x``) and on a gate netlist (``make reset-x-netlist``, by default the final layout's), as the verification scripts document describes (section "Four-state post-reset simulation"). Its bench also writes one host soft reset while rate packets flow, at one phase of ``host_clk``. Every output must stay known, the reset may cut only the one packet that started before it, and the link must then answer an ID read and send three whole rate packets. On the RTL, and on the netlist of so_rel5 in run rx_host1, the reset cuts one packet after 3 symbols, and the ID read and four whole rate packets follow.

Transmit FIFO assertions
~~~~~~~~~~~~~~~~~~~~~~~~

``tb/transmit_checks.sv`` is bound into ``host_link`` and reads its internal signals, so it runs in ``make sim``, ``make sim-cases`` and ``make sim-transmit-bad``, and never in the sign-off bench. Each check prints a line that starts with ``BENCH FAIL transmit``.

.. list-table::
   :header-rows: 1

   * - check
     - fails on
   * - transmit FIFO write side
     - ``tx_ready`` or the write handshake (``tx_push_valid`` and ``tx_push_ready``) changing in a time step that holds neither a ``core_clk`` rising edge nor a change of the core reset. A change is held until its time step ends, because the edge that allows it may come later in the same step. Changes from or to X are not judged.
   * - command FIFO pop at a host reset
     - ``host_rst_n`` falling in a core cycle that opened with a command FIFO pop or was to close with one. The pop is judged from the values just before the fall, because at zero delay a pop set up for the closing edge vanishes. A ``reset_n`` assertion is excluded.
   * - command FIFO write pointer
     - a pop after the core side's synchronized write pointer has stepped to a code other than the next Gray code, or has moved at all between a host reset and the flush, with no flush since

The first check is the test of the synchronized view, and it must fire on release 1.3's transmit FIFO (design review finding E3). ``make sim-transmit-bad`` copies the RTL, applies ``tests/cases/transmit_fifo_release_1_3.patch``, which sets ``SYNC_READ_ALIVE`` of the transmit FIFO to 0, and runs ``tx_host_reset`` on the copy. The target passes when the check fires, and it fires at all 12 resets. The first line is::

   BENCH FAIL transmit: the transmit FIFO's write handshake changed at 90779.405 ns, between core_clk edges (the last at 90771.131 ns)

On the RTL every run of ``make sim`` and ``make sim-cases`` passes with both assertion files bound.

The two command FIFO checks cover finding E2. They were seen to fail on two copies outside the repository:

.. list-table::
   :header-rows: 1

   * - copy
     - result
   * - the command FIFO given the synchronized view of the host reset, with one flop more on its alive bit
     - ``command FIFO pop at 99513.497 ns after its synchronized write pointer jumped from 011 to 000 without a flush``, once in the 12 resets
   * - a bench that sends a packet one cycle after the ``SOFT_RESET`` write, against the interface's 48-cycle rule
     - ``host_rst_n fell at 71812.891 ns in a core cycle that opened with a command FIFO pop``

With the synchronized view and the plain two-flop alive synchronizer the run passes, because at zero delay the pointer and the alive bit arrive at the same edge. The race of finding E2 needs one of them to take an edge more, which only the extra flop shows here.

The assertions cover the order of events at zero delay. How close to a core edge the host reset may fall in silicon is left to the clock-domain crossing check of the sign-off.

Watchdog and time limits
------------------------

A watchdog ends every run with BENCH FAIL after 3 ms of simulated time (2 ms for ``workload``). Waits inside a run have limits of their own: 80 us for the chip to become quiet after the ADC stops, 40 us for an axis to become ready, 8 us for a host response and 600 us for a BIST run. The eleven runs of release 1.1's bench simulate 5.39 ms together and took 70.4 s in the sign-off bench of ``so_mut``, against the 40 s that the sign-off command asks for, so the bench is over that time. The tests added for the survivors of release 1.1 lengthen ``registers``, ``jtag`` and ``overrun`` by 303 us of simulated time in all (5.08 ms and 70.0 s in so_rel2), most of it the 340 us of samples that one packet of 1,024 steps needs. ``adc_soft_reset`` adds a twelfth run of 561 us. The test for mutant 32 of release 1.2 adds 8.8 us to ``registers``, and the twelve runs then simulate 5.95 ms together and took 109 s in the sign-off bench of so_mut2, on a machine shared with other runs. The twelve resets written before ``adc_clk`` runs add 462 us to ``adc_soft_reset``, about 38 us each, most of it host commands. That run then simulates 1.02 ms and took 8.7 s in Verilator, and the twelve runs simulate 6.42 ms and took 54 s in a sign-off bench run of the design and bench checks alone. The test for mutant 33 of release 1.3 adds 37.9 us to ``registers`` (422.5 to 460.4 us, 2.93 to 3.20 s in Verilator), and the twelve runs then simulate 6.46 ms and took 51 s in a sign-off bench run of the design and bench checks. The reset aimed at the last word popped before the commit adds 115 us to ``adc_soft_reset`` (1.023 to 1.138 ms, 8.6 to 9.5 s of processor time in Verilator), and the twelve runs then simulate 6.58 ms and took 63 s in a sign-off bench run of the design and bench checks. In release 1.4 the host reset sweep at the end of ``resets`` simulates 174 us when it runs alone (``+test=tx_host_reset``, 2.2 s in Verilator), and the ``GEOMETRY`` write that axis 0's own ``RAMP_OFFSET`` refuses adds 3.16 us to ``registers`` (460.396 to 463.556 us). The twelve runs of the patched bench took 61 to 63 s in the sign-off bench. In release 1.5 the second BIST run of ``mbist`` with its two adc soft resets lengthens that run from 765 to 790 us, and the twelve runs took 59 s in so_mut5 and 82 s in the release run so_rel6. The five runs of ``make sim-cases`` took 14 s together.

Results
-------

Release 1.5's figures come from its release run so_rel6 (commit ddbcffe) and from run so_mut5 (commit 4117a2e), which ran the bench, coverage and mutants on the same RTL and bench, and from the project's own runs where named. Release 1.4's figures come from its release run so_rel5 (commit 0f21b71) on the ECO's patched copies of the RTL and bench, which commit ec19daf folds into ``rtl/`` and ``tb/``. The bench figures are those that the sign-off bench printed.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4
     - release 1.5
     - limit
   * - bench runs
     - 12 of 12 in so_rel5
     - 12 of 12 in so_rel6, and in ``make sim`` with both assertion files bound
     - all
   * - the project's own runs (``make sim-cases``)
     - ``tx_host_reset`` passes
     - 5 of 5 in so_rel6; each run of a repair fails on the RTL of commit ec19daf
     - all
   * - twelve runs in the sign-off bench
     - 59 s in so_rel5
     - 82 s in so_rel6 (59 s in so_mut5)
     -
   * - ``sample_rate_msps`` (``workload``)
     - 100
     - 100
     - 100
   * - ``samples_lost``
     - 0
     - 0
     - 0
   * - ``loop_latency_cycles``
     - 13
     - 13
     - 24
   * - ``edge_displacement_cycles`` (``coincident``)
     - 25
     - 25
     - 27, the loop document's bound
   * - ``dac_word_delay_max_cycles`` (``min_period``, from the ADC edge)
     - 27.4
     - 27.4
     -
   * - ``model_states_peak``
     - 81 in so_rel5's sign-off bench
     - 81 in so_rel6's sign-off bench (404 in ``mbist``, 694 in ``resets``)
     - 4,000
   * - line coverage
     - 98.81% in so_rel5
     - 98.71% in so_rel6 and so_mut5
     - 90%
   * - branch coverage
     - 95.22% in so_rel5
     - 95.13% in so_rel6 and so_mut5
     - 90%
   * - mutants caught, all modules
     - 29 of 30 in so_rel5 (mutant 32 survives)
     - 30 of 30 in so_rel6 and so_mut5
     - 26
   * - mutants caught, control logic
     - 18 of 20 in so_rel5 (mutants 96 and 101 survive)
     - 18 of 20 in so_rel6 and so_mut5 (mutants 96 and 101 survive)
     - 14
   * - transmit FIFO assertion on release 1.3's transmit FIFO (``make sim-transmit-bad``)
     - fires at 12 of 12 resets in so_rel5
     - fires at 12 of 12 resets in so_rel6
     - fires
   * - four-state reset check
     - passes on the patched RTL and on the changed netlist in so_rel5; with a host soft reset on the changed netlist in rx_host1
     - passes on the RTL and on the final netlist with a host soft reset (``make reset-x-netlist``) in so_rel6: one packet cut after 3 symbols, then the ID read and four whole rate packets
     - pass

Release 1.3 (so_rel4) gave the figures of release 1.4 except the bench time (63 s) and ``model_states_peak`` (648 in ``resets``). Releases 1.0 to 1.2 had 98.8 to 98.9% of lines, 95.2 to 95.4% of branches, 27 or 28 of 30 mutants and 15 to 18 of 20 control mutants.

Mutants
~~~~~~~

The mutants of release 1.1 are drawn from the gated RTL. Its whole sign-off run (so_rel2) left eight survivors, three of the whole draw and five of the control draw, and each now has a test that catches it or a reason that no legal input reaches it, except mutant 96, which a legal input reaches without changing a port (below). Each test was first run on the sign-off draw's own mutated design in the simulator, with that mutant alone switched on, and the sign-off run ``so_mut`` repeats the whole draw. Five are caught there, and mutants 1, 96 and 101 survive.

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - mutant
     - change
     - outcome
   * - 4, whole
     - bit 3 of ``segment_weight[83]`` stuck at 1, the upper bit of the lane 1 weight in ``SEGMENT2`` of axis 1
     - caught by ``registers``, which writes the segment tables again with every weight and start bit inverted: ``SEGMENT2`` of axis 1 reads 0x00AD0336 for 0x00A50336
   * - 92, control
     - ``take_response`` stuck at 1 as the condition that holds ``last_rate_axis`` in the output unit
     - caught by ``resets``: with a decimation of 1 on every axis the link falls behind, and the packets go to axis 0 alone instead of to 0, 1 and 2 in turn
   * - 105, control
     - bit 10 of the decimation count of axis 0 stuck at 0
     - caught by ``overrun``: idle axis 0 with ``DECIMATION`` 1,024 takes 1,062 ramp steps and sends no packet
   * - 104, control
     - ``!hold_phase`` stuck at 1 in the stream-break term of axis 0
     - caught by ``jtag``: ``INVALID_RECORDS`` of axis 0 goes from 0 to 1 during a BIST run
   * - 3, whole
     - ``step_valid`` of the loop datapath without its reset
     - caught by ``jtag``: a ``reset_n`` pulse in test mode just after a ramp advance gives a rate packet 55 ns after the pulse, where a held reset gives the first one after 180 ns
   * - 1, whole
     - bit 0 of ``state[!fill]`` stuck at 0 in the overrun test of axis 1, which takes FILLING for EMPTY
     - no legal input reaches it
   * - 96, control
     - ``memory_hold`` released in the first cycle of a BIST run instead of at ``bist_done``
     - a restart in the drain's last cycle reaches it, and no port shows it; the SRAM wrapper's assertion does (``make bist-drain-bad``)
   * - 101, control
     - ``scale_count`` of the demodulator without its reset
     - no legal input reaches it

Mutant 3 was taken as unreachable in release 1.1, because the core reset holds for at least two ``core_clk`` edges after ``reset_n`` rises and those edges clear ``step_valid``. In test mode the reset synchronizers are bypassed, so a ``reset_n`` pulse between two edges resets every register at once, and a ``step_valid`` without its reset keeps a ramp advance across it. The output unit then counts a step that no sample after the reset requested. The ``jtag`` run makes such pulses at 32 positions in a row, which cover the 32-cycle step period of the three idle axes, and compares the first rate packet after each pulse with the first one after a reset held over three edges. With every clock on ``core_clk`` the two must agree to within the 1 ns that the check allows.

Mutant 104 shows only in a read of ``INVALID_RECORDS`` during a BIST run, which the interface document now defines (section "Requests that meet"). The ``jtag`` run fills a record of axis 0 for 3 us, starts a BIST run, writes ``SOFT_RESET`` bit 0, and reads the count before the write and 3 us after it, both while band 0 runs. The model stands aside for this sequence, which ends in ``reset_n``.

The second BIST run of ``mbist`` gives the same reset with the model following to the end. The run starts in the slot of axis 0, while the filling record of axis 0 holds samples, and ``SOFT_RESET`` bit 0 is written twice: in band 0 with ``adc_clk`` running through the write, and in band 2 with ``adc_clk`` stopped before the write and started 2 us after its response. ``INVALID_RECORDS`` of all three axes is read before each write and 3 us after it, and ``MBIST_STATUS`` must still show the run. After the run every DAC word, rate packet, ``INVALID_RECORDS``, ``SAMPLE_COUNT`` and the loop state agree with the model, and the run passes with a ``model_states_peak`` of 404. With mutant 104 applied by hand, the first write ends the run::

   BENCH FAIL mbist: INVALID_RECORDS of axis 0 went from 0 to 1 after an adc soft reset in a BIST run

The write with ``adc_clk`` running ends a whole number of 100 ns periods after a ``CYCLE_COUNT`` read, as in run ``adc_soft_reset``, so the model takes its commit in a window of three cycles. With the clock stopped the commit comes before the restart, and the model takes the stream back 16 to 22 ``adc_clk`` cycles after the first rising edge. No sample is accepted during a BIST run, so readings of the model that differ only in the samples that a reset discarded predict the same DAC words a few samples apart. Only the silence after the ADC stops tells them apart. A reading that counted more samples than the chip then waits for a word request that the DAC never shows, and it is dropped by the 20 us rule of section "Reference model".

No legal input reaches two of the other three, and the third changes no port:

- Mutant 1. An axis has at most one FILLING record. A record becomes FILLING only where ``fill`` moves to it: at a swap, where the finished record goes to DRAIN, at a stream break, where the broken record goes to DRAIN, and where a cleared record is taken because the axis has no filling record. When a record completes, the other one is therefore never FILLING, and reading FILLING as EMPTY changes nothing. The proof stops undecided, so the mutant counts as a survivor. Every run passes with it, ``overrun`` among them, where records complete while the other record waits for the demodulator, is read and is cleared.
- Mutant 96. ``memory_hold`` gates only the functional SRAM enables. The drain before a run waits for four cycles with no tag, no update in flight, no engine active and no record in DRAIN, and from the cycle after the last of them ``hold_phase`` blocks sample updates, readout grants, restarts and stream breaks. A restart or a stream break taken in that last cycle still starts a clear that runs into the run (runs ``restart_last`` and ``break_last`` of the drain bench, "Verification scripts", section "Memory BIST drain"), so a legal input reaches the mutant: a ``GEOMETRY`` change whose restart falls in that cycle, or an adc soft reset committed three cycles before it. No port shows it. The clear's port A writes reach band 0's SRAMs only while their BIST_EN is 1, when the macro takes its BIST pins and ignores the functional ones, and the SRAMs of bands 1 and 2 before their own March C- writes every word. The SRAM wrapper's assertion on the idle cycle at a BIST_EN edge fires on it when the restart is on axis 0 (``make bist-drain-bad``), but the mutant runs leave assertions out, and no sign-off run is aimed at that cycle. The runs tried are BIST from mid-workload early in a slot and with ``jtag_trst_n`` in mid-run (``mbist``), in test mode from port A into port B, with the chip idle, and with an adc soft reset in band 0 (``jtag``).
- Mutant 101. ``scale_count`` is written 0 in the edge in which the demodulator enters its scaling state, and every term that reads it is qualified by that state, which a reset returns to idle. ``reset_n`` in mid-traffic and during a 1,024-bin readout (``resets``) and a ``GEOMETRY`` write during a readout (``geometry``) leave no trace of it.

The RTL change of release 1.2 in the capture unit moves the draw. In the release run so_rel3 the bench caught 28 of 30 mutants of the whole draw and 18 of 20 of the control draw. Mutants 96 and 101 above survived again, with two new ones of the whole draw. No input reaches mutant 32, and no legal input reaches mutant 14. Run ``so_mut2`` checks bench, coverage and mutants alone on the testbench of commit 95d7594 and catches 28 of 30 and 18 of 20, as so_rel3 did, with mutants 14, 32, 96 and 101 surviving.

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - mutant
     - change
     - outcome
   * - 32, whole
     - ``request_axis == 2'(axis)`` stuck at 1 in the term of axis 0, as the condition that loads ``selected_ramp_offset`` in the configuration registers
     - no input reaches it
   * - 14, whole
     - ``reset_entry_wait && adc_in_reset`` stuck at 0 in the next state of ``reset_exit_wait``, so the capture unit never waits for ``adc_in_reset`` to fall and may pop again as soon as it has seen it at 1
     - no legal input reaches it

Mutant 32 lies in the term of axis 0 of the loop that selects the fields of the addressed axis. The mutated netlist of the draw ORs it into ``request_axis == 0`` in front of the ramp offset multiplexer alone. The terms of axes 1 and 2 come later in the loop and still take precedence, so the mutant changes ``selected_ramp_offset`` only where ``request_axis`` is 3, for the global addresses. ``selected_ramp_offset`` is read only by ``geometry_legal``, and ``write_legal`` reads that only for an address in the axis space, where ``request_axis`` is 0 to 2. No input reaches the mutant, and its proof did not finish in the time that the draw allows, so it counts as a survivor. The draw's own mutated design with mutant 32 switched on passes ``registers``, and so does the RTL with the mutant applied by hand.

The same fault in the term of axis 1 or 2 would judge a ``GEOMETRY`` write against the ramp offset of another axis. The interface allows a ``GEOMETRY`` write only while ``OFFSET`` < S and ``RAMP_OFFSET`` < S / 2 hold for the axis written, and a refused write changes nothing. The ``registers`` run now sets ``RAMP_OFFSET`` of axis 1 to 200 and writes ``GEOMETRY`` with N = 128 and W = 2 (S = 256) to axis 1. That write must be refused, and the 35 of axis 2 would let it through. The run then sets ``RAMP_OFFSET`` of axis 2 to 240 and writes the same ``GEOMETRY`` to axis 0, whose own 33 allows it where the 240 of axis 2 or the 200 of axis 1 would refuse it. Both ``GEOMETRY`` registers are read back. With the term of axis 2 stuck at 1, applied by hand, the first write ends the run::

   BENCH FAIL registers: write of 0x00020080 to 0x40 gave status 0x00, the interface gives 0x01

With the term of axis 1 stuck at 1, or with the writes to axis 1 left out, the write to axis 0 fails it with status 0x01 for 0x00. The four writes and two reads add 8.8 us to the run.

Mutant 14 changes the chip only where a word is valid while the unmutated exit wait still holds the pops, and the FIFO has no word to offer by then. The latencies below are counted from the RTL. E1 is the first ``adc_clk`` rising edge at which the adc domain is out of reset, the one after the edge that ends the 16-cycle pulse, and the core edges are numbered from the first one after E1.

- ``domain_alive`` and ``capture_primed`` are set at E1. The alive synchronizer makes ``adc_in_reset`` fall at core edge 2. The unmutated exit wait sees it at edge 3 and is still 1 there, so pops can go from edge 4.
- Before E1 the FIFO is empty. The reset dropped ``write_alive_r``, which cleared the read pointer, and the write pointer and its synchronizer stand at 0. ``write_valid`` is ``capture_primed``, so the first word after the flush is written at the next rising edge E2. Its pointer passes the two flops of the pointer synchronizer, so ``read_valid`` rises at the second core edge after E2 and the first pop comes at the third.

At the specification's fastest ``adc_clk`` of 50 MHz, E2 comes 20 ns after E1, and the first core edge after E2 is edge 3 or 4. ``read_valid`` therefore rises at edge 4 or 5, two or three cycles after ``adc_in_reset`` falls, and the first pop comes at edge 5 or 6 in both RTLs. The mutant would pop earlier only if E2 came before edge 1, which needs an ``adc_clk`` period under 8.33 ns. A synchronizer that takes one edge more when it goes metastable only delays its own path, and with the alive synchronizer late the unmutated wait lets pops go from edge 5, no later than the first word can be popped. In test mode the soft reset pulse cannot reach the domain reset, so ``adc_in_reset`` never rises after a commit, and ``reset_n`` clears both waits.

The mutant was applied by hand to a copy of the RTL outside the repository. A probe outside the bench recorded, for every adc soft reset, the time from ``adc_in_reset`` falling to the first ``read_valid``, and every core edge at which the unmutated exit wait would hold back a valid word. Every sequence gave the same results on both RTLs.

.. list-table::
   :header-rows: 1

   * - sequence
     - resets
     - ``adc_in_reset`` fall to first ``read_valid``
     - valid words held by the exit wait
   * - run ``adc_soft_reset``, commits timed against single samples at 100 MSPS
     - 3
     - 16.7 ns (2 cycles)
     - 0
   * - run ``resets``, the ADC clock stopped across the write and samples running through it
     - 2
     - 25.0 and 16.7 ns
     - 0
   * - run ``jtag``, a reset inside a BIST run
     - 1
     - 25.0 ns
     - 0
   * - reset written with the ADC stopped, the clock started at 24 phases across one core period
     - 24
     - 16.7 to 25.0 ns
     - 0
   * - reset written after a ``reset_n`` pulse with ``adc_clk`` stopped since, started at 12 phases
     - 12
     - 16.7 to 25.0 ns
     - 0
   * - the 24 phases again with ``adc_clk`` at 7 ns, outside the specification
     - 24
     - 0 to 8.3 ns
     - 3

The last sequence shows that the margin is the ``adc_clk`` period. Every bench run passes with the mutant in so_mut2.

The reset written after ``reset_n`` with ``adc_clk`` stopped behaves differently from the others, in both RTLs. The adc domain is still held by its reset synchronizer, so ``adc_in_reset`` is 1 at the commit, and the entry wait ends at once. When the clock starts, the synchronizer releases at its second edge, and the request reaches the pulse register three edges later, so the domain runs for 60 ns before the 16-cycle pulse. ``adc_in_reset`` falls inside that window and the wait ends. In 5 of the 12 phases the core popped one word 0.3 to 1.9 ns before the pulse asserted, and its two samples were delivered. The interface document rules this out in its section "ADC interface" ("With ``adc_clk`` stopped the stream stays stopped until the clock runs and the pulse has ended"), and such a pop meets the asynchronous reset of the FIFO's write side as in finding D2. Commit 401e08e ends the wait on the end of the pulse instead, and run ``adc_soft_reset`` covers the sequence (section "ADC soft reset before adc_clk runs").

The draw on the RTL of release 1.3, whose pop stop waits for the end of the pulse, moved again. In the release run so_rel4 the bench caught 29 of 30 mutants of the whole draw and 18 of 20 of the control draw. Mutants 96 and 101 above survived again, the draw proved its mutant 32 equivalent, and mutant 33 of the whole draw was left uncaught.

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - mutant
     - change
     - outcome
   * - 33, whole
     - ``write[21]`` of axis 0 stuck at 1 as the condition that loads ``segment_weight`` of segment 7, so the weights of ``SEGMENT7`` of axis 0 take the weight bits of every write that opens the axis's loop register clock
     - caught by ``registers`` on a copy of the mutated RTL: ``SEGMENT7`` of axis 0 reads 0x005A0143 for 0x00A50143

The loop registers of an axis (``DEPTH`` to ``DECIMATION`` without ``GAIN``, and the eight segments) share one gated clock, which opens on a write to any of them. A load condition stuck at 1 therefore reloads its field at every write of the group. The run wrote the segment tables after the other registers and read them back with no write to another register of the axis in between, so the segment written last in each table was never exposed. It now writes ``KP``, ``KI``, ``KG``, ``DEPTH``, ``SHIFT``, ``LANE_SELECT``, ``DECIMATION`` and ``GAIN`` of every axis between the inverted segment tables and their read-back. The data carry the weight bits of the first pattern (0x5A against the tables' 0xA5) and start bits that no segment of the axis holds, so a segment that loads on any of these writes reads back wrong in both fields.

The kill was first shown on a scratch copy of the RTL outside the repository. Run so_mut3, the sign-off command's bench, coverage and mutants on commit a66e34d, then caught 30 of 30 mutants of the whole draw and 18 of 20 of the control draw, with 96 and 101 left. In the copy the condition that loads ``segment_weight`` is 1'b1 for segment 7 of axis 0 alone, chosen by a generate condition on the axis and segment. The run fails at the read of ``SEGMENT7`` of axis 0 with::

   BENCH FAIL registers: register 0x35 reads 0x005a0143, expected 0x00a50143

With the whole condition stuck at 1, so that the start bits load as well, the same read returns 0x005A0221, the data of the ``DECIMATION`` write. That is the last write that opens the gate, because ``GAIN`` takes its own path. The bench before this test passes on both copies, and the unmutated RTL passes the new test.

The draw on the patched copies of release 1.4 (run so_ecomut1) left mutant 32 of the whole draw and mutants 96 and 101 of the control draw, which survived release 1.3 as well, and coverage passed. Mutant 32 is the same mutant as release 1.2's, the term of axis 0 stuck at 1 in the condition that loads ``selected_ramp_offset``, which reaches only ``request_axis`` 3 and is never read there. On release 1.3's RTL the draw proved it equivalent in 3.3 s. On the patched copies its proof reached the draw's limit of 22 s, so it counts as a survivor again, with the reason given above.

The neighbouring fault, the term of axis 0 read as 0, passed every run. The ``GEOMETRY`` check of axis 0 then ignores its own ramp offset, and no run wrote axis 0 a ``GEOMETRY`` that its own ``RAMP_OFFSET`` refuses. The ``registers`` run now sets ``RAMP_OFFSET`` of axis 0 to 100 and writes a ``GEOMETRY`` with N = 64 and W = 2 (S = 128) to axis 0, which must be refused. The following write to axis 0 with S = 256 is still allowed by the 100, so the checks above keep their meaning. With the fault, the new write ends the run::

   BENCH FAIL registers: write of 0x00020040 to 0x20 gave status 0x00, the interface gives 0x01

Four parts of the runs catch mutants that the rest of the bench lets through: a reset that leaves a record of axis 1 full while no restart follows (``resets``), a BIST run over SRAMs that hold sums (``mbist``), an odd decimation, so that a rate sum can start on a negative ramp step (``mbist``), and bins updated exactly three cycles apart behind a slower ADC (``forwarding``).

The mutants drawn in the gates' own enables (the reset term of a sample gate, in both draws) were proved equivalent, since the gate only opens earlier in reset while the registers behind it are held by their asynchronous reset.

A mutant counts as equivalent only when its proof finishes. In ``so_closure1`` the proofs of two mutants finished (a register of ``bank_pair`` without reset, and a condition of ``config_registers``), and the proof of the overrun test above stopped undecided, so two mutants of the whole draw and three of the control draw survive. In the whole run ``so_full4``, made while another sign-off run shared the machine, one more proof did not finish (25 of 30 with the bench of that time). With 28 of 30 caught, the count now stands two above the limit of 26. The gate-level runs, the memory BIST on the final netlist among them, passed in ``so_closure1`` (gatesim, 22 of 22 items).

The draw on the RTL of release 1.5, with the four repairs, moved again. The bench caught 30 of 30 mutants of the whole draw, with four more proved equivalent, and 18 of 20 of the control draw, in run so_mut5 and in the release run so_rel6. Mutants 96 and 101 of the control draw survive with the same changes as in the table above, and no mutant of the whole draw survives.

Equivalence
-----------

The sign-off RTL comparison of ``so_rel1`` proves 31,582 of its 31,652 compare points. The other 70 are the next states of the loop multiplier's partial-product registers (``u_core.u_loop_datapath.g_unit[0].u_multiplier``): bits 6 to 43 of ``high_partial`` and all 32 bits of ``low_partial``. The comparison leaves them undecided and checks them only in 64 random runs of 20,000 cycles, which found no difference, so that check alone is not a full proof for these registers.

They are proved by the equivalence checker outside the sign-off command, among the project checks that ``make signoff`` runs. ``make prove-multiplier`` synthesizes ``loop_multiplier`` alone at the core clock period, with registers kept under their names and polarity as in the chip's synthesis, and proves that netlist equal to the RTL register by register. In run ``eq_multiplier_1`` all 164 registers were paired and every next state and output proved equal (exit status 0, under a second). Its failing case (``make prove-multiplier-bad``) takes the reference from a multiplier whose lower partial product reads its multiplier bits as signed, and the checker finds the 32 ``low_partial`` registers unequal. The final netlist of ``so_rel1`` was also proved equal to the RTL with the equivalence recipe of CI (exit status 0, 20 s). That proof leaves registers free and compares every output and SRAM pin, so it covers the multiplier's gates as they stand in the chip, as far as any port or SRAM can observe them. A register-by-register proof of the chip's synthesized netlist ended undecided (exit status 2), because some registers of the reference carry generated names that pair with no register of the netlist.

In release 1.5 (so_rel6) the RTL comparison leaves 74 of its 31,727 compare points to random cycles, the multiplier's partial-product registers among them, and the equivalence of the final netlist with the synthesized RTL passes.

