Loop datapath and demodulator
=============================

The loop datapath runs the rate loop, the serrodyne ramp and the DAC gain loop of all three axes in one pipeline, and the demodulator turns each finished record into the four errors that drive it. The update equations and the error formula are in the specification. This document gives the pipeline, the multiplier schedule for each value of ``LOOP_MULTIPLIERS``, the timing of both units and the rules that follow from it.

Loop pipeline
-------------

An update is either an error update, which applies an axis's two selected errors to its integrator, step and gain and rewrites its current DAC word, or a word update, which advances the ramp phase and toggles or sets the bias state as its flags ask and forms a new word. Both kinds pass through the same stages, so the state of one axis is always changed in issue order.

Each multiplier (``loop_multiplier``) multiplies a 32-bit signed operand by a 24-bit signed one in three stages: the operand registers, the two partial products of the upper and lower 12 multiplier bits, and their sum. It returns bits 55:24 of the product, which is asr(product, 24) for the error products and holds every bit that the rounding of the DAC word needs. A product whose operands are selected in cycle n is used in cycle n + 3.

The integrator is read and written in the integrator stage and the step in the step stage. The gain, the phase, the bias state and the step that the ramp adds are read one cycle ahead of the gain and ramp stages and registered, so that each of those stages starts from registers and not from a selection among the axes. No other update writes those words in the read cycle, except the step stage with two or three multipliers, whose new step is then taken in place of the register. A ``gain_write`` in the read cycle is taken in the same way. Updates of one axis therefore see each other's results without a stall when they are issued as close as the issue rule allows. The step stage reads the integrator that the integrator stage of the same update wrote one cycle earlier, which keeps one 33-bit addition with saturation per cycle.

Issue
~~~~~

An update is issued only in a cycle with ``dac_phase`` at 1, and not within one cycle (two multipliers or three) or three cycles (one multiplier) of the previous issue. The word register is then loaded so that each word is held for two core cycles and the rising edge of ``dac_clk_int`` at the end of the first of them captures it. The same edge captures the same word whether the simulator evaluates the divided clock with the core clock edge or one delta later.

Requests are held per axis until issued:

.. list-table::
   :header-rows: 1

   * - request
     - set by
     - held
     - a second request before issue
   * - error request
     - ``error_valid`` for the axis
     - the rate error and the gain error, selected by ``LANE_SELECT`` in the cycle of ``error_valid``
     - the later errors replace the earlier ones
   * - word request
     - ``word_request`` for the axis
     - the bias, ramp and restart flags
     - the flags are merged (union)

Every pending error request is issued before any word request. Within each kind the axes take turns, starting with the axis after the one issued last in that kind (axis 0 first after reset).

Schedules
~~~~~~~~~

Cycles are counted from the issue cycle (cycle 0), in which the arbiter selects the request and the issue register is loaded.

.. list-table:: Two multipliers
   :header-rows: 1

   * - cycle
     - stage
     - multiplier 0
     - multiplier 1
   * - 0
     - issue
     -
     -
   * - 1
     - rate operands
     - KP·e_r
     - KI·e_r
   * - 2
     - gain operands
     - KG·e_g
     -
   * - 4
     - integrator
     -
     -
   * - 5
     - step, gain
     -
     -
   * - 6
     - ramp, drive phase t, phase operands
     -
     - t[31:1]·G'
   * - 9
     - rounding, saturation, word register
     -
     -

With an update issued every two cycles, the odd cycles after an issue carry KP·e_r and KI·e_r of one update, and the even cycles carry KG·e_g of that update on multiplier 0 and the phase product of the update issued four cycles earlier on multiplier 1.

.. list-table:: Three multipliers
   :header-rows: 1

   * - cycle
     - stage
     - multiplier 0
     - multiplier 1
     - multiplier 2
   * - 0
     - issue
     -
     -
     -
   * - 1
     - error operands
     - KP·e_r
     - KI·e_r
     - KG·e_g
   * - 4
     - integrator, gain, ramp, drive phase t, phase operands
     -
     -
     - t[31:1]·G'
   * - 5
     - step
     -
     -
     -
   * - 7
     - rounding, saturation, word register
     -
     -
     -

