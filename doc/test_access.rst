Test access
===========

The chip is tested through its pads in three ways. An IEEE 1149.1 test access port reads the identification code, drives and observes 45 of the 52 signal pads through the boundary register, and starts and reads the memory BIST. The memory BIST runs March C- on both ports of all twelve SRAMs at the functional clock. Scan test shifts eight chains through the ADC and DAC data pads at 25 MHz.

Pads
----

The ring holds 72 I/O cells of the kit: 52 signal pads and five pads each for VDD, VSS, IOVDD and IOVSS. Every side has five supply pads and at least one VDD and one VSS pad. The five pads of each core rail stand at roughly equal distances round the ring, and the clock pads ``adc_clk`` and ``core_clk`` have a core supply pad beside them.

The table lists the pads counter-clockwise, starting at the south-west corner. Pads 1 to 19 run along the south side from west to east, pads 20 to 36 along the east side from south to north, pads 37 to 53 along the north side from east to west, and pads 54 to 72 along the west side from north to south. On the north side, pads 37 to 49 fill the east half, pads 50 to 52 stand in the middle and pad 53 stands in the west half.

Each pad is one wrapper instance in ``fog_chip``, named after its signal (``u_pad_adc_data_3`` carries ``adc_data[3]``) or after its rail, side and count along the side in ring order (``u_pad_vdd_south_1``). The kit cell is the instance ``u_cell`` inside the wrapper. The supply pins of the kit cells are left unconnected in the RTL and are joined by the layout.

