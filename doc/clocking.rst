Clocks, resets and the sample stream
====================================

The unit ``clock_reset`` derives every internal clock and domain reset of ``fog_core`` from the clock pads, ``reset_n`` and ``jtag_trst_n``. Each clock that leaves it passes through one kit cell behind a wrapper, so the constraints and the clock tree builder find every clock point by instance name. The capture unit ``adc_capture`` and the slot sequencer ``slot_sequencer`` turn the ADC stream into tagged samples and DAC word requests. Their timing is given here as far as verification needs it.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - clock point in ``u_clock_reset``
     - kit cell
     - frequency
     - registers
   * - ``core_clk``
     - pad ``core_clk``
     -
     - 120 MHz, 25 MHz as test clock
     - almost all
   * - ``adc_clk_rise``
     - ``u_adc_rise_mux/u_mux_cell``, pin X
     - ``sg13g2_mux2_2``
     - 50 MHz
     - rising-edge capture registers, FIFO write side, adc reset logic
   * - ``adc_clk_fall``
     - ``u_adc_inverter/u_inv_cell`` then ``u_adc_fall_mux/u_mux_cell``, pin X
     - ``sg13g2_inv_2``, ``sg13g2_mux2_2``
     - 50 MHz, inverted
     - falling-edge capture register
   * - ``host_clk_int``
     - ``u_host_mux/u_mux_cell``, pin X
     - ``sg13g2_mux2_2``
     - 50 MHz
     - host lanes, host sides of the host FIFOs, host reset logic
   * - ``dac_clk_int``
     - ``u_dac_clock_gate/u_gate_cell``, pin GCLK
     - ``sg13g2_slgcp_1``
     - 60 MHz, high for one half core period
     - DAC output registers, dac reset synchronizer
   * - ``dac_clk`` (forwarded)
     - register ``dac_divider``, then ``u_dac_forward_mux/u_mux_cell``, pin X, to the pad
     - ``sg13g2_mux2_2``
     - 60 MHz, half duty
     - none inside the chip
   * - ``jtag_tck``
     - pad ``jtag_tck``
     -
     - 25 MHz at most
     - TAP, boundary register, jtag reset synchronizer

In the flattened netlist the hierarchy separator is a dot, so the cells are found by patterns such as ``*u_dac_clock_gate.u_gate_cell``.

The DAC clock
~~~~~~~~~~~~~

Two core-domain registers toggle on every ``core_clk`` edge after the core reset: ``dac_phase_reg`` (reset value 1) and ``dac_divider`` (reset value 0). ``dac_phase`` is ``dac_phase_reg``, so it is 1 in the cycle in which the core reset is released and whenever ``CYCLE_COUNT`` is odd. ``dac_clk_int`` is ``core_clk`` passed by the clock gate in the cycles where ``dac_phase`` is 1. It therefore rises at the ``core_clk`` edge that ends each cycle with ``dac_phase`` at 1 and falls half a core period later. ``dac_divider`` rises at the same edges and drives the forwarded clock through its own mux, so ``dac_clk`` is in phase with ``dac_clk_int`` at half duty.

``dac_clk_int`` is a gated ``core_clk`` rather than the divider output because a clock taken from a register output changes after the registers of the same edge have been updated in simulation. The DAC registers would then take the core value of the same edge, one core cycle earlier than the cells do. Through the clock gate both edges are seen at once, and the DAC registers take the value from before the edge in simulation as in silicon. The generated clock ``dac_clk_int`` is defined on the gate output with ``core_clk`` as master and edges 1, 2 and 5. The forwarded clock is defined on the output of ``u_dac_forward_mux`` as ``core_clk`` divided by 2. While the core domain is in reset ``dac_phase_reg`` holds 1 and ``dac_clk_int`` runs at the core rate, which lets the dac reset synchronizer follow ``reset_n`` as the other domains do.

Test mode
~~~~~~~~~