The phase product must fall in a cycle of the other parity from the error products, because the error products of the next update take all three multipliers two cycles later. It therefore starts in cycle 4, as soon as the gain is known, and the path is two cycles shorter than with two multipliers.

.. list-table:: One multiplier
   :header-rows: 1

   * - cycle
     - stage
     - multiplier 0
   * - 0
     - issue
     -
   * - 1
     - gain operands
     - KG·e_g
   * - 2
     - rate operands
     - KI·e_r
   * - 3
     - rate operands
     - KP·e_r
   * - 4
     - gain, ramp, drive phase t, phase operands
     - t[31:1]·G'
   * - 5
     - integrator
     -
   * - 6
     - step
     -
   * - 7
     - rounding, saturation, word register
     -

The four products of an update fall in four consecutive cycles, so with at least four cycles between issues each cycle carries at most one product. A word update selects no error products, and its integrator, step and gain stages write nothing.

An assertion in ``loop_datapath`` checks in every cycle that no multiplier is claimed by more than one product. Every multiplier carries products in each schedule.

Latency
~~~~~~~

The latency is counted from the cycle in which ``error_valid`` is 1 to the first cycle in which the word is on the DAC pads. The request is registered at the end of the ``error_valid`` cycle and is issued in one of the next two cycles, as the DAC clock phase allows.

.. list-table::
   :header-rows: 1

   * - step
     - one multiplier
     - two multipliers
     - three multipliers
   * - request registered, wait for the issue phase
     - 1 or 2
     - 1 or 2
     - 1 or 2
   * - issue to word register loaded
     - 8
     - 10
     - 8
   * - word held to the ``dac_clk_int`` edge that loads the DAC output register
     - 1
     - 1
     - 1
   * - total with no contention
     - 10 or 11
     - 12 or 13
     - 10 or 11
   * - limit
     - 24
     - 24
     - 24

Error requests are issued ahead of word requests, and the demodulator registers errors at most once in 36 cycles, so another update delays an error request only through the issue spacing. With one multiplier an update issued just before it can raise the latency to 13 cycles. With two or three multipliers the latency stays as in the table.

Ramp advances
~~~~~~~~~~~~~

A word update with the ramp flag pulses ``step_valid`` one cycle after its ramp stage, with ``step_axis`` and the step value that was added to the phase. Error updates never advance the ramp.

Outputs and configuration
~~~~~~~~~~~~~~~~~~~~~~~~~

``integrator``, ``step``, ``phase`` and ``gain`` are the state registers themselves. The coefficients are read in the cycle of their product's operands and ``DEPTH`` in the cycle before the ramp stage, so an update issued after a write of either uses the new value. ``gain_write`` loads G at the end of its cycle. Where a gain stage writes the same axis in that cycle, ``gain_write`` wins and the word of that update still uses the G' that it computed.

Displacement of a DAC word
--------------------------

A word request waits for the issue phase, for any error request, and for the word requests of other axes that come first in turn. The worst case is all three axes requesting on one sample while an error request is pending ahead of them and, with one multiplier, an update was issued in the cycle of the word request, which holds the error request back by the issue spacing. That update can be a word of the requesting axis itself, because a request raised in the cycle in which its axis is issued stays pending for the next update. The demodulator registers errors at most once in 36 cycles, so no second error request can join them. The table gives the cycles from ``word_request`` to the DAC pads, and from the sample that raised it, which the sequencer turns into ``word_request`` two cycles after the sample is delivered. Samples are counted at 100 MSPS (5 samples in 6 core cycles), rounded up.

