Accumulator
===========

The accumulator adds every tagged sample into its bin, keeps the two records of each axis, streams finished records to the demodulator, clears the SRAMs and hands them to the memory BIST. It is one ``accumulator`` module with six ``bank_pair`` units, one per axis and bank parity. Each bank pair holds the record-0 and record-1 SRAM of its parity (``sram_512x32`` around the kit macro) and runs the read-modify-write of the filling record on one of them and the readout and clear of the other. SRAM s = 4 * axis + 2 * record + parity, and bin b of a record is at address b / 2 of the SRAM of parity b mod 2. Port B only reads and port A only writes. ``sram_a_dout[s]`` and ``sram_b_dout[s]`` are the macro outputs one cycle late, from a register in ``sram_512x32`` for port A and from the bank pair's read register for port B, and ``band_bist[axis]`` drives the BIST pins of the four SRAMs of that axis.

Bin update pipeline
-------------------

A sample tagged in cycle t passes five stages. Every stage moves on every cycle, so an idle cycle is a bubble and nothing stalls.

.. list-table::
   :header-rows: 1

   * - stage
     - cycle
     - what happens
   * - T
     - t
     - ``tag_*`` decoded to the bank pair of its axis and parity and to the axis's filling record, loaded into the tag register
   * - R
     - t + 1
     - the tag register drives port B of the record's SRAM
   * - D
     - t + 2
     - the macro drives B_DOUT and the read register at the macro pins loads it, while the tag is compared with the three updates ahead of it
   * - A
     - t + 3
     - one-hot select of the operand, add of the sample, sum register loaded
   * - W
     - t + 4
     - the sum register drives port A, and the word is written at the end of the cycle

The read of a sample takes place at the end of cycle t + 1 and the write of an update tagged in cycle u at the end of cycle u + 4. A read therefore misses the sums of the samples tagged one, two and three cycles earlier. The read and the write of one word at the same clock edge (three cycles apart) are never relied on.

Forwarding rule
~~~~~~~~~~~~~~~

Stage A adds the sample to the sum of the youngest update for the same record and bin that was tagged one, two or three cycles earlier, if there is one, and otherwise to the read register of the sample's record. The address and record comparisons are made in stage D against stages A, W and copy 1 (the sum register delayed once). The sum of an update one cycle ahead is still being formed in stage D, so it is taken from the sum register in stage A. The sum of an update two or three cycles ahead already stands in the sum register or in copy 1 during stage D, so the younger match of the two is loaded into a forward register there. Stage A then holds a four-input AND-OR (sum register, forward register, the two read registers) and the adder, which adds the 12-bit sample to the low 12 bits and selects between the upper 20 bits and their increment. The registered one-hot select is kept in four copies, one per byte of the operand. Idle cycles between the samples do not change the rule, because the sum register and its copy move every cycle.

Records
-------

Each record has one of six states. The record of a tag is the axis's filling record in the tag's cycle.

.. list-table::
   :header-rows: 1

   * - state
     - meaning
     - leaves when
   * - EMPTY
     - read and cleared
     - the axis has no filling record, or the filling record completes
   * - FILLING
     - takes the updates of the axis
     - it completes and the other record is EMPTY, a stream break finds it holding samples, or the axis restarts
   * - DRAIN
     - finished, updates still in the pipeline
     - three cycles later, to READY, or to CLEARING when it is invalid
   * - READY
     - ``record_ready`` is 1 (except during a BIST run)
     - a grant for its axis
   * - READING
     - readout and clear
     - its last word is read
   * - CLEARING
     - port A writes zeros
     - its last word is written

The period count of a record counts the ``tag_period_end`` samples added to it and saturates at 1,023. The target P is ``periods[axis]`` in the cycle of the record's first sample. At a period end that brings the count to P or more, the record completes if the other record is EMPTY: it goes to DRAIN and the other record fills from the next sample. Otherwise it stays filling, ``overrun`` pulses once, and the test repeats at every later period end. The completion test is registered one cycle ahead of the period end, which is exact because two period ends of one record are at least two cycles apart (N is at least 2).

``record_ready`` rises in cycle t + 4 for a record completed by a tag in cycle t, which is the cycle in which that tag's write is driven. The demodulator sees it in that cycle and grants in the next, t + 5, so the first read is at the end of cycle t + 6, after the write.

After a core reset, a restart or a BIST run both records are cleared and record 0 fills first. ``axis_ready`` is 1 while the axis has a filling record, no clear of both SRAMs is running and no BIST run is active.

