Chip integration
================

``fog_chip`` is the digital processor of a three-axis fiber-optic gyroscope in IHP SG13G2, one flat level with twelve 512x32 two-port SRAMs in a ring of 72 I/O cells. It runs at 120 MHz from one core supply of 1.2 V, and its pads run from a 3.3 V I/O supply.

Release 1.1 adds clock gating to release 1.0 and moves the outline to fit the clock-gated design. Figures are marked with the run they come from. The release 1.0 run so_rel1 (``make signoff`` from a clean clone of commit 12cbc67) built the layout of release 1.0, judged it with the sign-off command and ran every project script and the hand-off on it. The whole run so_closure1 before it built the same layout and gave the same figures. The final layout of release 1.1 was built in run route_10, and the release 1.1 run so_rel2 (``make signoff`` from a clean clone of commit 0a36956) rebuilt the same layout, judged it with the sign-off command and ran every project script and the hand-off on it. Figures marked so_rel1 are of release 1.0, and figures marked so_rel2 of release 1.1.

Outline
-------

The core is a rectangle of whole placement rows (3.78 um) and whole sites (0.48 um) that is square within one row height, at 56.0% utilization of the routed standard cells and SRAMs of the clock-gated design (1.047 + 1.808 mm2). Each margin around it holds the 60 um core ring gap, the 180 um I/O cell, the 70 um bond pad and 70 um from bond pad to die edge, which holds the seal ring (25.0 to 36.4 um inside the edge) and 33.6 um of space to the pads, in whole sites across and whole rows up. The floorplan document derives the outline.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - core
     - 2259.36 x 2256.66 um, 4707 sites by 597 rows, lower-left corner at (380.16, 381.78) um
   * - core area, utilization
     - 5.099 mm2, 56.13% routed (route_10)
   * - I/O cell to core, west, east, south, north
     - 60.16, 60.48, 61.78, 62.56 um
   * - bond pad edge to die edge
     - 70 um on every side
   * - die
     - 3020 x 3021 um, 9.123 mm2

The origin is the die's lower-left corner, and every coordinate in the views and reports is in um from it.

Bond pads and seal ring
-----------------------

Each I/O cell (80 x 180 um) carries a 70 x 70 um bond pad (``bondpad_70x70``) on its outer edge, drawn on Metal2 to TopMetal2 with the chip's port on TopMetal2. The pads stand in the order of the pad table ("Test access", section "Pads"), numbered counter-clockwise from the south-west corner: 19 on the south side, 17 on the east, 17 on the north and 19 on the west. Every gap between two pads holds I/O fillers, and the four corners hold ``sg13g2_Corner``. The seal ring is drawn by the kit's generator at the die outline, and the GDS holds the device and metal fill inside it.

The pinout report (``reports/pinout.rpt`` and ``pinout.csv`` of the hand-off) gives for each of the 72 pads its number, side, signal or supply, direction, pad cell and bond pad centre. It is written from the final layout by ``tests/pinout.py``, which fails if a pad of the pad table is missing, on the wrong side or out of order. The bond pad centres lie 105 um inside the die edge. The pitch is 125 to 126 um on the south and west sides, 140 to 141 um on the east side and 91 to 92 um in the east half of the north side (route_10).

