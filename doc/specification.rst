Specification
=============

RamonaSpool-FOG is the digital processor of a three-axis closed-loop fiber-optic gyroscope. One detector and one 12-bit ADC observe three coils in turn through an optical switch. The chip sums the detector samples into per-axis records of one modulation period, demodulates each finished record into four errors, runs the rate, ramp and DAC gain loops of each axis, and drives the three phase modulators over one time-shared DAC bus. Decimated rates leave on a two-bit host link, which also carries the configuration. The chip is built in IHP SG13G2 as one flat level, ``fog_chip``, with 72 pads. Ports, packets and registers are in the interface document.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - modules
     - clock
     - function
   * - capture
     - ``adc_capture``
     - adc_clk
     - DDR input registers, two-sample words, eight-entry asynchronous FIFO into the core
   * - slot sequencer
     - ``slot_sequencer``
     - core_clk
     - per-axis phase counters, slot schedule, ``slot_select``, sample tags, DAC word requests
   * - accumulator
     - ``accumulator``, ``bank_pair`` (6)
     - core_clk
     - bin read-modify-write with forwarding, record swap, readout and clear, SRAM clearing, BIST entry and exit
   * - demodulator
     - ``demodulator``, ``correlator_lane`` (4)
     - core_clk
     - weighted sums of a finished record, scaling and saturation to errors
   * - loop datapath
     - ``loop_datapath``, ``loop_multiplier`` (``LOOP_MULTIPLIERS``)
     - core_clk
     - time-shared rate loop, ramp integrator, DAC gain loop, DAC words
   * - DAC interface
     - ``dac_interface``
     - dac_clk_int
     - DAC output registers
   * - output unit
     - ``output_unit``
     - core_clk
     - per-axis rate decimation, packet assembly for responses and rates
   * - host link
     - ``host_link``
     - host_clk
     - receive and transmit lanes, CRC, the two asynchronous FIFOs
   * - configuration
     - ``config_registers``
     - core_clk
     - register file, status, soft reset requests, axis restart
   * - memory BIST
     - ``mbist_controller`` (3)
     - core_clk
     - March C- on both ports of the four SRAMs of one band
   * - test access
     - ``jtag_tap``, ``boundary_register``
     - jtag_tck
     - IEEE 1149.1 TAP, boundary register, BIST instructions
   * - clocks and resets
     - ``clock_reset``
     - all
     - DAC clock divider, test clock muxes, reset synchronizers, soft reset pulses

``fog_core`` holds the units and the test-mode muxes. ``fog_chip`` holds ``fog_core`` and the pads. Every kit cell that the RTL instantiates stands behind a wrapper: ``sram_512x32``, ``clock_gate``, ``clock_mux``, ``clock_inverter``, ``sync_cell``, ``test_mux`` and one pad wrapper for each pad type. ``async_fifo`` is the common FIFO.

Sample path
-----------

Capture
~~~~~~~

The capture registers take each sample with its overrange flag at the pads, on the falling edge for a sample launched at a rising edge and on the rising edge for one launched at a falling edge. There is no falling-edge flip-flop in the library, so the falling-edge registers are clocked by an inverted ``adc_clk`` through ``clock_inverter``. Each rising edge writes one word of two samples, the earlier one first, into an eight-entry asynchronous FIFO with Gray-coded pointers. The core side pops one word and delivers its two samples on two consecutive core cycles. At 100 MSPS the core is busy 83% of the time and one cycle in six is idle. Idle cycles fall where the FIFO is empty, so their pattern follows the phase of the two clocks.

The FIFO is flushed by a reset of either side and reports not ready until both sides are out of reset. Its storage has no reset, because the pointers qualify every word.

An adc soft reset acts on samples in flight as follows. The commit cycle is the core cycle in which the configuration registers' ``adc_soft_reset`` pulse is 1, one cycle after the ``SOFT_RESET`` write leaves the commit stage of the command pipeline.