Readout and clear
~~~~~~~~~~~~~~~~~

A grant (``grant_valid`` with ``grant_axis``) moves the axis's READY record to READING, and ``record_ready`` falls in the next cycle. The readout engine then drives address k = 0 to N / 2 - 1 (the last address comes from a register of the axis, loaded from ``bin_count`` every cycle, which is safe because a change of N restarts the axis with clears of all 512 words) on port B of both bank pairs of the axis, one address per cycle from the cycle after the grant. Port A of the same SRAMs writes zero to address k two cycles after its read.

.. list-table::
   :header-rows: 1

   * - cycle
     - readout of word k
   * - g
     - grant
   * - g + 1 + k
     - port B address k on the even and odd SRAM
   * - g + 3 + k
     - read registers hold bins 2k and 2k + 1, port A writes zero to address k
   * - g + 4 + k
     - pair stage (zero outside a readout)
   * - g + 5 + k
     - ``readout_valid`` with ``readout_index`` = k, ``readout_even``, ``readout_odd``, ``readout_periods``, ``readout_last`` on the last word

The two register stages after the read registers stand in the channel and at the east end of the band. The pair stage loads zero outside a readout, so the output stage is an OR of the six pair stages and the readout registers do not toggle between records. They are not clock gated, because the accumulator has no test-mode input to drive a clock gate's test enable. The record becomes EMPTY in the cycle after its last zero is written.

Invalid records and clearing
----------------------------

A record is invalid when a stream break, a restart or a BIST run finds it holding samples that were neither read nor already counted. A record that has been read out is also invalid when a restart of its axis comes before its ``error_valid``, because the demodulator then drops it (loop document, section "Demodulator"). Every invalid record pulses ``invalid_record[axis]`` once, and a record that was not read is cleared without a grant. Pulses of one axis are issued one per cycle from a small counter, so a restart that invalidates both records and drops a record read out gives three pulses.

The end of a readout clears the record's held flag, so each axis keeps one more flag, ``awaiting_errors``. It is set when the readout engine takes the last word of a record and cleared by ``error_valid`` with ``error_axis`` of that axis or by ``axis_restart[axis]``. ``axis_restart[axis]`` with the flag set and without ``error_valid`` for the axis in the same cycle counts one invalid record. The restart is taken as it arrives, also during the SRAM hold of a BIST run, because the demodulator drops the record on it there too. A restart in the same cycle as ``error_valid`` counts nothing for that record, whose errors are given, and a restart in the cycle in which the engine reads the last word counts the record through its held flag. Each dropped record is therefore counted exactly once.

.. list-table::
   :header-rows: 1

   * - event
     - records affected
     - clear
   * - ``stream_break``, applied three cycles later
     - the filling record if it holds samples (a finished record stays valid)
     - DRAIN, then words 0 to N / 2 - 1 of that record. The other record fills if it is EMPTY, and otherwise the axis is not ready until a record is cleared.
   * - ``axis_restart[axis]``
     - both records, a readout of the axis that stops with its words in flight dropped, and a record read out whose errors have not been given
     - all 512 words of both SRAMs
   * - end of a BIST run (``bist_done``)
     - both records of every axis
     - all 512 words of all twelve SRAMs
   * - core reset
     - none counted
     - all 512 words of all twelve SRAMs

``stream_break`` is delayed by three cycles because the sequencer delivers the tag of a sample three cycles after the sample. The delay puts every tag of a sample from before the break into the record that the break invalidates. A tag for an axis without a filling record, or for an axis in its restart cycle, is dropped. The sequencer must treat the restart cycle itself as not ready, and its tags of the next three cycles are dropped because the clear has started. A restart in the SRAM hold of a BIST run is absorbed by the clear that ends the run.

Memory BIST entry and exit
--------------------------

``mbist_start_request`` comes from the TCK domain through ``sync_cell``, and each rising edge of its synchronized value is a start. Its falling edge is ignored, so a TAP reset that drops a request left high never starts a second run. A start while a run is active is ignored.

.. list-table::
   :header-rows: 1

   * - phase
     - ``bist_active``
     - what happens
   * - drain
     - 1
     - ``accept_hold`` and ``bist_active`` rise and ``record_ready`` is masked. Tags still in the sequencer are added, readouts and clears in progress finish, and a grant for a record that was READY is still served. The phase ends after four consecutive cycles without a tag, an update in the pipeline, a readout, a clear or a record in DRAIN.
   * - hold
     - 1
     - functional MEN of every SRAM is held low, one idle cycle
   * - run
     - 1
     - ``bist_go`` pulses in the cycle after the hold cycle, and the BIST controllers run the bands one after another until ``bist_done``
   * - clear
     - 1
     - from the cycle after ``bist_done``: every record holding samples counts as invalid and all twelve SRAMs are cleared (first write three cycles after ``bist_done``)
   * - idle
     - 0
     - when every axis has a filling record again, ``accept_hold`` falls