.. list-table:: Signal pads by group
   :header-rows: 1

   * - signals
     - among pads
     - direction
     - pad cell
   * - ``adc_data[11:0]``, ``adc_overrange``, ``adc_clk``
     - 55 to 72, west
     - input
     - ``sg13g2_IOPadIn``
   * - ``dac_data[15:0]``, ``dac_select[1:0]``, ``dac_load``, ``dac_clk``
     - 20 to 46, east and north
     - output
     - ``sg13g2_IOPadOut16mA``
   * - ``slot_select[1:0]``
     - 48, 49, north
     - output
     - ``sg13g2_IOPadOut16mA``
   * - ``core_clk``, ``reset_n``
     - 51, 52, north
     - input
     - ``sg13g2_IOPadIn``
   * - ``host_clk``, ``host_rx_valid``, ``host_rx_data[1:0]``
     - 11 to 15, south
     - input
     - ``sg13g2_IOPadIn``
   * - ``host_tx_valid``, ``host_tx_data[1:0]``
     - 16 to 18, south
     - output
     - ``sg13g2_IOPadOut16mA``
   * - ``jtag_trst_n``, ``jtag_tck``, ``jtag_tms``, ``jtag_tdi``
     - 1, 2, 3, 5, south
     - input
     - ``sg13g2_IOPadIn``
   * - ``jtag_tdo``
     - 6, south
     - output, tristate
     - ``sg13g2_IOPadTriOut16mA``
   * - ``test_mode``, ``scan_enable``
     - 8, 9, south
     - input
     - ``sg13g2_IOPadIn``

Supplies
--------

Every side has five supply pads. The core rails enter the core ring only at their five VDD and five VSS pads, and the I/O rails run round the ring through the abutted pad cells. The core current per pad is sign-off's static solution of the core grid at the workload's power, scaled to 1.25 times the peak core-rail power ("Power and clock checks", section "IR drop"), from ``make check-em`` in release 1.1's run so_rel2 with a factor of 1.591. The I/O rails are not solved. Their current is bounded by the pad group's power at 3.3 V, which also holds the pads' share on the core supply.

.. list-table::
   :header-rows: 1

   * - rail
     - voltage (slow, typical, fast)
     - pads
     - pad cell
     - current per pad at 1.25 times peak (release 1.1, so_rel2)
   * - VDD
     - 1.08, 1.20, 1.32 V
     - 4, 19, 34, 50, 63
     - ``sg13g2_IOPadVdd``
     - 15.3, 10.9, 7.6, 17.8, 7.2 mA
   * - VSS
     - 0 V
     - 10, 25, 40, 54, 69
     - ``sg13g2_IOPadVss``
     - 12.5, 14.2, 10.2, 10.8, 11.2 mA
   * - IOVDD
     - 3.0, 3.3, 3.6 V
     - 14, 22, 32, 43, 59
     - ``sg13g2_IOPadIOVdd``
     - 12.2 mA for all five together in scan shift, 3.5 mA in the workload
   * - IOVSS
     - 0 V
     - 7, 28, 47, 53, 67
     - ``sg13g2_IOPadIOVss``
     - as IOVDD

Every supply pad connection carries at most 0.050 of its electromigration limit, and the worst static drop at 1.25 times peak is 0.388% on VDD and 0.375% on VSS (release 1.1, so_rel2). Release 1.0 gave 0.075, 0.565% and 0.417% (so_rel1).

Output pads and board loads
---------------------------

Every output is an ``sg13g2_IOPadOut16mA`` with 16 mA drive, and ``jtag_tdo`` is the tristate ``sg13g2_IOPadTriOut16mA``, which floats outside Shift-IR and Shift-DR and needs a pull-up on the board. The constraints load every output with 10 pF and drive every input through ``sg13g2_buf_4``. The delay tables of the kit's output pads reach 10 pF, although their Liberty load limits lie below it.

.. list-table::
   :header-rows: 1

   * - ports
     - reference clock at its pad
     - board budget, min to max (ns)
   * - ``dac_data``, ``dac_select``, ``dac_load``
     - ``dac_clk``, rising
     - output 0.0 to 7.5
   * - ``host_tx_valid``, ``host_tx_data``
     - ``host_clk``
     - output -2.0 to 8.0
   * - ``host_rx_valid``, ``host_rx_data``
     - ``host_clk``
     - input 2.0 to 9.0
   * - ``adc_data``, ``adc_overrange``
     - ``adc_clk``, both edges
     - input 1.0 to 4.0
   * - ``jtag_tms``, ``jtag_tdi``
     - ``jtag_tck``, falling
     - input 2.0 to 10.0
   * - ``jtag_tdo``
     - ``jtag_tck``
     - output 0.0 to 8.0 (tester setup before the rising edge)
   * - ``slot_select``
     - none
     - within one core period of its registers, no hold