=====  =======  ==========================  ==================  ========================
pad    side     instance                    signal              kit cell
=====  =======  ==========================  ==================  ========================
1      south    u_pad_jtag_trst_n           jtag_trst_n         sg13g2_IOPadIn
2      south    u_pad_jtag_tck              jtag_tck            sg13g2_IOPadIn
3      south    u_pad_jtag_tms              jtag_tms            sg13g2_IOPadIn
4      south    u_pad_vdd_south_0           VDD                 sg13g2_IOPadVdd
5      south    u_pad_jtag_tdi              jtag_tdi            sg13g2_IOPadIn
6      south    u_pad_jtag_tdo              jtag_tdo            sg13g2_IOPadTriOut16mA
7      south    u_pad_iovss_south_0         IOVSS               sg13g2_IOPadIOVss
8      south    u_pad_test_mode             test_mode           sg13g2_IOPadIn
9      south    u_pad_scan_enable           scan_enable         sg13g2_IOPadIn
10     south    u_pad_vss_south_0           VSS                 sg13g2_IOPadVss
11     south    u_pad_host_clk              host_clk            sg13g2_IOPadIn
12     south    u_pad_host_rx_valid         host_rx_valid       sg13g2_IOPadIn
13     south    u_pad_host_rx_data_0        host_rx_data[0]     sg13g2_IOPadIn
14     south    u_pad_iovdd_south_0         IOVDD               sg13g2_IOPadIOVdd
15     south    u_pad_host_rx_data_1        host_rx_data[1]     sg13g2_IOPadIn
16     south    u_pad_host_tx_valid         host_tx_valid       sg13g2_IOPadOut16mA
17     south    u_pad_host_tx_data_0        host_tx_data[0]     sg13g2_IOPadOut16mA
18     south    u_pad_host_tx_data_1        host_tx_data[1]     sg13g2_IOPadOut16mA
19     south    u_pad_vdd_south_1           VDD                 sg13g2_IOPadVdd
20     east     u_pad_dac_clk               dac_clk             sg13g2_IOPadOut16mA
21     east     u_pad_dac_load              dac_load            sg13g2_IOPadOut16mA
22     east     u_pad_iovdd_east_0          IOVDD               sg13g2_IOPadIOVdd
23     east     u_pad_dac_select_1          dac_select[1]       sg13g2_IOPadOut16mA
24     east     u_pad_dac_select_0          dac_select[0]       sg13g2_IOPadOut16mA
25     east     u_pad_vss_east_0            VSS                 sg13g2_IOPadVss
26     east     u_pad_dac_data_15           dac_data[15]        sg13g2_IOPadOut16mA
27     east     u_pad_dac_data_14           dac_data[14]        sg13g2_IOPadOut16mA
28     east     u_pad_iovss_east_0          IOVSS               sg13g2_IOPadIOVss
29     east     u_pad_dac_data_13           dac_data[13]        sg13g2_IOPadOut16mA
30     east     u_pad_dac_data_12           dac_data[12]        sg13g2_IOPadOut16mA
31     east     u_pad_dac_data_11           dac_data[11]        sg13g2_IOPadOut16mA
32     east     u_pad_iovdd_east_1          IOVDD               sg13g2_IOPadIOVdd
33     east     u_pad_dac_data_10           dac_data[10]        sg13g2_IOPadOut16mA
34     east     u_pad_vdd_east_0            VDD                 sg13g2_IOPadVdd
35     east     u_pad_dac_data_9            dac_data[9]         sg13g2_IOPadOut16mA
36     east     u_pad_dac_data_8            dac_data[8]         sg13g2_IOPadOut16mA
37     north    u_pad_dac_data_7            dac_data[7]         sg13g2_IOPadOut16mA
38     north    u_pad_dac_data_6            dac_data[6]         sg13g2_IOPadOut16mA
39     north    u_pad_dac_data_5            dac_data[5]         sg13g2_IOPadOut16mA
40     north    u_pad_vss_north_0           VSS                 sg13g2_IOPadVss
41     north    u_pad_dac_data_4            dac_data[4]         sg13g2_IOPadOut16mA
42     north    u_pad_dac_data_3            dac_data[3]         sg13g2_IOPadOut16mA
43     north    u_pad_iovdd_north_0         IOVDD               sg13g2_IOPadIOVdd
44     north    u_pad_dac_data_2            dac_data[2]         sg13g2_IOPadOut16mA
45     north    u_pad_dac_data_1            dac_data[1]         sg13g2_IOPadOut16mA
46     north    u_pad_dac_data_0            dac_data[0]         sg13g2_IOPadOut16mA
47     north    u_pad_iovss_north_0         IOVSS               sg13g2_IOPadIOVss
48     north    u_pad_slot_select_1         slot_select[1]      sg13g2_IOPadOut16mA
49     north    u_pad_slot_select_0         slot_select[0]      sg13g2_IOPadOut16mA
50     north    u_pad_vdd_north_0           VDD                 sg13g2_IOPadVdd
51     north    u_pad_core_clk              core_clk            sg13g2_IOPadIn
52     north    u_pad_reset_n               reset_n             sg13g2_IOPadIn
53     north    u_pad_iovss_north_1         IOVSS               sg13g2_IOPadIOVss
54     west     u_pad_vss_west_0            VSS                 sg13g2_IOPadVss
55     west     u_pad_adc_overrange         adc_overrange       sg13g2_IOPadIn
56     west     u_pad_adc_data_11           adc_data[11]        sg13g2_IOPadIn
57     west     u_pad_adc_data_10           adc_data[10]        sg13g2_IOPadIn
58     west     u_pad_adc_data_9            adc_data[9]         sg13g2_IOPadIn
59     west     u_pad_iovdd_west_0          IOVDD               sg13g2_IOPadIOVdd
60     west     u_pad_adc_data_8            adc_data[8]         sg13g2_IOPadIn
61     west     u_pad_adc_data_7            adc_data[7]         sg13g2_IOPadIn
62     west     u_pad_adc_data_6            adc_data[6]         sg13g2_IOPadIn
63     west     u_pad_vdd_west_0            VDD                 sg13g2_IOPadVdd
64     west     u_pad_adc_clk               adc_clk             sg13g2_IOPadIn
65     west     u_pad_adc_data_5            adc_data[5]         sg13g2_IOPadIn
66     west     u_pad_adc_data_4            adc_data[4]         sg13g2_IOPadIn
67     west     u_pad_iovss_west_0          IOVSS               sg13g2_IOPadIOVss
68     west     u_pad_adc_data_3            adc_data[3]         sg13g2_IOPadIn
69     west     u_pad_vss_west_1            VSS                 sg13g2_IOPadVss
70     west     u_pad_adc_data_2            adc_data[2]         sg13g2_IOPadIn
71     west     u_pad_adc_data_1            adc_data[1]         sg13g2_IOPadIn
72     west     u_pad_adc_data_0            adc_data[0]         sg13g2_IOPadIn
=====  =======  ==========================  ==================  ========================