.. list-table::
   :header-rows: 1

   * - multipliers
     - no contention, cycles
     - worst case, cycles from ``word_request``
     - worst case, cycles from the sample
     - worst case, samples
   * - 1
     - 10 or 11
     - 25
     - 27
     - 23
   * - 2
     - 12 or 13
     - 19
     - 21
     - 18
   * - 3
     - 10 or 11
     - 17
     - 19
     - 16

A bias change or ramp step requested at phase ph reaches the modulator up to that many samples late, in addition to the analog and optical delay that ``OFFSET`` removes. The segment tables must therefore give weight 0 in every lane to each bin that holds a tag phase from x to x + 22, where x is 0, S / 2, R or R + S / 2, the ph of the change, which is where the change lands in tag phase once ``OFFSET`` has removed the analog and optical delay. That is the window of one multiplier, the value that ``fog_chip`` is built with. With two multipliers the window is 18 samples (x to x + 17), and with three it is 16 samples (x to x + 15).

Demodulator
-----------

The demodulator serves one record at a time. When idle it grants the next axis with ``record_ready`` after the axis it served last (axis 0 first after reset) and pulses ``grant_valid`` with ``grant_axis`` for one cycle. An axis with ``axis_restart`` in the current or the previous cycle is not granted, which covers a ``record_ready`` that falls one cycle after the restart.

Readout words of the served axis are taken in any cycle with ``readout_valid``, from the cycle of ``grant_valid`` on, and gaps between words are allowed. Each word is registered as it is taken. In the next cycle the weights of both bins are looked up from the index and registered with the bin sums. The lookup reads a copy of the served axis's segment table that is registered one cycle behind the configuration, like the words, so a word sees the table of the cycle in which it was taken. Each lane adds both weighted bins to its 48-bit sum in the cycle after the lookup. The sum is kept in three 16-bit segments, and the carry out of each segment is added to the next segment one cycle later, so a sum is exact in the third cycle after its last bins are added. Bin sums are taken as unsigned 32-bit values. The period count c is taken from the first word and starts the divider, which forms R = floor(65,536 / c) by restoring division in 17 cycles.

Scaling starts when the lane sums are complete, or when the divider is done if that is later. The product L·R of each lane is formed in four steps from the top four bits of R downwards, one lane after another, with R = 65,536 (c = 1) taken as a shift of L by 16. The lane sum and the four bits of each step are registered in the cycle before the step, and the partial product of the step is registered before it is added. In the cycle after a lane's product is complete it is shifted by 16 + SHIFT_l, and in the cycle after that it is saturated to 24 bits. The four errors are loaded into ``error_value`` together, and ``error_valid`` and ``error_axis`` are 1 for that one cycle.

.. list-table::
   :header-rows: 1

   * - event
     - cycle
   * - ``record_ready`` seen
     - g - 1
   * - ``grant_valid``
     - g
   * - first word taken
     - F (F >= g)
   * - last word taken
     - L
   * - lane sums complete
     - L + 5
   * - divider done
     - F + 18
   * - scaling start S
     - max(L + 5, F + 18)
   * - product of lane l complete
     - S + 4l + 6
   * - ``error_valid``
     - S + 20, which is max(L + 25, F + 38)

A record of 14 or more words read without gaps gives its errors 25 cycles after the last word, and a record of one word (N = 2) 38 cycles after it.

``axis_restart`` of the served axis at any time from the grant to the cycle before ``error_valid`` drops the record. The demodulator returns to idle in the next cycle and gives no ``error_valid`` for it.

DAC interface
-------------

``dac_interface`` registers ``dac_load``, ``dac_select`` and ``dac_data`` on ``dac_clk_int`` with ``dac_rst_n``, and all three are 0 after reset. ``dac_load`` follows ``word_valid``. Select and data load only with a word and otherwise hold. Because the loop holds each word for exactly two core cycles across one ``dac_clk_int`` edge, every word is loaded once and ``dac_load`` is 1 for one DAC clock cycle per word.