``test_mode`` is static. At 1 it selects ``core_clk`` on every mux and opens the clock gate, so every scanned domain runs on the rising edge of the test clock. The falling-edge capture register gets ``core_clk`` without inversion. Every reset synchronizer is bypassed by a ``test_mux`` (``sg13g2_mux2_1``), so each domain reset follows ``reset_n`` directly and the soft reset pulses cannot reach a reset pin. The jtag reset follows ``jtag_trst_n`` and ``reset_n``.

.. list-table::
   :header-rows: 1

   * - output
     - ``test_mode`` = 0
     - ``test_mode`` = 1
   * - ``adc_clk_rise``
     - ``adc_clk``
     - ``core_clk``
   * - ``adc_clk_fall``
     - ``adc_clk`` inverted
     - ``core_clk``
   * - ``host_clk_int``
     - ``host_clk``
     - ``core_clk``
   * - ``dac_clk_int``
     - ``core_clk`` on every second edge
     - ``core_clk``
   * - ``dac_clk_out``
     - ``core_clk`` divided by 2
     - ``core_clk``
   * - ``core_rst_n``, ``dac_rst_n``
     - synchronized ``reset_n``
     - ``reset_n``
   * - ``adc_rst_n``, ``host_rst_n``
     - synchronized ``reset_n`` and the soft pulse
     - ``reset_n``
   * - ``jtag_rst_n``
     - synchronized ``jtag_trst_n`` and ``reset_n``
     - ``jtag_trst_n`` and ``reset_n``


Clock gating
~~~~~~~~~~~~

Registers that load in few cycles of the workload take ``core_clk`` through a clock gate. Every gate is an instance of ``clock_gate`` around ``sg13g2_slgcp_1``, whose latch holds the enable while ``core_clk`` is high. A gate's enable is the OR of every condition under which a register behind it loads, and it is also high while the unit's reset is asserted, so that every register behind a gate sees a clock edge in reset whatever state the gate's latch powers up in. The registers keep their asynchronous resets. Request capture, pending flags, handshakes, state machines, counters and every pulse register that returns to its rest value by itself stay on ``core_clk``, since a closed gate would freeze them.

The gates in the RTL are listed below, with the share of ``core_clk`` cycles in which each is open in the testbench's workload run (``make gate-duty``, RTL of commit ad66875). Register counts are taken from the synthesized netlist.

.. list-table::
   :header-rows: 1

   * - gate
     - enable
     - registers
     - open in the workload
   * - ``u_config_registers.u_read_gate``
     - a command is offered, or is in its execute or check stage
     - 667: read selects, read words, response and write data
     - 1.28%
   * - ``u_config_registers.u_global_gate``
     - commit of a ``CONTROL`` or ``SETTLE`` write
     - 9: ``axis_enable``, ``settle``
     - 0.03%
   * - ``u_config_registers.u_gain_gate``
     - commit of a ``GAIN`` write
     - 26: gain write axis and value
     - 0.03%
   * - ``u_config_registers.g_axis_register[a].u_sample_gate``
     - commit of a write to axis a's geometry, period, slot period, offset or ramp offset
     - 77 for each axis
     - 0.03% to 0.06%
   * - ``u_config_registers.g_axis_register[a].u_loop_gate``
     - commit of a write to axis a's depth, loop gains, shift, lane select, decimation or segments
     - 312 for each axis
     - 0.04% to 0.06%
   * - ``u_demodulator.u_read_gate``
     - the record read is not idle, or a partial or product load
     - 336: words, bins and the four lanes
     - 19.6%
   * - ``u_demodulator.u_scale_gate``
     - as the read gate
     - 574: segment table, divider, scaling and errors
     - 19.6%
   * - ``u_loop_datapath.u_multiply_gate``
     - an update is issued, or any stage holds a valid update
     - 312: multiplier, stage errors, step and word outputs
     - 25.4%
   * - ``u_loop_datapath.u_ramp_gate``
     - as the multiply gate
     - 121: current gain and ramp operands
     - 25.4%
   * - ``u_loop_datapath.g_axis_state[a].u_state_gate``
     - axis a's integrator, step, gain update, ``gain_write`` or phase write
     - 121 for each axis
     - 0.9% to 2.5%
   * - ``u_output_unit.g_axis[a].u_sum_gate``
     - a decimation move, or a loop step of axis a
     - 112 for each axis
     - 1.0% to 1.3%
   * - ``u_output_unit.u_packet_gate``
     - a response or rate packet is taken, or a byte is sent
     - 72: packet register
     - 8.5%
   * - ``g_mbist[b].u_mbist.u_run_gate``
     - the start pulse, or the controller is not idle
     - 38 for each band
     - 0.03%
   * - ``u_clock_reset.u_dac_clock_gate``
     - ``dac_phase`` (see the DAC clock)
     - 21: DAC output registers, dac reset synchronizer
     - 50.0%