The four-cycle quiet window covers a grant that the demodulator registers from a ``record_ready`` seen in the cycle before the start. A grant is never taken during hold or run. A restart or a stream break that reaches the accumulator in the last cycle of the drain is still taken, because ``hold_phase`` rises a cycle later. Its clear then runs through the hold into the run, and only ``memory_hold`` keeps its port A writes from the SRAMs; the clear after the run supersedes it. "Test access", section "Memory BIST", gives the drain's length. ``sram_512x32`` asserts the macro rule that no access (functional or BIST MEN on either port) occurs in the cycle before a change of BIST_EN, in the cycle with the new value, or in the cycle after it.

Model checks
------------

``make model`` generates, compiles and runs two Murphi models with rumur (C compiled with ``-O2 -mcx16``, four threads) into ``build/model`` and fails when either finds an error or runs past 300 s. A state with no enabled rule is an error, and each model has a liveness property that every state can reach a quiet state, which is its deadlock check.

.. list-table::
   :header-rows: 1

   * - model
     - states
     - run time
   * - ``model/record_protocol.m``
     - 86,390
     - 0.3 s
   * - ``model/bin_pipeline.m``
     - 486,212
     - 9 s

Record protocol
~~~~~~~~~~~~~~~

``record_protocol.m`` models one axis as messages between the sequencer, the record controller, the clear engine and the demodulator: tagged samples, period ends and swaps, ``record_ready`` and grants, the end of a readout, clears, overrun extensions, stream break, restart and a BIST run. The sequencer and the demodulator act on views of ``axis_ready``, ``accept_hold`` and ``record_ready`` that catch up by rules of their own, which stands for their register delays. A sample for an axis without a filling record or during the SRAM hold, a grant without a READY record or during the hold, and a readout end with an idle demodulator are errors. Invariants: one filling record at most, the fill pointer names it, at most one valid finished record, no SRAM activity or grant in flight during the hold, the demodulator is busy only with a readout, a record never fills from a dirty SRAM, and every record that held samples is read or counted as invalid exactly once.

It leaves out the other two axes (they share only the demodulator and the BIST phase), bin data, the number of cycles of the drain and quiet windows (each is a view catching up), and counter values. Sizes: two periods per record at most (P of 1 or 2, chosen at the first sample), two samples per period, seven samples, one stream break, one restart and one BIST start per run.

Findings and decisions:

* Restart with the sequencer's stale ready view: the sequencer could start a period and send a sample in the restart cycle, into an axis that is clearing. The sequencer treats the restart cycle as not ready, and the accumulator drops tags of a restarting or clearing axis.
* Stream break when no record is free: the axis has no filling record until one is cleared. ``axis_ready`` falls for that time, and the discarded period after the break (at least 64 samples) is longer than the lag of the sequencer's view.
* Grant in flight at a BIST start: with grants refused once ``bist_active`` rose, the demodulator waited for a readout that never came. Grants are served until the hold.
* Hold without waiting for the views: a late grant or sample reached the SRAMs during the hold. The drain ends only after the quiet window.

Bin pipeline
~~~~~~~~~~~~

``bin_pipeline.m`` is one bank pair cycle by cycle: one rule is one clock edge with a free choice of an idle cycle or a sample (address, value, period end) and of a grant. It holds stages R, D, A and W, the registered forwarding select, the forward register, copy 1 of the sum register, the SRAM words of both records, the drain counter, the readout engine and its clear two cycles behind. A word read at the edge that writes it reads as undefined. Checks: an undefined word is never added, the SRAM words equal the sum of the samples tagged into each record whenever the pipeline is empty, every word read out equals those sums, port A and port B are never used twice in one cycle on one SRAM, no update reads or writes a record that is being read, the readout starts only when no update of the record is in flight, and the pipeline always drains and every finished record is read.

It leaves out the other bank pairs, stream break, restart and BIST (they squash or wait and never overlap updates), period counts and P (any sample may end a period, and a completion without an EMPTY other record is an overrun), and the readout data path after the read. Sizes: two addresses, two records, sample values 1 and 2, five samples.

