Idle power
==========

We measured the ratio of standard-cell idle power to full-load power on the
synthesized netlists of two commits: 1e4a030, with a window of 8 taps, and
4493b41, after the window was cut to 6 taps. Each run is
``make synth-quad synth-top`` and then ``python3 scripts/idle_power.py
--groups`` in a clean checkout, with the group split that this record adds to
the script. The script took about 22 minutes on four threads, most of it in
building and running the bench on the netlists. Both runs pass the workload
on the netlists, and the RTL bench passes all eleven runs at 4493b41.

Ratio
-----

.. list-table::
   :header-rows: 1

   * - Figure
     - 1e4a030, 8 taps
     - 4493b41, 6 taps
   * - full window (ns)
     - 310,608 to 1,109,376
     - 310,542 to 1,108,910
   * - idle window (ns)
     - 1,124,725 to 1,173,316
     - 1,123,746 to 1,172,849
   * - ``PULSE_CYCLES``
     - 15,976
     - 15,968
   * - full load, standard cells (mW)
     - 42.77
     - 40.25
   * - idle, standard cells (mW)
     - 4.66
     - 4.66
   * - SRAMs, full and idle (mW)
     - 4.35 and 0.06
     - 4.40 and 0.06
   * - idle over full load
     - 10.9%
     - 11.6%

Both meet the limit of 16%. The shorter window shrinks the partitions'
replay datapath and with it the full load, while idle power stays the same,
so the ratio rises by 0.7 points.

Groups
------

Power in mW of each group of instances, in the order of its idle power.

.. list-table::
   :header-rows: 1

   * - Group
     - Idle, 8 taps
     - Idle, 6 taps
     - Full, 8 taps
     - Full, 6 taps
   * - sequencer, offsets, search and readout
     - 1.541
     - 1.541
     - 1.913
     - 1.912
   * - partition configuration, ring node and resets (four)
     - 1.086
     - 1.086
     - 1.085
     - 1.085
   * - top ring node, staging and status
     - 0.950
     - 0.950
     - 0.948
     - 0.947
   * - top south strip
     - 0.479
     - 0.480
     - 1.110
     - 1.110
   * - result FIFO
     - 0.393
     - 0.393
     - 0.399
     - 0.399
   * - pass-through
     - 0.095
     - 0.095
     - 1.271
     - 1.266
   * - partition record path (four)
     - 0.045
     - 0.046
     - 0.350
     - 0.350
   * - gates, autocorrelation and replay gate
     - 0.020
     - 0.020
     - 1.230
     - 1.202
   * - top reset synchronizers
     - 0.019
     - 0.019
     - 0.020
     - 0.020
   * - partition replay datapath and window (four)
     - 0.015
     - 0.015
     - 21.817
     - 20.548
   * - partition cells without a unit's name (four)
     - 0.011
     - 0.010
     - 10.368
     - 9.179
   * - top cells without a unit's name
     - 0.003
     - 0.003
     - 1.020
     - 1.001
   * - beam sum and demodulation
     - 0.000
     - 0.000
     - 1.247
     - 1.233
   * - total
     - 4.657
     - 4.657
     - 42.775
     - 40.250

A flop whose clock runs costs about 6.5 uW at 120 MHz in this analysis even
when it holds, so the idle power is almost all in flops on clocks that run
every cycle. The largest single parts at 6 taps are the top's status
snapshot (0.66 mW), the partitions' ``CLAMPS`` synchronizers (0.54 mW for
the four), the sequencer (1.17 mW, nearly all in its 180 flops on the
ungated clock) and the FIFO's output register (0.17 mW). The record itself adds little. Cells
without a unit's name are the synthesized logic of each level.

The netlists have no clock tree, so the tree's buffers are not in either
window yet.
