ECO first runs
==============

The first sign-off runs of the ECO'd top, both on layouts of ``make
layout-eco`` from release 1.1's rebuilt top (its final DEF checked against
run ``release-1.1``), with the partition's whole run beside them. Neither
recorded figures.

First run
---------

The run failed ``frozen``, ``clocks``, ``rebuilt`` and ``record``; every
other check passed, slack included::

    FAIL  frozen       4 of 6 items passed
            fail placement: 23 changes: _24071_ (removed), _24073_ (removed), ...
            fail clock_tree: 34 changes: u_core.u_gates.saturated$_DFF_PP0_ (added), ...
    FAIL  clocks       20 of 22 items passed
            fail slew/func/typ_1p20V_25C: 152.39 ps (at most 150), u_core.u_seq.saturations[3]$_DFFE_PP0P_/CLK; 6 of 6250 pins over

The frozen changes were the expected ones: the 23 cells that zeroed header
bits 10:0 and the buffers behind them, and the 34 new clock sinks. They went
into the table's ``except`` list. The slew was a leaf that had taken six of
the new flops, several legalized up to 90 um from the logic, since the ECO
picked the nearest leaf with room and the nearest was the same for all the
counter's flops. The script now gives a leaf at most three new flops. A try
that ranked leaves by the distance to their driver and allowed two a leaf
spread the flops over leaves up to 270 um from their drivers, so the nearest
leaf by its sinks' extent stayed.
``rebuilt`` and ``record`` had no views and no recorded figures yet.

Second run
----------

With the leaf limit, the exceptions, the ECO's views (``make eco-views``)
and the partition's views with reset arcs, every check but ``record``
passed: 32 of 33, in 1,057 s. Its figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - ECO'd top
   * - setup, slow corner
     - +0.670 ns
     - +0.106 ns, ``rst_core_n`` to ``u_quad0/rst_core_n``
   * - hold, fast corner
     - +0.015 ns
     - +0.015 ns, the same FIFO scan path
   * - placed cells
     - 31,555
     - 31,690
   * - cells added, removed, resized, moved
     -
     - 158, 23, 0, 0
   * - nets rerouted
     -
     - 318
   * - power on the workload
     - 55.644 mW
     - 55.893 mW
   * - static IR drop
     - 0.132%
     - 0.132%

The setup slack fell because the partition's views now time the reset pins
as flat timing does (plan, Reset arcs); flat timing gave +0.127 ns on that
path in release 1.1. The ECO's own ends have 1.8 ns of setup slack in the
flow's timing.

The clock report on this run gave ``clk_core`` insertion 3.901 ns, skew
0.630 ns and partition roots within 0.213 ns (release 1.1: 3.894, 0.623 and
0.209 ns).