Findings, each from a changed copy of the model:

* Forwarding from the sum register only: with samples of one bin at cycles 0, 1 and 3, the third sample adds a word read in the cycle it was written.
* Forwarding over two cycles: samples of one bin three cycles apart read the word at the edge that writes it. The window must be three cycles.
* Oldest candidate first: with three samples of one bin in consecutive cycles, a sum is lost. The youngest candidate must win.
* ``record_ready`` after three cycles: an update writes into a record that is already being read. Four cycles is the least.

Bench cases
~~~~~~~~~~~

Each counterexample above is a case for the testbench. Expected results are the bin sums of the reference model.

.. list-table::
   :header-rows: 1

   * - case
     - stimulus
     - expected
   * - same bin, gap of one idle cycle
     - samples of one bin in cycles 0, 1 and 3 (W = 3 with an idle cycle inside the bin)
     - every sample added once
   * - same bin, three cycles apart
     - two samples of one bin with two idle cycles between them (W of 2 or more, capture FIFO running dry)
     - every sample added once
   * - same bin, consecutive
     - three or more samples of one bin without idle cycles (W of 3 or more)
     - every sample added once
   * - earliest grant
     - ``grant_valid`` in the cycle after ``record_ready`` rises, record completed by a sample in the last cycle before an idle gap
     - the last bin of the record holds its last sample
   * - tags around a restart
     - GEOMETRY written while samples of the axis are tagged in the restart cycle and the three cycles after it
     - those samples are dropped, the next record starts from zero, ``INVALID_RECORDS`` counts the records that held samples
   * - stream break with no free record
     - adc soft reset while the other record of the axis is waiting for or in readout
     - ``axis_ready`` is 0 until the invalid record is cleared, the finished record is still read, no record mixes samples from both sides of the break
   * - BIST start as a record becomes ready
     - MBIST_START while a record of an axis completes, so that the grant arrives after ``accept_hold`` rose
     - the readout completes and the record updates the loop, the SRAM wrapper assertion holds, records filling at the start are counted as invalid
   * - BIST start with tags in flight
     - MBIST_START in mid-traffic at 100 MSPS
     - tags of the three cycles after ``accept_hold`` are added, none arrives during the hold

Verification and synthesis results
----------------------------------

A unit testbench with the kit's SRAM model, the three BIST controllers and stand-ins for the sequencer and the demodulator compared every readout word with a behavioural model of the bin sums, checked that every SRAM word of a record reads zero when the record starts filling, and checked that every record that held samples was read or counted as invalid. The sample stream had one idle cycle in six plus 10% random idle cycles. All five runs passed in Verilator and in the four-state simulator. A copy of the bank pair without the three-cycle compare failed the forwarding run.

.. list-table::
   :header-rows: 1

   * - run
     - settings (N, W, offset and P of each axis)
     - samples
     - records read
     - invalid
     - overruns
   * - forwarding
     - (2, 1, 0, 8), (4, 1, 0, 6), (8, 1, 0, 4), then (64, 2, 0, 1), (64, 2, 1, 2), (22, 3, 0, 1), then (1,024, 1, 5, 1), (32, 16, 3, 2), (342, 3, 2, 3)
     - 87,660
     - 829
     - 2
     - 0
   * - overrun
     - demodulator granting 600 cycles late
     - 31,541
     - 63
     - 0
     - 205
   * - restart
     - 40 restarts, in mid-readout where one runs
     - 28,445
     - 203
     - 28
     - 0
   * - stream break
     - 30 breaks
     - 23,859
     - 174
     - 29
     - 0
   * - BIST
     - 16 runs, starts aimed at records becoming ready (2 grants served in the drain), one ignored start per run
     - 1,006
     - 26
     - 24
     - 16

Synthesis of the accumulator alone at the slow corner (1.08 V, 125 C) with the SRAMs as macros gives 6,407 cells, 1,822 of them registers, against 4,500 planned. Most of the excess is in the bank pairs: two 32-bit read registers at the macro pins, the sum register with its copy, the forward register, the readout pair stage and the per-SRAM port A data gating. The port A read registers of the twelve SRAM wrappers (384 flip-flops) serve the memory BIST and replace the controllers' own read registers. These figures rest on the synthesis estimate of wires. In the placed chip at the slow corner (ideal clocks, placement parasitics) the add and forward path from the read registers to the sum register had between -0.82 ns and +0.13 ns of slack in two placements of the same RTL, because synthesis maps the adder as a ripple chain that runs along the bit slices.
