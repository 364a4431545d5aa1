Top area
========

At commit 91f5d3d the top ``rxbf`` synthesized to 24,972 cells of its own,
against 14,000 in the plan. Four changes to the result FIFO, the
autocorrelation engine and the demodulator take it to 23,268 cells, 6.8% fewer,
with every result word and every port as before. The RTL of the other units is
the same in all these runs.

Top
---

Each row is ``make synth-top cells`` with the change of its row and the ones
above it. The last row is also what a clean checkout of cc06bf3 gives.

.. list-table::
   :header-rows: 1

   * - Change
     - Commit
     - Cells
     - Logic cells
     - Buffers
     - Registers
     - Area (um2)
   * - before
     - 91f5d3d
     - 24,972
     - 23,957
     - 1,013
     - 6,752
     - 689,338
   * - result FIFO of 8 words
     - 42d76e7
     - 23,910
     - 23,023
     - 885
     - 6,216
     - 657,487
   * - one adder for R0 and R1
     - ad91934
     - 23,667
     - 22,803
     - 862
     - 6,216
     - 654,668
   * - Booth rows in the autocorrelation products
     - 2ccb7a2
     - 23,512
     - 22,645
     - 865
     - 6,216
     - 654,654
   * - Booth rows in the carrier products
     - cc06bf3
     - 23,268
     - 22,437
     - 829
     - 6,216
     - 653,576

Units
-----

To count cells by unit, the same synthesis was run with every module kept and
its logic still optimized across the kept borders. That gives 25,054 cells for
the whole top before and 23,349 after, close to the flat figures above.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells before
     - Cells after
     - Registers before
     - Registers after
   * - ``rxbf_res_fifo``
     - 2,633
     - 1,547
     - 1,174
     - 638
   * - ``rxbf_corr``, with its two SRAMs
     - 4,888
     - 4,426
     - 475
     - 475
   * - ``rxbf_demod``
     - 3,888
     - 3,699
     - 237
     - 237
   * - ``rxbf_gates``
     - 4,652
     - 4,628
     - 1,864
     - 1,864
   * - rest of the top
     - 8,993
     - 9,049
     - 3,002
     - 3,002
   * - top
     - 25,054
     - 23,349
     - 6,752
     - 6,216

The FIFO keeps the full 48 MHz rate at 8 words, as the plan derives under
"Result FIFO depth". The autocorrelation engine adds R0 and both halves of R1
in three different phases, so one adder serves all three. Both multiplying
units now form each part of a product as a sum of radix-4 Booth rows. The rest
of the top moves by 56 cells from one build to the next without a change of
its RTL.

Timing
------

The worst path moves between the autocorrelation products, the beam
accumulators, the beam sum and the demodulator from one build to the next, also
where the RTL did not change. Each side was therefore built four times, with
the default seed and three others.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (ns)
     - After (ns)
   * - worst slack, ideal clocks and fan-out wires
     - -0.95, -1.29, -0.90, -0.80
     - -0.72, -0.95, -0.81, -0.79
   * - estimate of the layout, ideal clocks
     - -0.52, -0.93, -0.90, -0.56
     - -0.72, -0.39, -0.78, -0.79
   * - estimate of the layout, with clock trees
     - +0.22, +0.11, +0.13, +0.14
     - +0.13, +0.12, +0.08, +0.14
   * - total negative slack, ideal clocks and fan-out wires
     - -43, -361, -189, -40
     - -51, -264, -37, -13

The worst slack after the changes, -0.95 ns at most, lies within the range
before them. With clock trees the estimate keeps 0.08 to 0.14 ns to spare
after the changes, against 0.11 to 0.22 ns before.

Bench
-----

The top bench was run before and after the changes on three versions of the
bench. At 91f5d3d and at e24d096, whose runs are shorter, both sides pass 10
runs of 11, and ``early_trigger`` fails on the same header word, as
``tb/pending`` lists. At 1283e9b both sides pass 9, and ``reset_sys`` also
fails on the same pass-through word at 2,070.8 ns. In each case the logs
before and after are the same but for run times. A copy of the bench at 91f5d3d that also
logged ``res_*`` at every clk_sys edge and ``ring_out_*`` at every clk_cfg
edge gave the same logs before and after in all 11 runs.

Tried and not kept
------------------

.. list-table::
   :header-rows: 1

   * - Change
     - Cells of the unit alone
     - Why not kept
   * - Booth digits registered once per step in the demodulator, in place of
       the coefficients
     - 3,366 against 3,223
     - more cells: 12 more registers, and little recoding saved
   * - demodulator rows reduced to a sum and a carry word in the first stage,
       with one adder in the second
     - 3,506 against 3,215
     - 34 more registers, although its worst slack was 0.3 ns better
   * - saturation of the gate results from the sign bits alone
     - 4,875 against 4,823
     - no saving

The gates already share one pair of 39-bit adders among the 16 beams, so
there is no adder per beam to remove. The unit is mostly its 1,864 registers (1,248 in
the beam accumulators, 512 in the holding bank), the 16-to-1 selection of
the 78 accumulator bits and the 32 holding bits, and the two scaling shifters.

The autocorrelation engine already forms its six products per pair on two
multipliers, in phases 0, 2 and 3 of the slot. Three 16x8 arrays in place of
four would need R0 added one phase later and each pair's z kept one slot
longer, which changes the engine's pipeline; this was not tried.

What is open
------------

The top stays at 1.66 times the plan's 14,000 cells. The four units hold
14,300 of the 23,349 cells counted by unit, 3,214 of them registers. The
plan's scan chain lengths still come from an earlier netlist; the top now has
6,216 registers, 536 fewer than before these changes.