The constraints document gives the derivation of each budget.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - pad
     - frequency
     - clocks
   * - ``core_clk``
     - 51, north
     - 120 MHz, 25 MHz in scan test
     - almost every register, the SRAMs and the memory BIST
   * - ``adc_clk``
     - 64, west
     - 50 MHz, both edges used
     - ADC capture registers and the FIFO write side
   * - ``host_clk``
     - 11, south
     - 50 MHz
     - host link lanes and FIFO host sides
   * - ``jtag_tck``
     - 2, south
     - 25 MHz at most
     - TAP and boundary register
   * - ``dac_clk`` (output)
     - 20, east
     - 60 MHz, half duty, ``core_clk`` divided by 2
     - the DAC, which captures on its rising edge

``core_clk`` and ``adc_clk`` each have a VDD pad beside them (pads 50 and 63). The four input clocks are asynchronous to each other.

Registers that load in few cycles take ``core_clk`` through clock gates (``sg13g2_slgcp_1``): 23 gates of the RTL in the configuration registers, the demodulator, the loop datapath, the output unit and the memory BIST controllers, 150 gates that synthesis adds for register banks, and the gate of the DAC clock ("Clocks, resets and the sample stream", section "Clock gating"). In scan shift ``scan_enable`` opens every gate but the DAC's, which ``test_mode`` keeps open, and in capture the gates follow their functional enables. In memory BIST the running band's controller gate opens and the idle units stay gated. The gates add no port and no step to the test procedures below.

``reset_n`` (pad 52) resets every domain, the TAP and the boundary register. It is asserted at once and released in each domain by that domain's synchronizer, on the second rising edge of the domain's clock after ``reset_n`` rises, so every clock must run for a reset to complete. After a reset the SRAMs are cleared, which takes 512 core cycles before the axes accept samples. ``jtag_trst_n`` (pad 1) resets only the TAP and the boundary register, and a running memory BIST continues through it. The host can reset the adc and host domains alone through the ``SOFT_RESET`` register ("Interface", section "Register map").

Views
-----

