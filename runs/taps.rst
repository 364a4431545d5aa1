Window depth
============

``TAPS`` is set once, after the first synthesis, to the depth from 6 to 10
whose partition comes nearest 17,000 cells. The partition was synthesized at
every depth on the tree of commit f0d6bb2 (``make synth-quad``, then
``scripts/cell_counts.py``):

.. list-table::
   :header-rows: 1

   * - TAPS
     - Cells
     - Logic cells
     - Registers
     - Area (um2)
   * - 6
     - 23,909
     - 23,328
     - 4,659
     - 860,898
   * - 7
     - 24,522
     - 23,876
     - 4,851
     - 874,282
   * - 8
     - 24,963
     - 24,281
     - 5,043
     - 886,529
   * - 9
     - 25,275
     - 24,504
     - 5,235
     - 898,136
   * - 10
     - 26,045
     - 25,267
     - 5,427
     - 914,439

Every depth is far above 17,000, so the rule picks the smallest, 6 taps. The
window is a small part of the partition: each tap adds 192 registers and
between 220 and 770 logic cells, while the 16 channel multiplies and the
adder tree behind them, which make up most of the partition, stay the same at
every depth. Going from 8 to 6 taps saves
1,054 cells, 4% of the partition.

The cost is steering range. With the default table the grid's edge falls from
25 to 17 degrees, the widest edge at which no set position clamps
(``doc/plan.rst``, "Window depth and steering range"). A wider grid can still
be written, and its delays beyond the window are clamped and counted in
``CLAMPS``.

.. list-table::
   :header-rows: 1

   * -
     - Before
     - After
   * - ``TAPS``
     - 8
     - 6
   * - default grid edge
     - 25 degrees
     - 17 degrees
   * - partition cells
     - 24,963
     - 23,909
   * - window fill
     - 36 cycles
     - 28 cycles

The top bench's scenario was re-chosen for 6 taps, as ``tb/README.rst``
describes, so that each run still steers where it did.
