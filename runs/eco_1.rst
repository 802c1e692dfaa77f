ECO run 1: scan-mode hold, port skew and pin loads
==================================================

The whole sign-off run ``so_full2`` on the layout of commit 162023e had met setup in every mode but left four groups of misses after routing. The partial runs ``so_t1`` (that layout, with the scan-mode constraints of 90ac250) and ``so_t3`` (the layout that the flow of b9158b4 builds, with the constraints of that commit) show each group before and after.

Scan-mode hold. In scan test the host domain runs on ``core_clk`` through its test mux beside the ``host_clk`` pad, and its tree of 350 sinks ends 0.5 ns after the core's taps::

  hold/capture/slow_1p08V_125C: -0.28919 ns, u_core.u_host_link.u_command_fifo.read_gray[1]$_DFFE_PN0P_/Q
    to u_core.u_host_link.u_command_fifo.g_read_pointer_sync[1].u_sync.stage1_reg$_DFF_PN0_/D; 11 of 20308 endpoints miss

The functional constraints have a false path for hold between the two domains, so no repair saw these paths. The new ECO stage reads sign-off's own extraction of the routed layout, lists every data pin under 0.03 ns of capture-mode hold at each corner (29 at the fast corner, 13 at the slow one), and puts 31 ``sg13g2_dlygate4sd3_1`` cells before them. A first try with the flow's own extraction listed 888 pins at the fast corner, with the worst at -0.22 ns where sign-off read +0.02 ns, so the stage takes sign-off's parasitics.

Port skew. The ADC's clock inverter sat among the fall capture registers and drove the long wire back to the fall mux beside the pad, and the boundary register's TCK inverter hung from a leaf of the TCK tree. Both inverters, and the TAP's, now stand beside their clock pads ahead of every tree.

Pin loads. Eleven configuration register outputs carried up to 360 fF against 300 fF on the extracted wires, which sign-off scales by 1.12 at the slow corner. The ECO repairs slew and capacitance with margins of 15% and 20%.

Scan-mode recovery. With the TAP timed in the scan modes, ``reset_n`` reached 167 TAP and boundary reset pins around the ring 4.9 ns after the one-cycle crossing bound. The scan test pad table already holds ``jtag_trst_n`` and ``jtag_tck`` low, so the scan constraints now hold both at 0 and time neither the TAP nor the boundary register.

.. list-table::
   :header-rows: 1

   * - figure
     - so_t1
     - so_t3
   * - setup slack, worst mode and corner
     - 0.097 ns
     - 0.396 ns
   * - hold slack, worst mode and corner
     - -0.289 ns (capture, slow)
     - 0.049 ns (shift, fast)
   * - port skew, worst clock
     - 1.271 ns (jtag_tck, scan modes); adc_clk 1.136 ns against 0.6
     - 0.560 ns
   * - pins over a capacitance limit, func slow
     - 12
     - 1 (the TDO pad's board load)
   * - slew misses, func slow
     - 2
     - 0

The run checked only crossings, slack, clocks and electrical. The flow's own report after the ECO gives setup +0.02 ns and hold +0.11 ns. Two router markers remain after each route and ECO (``trunk: ... 2 violations``), as on every earlier routed run, and the sign-off routing check did not count them on 162023e's layout.