Pad wrappers
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - wrapper
     - kit cell
     - ports
   * - ``pad_input``
     - ``sg13g2_IOPadIn``
     - ``pad`` (input), ``core`` (output)
   * - ``pad_output``
     - ``sg13g2_IOPadOut16mA``
     - ``pad`` (output), ``core`` (input)
   * - ``pad_tristate``
     - ``sg13g2_IOPadTriOut16mA``
     - ``pad`` (output), ``core``, ``enable`` (inputs, the pad floats while ``enable`` is 0)
   * - ``pad_vdd``, ``pad_vss``, ``pad_iovdd``, ``pad_iovss``
     - ``sg13g2_IOPadVdd``, ``sg13g2_IOPadVss``, ``sg13g2_IOPadIOVdd``, ``sg13g2_IOPadIOVss``
     - none

Synthesis would remove a pad that has no load, which is true of the supply pads and of ``scan_enable`` until the scan flops are inserted. The supply pad instances and the kit cell inside ``pad_input`` therefore carry the ``keep`` attribute. A simulator build that includes the kit's I/O model needs a default timescale of 1 ns / 1 ps for the project's files and must accept the ignored specify blocks of that model. A testbench sees ``jtag_tdo`` float outside Shift-IR and Shift-DR, so it needs a pull-up on that pin.

Test access port
----------------

The TAP follows IEEE 1149.1 with the instructions and data registers of the specification. It runs on ``jtag_tck`` and is reset by ``jtag_trst_n`` through the jtag reset synchronizer, which is asserted at once and released on the second rising edge of ``jtag_tck``. The TAP also enters Test-Logic-Reset after five rising edges of ``jtag_tck`` with ``jtag_tms`` at 1. ``reset_n`` resets both of them as well, so that EXTEST can never stay selected after power-up while ``jtag_tck`` is stopped.

The instruction register captures 0001 in Capture-IR and is updated on the falling edge of ``jtag_tck`` in Update-IR. In Test-Logic-Reset it holds IDCODE. Every data register captures on the rising edge that leaves Capture-DR and shifts on each rising edge in Shift-DR, from ``jtag_tdi`` towards ``jtag_tdo``, bit 0 first. ``jtag_tdo`` changes on the falling edge of ``jtag_tck`` and is driven only from the falling edge after entering Shift-IR or Shift-DR to the falling edge after leaving it.

.. list-table::
   :header-rows: 1

   * - register
     - bits
     - captured value
     - instructions
   * - instruction
     - 4
     - 0001
     - (selected in Shift-IR)
   * - bypass
     - 1
     - 0
     - MBIST_START, BYPASS and every unlisted code
   * - identification
     - 32
     - 0x1F06A001
     - IDCODE
   * - BIST status
     - 16
     - ``MBIST_STATUS`` of the core, through one two-flop synchronizer per bit
     - MBIST_STATUS
   * - boundary
     - 45
     - pad values, see below
     - EXTEST, SAMPLE/PRELOAD

BIST start
~~~~~~~~~~

