Domain resets beside their domains: release 1.1 against release 1.2
===================================================================

In release 1.1 (run so_rel2) every reset synchronizer stood in the north strip at the spine, because the plan put the whole reset block there. Three of them serve domains that sit elsewhere. The ADC domain's logic stood 1,040 um from the capture unit's registers, the host domain's 2,036 um from the host link's and the JTAG synchronizer 1,662 um from the TAP's. ``jtag_trst_n`` climbed from its pad at the south-west corner through 29 buffers and 3.0 mm of wire, and the synchronized host and JTAG resets ran back south through 116 and 136 buffers. The flow's final timing report gave that path +0.23 ns on its 8.333 ns bound, the least slack of any bounded path. The sign-off timing, with its own pad model, gave +3.47 ns.

The reset logic of the ADC and host domains now stands in the west column and the south strip by placement region, and the JTAG synchronizer with its gate in the south strip. The regions alone left the host domain's logic at the spine end of the south strip, 530 um from the host link, and the JTAG logic, which the boundary cells round the whole ring pull, out of its region in the middle of the core. After global placement each domain's reset logic is therefore moved onto the centre of its unit with the generic logic that feeds it (runs int_4 and int_5). ``reset_n`` and ``jtag_trst_n`` get planned routes of ``sg13g2_buf_8`` every 400 um, built by location in the clock tree stage in place of the repair chains and kept through repair (review finding D1).

The regions changed the placement enough that two registers of the slot sequencer, which all three axes read, spread their gated flops over 1.4 mm. Their clock gates then ended 0.4 to 0.5 ns later than the others of their feeds, and every other gate of those feeds got delays towards them: 561 gate delay buffers in int_4 against 153 in release 1.1, and a routed utilization of 56.20%, at the edge of the floorplan check's band. A gate whose registers spread more than four times as far as its feed's median is now left out of the feed's aim. On the placement of int_5 this took the gate delay buffers from 487 to 142 (the commit message of 0e913b6 gives 442, a slip in the count). The registers behind the four gates left out arrive up to 0.5 ns after the rest of their feed.

The figures below are from ``make report-resets`` on the final layouts with sign-off's slow-corner parasitics: release 1.1 from so_rel2's build, release 1.2 from the release run so_rel3.

.. list-table:: reset paths at the slow corner, to the first synchronizer stage (the second stage is the same within 1 ps)
   :header-rows: 1

   * - path
     - buffers, 1.1
     - wire um, 1.1
     - slack ns, 1.1
     - buffers, 1.2
     - wire um, 1.2
     - slack ns, 1.2
   * - ``reset_n`` to the core synchronizer
     - 3
     - 417
     - 6.995
     - 1
     - 1,187
     - 7.453
   * - ``reset_n`` to the DAC synchronizer
     - 7
     - 811
     - 6.582
     - 1
     - 1,187
     - 7.443
   * - ``reset_n`` to the ADC synchronizer
     - 2
     - 371
     - 7.233
     - 5
     - 2,199
     - 6.918
   * - ``reset_n`` to the host synchronizer
     - 7
     - 811
     - 6.585
     - 8
     - 4,998
     - 6.146
   * - ``reset_n`` to the JTAG synchronizer, through its gate
     - 2
     - 386
     - 6.982
     - 6
     - 4,781
     - 6.134
   * - ``reset_n`` to the JTAG reset mux
     - 2
     - 386
     - 6.644
     - 6
     - 4,781
     - 5.766
   * - ``jtag_trst_n`` to the JTAG synchronizer
     - 29
     - 3,011
     - 3.421
     - 2
     - 487
     - 7.199
   * - ``jtag_trst_n`` to the JTAG reset mux
     - 29
     - 3,011
     - 3.222
     - 2
     - 487
     - 6.803

The wire length of a path is that of every net along it, branches to other loads included, so the planned route's shared trunk counts in full on each path. The buffers count the route's own, which the clock tree stage put in place of 44 and 12 repair buffers (12 on ``reset_n`` and 2 on ``jtag_trst_n``). Every path keeps more than 5.7 ns of its 8.333 ns bound. In the flow's final timing report the least slack of any path bounded by ``set_max_delay`` is now +1.47 ns (an output of the slot sequencer), where ``jtag_trst_n`` had +0.23 ns.