* No word is popped from the FIFO in the commit cycle or later, so the last pop is in the cycle before it. The pops resume only after the adc domain has ended the 16-cycle pulse of the last request and ``adc_in_reset`` has been seen at 0 after that. The first pop after the flush can come in the cycle after the first one in which both hold. The adc domain returns the request toggle to the core domain through a synchronizer when the pulse ends, so a commit made while the domain still holds its ``reset_n`` reset (``adc_clk`` stopped since ``reset_n``) keeps the pops stopped through the release, the pulse that follows it and the second release.
* The core keeps at most one request open, from its toggle until the domain has returned it. A commit while a request is open is held and toggles a new request as soon as the open one is returned. Two commits therefore give two pulses, one after the other, whatever the phase of ``adc_clk`` and whether it runs, and the pops stay stopped until the second pulse has ended. Any further commit while a request is open joins the held one.
* ``stream_break`` is 1 in the commit cycle. Every sample delivered from the commit cycle on is discarded, including the two samples of the last word popped, until each axis has discarded the rest of its current period and one further whole period of delivered samples.
* The accumulator applies the break three cycles after the commit cycle, when the tags of every sample delivered before it have arrived. Each axis's filling record that holds samples is then marked invalid and cleared without a loop update. Records completed by a sample delivered before the commit cycle stay valid.
* ``stream_break`` pulses a second time in the cycle after the FIFO reports ready again. That comes before the first pop after the flush, when no filling record holds a sample. The sequencer usually still keeps the first break for its next sample, and the second then changes nothing. Where a period of an axis starts on one of the two samples of the last word popped before the commit, the sequencer has already taken the first break there, takes the second as a break of its own, and that axis discards one more period. The second pulse was kept because it also marks a flush that no commit announced.

No sample therefore reaches the accumulator from the commit cycle until the pulse of the request has ended and the adc domain is out of reset. A pop is never made in a cycle where the write-side reset can reach the read side, which it does at once and not through a synchronizer.

Slot sequencer
~~~~~~~~~~~~~~

Each axis a has a phase counter ph that counts every delivered sample, modulo its period S = N * W. The tag phase of a sample is q = (ph - OFFSET) mod S, and its bin is q / W (integer division). The counters start at 0 when the core domain leaves reset and when the axis restarts. Counting is in samples, not cycles, so the schedule depends only on the sample index.

The optical switch serves one axis for K whole periods of that axis (a slot) and then moves to the next enabled axis in the order 0, 1, 2, 0. The sequencer runs this for every delivered sample:

1. In the slot of axis a, once K or more periods of the slot have ended, it seeks the next enabled axis b.
2. While seeking b, at the first sample whose tag phase for b equals (S_b - SETTLE) mod S_b, ``slot_select`` changes to b. With ``SETTLE`` at 0 that sample starts the slot of b at once.
3. Samples are discarded until the sample whose tag phase for b is 0, which is the first sample of the slot of b.

``SETTLE`` must be less than 64, so less than any period. With no axis enabled the sequencer waits, ``slot_select`` holds, and every sample is discarded. With a single axis enabled the sequencer still seeks that axis after each slot, so with ``SETTLE`` above 0 almost one period is discarded between slots. The first slot after reset goes to the lowest enabled axis. A sample inside a slot is accepted when the axis is ready and accepting: it is then tagged with axis, bin and a flag for the last sample of its period, and sent to the accumulator. Periods of a slot count towards the slot length whether their samples were accepted or not.

Acceptance is suspended and restarts at a period boundary after these events:

* After the axis becomes ready (its SRAMs are cleared), acceptance starts at the next period start of that axis inside a slot.
* After ``stream_break``, every axis discards the rest of its current period and one further whole period, and accepts again from the period start after that. Records that were filling are marked invalid.

Each axis requests DAC words from its untagged phase ph, in every sample whether or not the axis holds the switch. A bias change is requested when ph is 0 or S / 2, and a ramp step when ph is R or R + S / 2 (R is ``RAMP_OFFSET``). Where both fall on one sample they form one request with both flags.

Accumulator
~~~~~~~~~~~

Each axis has two records, one filling and one being read. A record is split into an even bank (bins 0, 2, 4 and so on) and an odd bank, and bin b lives at address b / 2 of the bank of its parity. The twelve SRAMs are indexed s = 4 * axis + 2 * record + parity. The ``bank_pair`` unit of one axis and one parity holds the SRAMs of both records of that parity. Port B of every SRAM only reads and port A only writes.

A bin update is a pipeline of five stages. Stage T registers the tag. Stage R drives the read address on port B. Stage D registers the SRAM read data at the macro's outputs. Stage A adds the sample to the registered read, or to the youngest sum for the same axis, record and bin that was computed but not yet written when the read was taken. Stage W writes the sum through port A. The forwarding window covers the sums of the three samples tagged one, two and three cycles earlier (the sum register and two delayed copies of it), youngest first, whatever idle cycles lie between them. Sample updates are never stalled.

