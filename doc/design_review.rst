Design review
=============

The plan was reviewed before design work against the requirements alone, by working concrete cases through it. A second review of the plan added the cases S1 to S4, and the review of the changes after RTL freeze added S5 to S9. The review of the clock gating of release 1.1 added G1 to G4, and B1 corrects the release 1.0 power baseline that the gating is measured against. The review of release 1.2's domain resets added D1 and D2, and the review of release 1.4's functional ECO added E1 to E3. Each row gives the failing case, its severity, the fix that the specification carries (or the reason for none) and the test or run that covers it. Bench runs are named as in the verification document.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - At 100 MSPS an idle cycle falls about every 2.5 words. With W = 3 the samples of one bin arrive at cycles 3, 5 and 6, and sample 4's read is taken before sample 3's write, with a bubble between, so a sum is lost.
     - high
     - The add stage compares against every sum computed but not yet written when the read was taken: the sum register and two delayed copies, tagged by axis, record and bin, youngest first.
     - bench run ``test=forwarding``; the bin-update Murphi model with bubbles
   * - R2
     - With N = 1,024 and W = 1 word requests come every 614 cycles, so errors that waited for the next word request missed the 24-cycle latency by far.
     - high
     - A separate error request, issued as soon as the errors are registered and ahead of word requests, rewrites the current word without advancing the ramp or bias.
     - ``FIGURE loop_latency_cycles`` in ``test=workload``
   * - R3
     - A bias change and a ramp step two cycles apart read stale phase, integrator and gain, and one ramp step was lost every transit time.
     - high
     - Each state word is read in the stage that updates it. A bias change and a ramp step on one sample form one request.
     - bench run ``test=loop_order``
   * - R4
     - Three error products started in one cycle on two multipliers.
     - medium
     - Kp·e and Ki·e in the first multiplier cycle, Kg·e in the next, phase·gain four cycles after Kg·e. One and three multipliers have schedules of their own.
     - assertion in ``loop_datapath`` on every run; ``test=workload`` with all axes requesting
   * - R5
     - The SRAMs have no reset, so the first records summed unknown contents and the loop state never recovered.
     - high
     - Every SRAM is cleared through port A after each core reset, each BIST run and each axis restart, before samples are accepted.
     - four-state post-reset simulation past the first swap; ``test=resets``
   * - R6
     - BIST started from the TAP at a random cycle broke the macro's idle-cycle rule around ``BIST_EN``, and ``jtag_trst_n`` could stop a run.
     - medium
     - BIST entry and exit sequence with drained pipelines, functional enables low and idle cycles around each ``BIST_EN`` edge; a started run completes; records are cleared and invalid afterwards.
     - assertion in ``sram_512x32``; bench run ``test=mbist``; the drain bench ``make bist-drain`` with readouts, restarts and stream breaks against the start
   * - R7
     - A host soft reset held by a register blocked the packet that would clear it, and an adc reset left a record that fed a false rate error.
     - medium
     - Soft resets are pulses of 16 cycles ended by the hardware. Records interrupted by a flush are invalid, and samples are discarded until one whole period after the stream resumes.
     - bench run ``test=resets``
   * - R8
     - N = 2 with W = 1 gave S = 2, which asked the loop for five times its issue rate.
     - low
     - S of at least 64 samples, enforced by refusing the write.
     - bench runs ``test=registers`` and ``test=min_period``
   * - R9
     - SRAM input hold of about 0.9 ns at the slow corner needed about 3,400 delay cells with a balanced tree.
     - medium
     - SRAM clock pins on their own branches, clocked about 0.8 ns ahead of the channel registers.
     - hold reports at both corners after the clock tree; hold cells counted per channel in the run record
   * - R10
     - Memory BIST on all twelve SRAMs at once drew 2 to 7 times the workload's SRAM power.
     - medium
     - The bands run one after another, one port at a time.
     - IR-drop script on the BIST simulation's activity
   * - R11
     - A first synthesis below plan would pick a third multiplier that cannot raise the issue rate.
     - low
     - None to the rule, which is the requirements'. Each multiplier count has a schedule that uses every multiplier.
     - multiplier assertion and latency figure for the chosen count
   * - S1
     - All three axes request a word on one sample just after an error request was issued. The last word leaves several cycles late, so bins just after a bias change read the wrong modulation and give a false rate error.
     - medium
     - The loop document bounds the displacement of a word from its requesting sample, and the segment tables must give zero weight to every bin within that bound after each bias change and ramp step.
     - bench run ``test=coincident``
   * - S2
     - The electromigration limits were applied at workload power while the requirement sets them at 1.25 times peak power.
     - medium
     - Supply currents are sized and checked at 1.25 times peak power, the figures of the current check being scaled by 1.25 against the unchanged limits.
     - the project's electromigration script
   * - S3
     - Changing N during a readout sent a truncated record to the loop as valid, and the filling record kept a wrong period count.
     - high
     - A new geometry restarts the axis: the readout is stopped without a loop update, both records are cleared and counted as invalid, the period count restarts, and samples are accepted from the next full period.
     - bench run ``test=geometry``
   * - S4
     - ``BIST_EN`` held constant by case analysis in both 120 MHz modes is never timed, so a slow path to a far SRAM could violate the idle-cycle rule in silicon.
     - medium
     - The mbist mode has no case analysis on the ``BIST_EN`` pins, so the path from the BIST controller's register to every ``BIST_EN`` pin is timed at 120 MHz.
     - setup and hold in mode mbist at both corners
   * - S5
     - In scan shift the SRAM enables come from scan flops and toggle at random, so every SRAM is read and written at the test clock (19.9 mW of the 111.4 mW of shift with every scan flop toggling), and a ``BIST_EN`` change can meet an access, against the macro's rule of one idle cycle on each side.
     - medium
     - The SRAM wrapper holds both ports' functional enables, both BIST memory enables and ``BIST_EN`` at 0 while ``test_mode`` is 1. Memory BIST runs with ``test_mode`` at 0 and is unchanged. This is the one RTL change after freeze.
     - assertion ``scan_test_idle`` in the SRAM wrapper, driven by bench run ``test=jtag``, which raises ``test_mode`` during record updates and memory BIST; ``make shift-power``, which fails on any SRAM access while ``test_mode`` is 1
   * - S6
     - Peak power for the IR and supply-current targets was taken on the whole chip, but the output pads draw from IOVDD, so the core rails were judged against power that they do not carry.
     - low
     - Peak power is taken on core-rail power: the workload's and scan shift's power less their pad groups. The power checks document derives the IR bar at the workload's power and the factor for the supply currents from those figures.
     - the project's electromigration script; the IR drop report of the hand-off
   * - S7
     - The floorplan check accepted utilization within 2 points of 56%, so a core at 54% or 58% would pass, and the core of 2237.76 um on the 30.24 um grid came to 56.9%.
     - medium
     - The core is whole rows and whole sites, square within one row height, at 56.0%. The check holds the routed layout to 56.0% within 0.2 points and the placed layout to a band derived from the growth between placement and routing.
     - floorplan checks on the placed and routed layout, and their failing case on the 2237.76 um outline
   * - S8
     - Both ring margins were rounded up to 393.12 um, a multiple of 30.24 um, where the margin's parts need 380 um, which cost about 1.7% of die area.
     - low
     - Each margin is set from its parts in whole sites along x and whole rows along y.
     - the goal ``die_area_um2`` of sign-off; the floorplan document's derivation
   * - S9
     - With the ports idle in scan test, a stuck-at fault on an SRAM's functional enable, address or data pin passes memory BIST, which drives only the BIST pins, and scan, which observes no SRAM input.
     - medium
     - None in hardware. The gap in silicon test is listed in the test access document, with the functional test that would close it.
     - functional bench runs in simulation (``test=workload``, ``test=forwarding`` and the other record runs); no test on silicon
   * - G1
     - A clock gate closed while its unit still had work. With the output unit gated outside decimation steps, a host ``STATUS`` read raised ``response_valid`` and ``packet_idle`` accepted it, but ``packet_shift`` got no edge, so no packet left and the read timed out, and ramp steps between decimation steps never reached ``sum``. In the loop datapath a ``GAIN`` write while no axis update ran was lost, and the first ``word_request`` after reset met a closed gate, so no DAC word was ever issued.
     - high
     - A gate's enable is the OR of every load condition of the registers behind it. Request capture, pending flags, handshakes, state machines and counters stay on the ungated clock.
     - bench runs ``test=registers``, ``test=workload`` and ``test=loop_order`` on the gated RTL and on the gated final netlist
   * - G2
     - A self-clearing pulse froze at 1 when its gate closed. After a ``SOFT_RESET`` write of 2, ``host_soft_reset`` was set at the commit edge and the group's gate then closed, so ``request_toggle`` in the reset block toggled every core cycle, ``pulse_count`` never reached 15 and the host link stayed in reset until ``reset_n``. ``adc_soft_reset``, ``gain_write``, ``axis_restart`` (the axis stopped accepting samples), the demodulator's ``error_valid`` (error updates starved the DAC words) and the loop's ``word_valid`` (``dac_load`` held high) failed the same way. Opening the gate one cycle late instead lost the loads of the commit cycle.
     - high
     - Registers that return to a rest value by themselves stay on the ungated clock, or their gate stays open for the cycle after their last load.
     - the soft-reset, restart and gain cases of the bench (``test=resets``, ``test=geometry``, ``test=registers``) on the gated RTL; the four-state reset check
   * - G3
     - The clock tree script hung every clock gate's pin on its region's trunk net, which carries the double-width rule, the padding and the trunk check. Sixty write-strobe gates in the south strip and more in the channels would drag trunk wire into the channels and add tapers that fail the trunk check.
     - low
     - Each region buffer drives one gate-feed buffer beside the spine, and the region's gates hang on that buffer's net.
     - ``make check-trunk`` and the trunk net count on the gated layout
   * - G4
     - The scan stitching compared clock branches through buffers only, so each gate output was a new branch and every chain neighbour on another branch got a lockup latch and a tie cell (36.3 um2, toggling in every shift cycle). Five branches gave 225 latches in release 1.0.
     - low
     - The clock branch looks through clock gates as through buffers. The area change is taken from the synthesized gated netlist, latches included, before the outline moves.
     - the lockup latch count and cell area of the gated netlist in the run record; the scan shift simulation of all eight chains
   * - B1
     - The sign-off power of release 1.0 (run ``so_rel1``) puts 0.94 mW in the twelve SRAMs for the workload, which undercounts its SRAM accesses, so a saving claimed against that baseline would be too large.
     - medium
     - The workload's SRAM accesses are counted on the final netlist, and the access power above the sign-off macro group is given to the sign-off power analysis per SRAM instance (``power.macro_mw``). Release 1.0 is measured this way first, and that figure is the baseline.
     - ``make sram-power`` on the final netlist, whose count must agree with ``power.macro_mw`` within 2%, and ``make sram-power-bad``
   * - D1
     - With the JTAG gate and synchronizer moved beside the ``jtag_trst_n`` pad, ``reset_n`` from its pad at mid-north would run 3.11 mm to them, 98% of the old ``jtag_trst_n`` run, through the same kind of repair chain, leaving about +0.3 to +0.4 ns on its 8.333 ns bound. The host synchronizer beside the host link would be 2.52 mm from the pad.
     - medium
     - ``reset_n`` gets a planned route of ``sg13g2_buf_8`` every 400 um from its pad down the spine to the south strip and along the north edge to the west column, kept through repair as the core reset tree is. The JTAG gate and synchronizer stand at the spine end of the south strip beside the TAP, and ``jtag_trst_n`` gets the same kind of route.
     - sign-off slack of the ``reset_n`` and ``jtag_trst_n`` bounds and the route buffer count in the release run; ``make report-resets`` before and after; the reset synchronizer rule of ``make check-floorplan``
   * - D2
     - An adc soft reset during the 100 MSPS workload, where the core pops in about 40% of cycles. The write-side reset cleared the FIFO storage and dropped ``write_alive_r`` within the setup window of a core edge, so ``second_pending``, ``sample_valid``, ``sample_data`` and the read pointer could take a mix of old, zeroed and new bits. When that sample was the last of a record, the record swapped and fed a loop update about 40 core cycles before the stream break marked it. The command FIFO has the same structure, but no legal host sequence reaches it.
     - low
     - The capture unit stops popping at the ``SOFT_RESET`` commit until the adc domain has ended the pulse of the request and ``adc_in_reset`` is 0, and the stream break starts at the commit. Until commit 401e08e the wait ended once ``adc_in_reset`` had been seen at 1 and at 0. The FIFO storage has no reset. The crossing reasons are corrected.
     - bench run ``test=adc_soft_reset``, which also writes the soft reset after ``reset_n`` while ``adc_clk`` is stopped and starts the clock at 12 phases, and the assertion ``pop_at_reset_fall`` in every run of ``make sim``. Before commit 401e08e, where the wait ended on ``adc_in_reset`` alone, the assertion fired in all 12 phases and the model failed in the 5 where a word was delivered before the pulse.
   * - E1
     - The ECO as first planned moved both reset pins of the transmit FIFO's peer reset synchronizer from the host reset to the core reset and added no cell. The clock tree stage builds the core reset as a tree by location with at most eight pins a net, and its nets are fixed. Halving the 7,139 reset pins of run cts_1 in the same way gives 893 leaves, 888 of them with eight loads, so the leaf beside the host link would carry ten, above the sign-off fanout limit of 8. The nearest net with room lies about 2 mm away in the north strip.
     - high
     - The synchronizer has no reset. Its reset pins take the tie-high net that stage 1's D input gives up, and ``reset_n`` holds ``domain_alive`` at 0, so the two core edges that release the core reset flush it. The first sign-off of the ECO (run so_eco1) then showed that the direct path from ``domain_alive`` to stage 1 missed hold in scan shift and capture by up to 0.092 ns, because the host domain's flops run there on an earlier branch of ``core_clk``'s tree. In release 1.4's ECO stage 1 therefore took the level through one delay cell (``sg13g2_dlygate4sd3_1``) on the sites of five fillers. In a layout from the RTL the repair stage after routing puts the delay cells there that the scan-mode hold check asks for.
     - sign-off hold in scan shift and capture at every corner, and ``make reset-x-netlist`` on the final netlist
   * - E2
     - The same synchronized view on the command FIFO, whose core side reads. Both pointers stand at 6 (Gray 101) and the FIFO is empty. A host reset clears ``write_gray`` to 000. The core's pointer synchronizer and its alive synchronizer take the same two core edges, so a reset that lands in a setup window can bring the pointer one edge before the alive bit. In that cycle ``command_valid`` is 1, and the core pops ``storage[2]``, a command written four entries earlier (a ``GAIN`` write or an earlier ``SOFT_RESET``), and executes it again. In the transmit FIFO the same race only pushes bytes that the flush drops, but it makes the Gray-pointer crossing reason untrue there.
     - medium
     - Only a core side that writes gets the synchronized view. The command FIFO keeps the immediate view, with the interface's rule of 48 ``host_clk`` cycles after a ``SOFT_RESET`` write as its reason, and gets a pop stop like the capture unit's if a legal host sequence reaches it. The Gray-pointer crossing reason states the reset case.
     - the simulation assertion of ``tb/transmit_checks.sv``, bound in ``make sim`` and ``make sim-cases``, which fails on a command FIFO pop after a pointer step of more than one and on any pop in a core cycle in which the host reset asserts
   * - E3
     - The planned bench check that every packet around a host soft reset is whole. While rate packets back up, a packet holds the lane for 40 of every 41 ``host_clk`` cycles, so a host soft reset nearly always cuts the packet on the lane, which the host discards as the interface document states. The check fails on both RTLs, and zero-delay simulation cannot tell the two apart at the ports.
     - low
     - Each reset may leave one short packet. Every other packet must be whole, correct and in order, and the first packet after the reset whole. The assertion that ``tx_ready`` and the transmit FIFO's write handshake change only at a ``core_clk`` edge or with ``reset_n``, which must fire on release 1.3's RTL, is the test of the fix.
     - bench case ``test=tx_host_reset`` and the assertion, on the RTL (``make sim-cases``) and on release 1.3's transmit FIFO, where the assertion must fire (``make sim-transmit-bad``)
