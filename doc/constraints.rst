Constraints
===========

The chip is timed in four modes, each with its own SDC file in ``constraints/``. The functional and memory BIST modes share ``functional.sdc``, the two scan modes share ``test.sdc``, and all four share ``common.sdc`` for margins and board conditions. The test access port's budgets are in ``functional.sdc``. Synthesis and layout use the functional mode. Sign-off times every mode at the slow and fast corners.

.. list-table::
   :header-rows: 1

   * - mode
     - file
     - ``test_mode``
     - ``scan_enable``
     - SRAM BIST enables
   * - func
     - ``fog_chip_func.sdc``
     - 0
     - 0
     - held at 0
   * - mbist
     - ``fog_chip_mbist.sdc``
     - 0
     - 0
     - free
   * - shift
     - ``fog_chip_shift.sdc``
     - 1
     - 1
     - free
   * - capture
     - ``fog_chip_capture.sdc``
     - 1
     - 0
     - free

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - defined on
     - period in func and mbist (ns)
     - period in shift and capture (ns)
   * - ``core_clk``
     - port ``core_clk``
     - 8.333
     - 40.0
   * - ``adc_clk``
     - port ``adc_clk``
     - 20.0
     - not defined, port held at 0
   * - ``host_clk``
     - port ``host_clk``
     - 20.0
     - not defined, port held at 0
   * - ``jtag_tck``
     - port ``jtag_tck``
     - 40.0
     - 40.0
   * - ``dac_clk_int``
     - output of the DAC clock gate, core_clk passed on every other cycle
     - 16.667
     - not defined
   * - ``dac_clk_out``
     - output of the forwarding clock mux after the divider register, core_clk divided by 2
     - 16.667
     - not defined
   * - ``dac_clk``
     - port ``dac_clk``, from ``dac_clk_out``
     - 16.667
     - not defined

The DAC registers are clocked by a clock gate that passes every other pulse of ``core_clk``, so ``dac_clk_int`` has a period of 16.667 ns and the high time of ``core_clk`` (edges 1, 2 and 5 of its master). The forwarded clock comes from the divider register through its own clock mux and is defined at the mux output, because a clock on the register output itself would stop the clock tree builder. Both rise on the same ``core_clk`` edge. A word launched by ``dac_clk_int`` is captured by the DAC on the next rising edge of ``dac_clk``, 16.667 ns later. Paths from the core registers into the DAC registers are timed in one core cycle, which is the time they get.

The capture registers of the falling-edge samples are clocked through ``clock_inverter``. They are timed on the falling edge of ``adc_clk`` as the timer propagates it through the inverter and the clock mux, and the half-cycle transfer to the rising-edge registers is timed at 10 ns.

In the scan modes the clock muxes put every scanned domain on ``core_clk`` at 25 MHz. The tester holds ``jtag_tck`` and ``jtag_trst_n`` low, so the TAP stays in Test-Logic-Reset, and ``jtag_tck`` is held at 0 by case analysis like the other unused clock pads. The TAP and the boundary register are not scanned and are not timed in these modes, and ``jtag_tdo``, in high impedance, keeps its 8 ns budget against ``core_clk``. ``adc_clk`` and ``host_clk`` are held at 0 by case analysis, since their pads feed only the deselected mux inputs and the boundary register.

Every clock has 0.25 ns of setup uncertainty and 0.05 ns of hold uncertainty. Cell and net delays are derated by 5% early and late. No instance has only a typical view, so no 10% derate is needed. The SRAM's fast view is characterized at -55 C rather than -40 C, and it is taken as the macro's view at the fast corner.

Port budgets
------------

Every port has a pad, so port delays count from the clock edge at its pad pin, which is how the board sees them. Each input is driven by ``sg13g2_buf_4``, clocks included, and each output carries 10 pF.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - min (ns)
     - max (ns)
     - derivation
   * - ``adc_data``, ``adc_overrange``
     - ``adc_clk``, both edges
     - 1.0
     - 4.0
     - a sample is valid from 4.0 ns after the edge that launched it until 1.0 ns after the next edge
   * - ``dac_data``, ``dac_select``, ``dac_load``
     - ``dac_clk`` at its pad
     - 0.0
     - 7.5
     - the DAC captures on the next rising edge of the forwarded clock and needs 7.5 ns of setup and no hold
   * - ``host_rx_valid``, ``host_rx_data``
     - ``host_clk``
     - 2.0
     - 9.0
     - the host drives its symbols within 9 ns and holds them for 2 ns
   * - ``host_tx_valid``, ``host_tx_data``
     - ``host_clk``
     - -2.0
     - 8.0
     - 12 ns clock-to-out in a 20 ns cycle leaves 8 ns for the host, and the host needs 2 ns of hold
   * - ``jtag_tms``, ``jtag_tdi``
     - ``jtag_tck`` falling
     - 2.0
     - 10.0
     - the tester drives on the falling edge of TCK, half a cycle before the rising edge that samples
   * - ``jtag_tdo``
     - ``jtag_tck``
     - 0.0
     - 8.0
     - TDO changes on the falling edge and the tester samples it on the next rising edge with 8 ns of setup, because the TCK pad and tree and the TDO pad at 10 pF take about 12 ns of the half cycle
   * - every data input, shift and capture
     - ``core_clk``
     - 1.0
     - 5.0
     - tester budget at 25 MHz
   * - ``reset_n``, shift and capture
     - ``core_clk``
     - 4.0
     - 5.0
     - the tester releases reset after the clock has reached the reset synchronizers, whose first stages ``reset_n`` still resets directly
   * - every output, shift and capture
     - ``core_clk``
     - 0.0
     - 10.0
     - tester budget at 25 MHz