``make handoff`` writes the views below into ``build/handoff/`` from the final layout and the sign-off run in ``build/``, and ``make signoff`` builds them in the same run. ``MANIFEST`` names the commit (and whether the working tree held uncommitted changes), the sign-off run and its verdict, the layout's checksum and the checksum of every file. The target fails if the sign-off run did not judge the same DEF and GDS.

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - read by
   * - ``fog_chip.gds``
     - layout with seal ring and metal fill
     - KLayout, mask preparation, package and bond drawing
   * - ``fog_chip.lef``
     - abstract: outline, pins on TopMetal2, every used layer blocked
     - a place-and-route tool that holds the chip as a block (OpenROAD)
   * - ``lib/fog_chip_{slow,typ,fast}.lib``
     - timing model of each corner, written in a session of its own from the functional constraints and sign-off's parasitics of the corner
     - static timing of an enclosing design or board (OpenSTA)
   * - ``fog_chip.v``
     - final netlist with pads, SRAMs, scan chains and filler cells
     - the simulator with the kit's cell models, static timing, the equivalence checker
   * - ``spef/*.spef``
     - sign-off's parasitics at the three corners
     - static timing with the netlist (OpenSTA ``read_spef``)
   * - ``sdc/fog_chip_{func,mbist,shift,capture}.sdc``
     - one constraint file per mode, with the files they source
     - static timing (OpenSTA ``read_sdc``), one mode at a time
   * - ``reports/pinout.rpt``, ``pinout.csv``
     - pad number, side, signal, direction, pad cell, bond pad centre
     - package substrate and bond diagram, test board
   * - ``reports/power.rpt``
     - power of the workload, scan shift and memory BIST by group and by supply
     - board supply design
   * - ``reports/ir.rpt``, ``reports/em.rpt``
     - drop of each core rail, and supply current of every grid layer, via, ring side and supply pad against its limit
     - reviewers of the supply network

The corners are those of the kit's Liberty: slow at 1.08 V and 125 C, typical at 1.20 V and 25 C, fast at 1.32 V and -40 C, with the I/O supply at 3.0, 3.3 and 3.6 V. The Liberty models leave out path exceptions with ``-through`` or ``-to``, which can make them tighter than the chip. The SPEF holds no parasitics for the 52 signal port nets, which join each bond pad to its pad cell inside the pad.

Scan test
---------

Eight chains hold every core, adc, host and DAC register. The TAP and the boundary register are not in the chains. Lockup latches join the chain where it passes from one clock branch to another and add no shift cycle.

.. list-table:: Chains of the final layout of release 1.1 (route_10)
   :header-rows: 1

   * - chain
     - scan input
     - scan output
     - flip-flops (shift cycles)
     - lockup latches
   * - 0
     - ``adc_data[0]``
     - ``dac_data[0]``
     - 1,142
     - 5
   * - 1
     - ``adc_data[1]``
     - ``dac_data[1]``
     - 1,142
     - 5
   * - 2
     - ``adc_data[2]``
     - ``dac_data[2]``
     - 1,141
     - 1
   * - 3
     - ``adc_data[3]``
     - ``dac_data[3]``
     - 1,142
     - 1
   * - 4
     - ``adc_data[4]``
     - ``dac_data[4]``
     - 1,142
     - 1
   * - 5
     - ``adc_data[5]``
     - ``dac_data[5]``
     - 1,141
     - 1
   * - 6
     - ``adc_data[6]``
     - ``dac_data[6]``
     - 1,142
     - 6
   * - 7
     - ``adc_data[7]``
     - ``dac_data[7]``
     - 1,141
     - 11

In scan test ``test_mode`` is 1 throughout, ``reset_n`` is held at 1, and ``jtag_trst_n`` and ``jtag_tck`` are held at 0, so that the TAP stays in Test-Logic-Reset and the boundary register passes the scan outputs to the DAC data pads. ``adc_clk`` and ``host_clk`` are held at 0, and ``core_clk`` is the one test clock at 25 MHz, which the clock muxes put on every scanned domain. ``scan_enable`` at 1 shifts and at 0 captures, and it opens every clock gate but the DAC's in shift. The tester changes the scan inputs between 1.0 and 5.0 ns after the rising edge of ``core_clk`` at its pad, and the scan outputs settle at least 10.0 ns before the next rising edge. While ``test_mode`` is 1 both ports' enables and ``BIST_EN`` of every SRAM are held at 0, so the SRAMs are idle in shift and capture. "Test access", section "SRAMs in scan test", gives what capture sees at their outputs.

Memory BIST
-----------

The memory BIST runs March C- on both ports of all twelve SRAMs, band by band, at 120 MHz on ``core_clk``, with ``test_mode`` at 0 and ``reset_n`` at 1. It is started and read through the TAP:

1. Reset the TAP (``jtag_trst_n`` low, or five rising edges of ``jtag_tck`` with ``jtag_tms`` at 1).
2. Shift MBIST_START (1000) into the instruction register and enter Run-Test/Idle, which starts the run.
3. Wait about 31,256 cycles of ``core_clk`` (261 us at 120 MHz), or up to 31,776 (265 us) when a readout or a clear is in progress at the start: 30,735 for the three bands, 517 for the hold cycle before them and the clearing of the SRAMs after them, and the drain before them, 4 cycles or up to 524 ("Test access", section "Memory BIST"). A ``GEOMETRY`` change or a stream break during the drain delays the run further.
4. Shift MBIST_STATUS (1001) into the instruction register and read the 16 bits of the data register, bit 0 first, until bit 0 (running) reads 0.
5. The run has passed when the register reads 0x000E: bits 3:1 (band done) all 1 and bits 15:4 (fail) all 0. Fail bit 4 + s belongs to SRAM s, with s = 4 x axis + 2 x record + parity.

The run stops sample acceptance and clears every SRAM afterwards, so the records of the moment are lost. Its status is synchronized bit by bit into the TAP, so a read during a change can mix old and new bits, and only a read with bit 0 at 0 is final. The gate-level simulation of the final netlist passes this sequence in sign-off's gatesim check, item ``final/test=mbist``, from three random start states and from all ones (release 1.0, so_rel1, and release 1.1, so_rel2).

JTAG
----

The TAP follows IEEE 1149.1 with a four-bit instruction register, which captures 0001 and selects IDCODE after a reset. ``jtag_tms`` and ``jtag_tdi`` are sampled on the rising edge of ``jtag_tck``, and ``jtag_tdo`` changes on the falling edge. The identification code is 0x1F06A001.

.. list-table::
   :header-rows: 1

   * - instruction
     - code
     - data register
   * - EXTEST
     - 0000
     - boundary register (45 cells), outputs driven from its update stage
   * - IDCODE
     - 0001
     - 32 bits, 0x1F06A001
   * - SAMPLE/PRELOAD
     - 0010
     - boundary register
   * - MBIST_START
     - 1000
     - bypass, and Run-Test/Idle starts a BIST run
   * - MBIST_STATUS
     - 1001
     - 16 bits of BIST status
   * - BYPASS
     - 1111
     - 1 bit, which every unlisted code selects as well

The boundary register covers the 45 signal pads other than the JTAG and scan control pads, cell 0 (``adc_clk``) next to ``jtag_tdo``. The clock pads have observe-only cells, so an interconnect test holds the clocks still. The cell order is in the specification, section "Memory BIST and test access".

Test-mode power
---------------

.. list-table:: Power at the typical corner (mW), release 1.1, run so_rel2
   :header-rows: 1

   * - case
     - total
     - core rails
     - I/O rails (pad group)
   * - workload, with the SRAM accesses counted
     - 55.84
     - 44.39
     - 11.45
   * - scan shift at 25 MHz, every scan flop toggling
     - 93.22
     - 52.98
     - 40.25
   * - scan shift at 25 MHz, random scan data
     - 58.72
     - 36.80
     - 21.92
   * - memory BIST at 120 MHz
     - 67.06
     - 56.48
     - 10.58

Release 1.0 (so_rel1) drew 76.68 mW in the workload (65.22 mW on the core rails) with the SRAM accesses undercounted, 84.41 mW (72.95 mW) with them counted (run so_base), and 98.12 mW (87.52 mW) in the memory BIST. Scan shift is nearly unchanged, since every clock gate is open in shift.

Most of the scan shift figure is the output pads switching their 10 pF loads, which follows the scan data on ``dac_data[7:0]``. The SRAMs are idle in scan test, so the memory BIST sets the peak on the core rails, 56.48 mW in release 1.1.

Not signed off
--------------

The chip is signed off when one whole sign-off run on the final layout gives SIGNOFF PASS. The release 1.1 run so_rel2, like the release 1.0 run so_rel1, gave SIGNOFF OPEN, with every other check passed and every project script passed, on two rows that stand in ``signoff/pending``:

.. list-table::
   :header-rows: 1

   * - item
     - state
   * - TDO pad load
     - open: the 10 pF board load plus the 0.25 pF of the pad cell's own output pin is 10.25 pF, beyond the 10 pF tables of every tristate pad of the kit. TDO meets its 8 ns budget with 5.09 ns to spare at that load.
   * - routing check
     - open with a reason against the command, which counts the 52 signal bond pads as signal wires above Metal5, while the project's floorplan check finds no signal wire there

The kit's extra DRC rules are not run at sign-off. No scan test patterns or fault coverage are part of the hand-off, since the project's scan check only shifts a pattern through each chain of the final netlist. Stuck-at faults on the SRAMs' functional pins are covered by no silicon test ("Test access", section "SRAMs in scan test").