The TAP starts a run through a request line to the core (``mbist_start_request`` of ``fog_core``). The request rises on the rising edge of ``jtag_tck`` that enters Run-Test/Idle (from Update-IR or Update-DR) while MBIST_START is the current instruction and the synchronized running bit reads 0. It falls on the first rising edge of ``jtag_tck`` at which the synchronized running bit reads 1. The core starts a run on the rising edge of the request and ignores its falling edge, which always comes after the run has started. A request is not raised while a run is active, so a second MBIST_START during a run has no effect. A run that has started continues whatever the TAP does, ``jtag_trst_n`` included.

The request is a level with this handshake and not a toggle, because ``jtag_trst_n`` returns every TAP register to 0 and would turn a toggle left at 1 into a second start. If ``jtag_tck`` stops in Run-Test/Idle before the running bit has reached the TAP, the request stays high until ``jtag_trst_n`` or the next MBIST_START, which is harmless as only the rising edge counts.

BIST status
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - name
     - meaning
   * - 0
     - running
     - 1 from the start request in the core until the SRAMs have been cleared after the run
   * - 3:1
     - band done
     - band k has completed (bit 1 + k); cleared when that band starts
   * - 15:4
     - fail
     - SRAM s (bit 4 + s, s = 4 * axis + 2 * record + parity) returned a wrong word in the last run; cleared when its band starts

The status bits are synchronized one by one, so a capture during a change can mix old and new bits. Software polls until running reads 0, after which every bit is stable. A run has passed when all three band done bits are 1 and every fail bit is 0.

Boundary register
-----------------

The boundary register has 45 cells in the order of the specification. Cells 0 to 19 belong to the inputs and are observe-only: they capture the value at the core side of the input pad and have no update stage. Cells 20 to 44 belong to the outputs: they capture the value that the core sends to the pad and have an update stage that drives the pad in EXTEST. Cell 44 is next to ``jtag_tdi`` and cell 0 next to ``jtag_tdo``.

All cells capture on the rising edge of ``jtag_tck`` that leaves Capture-DR and shift on each rising edge in Shift-DR, but only while EXTEST or SAMPLE/PRELOAD is the current instruction. The update stage is loaded on the falling edge of ``jtag_tck`` in Update-DR under the same condition. ``jtag_trst_n`` clears the shift and update stages, and Test-Logic-Reset leaves them as they are. Values preloaded with SAMPLE/PRELOAD drive the pads from the falling edge in Update-IR that makes EXTEST the current instruction.

.. list-table::
   :header-rows: 1

   * - cells
     - type
     - captured value
     - pad value
   * - 0 to 19
     - observe-only
     - input pad
     - (input)
   * - 20 to 44, EXTEST
     - output
     - core output
     - update stage
   * - 20 to 44, any other instruction
     - output
     - core output
     - core output

The output cells capture the core value and not the pad, so EXTEST observes its own drive only through the board. The clock pads ``adc_clk``, ``core_clk`` and ``host_clk`` have observe-only cells, which capture a running clock at a random phase, so an interconnect test holds those clocks still. ``dac_clk`` has an output cell like any other output and is driven from the update stage in EXTEST.

Memory BIST
-----------

Each of the three ``mbist_controller`` instances tests the four SRAMs of one band (one axis) through their BIST pins. The four SRAMs share the address, data and control lines, and the read data of each SRAM is compared on its own. The bands run one after another, band 0 first. Band 0 starts on ``bist_go`` from the accumulator, which has stopped the sample updates, drained the update pipeline and any readout, and holds every functional memory enable low. Each further band starts on the finish pulse of the band before, and the finish pulse of band 2 (``bist_done``) tells the accumulator to clear the SRAMs and resume.

A March C- runs on port A of the four SRAMs, then on port B. Every word access takes one cycle, so a read and a write of one element take two cycles at the same address. Reads and writes use solid backgrounds (all 0 or all 1). The read data appear at the DOUT pins in the cycle after the read and are registered beside the macro at the end of that cycle, port A in ``sram_512x32`` and port B in the read register of the bank pair. The controller compares them in the next cycle, so a failing read sets its fail bit at the end of the second cycle after the read. No DOUT pin drives a wire to the controller, because the controllers stand away from the SRAM bands.