In the workload 7.6% of the 4,097 registers behind the 23 unit gates are clocked in an average cycle. A register that loads in every cycle of a busy phase, such as the demodulator's lanes, is gated whole for the phase, and a group of registers that always load together is gated by the condition that loads them.

Synthesis adds fine gates of the same cell for banks of at least eight register bits that share one load enable (``tools/synth.tcl``). Their enable is the bank's load enable, and their test pin is joined to ``scan_enable`` after the floorplan (``flow/scan_swap.tcl``).

Every gate but the DAC gate takes ``scan_enable`` on its test pin. In scan shift the gates are open, so every gated register shifts. In capture they follow their functional enables, so capture also tests the enable logic, and their reset term is 0 because ``reset_n`` is held high. The DAC gate keeps ``test_mode`` on its test pin, as in release 1.0. In memory BIST the running band's controller gate opens on its start pulse and closes when the controller returns to idle, and the idle functional units stay gated.

The gates stand below the second level of the ``core_clk`` trunk. Each region buffer of the trunk drives one gate-feed buffer beside the spine, the region's gates hang on that buffer's net, and the tree builder balances the trees below the gates against the region's ungated tap (see the floorplan document).

Resets
------

Each domain has a two-flop ``sync_cell`` whose flops are reset by the source and whose data input is 1. The domain reset is asserted as soon as the source falls and released at the second rising edge of the domain clock after the source rises. The first stages of all synchronizers are named ``stage1_reg`` and must not end a scan chain.

.. list-table::
   :header-rows: 1

   * - reset
     - source
     - clock of its synchronizer
   * - ``core_rst_n``
     - ``reset_n``
     - ``core_clk``
   * - ``adc_rst_n``
     - ``reset_n`` or the adc soft pulse
     - ``adc_clk_rise``
   * - ``host_rst_n``
     - ``reset_n`` or the host soft pulse
     - ``host_clk_int``
   * - ``dac_rst_n``
     - ``reset_n``
     - ``dac_clk_int``
   * - ``jtag_rst_n``
     - ``jtag_trst_n`` and ``reset_n``
     - ``jtag_tck``

Soft resets
~~~~~~~~~~~

``adc_soft_reset`` and ``host_soft_reset`` are single core-cycle pulses from the ``SOFT_RESET`` register. Each request toggles a core-domain register, and the toggle crosses into its domain through a ``sync_cell``. The domain sees the change two or three domain cycles after the core pulse and, at the next edge, sets its pulse register for exactly 16 domain clock cycles, after which the hardware releases it. In the host domain a new request during a pulse restarts the count. In the adc domain no new request reaches the domain during a pulse: the core holds a request made while an earlier one is open and toggles it only once the domain has returned the earlier one at the end of its pulse, so it is served by a second pulse that starts three to five ``adc_clk`` cycles after the first has ended (section "Capture"). The domain reset is the synchronized ``reset_n`` AND the inverted pulse register, both flops of the domain clock, so the reset is asserted and released on domain clock edges. The pulse logic itself is reset only by the synchronized ``reset_n``.