A record completes at the end of its P-th accepted period. If the other record of the axis has been read and cleared, the two swap roles: the finished record waits for the demodulator and the cleared one fills from the next accepted sample. Otherwise the filling record is extended by one period, ``OVERRUNS`` counts, and the test repeats at the end of each further period. The period count of a record (1 to 1,023, saturating) travels with it to the demodulator.

A record becomes ready for readout four cycles after the last update into it was tagged, when the update pipeline has drained into it. Its readout reads both banks at one address per cycle, giving bins 2k and 2k + 1 together, for k from 0 to N / 2 - 1. Port A writes zero to each address two cycles behind the read. A record marked invalid is cleared in the same way without the demodulator and counts in ``INVALID_RECORDS``.

The SRAMs have no reset. After every core-domain reset, after each memory BIST run and when an axis restarts, the ``bank_pair`` units write zero to all 512 words of both their SRAMs through port A, which takes 512 cycles. The axis is not ready during that time, and its records start cleared with record 0 filling.

An axis restarts on a write of a new ``GEOMETRY``. A readout of that axis in progress is stopped and its record produces no loop update. Both records are cleared as above, the period counts restart, the phase counter restarts at 0, and samples are accepted from the first period start after the clear. The bias state b of the axis then follows the new phase counter as it does after reset, because the word request of the first sample after the restart sets b to 1 (section "Loop datapath").

Demodulator
-----------

The demodulator serves one finished record at a time, round-robin between the axes. Each of the four correlator lanes adds two weighted bins per cycle into a 48-bit signed sum. The weight of bin b for lane l comes from the axis's segment table: it is lane l's weight of the highest-numbered segment whose start bin is at most b, with segment 0 taken to start at bin 0. With the lane sum L (48 bits, wrapping) and the record's period count c, the error of lane l is

   E = sat24( (L * R) >>> (16 + SHIFT_l) ),   R = floor(65,536 / c)

where >>> is an arithmetic shift (rounding towards minus infinity) and sat24 clamps to -2^23 .. 2^23 - 1. The four errors of a record are registered together. In that cycle ``ERROR0`` to ``ERROR3``, ``ERROR_TIME`` and ``ERROR_COUNT`` of the axis are updated and an error request is raised to the loop datapath.

Loop datapath
-------------

Per axis the loop keeps the integrator I (32 bits signed), the ramp step s (32 bits signed), the ramp phase p (32 bits unsigned, 2^32 is 2π), the bias state b (0 or 1) and the DAC gain G (24 bits, 0 to 2^23 - 1, 2^22 is 1.0). After reset I, s and p are 0, b is 0 and G is 0x400000.

Products are of a 32-bit signed and a 24-bit signed operand. In the formulas, asr(x, n) is an arithmetic shift right by n bits and sat32 clamps to the 32-bit signed range. An error update with rate error e_r (lane ``LANE_SELECT[1:0]``) and gain error e_g (lane ``LANE_SELECT[3:2]``) computes:

   I' = sat32( I + asr(KI * e_r, 24) )

   s' = sat32( I' + asr(KP * e_r, 24) )

   G' = min( max( G + asr(KG * e_g, 24), 0 ), 2^23 - 1 )

and rewrites the axis's current DAC word with p and b unchanged. A word update with flags bias, ramp and restart computes:

   p' = (p + s) mod 2^32 if ramp, else p

   b' = 1 if restart, else not b if bias, else b