.. list-table::
   :header-rows: 1

   * - element
     - address order
     - operations per word
     - cycles
   * - M0
     - up
     - write 0
     - 512
   * - M1
     - up
     - read 0, write 1
     - 1,024
   * - M2
     - up
     - read 1, write 0
     - 1,024
   * - M3
     - down
     - read 0, write 1
     - 1,024
   * - M4
     - down
     - read 1, write 0
     - 1,024
   * - M5
     - up
     - read 0
     - 512

One band takes the cycles below, counted from the cycle in which its start pulse is 1. The macro's datasheet forbids any access in the cycle before and the cycle after a change of BIST_EN, so each edge of the enable has a cycle without access on either side.

.. list-table::
   :header-rows: 1

   * - cycle
     - BIST_EN
     - access
   * - 0
     - 0
     - none, start pulse, band done and fail bits cleared
   * - 1
     - 1
     - none
   * - 2
     - 1
     - none
   * - 3 to 5,122
     - 1
     - March C- on port A
   * - 5,123 to 10,242
     - 1
     - March C- on port B
   * - 10,243
     - 1
     - none
   * - 10,244
     - 0
     - none
   * - 10,245
     - 0
     - none, finish pulse (start of the next band), band done set at its end

The next band's cycle 0 is this band's cycle 10,245, so the three bands take 3 * 10,245 = 30,735 cycles from ``bist_go`` to the end of band 2, or 256.1 us at 120 MHz. The clearing of all twelve SRAMs afterwards adds 512 cycles. The drain before ``bist_go`` takes 4 cycles, but it lets a readout or a clear in progress at the start finish first ("Accumulator", section "Memory BIST entry and exit"): up to N / 2 + 7 cycles for a readout, 519 for a restart's clear and N / 2 + 12 for the clear after a stream break committed just before the start, so at most 524 cycles (N = 1,024). A restart or a stream break that the accumulator applies in the drain before its last cycle starts a clear that the drain waits for as well: the drain then ends 519 cycles after the restart, or N / 2 + 10 cycles after the break is applied, so each new ``GEOMETRY`` value written during the drain delays the run again. ``bist_active`` stays 1 for the drain and 31,252 cycles more, 31,256 cycles in all, or up to 31,776 with a readout or clear in progress at the start. The unit bench of the drain gives these lengths ("Verification scripts", section "Memory BIST drain"). Only one port of four SRAMs is active in any cycle.

Each controller takes ``core_clk`` through its own clock gate (``u_run_gate``), which opens on the band's start pulse and closes when the controller returns to idle. Only the running band's controller is therefore clocked. The gates of the functional units follow their own enables, so the idle units stay gated through the run.

Scan test
---------

Scan test uses the pads below. The TAP and the boundary register are not in the chains. ``jtag_trst_n`` and ``jtag_tck`` must be held low during scan test, so that the TAP stays in Test-Logic-Reset with IDCODE as its instruction and the boundary register passes the scan outputs to the DAC data pads. The scan modes therefore time neither the TAP nor the boundary register.

.. list-table::
   :header-rows: 1

   * - pad
     - shift
     - capture
   * - ``test_mode``
     - 1
     - 1
   * - ``scan_enable``
     - 1
     - 0
   * - ``core_clk``
     - test clock, 25 MHz, clocks every scanned domain
     - test clock
   * - ``reset_n``
     - held at 1
     - held at 1
   * - ``adc_data[7:0]``
     - scan inputs of the eight chains
     - held
   * - ``dac_data[7:0]``
     - scan outputs of the eight chains
     - scan outputs
   * - ``jtag_trst_n``
     - held at 0
     - held at 0
   * - ``jtag_tck``
     - held at 0
     - held at 0
   * - ``adc_clk``, ``host_clk``
     - held at 0
     - held at 0

Clock gates in scan test
~~~~~~~~~~~~~~~~~~~~~~~~

