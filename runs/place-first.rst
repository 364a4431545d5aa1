First placement of both levels
==============================

Both levels went through the floorplan, the power grid, scan insertion and
placement on the synthesized netlists of the current RTL: the partition with
22,491 cells (3,876 registers) and the top with 31,438 cells (6,766
registers) around the four partitions. The top read the partition as the
abstract and the slow and fast timing views written from the placed
partition. Timing is at the slow corner with ideal clocks, the constraints'
derates of 5% and their setup uncertainty (0.25 ns on clk_core). The same
inputs gave the same figures in two runs.

Stages
------

The flow's global placement is what CI runs and judges. The later stages are
the placement's electrical repair with legalisation, and its timing repair.

.. list-table:: Partition, clk_core 8.333 ns
   :header-rows: 1

   * - Stage
     - WNS (ns)
     - TNS (ns)
     - Failing endpoints
     - Utilization
   * - floorplan (outline)
     -
     -
     -
     - 53.0%
   * - global placement
     - +0.893
     - 0
     - 0
     - 55.5%
   * - repair and legalisation
     - +0.893
     - 0
     - 0
     - 54.4%
   * - timing repair
     - +0.880
     - 0
     - 0
     - 54.6%

clk_cfg has 34.8 ns of slack at every stage. The placer ended at a density
overflow of 0.099, and a trial global route of the repaired placement found
no congestion.

.. list-table:: Top, clk_core 8.333 ns
   :header-rows: 1

   * - Stage
     - WNS (ns)
     - TNS (ns)
     - Failing endpoints
     - Utilization outside the macros
   * - global placement
     - -28.342
     - -299.4
     - 57
     - 56.9%
   * - repair and legalisation
     - -7.321
     - -61.6
     - 46
     - 57.4%
   * - timing repair
     - +0.169
     - 0
     - 0
     - 56.5%

clk_sys keeps 6.3 ns and clk_cfg 26 ns or more. The placer ended at a density
overflow of 0.092. The partitions and SRAMs take 93% of the top's core. A
trial global route of the repaired placement found 24% of the die asking for
more tracks than it has, worst at the west mouth of the horizontal channel
(4.6 times its capacity), where the pass-through pins, the first stage and
the crossing wires meet. Of the 20,000 crowded places it lists, two thirds
lie over the partitions, where the top has only TopMetal1 and that only
between the partitions' straps; the horizontal channel, the south strip and
the vertical channel follow.

.. list-table:: Crowded places in the top's trial route
   :header-rows: 1

   * - Region
     - Along x
     - Along y
   * - over the partitions
     - 5,913
     - 7,585
   * - horizontal channel
     - 2,589
     - 193
   * - south strip
     - 1,293
     - 78
   * - vertical channel
     - 167
     - 1,490
   * - west and east gaps
     - 1
     - 624
   * - north strip
     - 37
     - 30

.. list-table:: Run times on four threads
   :header-rows: 1

   * - Step
     - Time
   * - partition through global placement, with checks and timing
     - 22 s
   * - partition repairs and both timing views
     - 22 s
   * - top through global placement, with checks and timing
     - 44 s
   * - top repairs
     - 33 s

Worst paths
-----------

In the partition the worst paths are the SRAM reads into the capture flops
(``u_replay.captured_row``), at +0.89 ns: the SRAM's clock-to-output takes
most of the 6.86 ns, and the flops stand at the pins. The worst logic paths
are the weight multiply of a channel (``g_channel[11].u_channel.sample`` to
``product``, +1.12 ns after repair) and the adder tree into ``psum_data``
(+1.40 ns).

In the top, before timing repair, the worst paths are these.

.. list-table:: Top, after repair and legalisation
   :header-rows: 1

   * - Slack (ns)
     - From
     - To
   * - -7.32
     - ``u_core.u_gates.step_last``
     - ``u_core.u_gates.step_active``, ``step_first``, ``step_last``
   * - -1.60
     - ``u_core.u_search.set_x``
     - ``u_core.u_offsets.min_low_x``, ``min_high_x`` (about 90 points deep)
   * - -1.12
     - ``u_core.u_search.best_score``
     - ``u_core.u_search.set_x``
   * - -0.58
     - ``u_core.u_search.running``
     - ``u_core.u_corr.second_low``
   * - -0.43
     - ``u_core.u_seq.state``
     - ``u_core.u_south.middle_data``

The gate-step control in ``u_gates`` drives about a millimetre of wire
through weak cells on each of several levels. The sequencer stands in the
north strip and the stream registers in the south strip, so the last path
crosses the die in one cycle. After timing repair the worst paths are
``u_core.u_corr.subtract`` to ``dot`` (+0.17 ns), ``u_core.u_corr.z`` to
``second_low`` (+0.36 ns) and ``u_gates.step_last`` (+0.39 ns), all with little
margin for the clock tree.

What follows
------------

- The top has more than twice the 14,000 cells planned for it, and fills
  57% of the strips and channels. It does not route as it stands: the
  router sends wires across the partitions, and the horizontal channel is
  full. A register stage in the south strip for the sequencer's
  commands, a shallower gate-step control and a pipelined minimum search in
  ``u_offsets`` shorten the worst paths; fewer top cells, or a taller north
  strip, relieve the channel.
- At the top the partitions' reset inputs are unconstrained endpoints, since
  the partition's views leave out its bound on them. The top's placement
  checks fail on these eight pins until the top's constraints bound them.
- The top ties the partitions' scan inputs, so their chains cannot be shifted
  from the top's scan pins.
- Next are the clock tree with a skew bound in each partition, global and
  detailed routing, antenna protection on the partition's edges and the
  static drop of both grids.