and forms a new word. The restart flag marks the request of the first sample after a restart of the axis, which has ph = 0, and it stays set when that request is merged with a pending request of the old phase. After a reset and after a restart alike, b is therefore 1 from the bias change at ph = 0 to the one at ph = S / 2 and 0 for the rest of the period. The ramp phase wraps at 2π, which is the 2π reset of the serrodyne ramp. The DAC word of either update is

   t = (p' + D) mod 2^32 if b' is 1, else (p' - D) mod 2^32

   word = min( (t[31:1] * G' + 2^36) >> 37, 65,535 )

with t[31:1] taken as a positive 31-bit number. Each update issues exactly one DAC word for its axis. The step s used by a ramp advance is sent to the output unit, which adds it to the axis's rate sum.

Requests and schedule
~~~~~~~~~~~~~~~~~~~~~

Each axis has one pending error request (with its two errors latched) and one pending word request (with its flags). Error requests are issued before word requests, round-robin among axes within each kind. An update is issued at most every two cycles with two multipliers and every four with one, always in the cycle phase that lines the DAC word register up with the rising edge of the 60 MHz DAC clock. Each state word is read in the stage that updates it, so updates of one axis issued two cycles apart see each other's results without a stall. The multiplier schedule and the pipeline for each value of ``LOOP_MULTIPLIERS`` are in the loop document.

The latency from the cycle in which an axis's errors are registered to the DAC pads is at most 24 core cycles when no other axis's update contends. The largest shift of a DAC word from its requesting sample, for use in placing zero-weight bins after each bias change and ramp step, is derived in the loop document.

Output unit
-----------

For each axis the output unit adds the step of every ramp advance to a 48-bit sum and counts the advances. It forms rate packets and responses as the interface document describes, and passes their bytes without CRC to the host link.

Host link
---------

The receive lane is deserialized in the host domain, checked for CRC and length, and passed as one command word through a four-entry asynchronous FIFO to the core. A dropped packet passes an error marker instead, which ``RX_ERRORS`` counts. Packet bytes from the output unit cross in an eight-entry asynchronous FIFO to the transmit lane, which appends the CRC.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - frequency
     - registers
   * - core_clk
     - pad ``core_clk``
     - 120 MHz, 25 MHz as test clock
     - almost all
   * - adc_clk
     - pad ``adc_clk``
     - 50 MHz, both edges
     - capture registers, FIFO write side
   * - host_clk
     - pad ``host_clk``
     - 50 MHz
     - host lanes, FIFO host sides
   * - dac_clk_int
     - core_clk divided by 2
     - 60 MHz
     - DAC output registers
   * - dac_clk
     - port ``dac_clk``, generated from dac_clk_int
     - 60 MHz
     - forwarded to the DAC
   * - jtag_tck
     - pad ``jtag_tck``
     - 25 MHz
     - TAP and boundary register

Each domain has its own reset synchronizer from ``reset_n``: the reset is asserted at once and released on the second rising edge of the domain's clock after ``reset_n`` rises. A soft reset from ``SOFT_RESET`` asserts the adc or host domain reset alone for 16 cycles of that domain's clock and then releases it, and takes effect only while that clock runs, so the host link can never hold itself in reset. Every asynchronous FIFO is flushed by a reset of either side and reports not ready to the other side until both sides are out of reset. No port accepts a transfer while the logic behind it is in reset. ``jtag_trst_n`` resets only the TAP and the boundary register. ``reset_n`` resets them too, so that EXTEST can never stay selected after power-up while ``jtag_tck`` is stopped.

The core side of the transmit FIFO sees a host-domain reset only at core edges. The host domain's registered alive level (``g_domain[1].domain_alive``, 0 while the domain is in reset) passes a two-flop synchronizer without reset on core_clk, for assertion as well as release, and the core side reports not ready from the second or third core edge after the host reset asserts. ``tx_ready`` therefore changes only at core edges. Bytes that the output unit writes in the two or three core cycles before the core side sees the reset enter the FIFO and are flushed with its pointers, as if dropped, and the rest of the packet that the reset cut is dropped as before, so none of them reaches the host domain. While ``reset_n`` is low the host reset holds ``domain_alive`` at 0, so the two core edges that release the core reset flush the synchronizer. The command FIFO keeps the immediate view of the host reset, because it is empty when that reset asserts (interface document, section "Commands, host to chip"), and the capture unit's pop stop covers the ADC FIFO (section "Capture").

.. list-table::
   :header-rows: 1

   * - reset
     - what it does
   * - ``reset_n``
     - every domain, the TAP and the boundary register; SRAMs are cleared afterwards
   * - adc soft reset
     - capture registers and FIFO write side; the core stops popping at the commit, the FIFO is flushed, the records filling at the commit are invalid (section "Capture")
   * - host soft reset
     - host lanes and both host FIFOs; the packet on the lane ends short, queued responses and rate packets in the FIFO are lost, the rest of a packet that the output unit was writing is dropped, the decimation sums in the core are kept
   * - ``jtag_trst_n``
     - TAP and boundary register; a running memory BIST continues

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_enable``
     - core_clk
     - notes
   * - func
     - 0
     - 0
     - 120 MHz
     - all clocks; BIST enables at the SRAMs held at 0
   * - mbist
     - 0
     - 0
     - 120 MHz
     - all clocks; BIST enables at the SRAMs held at 1
   * - shift
     - 1
     - 1
     - 25 MHz
     - one test clock for every scanned domain
   * - capture
     - 1
     - 0
     - 25 MHz
     - one test clock for every scanned domain

With ``test_mode`` at 1, clock muxes put adc_clk (both capture edges), host_clk and dac_clk_int on core_clk, and the reset synchronizers are bypassed.

Memory BIST and test access
---------------------------

The TAP has a four-bit instruction register. IDCODE is selected after a TAP reset.

.. list-table::
   :header-rows: 1

   * - instruction
     - code
     - data register
   * - EXTEST
     - 0000
     - boundary register, outputs driven from its update stage
   * - IDCODE
     - 0001
     - 32 bits, 0x1F06A001
   * - SAMPLE/PRELOAD
     - 0010
     - boundary register
   * - MBIST_START
     - 1000
     - bypass; entering Run-Test/Idle with this instruction starts a BIST run
   * - MBIST_STATUS
     - 1001
     - 16 bits: bit 0 running, bits 3:1 band done, bits 15:4 fail per SRAM; bit 0 is shifted out first
   * - BYPASS
     - 1111
     - 1 bit; every unlisted code also selects bypass

The boundary register has 45 cells. Cell 0 is next to ``jtag_tdo`` and is shifted out first. Inputs have observe-only cells, which capture the pad value. Outputs have a capture and update stage, and in EXTEST the pad is driven from the update stage.

.. list-table::
   :header-rows: 1

   * - cells
     - pad
   * - 0
     - ``adc_clk``
   * - 1
     - ``adc_overrange``
   * - 2 to 13
     - ``adc_data[0]`` to ``adc_data[11]``
   * - 14
     - ``core_clk``
   * - 15
     - ``reset_n``
   * - 16
     - ``host_clk``
   * - 17
     - ``host_rx_valid``
   * - 18, 19
     - ``host_rx_data[0]``, ``host_rx_data[1]``
   * - 20
     - ``host_tx_valid``
   * - 21, 22
     - ``host_tx_data[0]``, ``host_tx_data[1]``
   * - 23, 24
     - ``slot_select[0]``, ``slot_select[1]``
   * - 25
     - ``dac_clk``
   * - 26
     - ``dac_load``
   * - 27, 28
     - ``dac_select[0]``, ``dac_select[1]``
   * - 29 to 44
     - ``dac_data[0]`` to ``dac_data[15]``

A BIST run starts when MBIST_START is in the instruction register and the TAP enters Run-Test/Idle. In the core, sample acceptance stops for every axis, the update pipeline and any readout drain, and the functional memory enables are held low. The bands then run one after another. For each band the BIST enable of its four SRAMs rises with no access in the cycle before or after the edge, March C- runs on port A and then on port B of all four SRAMs in parallel, and the enable falls with one idle cycle on each side. After band 2 every SRAM is cleared, every record that held samples counts as invalid, and acceptance restarts as after a reset. Each macro's functional and BIST clock pins share one clock net. The bands take 30,735 core cycles (0.26 ms): 3 bands times 2 ports times 10 * 512 accesses, 30,720, and 5 cycles without access per band. The drain before them and 512 cycles of clearing after them add to that ("Test access", section "Memory BIST").

March C- uses solid backgrounds: write 0 up; read 0 and write 1 up; read 1 and write 0 up; read 0 and write 1 down; read 1 and write 0 down; read 0.

Scan
----

Eight balanced chains hold every core, adc, host and DAC register. The scan inputs are the ``adc_data[7:0]`` pads and the scan outputs the ``dac_data[7:0]`` pads, behind test-mode muxes (``test_mux``) in the RTL. The scan input of each ``test_mux`` is tied low in the RTL and joined to the end of its chain when the chains are stitched. The TAP and the boundary register are not in the chains.

RTL freeze
----------

The RTL is frozen at commit 3f11d8f. Later changes are to the testbench, the constraints, the layout scripts and the documents, with the exceptions below.

* Commit 2a75559 holds every SRAM port idle while ``test_mode`` is 1 (section "Scan test" of the test access document), because the SRAMs were accessed at random in scan shift and a ``BIST_EN`` change could meet an access. It adds one gate to each enable and leaves the function and memory BIST unchanged.
* Commit ad66875 adds the 23 clock gates of release 1.1 to the configuration registers, the demodulator, the loop datapath, the output unit and the memory BIST controllers (section "Clock gating" of the clocking document). In the sign-off power groups of release 1.0 (run so_rel1) the registers drew 43.58 mW of the workload's 76.68 mW, with one clock gate in the chip, although most of them load in few cycles. It changes no port of the chip and no register of the interface. Synthesis adds gates of its own for banks of at least eight register bits that share a load enable.
* Commits fbcfbf0 and d21bdf0 fix design review finding D2. A reset of a FIFO's write side reached its read side at once, so a core pop in the cycle where an adc soft reset asserted could take a torn sample, and a torn last sample of a record was used by the loop before the stream break marked it. The FIFO storage now has no reset, and the capture unit stops popping at the ``SOFT_RESET`` commit and starts the stream break there (section "Capture"). No port of the chip and no register changes.
* Commit 401e08e completes the D2 fix. The capture unit's wait ended on ``adc_in_reset`` alone, which is also 1 while the adc domain holds its ``reset_n`` reset. A soft reset written after ``reset_n`` with ``adc_clk`` stopped therefore let the pops resume when the domain was released, in the three ``adc_clk`` cycles before its pulse asserted. The adc domain now returns the request toggle when the pulse ends (``pulse_served``, through ``u_served_sync``), and the wait holds until that toggle matches the request and ``adc_in_reset`` is 0 (section "Capture"). It adds three flops and no port or register.
* Commit b4f6fdd fixes the transmit FIFO's host reset crossing. A host-domain reset reached the core side of the transmit FIFO between core edges, because the host reset cleared the flops of that side's peer reset synchronizer at once. ``tx_ready`` could then change within a core cycle. With the FIFO full, which is its normal state while packets are formed faster than the link sends them, the output unit's byte count and packet register and the host link's ``tx_drop_rest`` could disagree on the handshake, so the cut packet could lose its end or the next packet could start without its first byte. The synchronizer now takes ``g_domain[1].domain_alive`` as its data and has no reset (section "Clocks, resets and modes", design review findings E1 to E3). Release 1.4 made this change as an ECO on release 1.3's routed database, with one delay cell for hold in the scan modes (runs so_eco1 and so_rel5). Commit ec19daf takes it into ``rtl/``, and release 1.5 lays it out from the RTL. No port of the chip and no register changes.
* Commit 0fdc031 ends a slot when its period count reaches ``SLOT_PERIODS`` or more (section "Slot sequencer"). The count was compared for equality, so a write that lowered ``SLOT_PERIODS`` below the count of the running slot kept the switch on that axis until the 8-bit count wrapped, 253 periods later. The same commit makes the first word request after a restart set the bias state to 1 instead of toggling it (sequencer output ``word_restart``, held in the loop with the other request flags). A restart in the first half of a period otherwise left the bias inverted against the phase counter, which reverses the sign of the rate error and turns the rate loop into positive feedback.
* Commit d83cea9 counts in ``INVALID_RECORDS`` a record that a restart drops after its readout and before its errors (flag ``awaiting_errors`` of each axis in the accumulator). The readout had cleared its held flag, so it was counted nowhere.
* Commit c923a52 keeps an adc soft reset request open until the adc domain returns it (``request_again`` in ``clock_reset``). A second commit before the domain had acted on the first toggle cancelled it, so the pop stop ended before the first request's pulse, and words were popped within a few cycles of the write-side reset. A commit while a request is open now makes one more pulse after it (section "Capture").

The outline follows from the routed area of the design, as the floorplan document derives it. Release 1.1 takes it from the clock-gated design as the final layout scripts route it (run int_3).

.. list-table::
   :header-rows: 1

   * - item
     - release 1.1
     - release 1.0
   * - standard cells, routed, without fillers
     - 1.047 mm2
     - 1.040 mm2
   * - SRAMs
     - 1.808 mm2
     - 1.808 mm2
   * - core at 56%
     - 5.098 mm2
     - 5.086 mm2
   * - core, rows by sites
     - 597 by 4707
     - 597 by 4695
   * - core size
     - 2259.36 x 2256.66 um, 5.099 mm2
     - 2253.60 x 2256.66 um, 5.086 mm2
   * - ring margin, across and up
     - 380.16 um (792 sites), 381.78 um (101 rows)
     - the same
   * - die, rounded up to whole microns
     - 3020 x 3021 um, 9.123 mm2
     - 3014 x 3021 um, 9.105 mm2
