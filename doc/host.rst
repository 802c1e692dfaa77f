Host link and configuration
===========================

Three units serve the host. ``host_link`` runs the two lanes in the host_clk domain and holds both asynchronous FIFOs. ``config_registers`` executes commands and holds the register map in the core domain. ``output_unit`` decimates the ramp steps of each axis and assembles every packet that the chip sends, also in the core domain. Packet formats, the CRC and the register map are given in the interface document (sections Host link and Register map). This document describes how the units implement them.

Receive pipeline
----------------

``host_rx_valid`` and ``host_rx_data`` are registered at the pads. A second register holds the previous valid, so that a packet starts on a sample with valid at 1 whose predecessor was 0. After the host domain leaves reset, a two-bit counter blocks the samples taken at the first and second rising edges of host_clk. The sample taken at the third edge is the first that can start a packet. A packet already running when the counter opens is ignored to its end, because its start was never seen. The receiver depends only on its own reset and counter, and it looks at the command FIFO only when a packet completes.

The deserializer shifts in one symbol per cycle and counts bytes up to 8, which marks a packet as too long. It runs the CRC two bits at a time over every byte, the CRC byte included, so a good packet leaves a remainder of zero. The first byte selects the command. The second byte is the address and bytes 2 to 5 are the data. The packet ends at the first sample with valid at 0. It is good when its first byte is 0x57 with exactly 7 bytes or 0x52 with exactly 3 bytes, the symbol count is a multiple of four and the remainder is zero.

Every completed packet pushes one 42-bit word into the command FIFO.

========  =====================================================
bits      content
========  =====================================================
41        error (the packet was dropped)
40        write
39:32     address
31:0      data (bytes 2 to 5 of a write, undefined for a read)
========  =====================================================

The command FIFO has four entries. The host leaves at least 48 host_clk cycles between commands, and the configuration registers take a command within a few core cycles unless the previous response is still waiting for the output unit, which takes it within one rate packet (about 40 host_clk cycles). One entry is therefore enough in normal operation. The other three absorb a host that sends a few commands back to back. When a packet completes while the FIFO is full, the packet is dropped and an error is owed. Owed errors are pushed as error words when there is room, in cycles in which no packet completes. Up to 15 can be owed at once, and further ones are not counted.

Command execution
-----------------

``config_registers`` takes one command at a time. It accepts a word when it holds no command, and it holds the command until the output unit has taken its response, so responses leave in command order. An error word is taken in the same way, counts in ``RX_ERRORS`` and produces no response.

=========  ============================================================================================================================================
stage      work
=========  ============================================================================================================================================
accept     the command is registered, and its offset is decoded to a one-hot select of its address space
execute    the read value is selected in groups of eight fields and registered, and N * W of a GEOMETRY write is formed
check      range checks, whether a GEOMETRY write changes the current value, and the groups of a read value are merged into ``response_data`` (0 for a write)
commit     the write is done, the pulses are issued and the response is offered
=========  ============================================================================================================================================

A read returns the value of its execute cycle, which follows the accept cycle. Reads of unmapped addresses and of ``SOFT_RESET`` return 0. A write is refused with status 0x01 when its address is unmapped or read-only or a named field is out of range. Unnamed bits are ignored, so only the named fields are checked. ``OFFSET`` and ``RAMP_OFFSET`` are checked against the period S of the current geometry, which is kept as a register beside N and W. A ``GEOMETRY`` write checks the current ``RAMP_OFFSET`` and ``OFFSET`` against its new S.

These outputs are single-cycle pulses issued at commit:

====================  ==============================================================
pulse                 cause
====================  ==============================================================
``axis_restart[a]``   accepted GEOMETRY write of axis a with a new N or W, issued with the new N and W
``gain_write``        accepted GAIN write, with ``gain_write_axis`` and ``gain_write_value``
``adc_soft_reset``    SOFT_RESET write with bit 0 set
``host_soft_reset``   SOFT_RESET write with bit 1 set
====================  ==============================================================

``CYCLE_COUNT`` starts one cycle after the core reset is released, so it reads 0 in the first functional cycle. ``ERROR_TIME`` takes ``CYCLE_COUNT`` of the cycle in which ``error_valid`` is 1.

Output unit
-----------

Each axis has a 16-bit count and a 48-bit sum of the step values that the loop datapath reports with ``step_valid``, sign-extended. When the count has reached ``DECIMATION`` and the axis's packet buffer is free, count and sum move into the buffer and the axis restarts from zero, or from the step of that cycle. While the buffer is busy, steps keep adding, so the next packet carries a count above ``DECIMATION``. The count saturates at 65,535 and the sum wraps.

