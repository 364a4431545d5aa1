First clock trees measured
==========================

``scripts/clock_report.py`` measured clk_core on the first routed partition
and on the top's first clock tree, at the slow corner (1.08 V, 125 C) with
propagated clocks and 5% OCV: late arrivals derated by 1.05 and early ones by
0.95. Insertion is the latest arrival at a flop or SRAM clock pin, and skew is
the latest arrival less the earliest over all of them. Both levels came from
the shared build folder as the layout flow had left them, not from a clean
checkout, so each is named by its stage and the time its DEF was written.

Partition alone
---------------

The partition's final stage (``6_final``, written 09:51 UTC), timed on the
flow's extracted wires (``make clock-report-quad``).

.. list-table::
   :header-rows: 1

   * - Region
     - Sinks
     - Insertion (ns)
     - Earliest (ns)
     - Skew (ns)
   * - SRAMs
     - 3
     - 0.612
     - 0.539
     - 0.073
   * - ``u_apply_gate``
     - 128
     - 1.608
     - 1.316
     - 0.293
   * - ``u_record_gate``
     - 205
     - 1.605
     - 1.275
     - 0.330
   * - ``u_regs.u_staging_gate``
     - 128
     - 1.642
     - 1.321
     - 0.321
   * - ``u_replay_gate``
     - 4,352
     - 1.636
     - 1.222
     - 0.414
   * - ungated
     - 24
     - 1.592
     - 1.352
     - 0.241
   * - whole partition
     - 4,840
     - 1.642
     - 0.539
     - 1.103

The flops alone spread over 0.420 ns. The SRAM clock pins hang on their own
buffered branch and are clocked about 1 ns ahead of the flops, which takes the
partition's skew to 1.103 ns, above the 0.7 ns block limit on its own.

Top with the four partitions
----------------------------

The top's global route (``5_1_grt``, written 10:14 UTC by the top flow then in
progress) with its wires estimated from the placement, linked flat with four
copies of the partition above (``make clock-report``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Measured
   * - insertion
     - 5.0 ns
     - 6.656 ns
   * - block-wide skew
     - 0.7 ns
     - 3.296 ns
   * - spread of the partition roots
     - 0.25 ns
     - 2.222 ns

.. list-table:: Partition roots and leaves
   :header-rows: 1

   * - Instance
     - Root, late (ns)
     - Root, early (ns)
     - Flops, latest (ns)
   * - ``u_quad0``
     - 4.874
     - 4.366
     - 6.656
   * - ``u_quad1``
     - 3.196
     - 2.849
     - 5.008
   * - ``u_quad2``
     - 4.606
     - 4.125
     - 6.387
   * - ``u_quad3``
     - 2.979
     - 2.652
     - 4.788

The top's own flops arrive between 3.737 and 4.962 ns and its two SRAMs
between 3.915 and 4.449 ns. The west partitions (``u_quad0``, ``u_quad2``) are
clocked about 1.7 ns after the east ones, so the trunk's end is not yet
between the four partition clock pins, and the top's leaves sit between the
two pairs. All three limits are missed on this tree.

Flat timing
-----------

``make flat-timing`` linked the top's next global route (``5_1_grt``, written
10:18 UTC, wires estimated from the placement) flat with four copies of the
same partition (the flow's extraction, one RC for both corners), with
propagated clocks and the top's constraints of each mode.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
     - Hold TNS (ns)
   * - func
     - slow
     - +0.340
     - 0
     - -0.069
     - -0.740
   * - func
     - fast
     - +2.867
     - 0
     - -0.367
     - -79.484
   * - shift
     - slow
     - +5.424
     - 0
     - -0.069
     - -0.740
   * - shift
     - fast
     - +6.961
     - 0
     - -0.367
     - -79.372

Setup is met across the hierarchy. The twenty worst hold misses at each
corner all end on the top's own flops, which the top's flow had not yet
repaired at global route: at the fast corner on scan inputs in
``u_core.u_beam_sum``, ``u_core.u_demod`` and ``u_core.u_gates``, and at the
slow corner on 11 scan inputs there and 9 data inputs in
``u_core.u_search``.

Scan shift
----------

``make scan-shift-quad`` shifted all four chains of the routed partition
(1,612, 1,612, 1,613 and 206 flops), and ``make scan-shift-top`` all six
chains of the top's placement as it stood at 10:06 UTC
(``3_6_place_repair_timing``; 1,534 to 1,535, 92 and 535 flops), each by
exactly its length. At the top the partitions' ``scan_in`` are tied low and
their ``scan_out`` left open, so their chains cannot be reached from the
top's pins.