Every clock gate but the DAC's takes ``scan_enable`` on its test pin. The 23 gates of the RTL are wired to it in the RTL, and the gates that synthesis adds for register banks (150 in the synthesized netlist) are joined to it after the floorplan. In shift ``scan_enable`` at 1 opens every such gate, so every gated register shifts on each edge of the test clock. In capture the gates follow their functional enables, so a register behind a closed gate keeps its shifted value and capture tests the enable logic as well. The enables of the gates of the RTL are also high while the core reset is asserted, a term that is 0 in scan test because ``reset_n`` is held at 1. The DAC gate keeps ``test_mode`` on its test pin and is open in shift and capture.

The stitching compares clock branches through buffers and clock gates, since every gate is open in shift. A register behind a gate is therefore on the same branch as the ungated registers of ``core_clk`` and needs no lockup latch beside them. Within each column of a chain the flops of one clock net are kept together, so the chains change branch seldom. The final layout holds 31 lockup latches, against 225 in release 1.0.

SRAMs in scan test
~~~~~~~~~~~~~~~~~~

While ``test_mode`` is 1, ``sram_512x32`` holds every enable of its macro at 0: ``A_MEN`` and ``A_WEN`` of the write port, ``B_MEN`` and ``B_REN`` of the read port, ``A_BIST_MEN`` and ``B_BIST_MEN``, and ``BIST_EN`` of both ports. Neither shift nor capture reads or writes an SRAM, and ``BIST_EN`` cannot change beside an access. The memory BIST runs with ``test_mode`` at 0 and is not affected, but ``test_mode`` must not change during a BIST run, because the hold would then move ``BIST_EN`` in the middle of a March. The assertion ``scan_test_idle`` in ``sram_512x32`` checks the macro's enables whenever ``test_mode`` is 1. The bench run ``test=jtag`` raises ``test_mode`` while an axis updates its records and while a BIST run goes from port A into port B of band 0. ``make shift-power`` fails if any SRAM sees an access or an enable change in its shift simulation.

With both ports idle, each macro's ``A_DOUT`` and ``B_DOUT`` keep the data of the last read on that port, which are unknown after power-up. Every capture loads them into the scan flops below.

.. list-table::
   :header-rows: 1

   * - macro pins
     - captured by
     - flops
   * - ``A_DOUT[31:0]``
     - ``a_dout`` of ``sram_512x32``
     - 32 for each SRAM, 384 in all
   * - ``B_DOUT[31:0]``
     - ``read_reg`` of ``bank_pair``, one word for each of its two SRAMs
     - 32 for each SRAM, 384 in all

A pattern generator must model the macros as black boxes whose outputs are unknown, and must mask these 768 flops when it compares the scan outputs after a capture. The values shifted into them still drive the logic that follows, so that logic is tested as usual. The macros' inputs are not observed by scan at all.

The memory BIST drives the macros' BIST pins (``BIST_EN``, ``BIST_MEN``, ``BIST_WEN``, ``BIST_REN``, ``BIST_ADDR`` and ``BIST_DIN`` of each port) and reads both ``DOUT`` ports. It never uses the functional pins ``A_MEN``, ``A_WEN``, ``A_ADDR``, ``A_DIN``, ``B_MEN``, ``B_REN`` and ``B_ADDR``, nor the path inside the macro that takes them while ``BIST_EN`` is 0. A stuck-at fault on one of these pins, or in logic that drives nothing but these pins, therefore passes both the memory BIST and scan test. In simulation the functional bench runs catch such faults, because a lost or misplaced bin update changes the DAC words and rate packets that the reference model predicts. A fault that turns the hold off changes nothing while ``test_mode`` is 0, and only the assertion ``scan_test_idle`` in ``test=jtag`` catches it. On silicon no structural test covers any of these faults. A functional test that runs an axis from a known ADC input and compares its rate packets with the reference model would catch the faults on the functional pins, but the test access offers none, so these faults remain a gap in the coverage of silicon test.