.. list-table:: synchronized resets and domain clock trees, slow corner
   :header-rows: 1

   * - net or tree
     - release 1.1
     - release 1.2
   * - ``host_rst_n``: buffers, wire, farthest load
     - 116, 13,399 um, 2,189 um
     - 34, 3,419 um, 583 um
   * - ``jtag_rst_n``: buffers, wire, farthest load
     - 136, 16,028 um, 2,373 um
     - 87, 9,557 um, 2,851 um (the boundary cells round the ring)
   * - adc_clk tree: cells, wire, insertion min to max
     - 82, 11,112 um, 1.791 to 1.951 ns
     - 61, 9,900 um, 1.423 to 2.041 ns
   * - host_clk tree: cells, wire, insertion min to max
     - 69, 12,378 um, 2.412 to 2.453 ns
     - 59, 9,309 um, 1.634 to 1.671 ns
   * - jtag_tck tree: cells, wire, insertion min to max
     - 82, 23,306 um, 1.513 to 2.578 ns
     - 68, 15,851 um, 1.386 to 2.373 ns
   * - synchronizer to its domain's registers: ADC, host
     - 1,040 um, 2,036 um
     - 20 um, 63 um

The host_clk and jtag_tck trees lost their far sinks and most of their wire. The sign-off port skew of jtag_tck fell from 0.595 to 0.405 ns and that of the scan core_clk from 0.925 to 0.565 ns. The adc_clk tree is shorter, but its port skew rose from 0.073 to 0.524 ns (limit 0.6 ns), with the falling-edge capture registers about 0.5 ns after the rising-edge ones. The two ADC trees are built apart and nothing balances them, so their match in release 1.1 came from the placement. That is not fixed.

The floorplan check now holds each domain's reset synchronizer within 400 um of its unit's registers (the ADC, host and JTAG synchronizers) or inside the north strip (core and DAC). It fails release 1.1's placement (1,055, 2,022 and 1,852 um) and passes release 1.2's (18, 31 and 9 um placed). The JTAG distance in the report above is taken to every load of ``jtag_rst_n``, the boundary cells included, so it stays large.

Release 1.1, ``make report-resets`` on so_rel2's final layout (names shortened)::

    port         load pin                                                           buffers gates wire um  delay ns  slack ns
    reset_n      g_domain[0].u_reset_sync.stage1_reg/RESET_B                              2     0   370.5     0.837     7.233
    reset_n      g_domain[1].u_reset_sync.stage1_reg/RESET_B                              7     0   810.5     1.505     6.585
    reset_n      u_core_reset_sync.stage1_reg/RESET_B                                     3     0   417.0     1.091     6.995
    reset_n      u_dac_reset_sync.stage1_reg/RESET_B                                      7     0   810.5     1.504     6.582
    reset_n      u_jtag_reset_sync.stage1_reg/RESET_B                                     2     1   385.6     1.109     6.982
    reset_n      u_jtag_reset_mux.u_mux_cell/A1                                           2     1   385.6     1.689     6.644
    jtag_trst_n  u_jtag_reset_sync.stage1_reg/RESET_B                                    29     1  3010.8     4.669     3.421
    jtag_trst_n  u_jtag_reset_mux.u_mux_cell/A1                                          29     1  3010.8     5.111     3.222

    net           loads buffers   wire um     far um
    host_rst_n      296     116   13398.5     2188.7
    jtag_rst_n      167     136   16027.9     2372.5

    clock       sinks  cells   wire um    min ns    max ns   skew ns
    adc_clk       293     82   11112.4     1.791     1.951     0.160
    host_clk      312     69   12378.4     2.412     2.453     0.040
    jtag_tck      169     82   23305.9     1.513     2.578     1.066

    domain synchronizer                        apart um
    adc    g_domain[0].u_reset_sync              1039.8
    host   g_domain[1].u_reset_sync              2036.3
    jtag   u_jtag_reset_sync                     1662.4
