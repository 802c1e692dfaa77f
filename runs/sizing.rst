Sizing run: multiplier count
============================

The first full synthesis was made for each value of ``LOOP_MULTIPLIERS`` with the same RTL (commit 9188c74), the slow corner library, the technology LEF, the functional constraints and kept registers. The counts include the 72 pads and 12 SRAMs.

.. list-table::
   :header-rows: 1

   * - ``LOOP_MULTIPLIERS``
     - cells
     - registers
     - area (um2, with macros and pads)
   * - 1
     - 43,806
     - 7,912
     - 3,563,149
   * - 2
     - 46,827
     - 8,118
     - 3,601,432
   * - 3
     - 50,236
     - 8,223
     - 3,639,579

The rule is to take the count that comes nearest the planned 31,000 cells, so ``LOOP_MULTIPLIERS`` is 1. Every value is over the plan, by 41% at one multiplier. Most of the excess is in the configuration registers (about 9,300 cells against 2,400 planned, because the library has no enable flip-flop and every held register costs a multiplexer) and in the demodulator (about 6,300 against 3,500). With one multiplier the loop issues one update every four cycles, and the loop document gives its schedule and latency (10 to 13 cycles from errors registered to the DAC pads without contention). A contended word reaches the pads up to 24 cycles after its word request and 26 after its sample, which sets the zero-weight bins after each modulation edge.