``adc_in_reset`` and ``host_in_reset`` are core-domain views for ``STATUS``. A domain register that is cleared by the domain reset and set at the first domain edge after its release crosses through a ``sync_cell`` into the core domain. The view rises two or three core cycles after the domain reset is asserted and falls within one domain cycle plus three core cycles of its release. Both read 1 while the core domain is in reset. The host domain's register (``g_domain[1].domain_alive``) also feeds the transmit FIFO's peer reset synchronizer (section "Transmit FIFO").

What each reset does
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - reset
     - what it does
   * - ``reset_n``
     - every functional domain. The core domain releases first, at its second clock edge. The DAC registers follow at the second ``dac_clk_int`` edge, and the adc and host domains at the second edge of their own clocks, so those two need their clocks running to leave reset. All FIFOs are empty afterwards, the sequencer starts with every phase counter at 0 and no slot, and the accumulator clears the SRAMs.
   * - adc soft reset
     - the capture registers and the write side of the capture FIFO for 16 ``adc_clk`` cycles. The core side pops nothing from the commit cycle until the domain has returned the request toggle at the end of the pulse and ``adc_in_reset`` is 0, and ``stream_break`` pulses in the commit cycle, so every axis discards the rest of its current period and one more and the filling records are invalid. The FIFO is flushed and reads nothing until both sides are ready again. The phase counters keep counting delivered samples, so the sample index continues across the gap without the dropped samples.
   * - host soft reset
     - the host lanes and the host sides of both host FIFOs for 16 ``host_clk`` cycles. Queued responses and rate packets are lost. The core side of the host link and the decimation sums are kept. The transmit FIFO's core side sees the reset two or three core edges after it asserts, and the bytes written in between are flushed.
   * - ``jtag_trst_n``
     - the TAP and the boundary register only.

Asynchronous FIFO
-----------------

``async_fifo`` keeps its words in flops written by the write clock, without reset, and Gray-coded pointers of ``DEPTH_LOG2 + 1`` bits, each crossing through one ``sync_cell`` per bit. The read data are a multiplexer of the storage at the read pointer, valid with ``read_valid`` (first-word fall-through). A word moves when valid and ready are both 1.

