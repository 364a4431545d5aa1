Balanced partition roots
========================

The same checks as in ``clock-first``, on the partition rebuilt with the
6-tap window and on the top's next clock tree, again taken from the shared
build folder as the layout flow had left them. The partition's final stage
(``6_final``) was written at 10:42 UTC and is timed on the flow's extracted
wires; the top's tree stage (``4_cts``) was written at 10:53 UTC and has its
wires estimated from the placement. Clocks are propagated, at the slow corner
(1.08 V, 125 C) with 5% OCV for the clock figures.

Clock insertion and skew
------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Partition alone
     - Top with four partitions
   * - insertion
     - 5.0 ns
     - 1.678 ns
     - 5.645 ns
   * - skew, flops and SRAMs
     - 0.7 ns
     - 1.147 ns
     - 2.544 ns
   * - spread of the partition roots
     - 0.25 ns
     -
     - 0.326 ns
   * - skew of late arrivals alone
     -
     - 1.147 ns
     - 2.169 ns
   * - root spread of late arrivals alone
     -
     -
     - 0.006 ns

.. list-table:: Top by clock region
   :header-rows: 1

   * - Sinks
     - Count
     - Earliest (ns)
     - Latest (ns)
   * - the top's replay region (``u_core.u_replay_gate``)
     - 2,776
     - 4.472
     - 5.645
   * - the top's other flops
     - 3,363
     - 3.856
     - 5.051
   * - the top's SRAMs
     - 2
     - 4.327
     - 4.905
   * - the partitions' flops, each copy
     - 4,453
     - 3.823
     - 4.568
   * - the partitions' SRAMs, each copy
     - 3
     - 3.101
     - 3.489

The four partition roots now arrive within 6 ps of each other, at 2.59 ns
early and 2.92 ns late. What remains of the judged root spread is OCV on the
roughly 2.75 ns ahead of them, about 0.05 x 2 x 2.75 = 0.28 ns, so the
0.25 ns limit cannot be met under this definition while the roots sit this
late. The block skew runs from the
partitions' SRAMs, clocked first, to the top's replay region, clocked last
and about 1.1 ns after the partitions' flops.

Flat timing
-----------

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Hold TNS (ns)
   * - func
     - slow
     - +0.621
     - -0.195
     - -13.436
   * - func
     - fast
     - +2.971
     - -0.966
     - -602.822
   * - shift
     - slow
     - +5.503
     - -0.195
     - -13.435
   * - shift
     - fast
     - +6.973
     - -0.966
     - -559.044

Setup TNS is zero in every case. The worst hold miss crosses the hierarchy:
from ``u_quad3/u_adder_tree.psum_data[8]``, clocked at 1.73 ns at the fast
corner, to the top's ``u_core.u_beam_sum.partial[89]``, clocked at 3.31 ns
behind the top's replay gate. The top's replay branch is balanced to neither
the partitions' leaves nor the top's other flops.
