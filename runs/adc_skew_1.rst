ADC capture registers balanced after release 1.2
================================================

The release run so_rel3 gave an adc_clk port skew of 0.524 ns at the slow corner, against 0.073 ns in release 1.1 and the specification's 0.6 ns. The expanded clock paths of the final layout (slow corner, sign-off parasitics) show equal trees behind the two muxes and a slow falling edge at the pad:

.. code-block:: text

   rising-edge register rise_capture[2]
     0.162   20.380 ^ u_pad_adc_clk.u_cell/p2c (sg13g2_IOPadIn)
     ...
     0.124   21.198 ^ rise_capture[2]/CLK      (0.818 ns after the pad)
   falling-edge register fall_capture[2]
     0.770   10.961 v u_pad_adc_clk.u_cell/p2c (sg13g2_IOPadIn)
     ...
     0.126   11.743 ^ fall_capture[2]/CLK      (0.786 ns after the pad)

The pad's output falls 0.61 ns later than it rises, and nothing in the flow made up for it. In release 1.1 the rising-edge tree also reached the ADC reset logic in the north strip, and its registers ended later by about that much. Release 1.2 moved that logic onto the capture unit, which shortened the rising-edge tree and uncovered the difference.

The clock tree stage now adds ``sg13g2_buf_2`` delay buffers one at a time ahead of the A0 input of the rising-edge mux, after the trees are built, until the rising-edge registers' mean arrival is within half a buffer of the falling-edge ones' (commit 71e1a0b). At the tree stage the registers stood at 1.532 and 2.138 ns, and six buffers took both to 2.138 ns. The buffers lie on the functional input only. Run so_adc rebuilt the layout from the tree stage of release 1.2's database, in a separate worktree with four threads, and ran ``signoff run signoff/fog_chip.toml --only parasitics,slack,clocks,electrical -j 4 --out build/so_adc``.

.. list-table::
   :header-rows: 1

   * - figure
     - so_rel3 (release 1.2)
     - so_adc
   * - adc_clk port skew, slow / typical / fast
     - 0.524 / 0.328 / 0.218 ns
     - 0.023 / 0.017 / 0.020 ns
   * - setup slack, all modes
     - +0.429 ns
     - +0.565 ns
   * - hold slack, all modes
     - +0.055 ns
     - +0.056 ns
   * - other port skews (slow)
     - host 0.019, dac 0.004, jtag_tck 0.405, scan core_clk 0.565 ns
     - host 0.018, dac 0.004, jtag_tck 0.393, scan core_clk 0.559 ns
   * - clocks, slack
     - pass
     - pass (38 of 38, 84 of 84 items)
   * - electrical
     - open on the TDO pad only
     - open on the TDO pad only

Only those four checks ran. This layout is not a release: the whole sign-off run, the project scripts and the DRC decks have not been run on it, and release 1.2 keeps its 0.524 ns.
