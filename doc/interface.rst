Interface
=========

This document gives what is seen at the pins and through the host link of ``fog_chip``: the ports, the host packets, the register map and the outcome wherever two requests can meet on one address or resource. Behaviour inside the units is in the specification.

Ports
-----

All signal pads are 3.3 V I/O cells of the kit. Inputs use ``sg13g2_IOPadIn``, outputs ``sg13g2_IOPadOut16mA``, and ``jtag_tdo`` uses ``sg13g2_IOPadTriOut16mA``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - side
     - clock
     - function
   * - ``adc_clk``
     - in
     - west
     - (clock)
     - ADC forwarded clock, 50 MHz at most, data on both edges
   * - ``adc_data[11:0]``
     - in
     - west
     - ``adc_clk`` both edges
     - ADC sample, offset binary; ``adc_data[7:0]`` are also the scan inputs in test mode
   * - ``adc_overrange``
     - in
     - west
     - ``adc_clk`` both edges
     - ADC overrange flag of the same sample
   * - ``dac_clk``
     - out
     - east
     - (clock)
     - forwarded DAC clock, 60 MHz, in phase with the DAC data launch clock
   * - ``dac_load``
     - out
     - east
     - ``dac_clk``
     - 1 in a ``dac_clk`` cycle that carries a new DAC word
   * - ``dac_select[1:0]``
     - out
     - east
     - ``dac_clk``
     - axis of the word (0, 1 or 2)
   * - ``dac_data[15:0]``
     - out
     - east (15:8), north (7:0)
     - ``dac_clk``
     - DAC word, unsigned; ``dac_data[7:0]`` are the scan outputs in test mode
   * - ``slot_select[1:0]``
     - out
     - north
     - ``core_clk``
     - axis that the optical switch selects
   * - ``core_clk``
     - in
     - north
     - (clock)
     - core clock, 120 MHz (25 MHz as test clock)
   * - ``reset_n``
     - in
     - north
     - asynchronous
     - chip reset, active low
   * - ``host_clk``
     - in
     - south
     - (clock)
     - host link clock, 50 MHz
   * - ``host_rx_valid``
     - in
     - south
     - ``host_clk``
     - receive lane symbol valid
   * - ``host_rx_data[1:0]``
     - in
     - south
     - ``host_clk``
     - receive lane symbol
   * - ``host_tx_valid``
     - out
     - south
     - ``host_clk``
     - transmit lane symbol valid
   * - ``host_tx_data[1:0]``
     - out
     - south
     - ``host_clk``
     - transmit lane symbol
   * - ``jtag_tck``
     - in
     - south
     - (clock)
     - test clock, 25 MHz at most
   * - ``jtag_tms``, ``jtag_tdi``
     - in
     - south
     - ``jtag_tck`` rising
     - IEEE 1149.1 mode select and data in
   * - ``jtag_tdo``
     - out (tri-state)
     - south
     - ``jtag_tck`` falling
     - IEEE 1149.1 data out, driven only in Shift-IR and Shift-DR
   * - ``jtag_trst_n``
     - in
     - south
     - asynchronous
     - TAP reset, active low
   * - ``test_mode``
     - in
     - south
     - static
     - 1 selects scan test: all scanned domains on ``core_clk``, reset synchronizers bypassed
   * - ``scan_enable``
     - in
     - south
     - static in capture
     - 1 shifts the scan chains (only with ``test_mode`` at 1)

Each side also carries five supply pads: ``VDD`` and ``VSS`` (core, 1.2 V) and ``IOVDD`` and ``IOVSS`` (I/O, 3.3 V).

ADC interface
~~~~~~~~~~~~~

The ADC drives a new sample after every edge of ``adc_clk``, valid from 4.0 ns after that edge until 1.0 ns after the next one. The chip takes the sample launched at a rising edge on the following falling edge and the one launched at a falling edge on the following rising edge. Samples keep the order in which they were launched. A sample is 12 bits of offset binary (0 to 4095) with its ``adc_overrange`` flag. The core accepts the stream at 100 MSPS without loss. Samples that arrive while the adc or core domain is in reset, or while the capture FIFO reports not ready, are dropped and not counted.