Each side passes the other side's reset through a ``sync_cell`` clocked by its own clock, whose flops are reset by the other side's reset (the transmit FIFO's core side differs, see section "Transmit FIFO"). While that synchronizer reads 0 the side reports not ready (``write_ready``, ``read_valid`` and its ``*_side_ready`` at 0), clears its own pointer on every clock edge and takes the other side's pointer as 0. A reset of either side therefore flushes the FIFO, and neither side moves a word until both are out of reset. The other side must see at least one edge of its own clock during the reset, so that its pointer is cleared before the reset side starts again. Every reset in the chip lasts at least two cycles of the slowest clock of its FIFOs (soft resets last 16 domain cycles, and ``reset_n`` resets both sides at once).

Transmit FIFO
~~~~~~~~~~~~~

The transmit FIFO's core side takes a synchronized view of the host domain's reset, so that ``tx_ready`` changes only at core edges. With the immediate view of the other FIFOs, a host-domain reset would reach that side between two core edges. ``read_alive_w``, ``write_ready``, ``tx_discard`` and ``tx_ready`` would then follow the reset without a register, while the output unit loads its byte count and packet register on ``tx_valid`` and ``tx_ready``, and the host link loads ``tx_drop_rest`` on ``tx_valid`` and ``tx_discard``. With the FIFO full at that moment some of those flops could take the handshake and others not.

``async_fifo`` has the parameter ``SYNC_READ_ALIVE`` and the input ``read_alive``. With the parameter at 1, ``u_read_reset_sync`` takes ``read_alive`` as its data and has no reset, so the write side sees the read domain's reset only at write clock edges, for assertion as well as release. Only the transmit FIFO sets it, with ``read_alive`` driven by ``g_domain[1].domain_alive`` (``host_alive`` at the ports of ``clock_reset`` and ``host_link``). That register is cleared at once by the host domain reset and set at the first ``host_clk`` edge after its release.

.. list-table::
   :header-rows: 1

   * - event
     - ``read_alive_w`` of the transmit FIFO
   * - host reset asserts
     - falls at the second or third core edge after it
   * - host reset is released
     - rises at the second or third core edge after the next ``host_clk`` edge
   * - ``reset_n`` released
     - 0 in the first core cycle after the core reset, because ``reset_n`` holds ``domain_alive`` at 0 through the two core edges that release the core reset

The bytes that the output unit writes in the two or three core cycles before ``read_alive_w`` falls enter the FIFO. From the next core edge the write pointer is held at zero, so they are flushed with the pointers as if dropped, and ``tx_drop_rest`` then drops the rest of the cut packet. The 16-cycle pulse (about 38 core cycles) outlasts the synchronizer, so the core side has cleared its pointer long before the host side leaves reset. The synchronizer has no reset because the core reset tree has no room for its two pins beside the host link without a new cell (design review finding E1). It is flushed at every ``reset_n`` as the table states.

In the scan modes the host domain's flops run on ``core_clk`` through the test clock mux, from an earlier branch of the tree than the synchronizer, so the path from ``domain_alive`` to stage 1 is an ordinary ``core_clk`` path with a hold check there. The repair stage after routing puts delay cells before stage 1 where that check needs them (floorplan document, section "Repair after routing"). In the functional modes the path is the crossing of the host reset state, and the cells' delay counts against its bound of one core period (constraints document, section "Crossings").

A read-side reset moves ``read_gray`` to zero, more than one bit at a time. For up to two core cycles before ``read_alive_w`` falls, the write side can compute ``write_full`` from a pointer with some bits old and some new. ``tx_ready`` is formed from core registers alone, so this can only let the output unit push bytes that the flush then drops.

The synchronized view fits only a FIFO whose core side writes. Where the core side reads, a write pointer that jumped to zero could arrive one edge before the alive bit falls, and the core would pop a stale word and repeat an old command (design review finding E2). The command FIFO therefore keeps the immediate view. It is empty when a host reset asserts, because the interface's rule puts the next command at least 48 ``host_clk`` cycles after the ``SOFT_RESET`` write that requests the reset (interface document, section "Commands, host to chip"). The capture unit's pop stop covers the ADC FIFO's core side (section "Capture").

Capture
-------

The ADC drives a sample after each ``adc_clk`` edge, valid from 4.0 ns after that edge to 1.0 ns after the next. Each sample is captured at the opposite edge, in the middle of its valid window.

.. list-table::
   :header-rows: 1

   * - sample launched at
     - captured at
     - register (13 bits with overrange)
     - clock
   * - rising edge t
     - falling edge t + 10 ns
     - ``fall_capture``
     - ``adc_clk_fall``
   * - falling edge t + 10 ns
     - rising edge t + 20 ns
     - ``rise_capture``
     - ``adc_clk_rise``

At the rising edge t + 20 ns ``early_sample`` also takes ``fall_capture``, which was launched at the falling edge half a cycle before. This transfer is timed at 10 ns, and ``early_sample`` is not loaded at any other edge, so the falling-edge register always has the full half cycle. ``early_sample`` and ``rise_capture`` then hold the two samples of one ``adc_clk`` period in launch order. At the next rising edge the word ``{early_sample, rise_capture}`` (26 bits) is written into an eight-entry ``async_fifo`` with ``DEPTH_LOG2`` = 3. The first word is written at the second rising edge after the adc reset is released. A word that finds the FIFO not ready is dropped.

The core side pops a word when ``read_valid`` is 1, no second sample is pending and no adc soft reset is in progress. It presents the earlier sample with ``sample_valid`` in the cycle after the pop and the later sample in the cycle after that, so a word takes two core cycles and the next pop can follow at once. The core can take 60 million words a second against the 50 million that arrive. ``fifo_ready`` is the read side's ``read_side_ready``.

``adc_soft_reset`` stops the pops in its own cycle, the commit cycle, and sets a wait. At the end of each pulse the adc domain copies the request toggle that the pulse served into ``pulse_served``, which ``u_served_sync`` brings back to the core clock. A request is open while the returned toggle differs from ``request_toggle``. A commit while a request is open does not toggle, because a second toggle could cancel one that stage 1 of ``u_request_sync`` has already taken and end the wait before that request's pulse. It sets ``request_again`` instead, which toggles a new request at the first core edge after the open one is returned. The wait ends when no request is open, ``request_again`` is 0 and ``adc_in_reset`` is 0, and the pops resume in the cycle after it ends. ``adc_in_reset`` alone would not do, because it is also 1 while the domain holds its ``reset_n`` reset before the request is seen. Every toggle is therefore held until the domain has served it, two commits give two pulses however slowly ``adc_clk`` runs or whether it runs at all, and the domain never sees a toggle change during its pulse. ``request_again`` is a core register and adds no crossing. The write-side reset drops ``write_alive_r`` and so ``read_valid`` at once, not at a core edge, and the wait keeps every pop away from that moment.

``stream_break`` is 1 in the commit cycle, and once more in the cycle after ``read_side_ready`` rises, but only if it had already been 1 since the last core reset. The first start after a core reset gives no pulse, because the records are cleared after every core reset anyway. The second pulse of a soft reset comes before the first pop after the flush, when the filling records hold no sample. It changes nothing where the sequencer still keeps the first break, and costs an axis one more discarded period where a period of that axis starts on one of the two samples of the last word popped before the commit (specification, section "Capture").

FIFO depth
~~~~~~~~~~

A word is written every 20 ns. Its pointer reaches the read side two or three core cycles later (at most 25 ns), and the reader pops it within one more cycle if it is busy with the second sample of the previous word. Because the reader is faster than the writer, no more than two words are held at once at 100 MSPS. The write side sees the read pointer through its own two-flop synchronizer, up to three ``adc_clk`` cycles (60 ns) late, in which three more words are written. The occupancy that the write side can see is therefore at most six, and an eight-entry FIFO never reports full. A four-entry FIFO would stall the writer in the worst phase alignment of the two clocks.

Slot sequencer
--------------

The sequencer processes one delivered sample per cycle in a fixed pipeline, whatever the data and idle cycles. For a sample with ``sample_valid`` in cycle c the outputs are:

.. list-table::
   :header-rows: 1

   * - output
     - cycle
   * - ``word_request``, ``word_bias``, ``word_ramp``, ``word_restart``
     - c + 2
   * - ``tag_valid``, ``tag_axis``, ``tag_bin``, ``tag_sample``, ``tag_period_end``
     - c + 3
   * - ``slot_select``, when this sample switches it
     - from c + 3

Stage 0 registers the sample with ``axis_enable``, ``axis_ready`` and ``accept_hold`` as they are in cycle c. Stage 1 holds the phase counters and compares each counter with its targets. Stage 2 runs the slot state machine, the acceptance rules and the bin counters, and stage 3 is the tag register.

Events and configuration
~~~~~~~~~~~~~~~~~~~~~~~~

``stream_break`` and ``axis_restart`` in cycle c apply before the sample delivered in cycle c, or before the next sample if none is delivered in c, and after every earlier sample. A restart sets the axis's phase ph to 0 for that sample.

The targets are compared as values of ph. Tag phase 0 is where ph equals ``OFFSET``, the end of a period is where the next ph equals ``OFFSET``, and the switch point is ph = (``OFFSET`` - ``SETTLE``) mod S. ``OFFSET`` and ``RAMP_OFFSET`` are read in stage 1, so a change applies to every sample delivered from the cycle before the change on. The period S = N * W, S / 2 + ``RAMP_OFFSET`` and the switch point are computed by one shared multiplier and adder, one axis per cycle, from the configuration of that axis registered one cycle earlier. They reach the comparisons up to eight cycles after a change of ``GEOMETRY``, ``SETTLE`` or ``RAMP_OFFSET``. Their reset values follow the register defaults, so the first samples after a reset see settled targets. ``SLOT_PERIODS`` and W are read in stage 2. Configuration is written through the host link, so none of these windows can be aimed at by a command.

Slot schedule
~~~~~~~~~~~~~

The state is one of idle, seek b, settle b and slot b, with the axis b that it concerns. For every sample the sequencer first updates the state for the events of that sample and then processes the sample:

1. Idle with any axis enabled becomes seek of the lowest enabled axis. This gives the first slot after reset, and the first slot after axes are enabled from none.
2. Seek, settle or slot of an axis that is no longer enabled becomes seek of the next enabled axis after it in the order 0, 1, 2, 0, or idle if none is enabled. A slot ends this way at once, in the middle of a period.
3. Slot b ends at once in the same way when b restarts. Seek and settle of a restarting axis continue with its new phase.
4. In seek b, the sample whose tag phase for b is (S - ``SETTLE``) mod S sets ``slot_select`` to b. With ``SETTLE`` at 0 this sample has tag phase 0 and is the first sample of the slot. Otherwise the state becomes settle b and the sample is discarded.
5. In settle b, samples are discarded until the sample with tag phase 0 for b, which is the first sample of the slot.
6. In slot b, the sample at the end of each period of b counts one period. At the end of a period that brings the count to K or more, the next sample is processed in seek of the next enabled axis after b, which is b itself when b is the only enabled axis. A ``SLOT_PERIODS`` lowered below the count of the running slot therefore ends the slot at the end of its current period.

Idle discards every sample and holds ``slot_select``, which is 0 after reset. Enabling further axes changes nothing until the next seek chooses its axis. Periods count towards K whether or not their samples were accepted.

Acceptance
~~~~~~~~~~

A sample is accepted, tagged and sent to the accumulator only inside a slot, and only within a period whose first sample (tag phase 0) was accepted. The first sample of a period of b in slot b is accepted when ``axis_ready`` of b is 1, ``accept_hold`` is 0 and b has no period to skip. A later sample of that period is accepted when the sample before it was accepted, ``axis_ready`` and ``accept_hold`` still allow it, and neither ``stream_break`` nor a change of the axis's ``OFFSET`` came between them. Once a period has lost a sample it is never tagged again, so ``tag_period_end`` marks the last sample of a period that was accepted completely.

``stream_break`` clears acceptance on every axis and marks one period to skip. At the next period start of each axis that mark is consumed and that period is discarded, so the axis discards the rest of its current period and one whole period, and accepts again from the period start after that. A change of ``OFFSET`` moves tag phase 0, and the period in progress is dropped because its bins no longer follow from its start. ``accept_hold`` and ``axis_ready`` are sampled in the delivery cycle, so tags of samples delivered before ``accept_hold`` rose can follow it by up to two cycles.

Bins are counted, not divided. The bin and in-bin counters of each axis restart at every sample with tag phase 0 and advance by one sample in every delivered sample, the bin stepping when the in-bin count reaches W - 1. Because tags are only emitted in periods that started at tag phase 0, every tagged bin equals q / W.

Word requests
~~~~~~~~~~~~~

Every axis, enabled or not and in its slot or not, raises ``word_request`` for a sample whose ph is 0 or S / 2 (with ``word_bias``) or ``RAMP_OFFSET`` or ``RAMP_OFFSET`` + S / 2 (with ``word_ramp``). Where both fall on one sample they form one request with both flags. The request of the first sample after a restart of the axis, which has ph = 0, also carries ``word_restart``.