The budgets of the ADC, DAC and host link are the specification's. Those of the test access port and the scan modes are set here, and the sign-off configuration holds them as limits. ``slot_select`` has no budget in the functional modes. The select changes once a slot and the optical switch settles over ``SETTLE`` samples, so its pads are bounded to one core period from their registers by ``set_max_delay`` and have no hold check. The output pads' Liberty limits lie below the 10 pF board load, which their delay tables still cover, so their outside pins are listed as macro pins in the sign-off configuration.

Crossings
---------

.. list-table::
   :header-rows: 1

   * - crossing
     - scheme
     - constraint
   * - FIFO Gray pointers (capture FIFO, command FIFO, transmit FIFO)
     - two-flop synchronizer
     - maximum delay of one core period
   * - FIFO words
     - held until the synchronized write pointer passes them
     - maximum delay of one core period
   * - soft reset requests to the adc and host domains
     - toggle and synchronizer, widened to 16 cycles of the domain clock
     - maximum delay of one core period
   * - end of an adc soft reset pulse, back to the capture unit
     - toggle and synchronizer
     - maximum delay of one core period
   * - adc and host reset state for ``STATUS``
     - synchronizer
     - maximum delay of one core period
   * - host reset state into the transmit FIFO's core side
     - two-flop synchronizer without reset on ``core_clk``, flushed by the release of the core reset
     - maximum delay of one core period
   * - BIST start from the TAP, BIST status to the TAP
     - toggle and synchronizer, sticky bits and synchronizers
     - maximum delay of one core period
   * - domain resets to the far side of each FIFO, except the transmit FIFO's core side
     - reset synchronizer on the far side
     - maximum delay of one core period
   * - ``reset_n``, ``jtag_trst_n``
     - asynchronous assertion, release through each domain's synchronizer
     - maximum delay of one core period from the port

Each bound is a ``set_max_delay`` of 8.333 ns with ``-ignore_clock_latency`` between the core clocks and each of ``adc_clk``, ``host_clk`` and ``jtag_tck``, in both directions, together with a ``set_false_path -hold``. In the scan modes only ``core_clk`` remains, so there is no crossing. The path from ``domain_alive`` to the first flop of the transmit FIFO's host reset synchronizer is then an ordinary ``core_clk`` path with a hold check, which the repair stage after routing meets with delay cells where needed (clocking document, section "Transmit FIFO"). That crossing runs from a ``host_clk`` register to a ``core_clk`` register, which the existing bound between those clocks covers, so it needs no constraint of its own. No crossing has a false path for setup or a clock group, so every crossing keeps its bound. Signals between ``adc_clk`` or ``host_clk`` and ``jtag_tck`` (the boundary register samples the pads and the host registers) are timed with the normal relationship between the clocks.

Exceptions
----------

.. list-table::
   :header-rows: 1

   * - exception
     - modes
     - reason
   * - ``test_mode`` at 0 and ``scan_enable`` at 0
     - func, mbist
     - scan test is off, so the clock muxes pass the functional clocks
   * - ``test_mode`` at 1, ``adc_clk``, ``host_clk``, ``jtag_tck`` and ``jtag_trst_n`` at 0
     - shift, capture
     - scan test puts every scanned domain on ``core_clk`` and bypasses the reset synchronizers, and the tester holds the unused clock pads low and the TAP in reset
   * - ``scan_enable`` at 1 or 0
     - shift, capture
     - selects shift or capture
   * - the TAP's ``extest_reg`` at 0
     - all
     - keeps EXTEST out, so the boundary register does not drive the pads
   * - ``A_BIST_EN`` and ``B_BIST_EN`` of every SRAM at 0
     - func
     - the SRAMs are timed on their functional ports alone
   * - maximum delays and hold false paths between clocks
     - all
     - the crossings above
   * - maximum delay and hold false path from ``reset_n`` and ``jtag_trst_n``
     - func, mbist
     - asynchronous inputs, which the scan modes time as tester inputs instead
   * - maximum delay and hold false path to ``slot_select``
     - func, mbist
     - a slow select that changes once a slot

EXTEST drives the pads from the boundary register's update stage, a board test at TCK speed that none of the four modes runs. Its select is a register of the TAP (``extest_reg``), loaded in Update-IR with the decode of the new instruction, and the case value 0 is put on that register's output. Every other instruction, and the boundary register's capture from the core, stays timed.

Memory BIST mode
----------------

In the functional mode the SRAMs' ``A_BIST_EN`` and ``B_BIST_EN`` pins are held at 0 by case analysis. A constant pin is never timed, so the memory BIST mode leaves them free. The path from each BIST controller's enable register to the ``BIST_EN`` pins, and the BIST address, data and control paths behind the enable, are then timed at 120 MHz like the functional paths. The same holds in the scan modes, where the enables are not held either.
