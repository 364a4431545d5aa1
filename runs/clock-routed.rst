Both levels routed
==================

The project's checks on the first routed top (``6_final``, written at
11:21 UTC by ``layout-top-final``) with four copies of the routed partition
(``6_final``, written at 10:42 UTC), both on the flow's extracted wires, one
RC for both corners. Both came from the shared build folder as the layout
flow had left them, not from a clean checkout. The top's flow names 155 of
its clock nets like the buffers that drive them, so the checks rename those
nets in the netlist and its SPEF before they read them.

Clock insertion and skew
------------------------

``make clock-report``, at the slow corner (1.08 V, 125 C) with 5% OCV and
propagated clocks.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Measured
     - Late arrivals alone
   * - insertion
     - 5.0 ns
     - 4.134 ns
     -
   * - block-wide skew, 23,419 flop and SRAM clock pins
     - 0.7 ns
     - 1.607 ns
     - 1.303 ns
   * - spread of the partition roots
     - 0.25 ns
     - 0.265 ns
     - 0.009 ns

.. list-table:: Arrivals by group of sinks
   :header-rows: 1

   * - Sinks
     - Count
     - Earliest (ns)
     - Latest (ns)
   * - the top's replay region (``u_core.u_replay_gate``)
     - 2,776
     - 2.848
     - 4.134
   * - the top's other flops
     - 2,817
     - 3.282
     - 3.998
   * - the top's SRAMs
     - 2
     - 3.342
     - 3.784
   * - the partitions' flops, all four copies
     - 17,812
     - 3.254
     - 3.923
   * - the partitions' SRAMs, all four copies
     - 12
     - 2.526
     - 2.849
   * - partition roots
     - 4
     - 2.057
     - 2.323

Insertion now meets its limit. The skew runs from the partitions' SRAMs,
clocked first, to the latest flops of the top's replay region, and that
region alone spreads over 1.285 ns. The partition roots arrive within 9 ps of
each other, and OCV on the 2.2 ns ahead of them makes the judged spread
0.265 ns.

Flat timing
-----------

``make flat-timing``, with propagated clocks and the top's constraints of each
mode. Every TNS is zero.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS (ns)
     - Hold WNS (ns)
   * - func
     - slow
     - +0.084
     - +0.139
   * - func
     - fast
     - +3.467
     - +0.004
   * - shift
     - slow
     - +5.639
     - +0.140
   * - shift
     - fast
     - +7.050
     - +0.004

The worst setup path ends in ``u_core.u_corr.second_low[22]`` and the worst
hold path on the scan input of ``u_core.u_corr.word_power[58]``, both in the
top.

Scan shift
----------

``make scan-shift-top`` shifted all six chains of the routed top (1,398 to
1,399, 88 and 535 flops), and ``make scan-shift-quad`` all four of the
partition (1,484 to 1,485 and 206 flops), each by exactly its length.
