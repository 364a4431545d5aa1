First synthesis of both levels
==============================

Both levels were synthesized from commit 685a692 with ``make synth cells``, at
the slow corner with the technology LEF and the func constraints. Registers
keep their names, and the partitions are black boxes at the top. Each run
took about 6 s (partition) and 11 s (top) on four threads.

Cell counts
-----------

.. list-table::
   :header-rows: 1

   * - Level
     - All cells
     - Logic cells
     - Buffers
     - Ties
     - Registers
     - Macros
     - Area (um2)
   * - rxbf_quad
     - 25,289
     - 24,575
     - 712
     - 2
     - 5,039
     - 3 SRAMs
     - 889,520
   * - rxbf
     - 31,485
     - 29,735
     - 1,748
     - 2
     - 6,767
     - 2 SRAMs, 4 partitions
     - 744,299

Logic cells leave buffers and ties aside. The SRAMs take 450,307 um2 of the
partition and 186,361 um2 of the top. The partition has 1.45 times the
17,000 cells of the plan and the top 2.1 times its 14,000. Both stay within
1.5 times the planned size of their limits (34,000 and 28,000 cells).

Worst paths
-----------

The synthesis timing report (ideal clocks, fan-out wires, no repair) gives
these endpoints at the slow corner:

.. list-table::
   :header-rows: 1

   * - Level
     - Endpoint group
     - Worst slack (ns)
     - Violating endpoints
   * - rxbf_quad
     - ``g_channel[*].u_channel.high_product``, ``low_product``
     - -1.08
     - 39
   * - rxbf_quad
     - ``u_adder_tree.group_sum``
     - -0.68
     - 12
   * - rxbf
     - ``u_core.u_demod.in_phase_high``, ``quadrature_high`` and the low halves
     - -0.85
     - 37
   * - rxbf
     - ``u_core.u_corr`` products (``first_*``, ``second_*``, ``dot``)
     - -0.51
     - 20
   * - rxbf
     - ``u_core.u_offsets.min_*``
     - -0.17
     - 23
   * - rxbf
     - ``u_core.u_beam_sum.sum``
     - -0.83
     - 5

The worst partition path runs from a weight register through the half
multiply of one channel::

    Endpoint g_channel[10].u_channel.high_product[18]$_DFF_P_/D, slack -1.081
    Startpoint u_regs.weight[86]$_DFF_PP1_/CLK, rising edge of clk_core
              8.945   arrival at g_channel[10].u_channel.high_product[18]$_DFF_P_/D (sg13g2_dfrbpq_1)
              7.863   required

The worst top path is the carrier multiply of the demodulator::

    Endpoint u_core.u_demod.quadrature_high[33]$_DFF_PP0_/D, slack -0.845
    Startpoint u_core.u_demod.negative_sine[7]$_DFFE_PP0P_/CLK, rising edge of clk_core
              8.691   arrival at u_core.u_demod.quadrature_high[33]$_DFF_PP0_/D (sg13g2_dfrbpq_1)
              7.846   required

The synthesis estimate of the layout, which adds the clock tree and port
buffers, meets every partition clock and misses the top's clk_core by 0.83 ns
with ideal clocks and by none (0.18 ns to spare) with clock trees. OpenSTA on
the partition netlist without wire loads puts the SRAM read capture
(``u_replay.captured_row``) first, at 1.14 ns to spare.

At the top, plain timing of the netlist shows 55 ns misses on every path
behind the synchronized core reset, whose net is left unbuffered by
synthesis and has thousands of loads. These are not real paths to fix in the
RTL: the reset tree is built in layout, and the first placed top is the check.

Checks on these netlists
------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - rxbf_quad
     - rxbf
   * - early sign-off on the netlist
     - PARTIAL, no failure (constrained, exceptions, sdc)
     - PARTIAL, no failure; the partition has no view yet, so paths into it
       were not judged
   * - equivalence with the RTL
     - equivalent, 3 boxes
     - equivalent, 6 boxes

What follows
------------

- The channel's half multiplies, the demodulator's carrier multiplies and the
  autocorrelation products need another stage, or a narrower first stage,
  before layout repair can be expected to close them.
- The top is to be run early again with the partition's views, once a
  typical view is written beside the slow and fast ones.
- The first placed partition, from the layout's flow, is the first run with
  hold and wires.