A write that sets ``SOFT_RESET`` bit 0 stops the sample stream in the core cycle in which it takes effect (the commit cycle, given in the specification's section "Capture"). From that cycle no sample reaches the accumulator until the adc domain has ended the 16-cycle reset pulse of the request and left reset (``STATUS`` bit 7 at 1 after the pulse). Samples already in the capture FIFO are dropped with the flush, and samples delivered from the commit cycle on are discarded. The record that each axis is filling at the commit cycle is invalid, gives no loop update and counts in ``INVALID_RECORDS``. Records completed before the commit cycle stay valid and are demodulated as usual. Each axis accepts samples again from its second period start after the stream resumes. With ``adc_clk`` stopped the stream stays stopped until the clock runs and the pulse has ended. This holds also for a write made after ``reset_n`` before ``adc_clk`` has run, while ``STATUS`` bit 7 is still 0 from that reset: the samples of the adc_clk cycles between the release from ``reset_n`` and the pulse are flushed with the pulse and never delivered. A write that commits while the request of an earlier write is still open, that is from the earlier commit cycle until two or three core cycles after the earlier pulse has ended, is served by a second pulse. The adc domain starts that pulse three to five ``adc_clk`` cycles after the first has ended, and the stream stays stopped until the second pulse has ended and the domain has left reset. ``STATUS`` bit 7 can read 1 for two or three ``adc_clk`` cycles between the two pulses. Further writes in the same time are served by the same second pulse. This holds also for two writes made before ``adc_clk`` runs after ``reset_n``: the domain makes both pulses once the clock runs. A write that commits later starts a new request at once.

DAC interface
~~~~~~~~~~~~~

``dac_data``, ``dac_select`` and ``dac_load`` are launched by the rising edge of the internal 60 MHz clock and are captured by the DAC on the next rising edge of ``dac_clk``. A word is presented for exactly one ``dac_clk`` cycle with ``dac_load`` at 1. In cycles without a new word ``dac_load`` is 0 and ``dac_data`` and ``dac_select`` keep their last values. After reset all three are 0.

Host link
---------

The link is system-synchronous to ``host_clk``. Both lanes carry two-bit symbols, one per ``host_clk`` cycle, while their valid is 1. A packet is one unbroken run of valid symbols, and packets are separated by at least one cycle with valid at 0. Bytes are sent most significant bits first: bits 7:6, then 5:4, 3:2 and 1:0. The last byte of every packet is a CRC-8 with polynomial x^8 + x^2 + x + 1 (0x07), initial value 0x00, no final inversion, computed most significant bit first over all earlier bytes of the packet.

Commands, host to chip
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - command
     - bytes
     - layout
   * - write
     - 7
     - 0x57, address, data[31:24], data[23:16], data[15:8], data[7:0], CRC
   * - read
     - 3
     - 0x52, address, CRC

A packet with a wrong CRC, an unknown first byte or a length that does not fit its command is dropped and counts in ``RX_ERRORS``. Commands are executed in the order received. The receive lane accepts a packet whose first symbol comes at the fifth rising edge of ``host_clk`` after ``reset_n`` rises, or at the third after a soft reset pulse ends, and at any later edge. Packets that start earlier, or while the domain is in reset, are ignored. The host must leave at least 48 ``host_clk`` cycles between the end of one command and the start of the next so that its response can be queued. The link can carry rate packets during that time.

The command FIFO is never read while a host soft reset asserts, so no command can be taken torn. The reset is requested only by a ``SOFT_RESET`` write, which is itself the last entry written to the command FIFO before the reset. The core takes one command at a time and pops that write before executing it, and the reset asserts about 7 ``host_clk`` cycles after the last symbol of the write (two ``host_clk`` edges in the receive lane, the FIFO pointer synchronizer, four core cycles of the command pipeline and the pulse register, and two or three ``host_clk`` edges in the request synchronizer). The next command may start only 48 cycles after that symbol and is written to the FIFO after its own last symbol, at least 60 cycles after it, when the 16-cycle reset is over. The FIFO is therefore empty, and the core is not popping it, from before the reset asserts until after it is released. Release 1.4 relies on this rule, because the core side of the command FIFO still sees the host reset at once, while that of the transmit FIFO sees it through a synchronizer (section "Packets, chip to host").

Packets, chip to host
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - packet
     - bytes
     - layout
   * - write response
     - 4
     - 0x77, address, status, CRC
   * - read response
     - 7
     - 0x72, address, data[31:24], data[23:16], data[15:8], data[7:0], CRC
   * - rate packet
     - 10
     - 0xA0 + axis, count[15:8], count[7:0], sum[47:40], sum[39:32], sum[31:24], sum[23:16], sum[15:8], sum[7:0], CRC

Status 0x00 means the write was done and 0x01 that it was refused. A refused write changes nothing. Every command receives exactly one response, in command order, except a write that sets ``SOFT_RESET`` bit 1 (host domain), whose response is lost in the reset.

The transmitter sends one packet at a time with one idle cycle between packets. When it is free it takes a queued response first, then rate packets of axes 0, 1 and 2 in round-robin order.

A rate packet of an axis carries ``count``, the number of ramp steps it covers, and ``sum``, the signed sum of the ramp step values of those steps (the step value in force when each step advanced the phase, see the specification). A packet is formed when ``count`` reaches ``DECIMATION``. If the previous packet of that axis has not been sent yet, the steps keep adding to the pending packet, whose ``count`` then exceeds ``DECIMATION``. No step is lost and no step is counted twice, except the steps of rate packets lost in a host soft reset. ``count`` saturates at 65,535 and ``sum`` wraps modulo 2^48.

A host soft reset drops ``host_tx_valid`` at once, so a packet on the transmit lane ends short, and the host must discard a packet that ends before the length of its type. Each reset leaves at most that one short packet. Responses and rate packets waiting in the transmit FIFO are lost, and so are the packets that the chip forms while the reset lasts. Every other packet is whole, correct and in order, and the first packet after the reset is whole. The core side of the transmit FIFO sees the reset two or three core cycles after it asserts. The bytes that the chip writes into the FIFO in those cycles are flushed with it, and the rest of the packet that the reset cut is dropped, so they change nothing at the pins. In release 1.3 the core side saw the reset between two core edges, and with the FIFO full the first packet after the reset could start without its first byte (specification, section "RTL freeze").

Register map
------------

Registers are 32 bits wide at word addresses 0x00 to 0x7F. Bits not named read 0 and are ignored on writes. RW registers read back the value written. A write to an unmapped or read-only address is refused. A value outside its legal range is refused and changes nothing.

Global registers
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ``ID``
     - RO
     - 0x464F4731
     - identification
   * - 0x01
     - ``CONTROL``
     - RW
     - 0
     - bits 2:0 axis enable (axis 0 in bit 0)
   * - 0x02
     - ``SOFT_RESET``
     - WO
     - 0
     - bit 0 resets the adc domain, bit 1 the host domain; each bit written 1 starts a pulse of 16 cycles of that domain's clock; reads 0
   * - 0x03
     - ``STATUS``
     - RO
     - (see fields)
     - bits 2:0 axis ready (cleared and accepting), bit 4 memory BIST running, bit 5 capture FIFO ready, bit 6 host domain out of reset, bit 7 adc domain out of reset
   * - 0x04
     - ``CYCLE_COUNT``
     - RO
     - 0
     - core cycles since the core domain left reset, wraps
   * - 0x05
     - ``SETTLE``
     - RW
     - 8
     - bits 5:0 settling time of the optical switch in samples
   * - 0x06
     - ``RX_ERRORS``
     - RO
     - 0
     - bits 15:0 dropped command packets, saturating
   * - 0x07
     - ``MBIST_STATUS``
     - RO
     - 0
     - bit 0 running, bits 3:1 band done, bits 15:4 fail per SRAM, bit 16 pass (all bands done and no fail)
   * - 0x08
     - ``SAMPLE_COUNT``
     - RO
     - 0
     - samples delivered by the capture FIFO since the core domain left reset, wraps
   * - 0x09
     - ``OVERRANGE_COUNT``
     - RO
     - 0
     - delivered samples with the overrange flag, saturating at 2^32 - 1

``CYCLE_COUNT`` reads 0 during the first core cycle after the core domain leaves reset. In simulation that is the cycle that starts at the third rising edge of ``core_clk`` after ``reset_n`` rises. A read returns the value of the cycle in which the read is executed.

Axis registers
~~~~~~~~~~~~~~

Axis a (0, 1, 2) has its registers at 0x20 + 0x20 * a plus the offset below.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields and legal range
   * - 0x00
     - ``GEOMETRY``
     - RW
     - N = 64, W = 1
     - bits 10:0 bins N, bits 20:16 bin width W in samples; N even, 2 <= N <= 1,024, 1 <= W <= 16, period S = N * W >= 64, ``OFFSET`` < S and ``RAMP_OFFSET`` < S / 2
   * - 0x01
     - ``PERIODS``
     - RW
     - 1
     - bits 9:0 periods per record P, 1 to 1,023
   * - 0x02
     - ``SLOT_PERIODS``
     - RW
     - 1
     - bits 7:0 periods per slot K, 1 to 255
   * - 0x03
     - ``OFFSET``
     - RW
     - 0
     - bits 13:0 round-trip offset in samples, less than S
   * - 0x04
     - ``RAMP_OFFSET``
     - RW
     - 0
     - bits 13:0 position R of the ramp steps in samples, less than S / 2
   * - 0x05
     - ``DEPTH``
     - RW
     - 0x40000000
     - bits 31:0 bias modulation depth D, unsigned, 2^32 is 2π
   * - 0x06
     - ``KP``
     - RW
     - 0
     - rate loop proportional coefficient, signed
   * - 0x07
     - ``KI``
     - RW
     - 0
     - rate loop integral coefficient, signed
   * - 0x08
     - ``KG``
     - RW
     - 0
     - DAC gain loop coefficient, signed
   * - 0x09
     - ``GAIN``
     - RW
     - 0x400000
     - bits 23:0 DAC gain G, 0 to 0x7FFFFF (0x400000 is 1.0); a write sets G, a read returns the current G
   * - 0x0A
     - ``SHIFT``
     - RW
     - 0
     - lane l's error shift in bits 5l+4:5l
   * - 0x0B
     - ``LANE_SELECT``
     - RW
     - 0x4
     - bits 1:0 lane used as rate error, bits 3:2 lane used as gain error
   * - 0x0C
     - ``DECIMATION``
     - RW
     - 1
     - bits 15:0 ramp steps per rate packet, 1 to 65,535
   * - 0x0D
     - ``OVERRUNS``
     - RO
     - 0
     - bits 15:0 record extensions, saturating
   * - 0x0E to 0x15
     - ``SEGMENT0`` to ``SEGMENT7``
     - RW
     - 0
     - bits 9:0 start bin, bits 17:16, 19:18, 21:20 and 23:22 the weights of lanes 0 to 3 (0 and 2 mean 0, 1 means +1, 3 means -1)
   * - 0x16 to 0x19
     - ``ERROR0`` to ``ERROR3``
     - RO
     - 0
     - last error of lanes 0 to 3, 24 bits signed, sign-extended
   * - 0x1A
     - ``ERROR_TIME``
     - RO
     - 0
     - ``CYCLE_COUNT`` of the cycle in which ``error_valid`` is 1 for those errors
   * - 0x1B
     - ``ERROR_COUNT``
     - RO
     - 0
     - bits 15:0 records demodulated, wraps
   * - 0x1C
     - ``INTEGRATOR``
     - RO
     - 0
     - rate loop integrator I
   * - 0x1D
     - ``STEP``
     - RO
     - 0
     - ramp step s
   * - 0x1E
     - ``PHASE``
     - RO
     - 0
     - ramp phase p
   * - 0x1F
     - ``INVALID_RECORDS``
     - RO
     - 0
     - bits 15:0 records cleared without a loop update, wraps

A write of ``GEOMETRY`` with a value different from the current one restarts the axis, as the specification describes. The bias state then follows the new phase counter as after reset. The word request of the first sample after the restart (ph = 0) sets b to 1, also where it merges with a word request of the old phase, so b is 1 in the first half of each period and 0 in the second. A write with the same value is done and changes nothing.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - requests
     - resource
     - outcome
   * - sample update and record readout of one axis
     - the axis's four SRAMs
     - never on one SRAM: updates go to the filling record, readout and clear to the other; both proceed in the same cycle
   * - record completes while the other record is not yet read and cleared (overrun)
     - record swap
     - the filling record is extended by one whole period at a time until the other is clear, ``OVERRUNS`` counts each extension, and the period count travels with the record so that its errors stay normalized
   * - two bins of one record updated in consecutive cycles, or up to three cycles apart
     - one SRAM word
     - every sample is added exactly once; the sum does not depend on the idle cycles between samples
   * - two axes with finished records
     - demodulator
     - round-robin between axes, starting after the axis served last
   * - error request and word request
     - loop issue slot
     - error requests are issued first; among each kind, round-robin between axes
   * - two word requests of one axis before the first is issued
     - loop issue slot
     - merged into one update whose flags are the union; can happen when a bias and a ramp request of one axis are fewer samples apart than the displacement of a DAC word (loop document, section "Displacement of a DAC word")
   * - error update and word update of one axis issued two cycles apart
     - loop state of the axis
     - the second sees every state word written by the first
   * - a configuration write and an update that uses the register
     - coefficient registers
     - an update issued in a later cycle than the write's execution uses the new value (``LANE_SELECT`` is applied in the cycle the errors are registered); which of the two comes first is free
   * - ``SHIFT`` write and the scaling of a record
     - demodulator
     - each lane takes its ``SHIFT`` field in the cycle in which the operands of its last scaling step are registered, three cycles before its product is shifted, lanes 0 to 3 in turn four cycles apart, so a write during the scaling can reach the later lanes of that record only
   * - write of ``GEOMETRY`` during a readout of that axis
     - axis records
     - the readout is stopped without a loop update, both records are cleared and counted in ``INVALID_RECORDS`` if they held samples, and the period count restarts. A record whose readout has ended but whose errors are not yet registered is dropped without a loop update and is counted in ``INVALID_RECORDS`` too, so every completed record counts in exactly one of ``ERROR_COUNT`` and ``INVALID_RECORDS``
   * - response and rate packet
     - transmit lane
     - the response goes first unless a rate packet is already being sent
   * - host soft reset and packets queued or on the transmit lane
     - transmit lane and transmit FIFO
     - the packet on the lane ends short and is discarded by the host, packets in the transmit FIFO are lost, and the first packet after the reset is whole (section "Packets, chip to host")
   * - memory BIST start during sample traffic
     - all SRAMs
     - sample updates stop, the update pipeline and any readout drain, BIST runs to its end, then every record is cleared and marked invalid
   * - adc soft reset during a BIST run
     - axis records
     - the stream break marks no record during the run. Records that held samples are counted in ``INVALID_RECORDS`` at the clear after band 2, as in a run without the reset, so the count keeps its value until then
   * - ``jtag_trst_n`` or a new instruction during a BIST run
     - BIST controllers
     - the run continues to its end