When it is idle, the unit takes a waiting response first and otherwise the buffer of the next axis in round-robin order after the axis that was sent last. It loads the packet into a 9-byte shift register and presents one byte per core cycle with ``tx_valid``, with ``tx_last`` on the final byte. The CRC is added by the host link.

The output unit must present the bytes of a packet on consecutive core cycles. It never pauses inside a packet of its own accord, and it only waits while ``tx_ready`` is 0. The transmit lane relies on this rule.

Transmit pipeline
-----------------

Packet bytes cross in an 8-entry FIFO of 9-bit words (the byte and its last flag). The transmitter starts a packet as soon as the first byte is in the FIFO. It pops a byte when the lane needs it, shifts it out as four symbols, updates the CRC with each symbol and sends the CRC after the byte marked last. The cycle after the CRC is always idle. ``host_tx_valid`` and ``host_tx_data`` come straight from registers.

Starting on the first byte is safe because of the push rule. The second byte is written one core cycle after the first, so it reaches the host side at most one core cycle and one host_clk cycle of synchronizer sampling later than the first. The lane needs it four host_clk cycles after the first was popped. This holds whenever core_clk runs at least half as fast as host_clk, which is true in functional mode (120 MHz against 50 MHz) and in test mode, where both run on the test clock. Later bytes are needed only every four host_clk cycles, while the output unit writes one per core cycle. When the FIFO is full the output unit waits, and the lane then has at least five bytes in hand. Eight entries keep the lane busy across the pointer round trip and take a whole response without stalling the output unit.

Errors
------

``RX_ERRORS`` counts one for each of these packets, saturating at 65,535:

* a CRC remainder other than zero,
* a first byte other than 0x57 or 0x52,
* a byte count that does not fit the command, or more than 7 bytes,
* a symbol count that is not a multiple of four,
* a packet that completes while the command FIFO is full, counted once there is room.

Packets ignored after a reset or cut by a host-domain reset are not counted.

Latency
-------

The latency runs from the rising edge of host_clk that takes the last command symbol to the rising edge that launches the first response symbol. The host captures that symbol one edge later. The figures come from the unit testbench with core_clk at 120 MHz and host_clk periods from 20.0 to 22.2 ns, which move the phase between the clocks. The busy figure was taken at 20.0 ns.

=================================================  ==================
condition                                          host_clk cycles
=================================================  ==================
idle lane                                          7 to 8
rate packets on every axis, DECIMATION 1           44 to 90
=================================================  ==================

On a busy lane the response waits behind up to two rate packets. One of them is already in the FIFO or on the lane, and the output unit may be pushing the other when the response arrives.

Resets
------

A chip reset clears all three units. The receive lane accepts a packet whose first symbol is taken at the third rising edge of host_clk after ``host_rst_n`` rises.

A host soft reset clears the host domain for 16 host_clk cycles. In the testbench it starts 7 cycles after the edge that takes the last symbol of the SOFT_RESET write, and the receive lane accepts again at the third edge after it ends, 26 cycles after that last symbol. The reset has these effects:

* A command being received is lost and is not counted.
* The command FIFO is flushed. Commands that the core has not yet taken get no response, and owed errors are lost. Its core side sees the reset at once, because the FIFO is empty when the reset asserts (interface document, section "Commands, host to chip"). A synchronized view there could let a write pointer that jumped to zero arrive before the alive bit falls, and the core would pop an old command again.
* ``host_tx_valid`` falls at once. A packet on the lane is cut short, and the host must discard a packet that ends before its length.
* The transmit FIFO is flushed. Its core side sees the reset through a two-flop synchronizer on core_clk of the host domain's alive level (``g_domain[1].domain_alive``), two or three core edges after the reset asserts, so ``tx_ready``, ``write_ready`` and ``tx_discard`` change only at core edges. The bytes that the output unit writes in those cycles enter the FIFO and are flushed with its pointers, as if dropped. From then until the core side sees the host domain out of reset, it takes every byte that the output unit offers and drops it. ``tx_drop_rest`` also drops the rest of the packet that the reset cut, even after the reset ends, so the first packet after the reset is whole and the reset leaves at most one short packet, the one on the lane.
* The response to the SOFT_RESET write is lost. It reaches the output unit a few core cycles after the pulse, and the host domain stays in reset for about 40 core cycles, which is longer than the packet ahead of the response and the response itself take to drain.
* Rate packets formed during the reset are lost with it. The counts and sums still accumulating in the output unit are kept, and so is every register of ``config_registers``, ``RX_ERRORS`` included.

Bytes dropped on the core side and bytes flushed with the transmit FIFO never reach the lane, so no transfer is made into the host domain while it is in reset.

