Full pass
=========

Both levels from their netlists to GDS and through their whole sign-off runs,
on the frozen RTL (ac23e66). The partition was laid out from its clock tree
with the scripts of 0d774c2 and is the one that every copy at the top uses.
The top was synthesized from ac23e66 and laid out from its first stage with
the scripts of 74c4c48. Both runs came from the shared build folder, as the
layout flow had left it.

What changed since the first routed layouts
-------------------------------------------

- The partition clocks its SRAMs with its flops. They had hung on the root
  through one buffer and were clocked about 0.8 ns ahead, which alone broke
  the block skew. Delay cells ahead of that buffer now bring each SRAM to the
  mean arrival of the partition's flops, chosen once the tree's long nets are
  buffered. The SRAM read into the capture flops had +1.60 ns with the early
  clock and now has +0.736 ns, the partition's worst setup slack.
- The top's scan chains pass through the partitions' chains, so that all 16
  partition chains shift from the top's pins (``doc/interface.rst``).
- The repairs after the top's global route had sized 54 of the 56 partial-sum
  drivers down to ``sg13g2_buf_1``. One crossing that the router detoured to
  2.3 mm then loaded its driver with 324 fF against the cell's 0.3 pF limit,
  which the electrical check failed. The drivers now keep their size.
- The top's bench holds test mode high for the first microsecond of each
  reset. From the third random start a partition's reset synchronizer began
  low, so the fall of the reset pins gave its flops no reset edge, and a flop
  behind a closed regional gate kept its start value (quadrant 2's CLAMPS read
  ffff). With the gates open the flops take the reset at a clock edge.
- The clock report credits the OCV of the path that every sink shares, up to
  the trunk's end, as the skew budget in ``doc/plan.rst`` splits it.

Figures by level
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
   * - ``rxbf_quad``
     - GDS, whole sign-off
     - +0.736
     - 0
     - +0.110
     - 0
     - 0
     - 530,367 um2 of cells, 55.9% of the core
   * - ``rxbf``
     - GDS, whole sign-off
     - +0.827
     - 0
     - +0.077
     - 0 over the tracks; 78 gcell edges over the adjusted capacity
     - 0
     - 695,752 um2 of cells, 86.3% of the core with the partitions

Setup and hold are sign-off's worst over modes and corners. The top's global
route keeps every gcell edge within its tracks, though 78 edges use more than
the adjusted capacity that the route reserves, by 133 tracks in all. The
earlier top ended with 146 tracks over on 62 edges.

Sign-off
--------

The partition::

    PASS  lvs          10 of 10 items passed, 1173 s
    PASS  drc          3 of 3 items passed, 7388 s
    SIGNOFF PASS rxbf_quad: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

It ran with ``--record``, which renewed the partition's rows of
``runs/signoff.csv``, and with the kit's extra DRC rules, which took most of
its two hours.

The top, with ``-D quad_run=build/signoff-rxbf_quad`` so that it reads that
run as the partition's::

    PASS  gatesim      22 of 22 items passed, 985 s
    PASS  ir           2 of 2 items passed, 1401 s
    PASS  lvs          11 of 11 items passed, 1886 s
            note: black boxes, not checked inside: rxbf_quad (passed in build/signoff-rxbf_quad/report.json)
    PASS  drc          3 of 3 items passed, 2327 s
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS rxbf: 30 passed; not applicable: frozen, rebuilt, faults, record

It also ran with ``--record`` and wrote the top's first rows of
``runs/signoff.csv``. Its DRC ran the kit's main rules on the merged GDS, the
partitions and the SRAMs as black boxes, in 39 minutes.

.. list-table:: Top figures
   :header-rows: 1

   * - Figure
     - Value
   * - clk_core latency of the top's own registers
     - 3.862 ns
   * - clk_core skew of the top's own registers
     - 0.286 ns
   * - skew at port registers
     - 0.140 ns
   * - placed cells, the partitions as one each
     - 35,814
   * - cells in all levels
     - 115,750
   * - wire length
     - 3,033,244 um
   * - power on the workload
     - 57.48 mW
   * - static drop
     - 0.114%

The project's checks
--------------------

``make signoff-checks`` ran the project's checks on the two whole runs'
folders (``SIGNOFF_QUAD_OUT=build/signoff-rxbf_quad
SIGNOFF_TOP_OUT=build/signoff-rxbf``), so that every level is read as
sign-off extracted it, at maximum RC at the slow corner::

    PASS clock-report-quad (23 s)
    FAIL clock-report (115 s)
    PASS flat-timing (490 s)
    PASS scan-shift-quad (3 s)
    PASS scan-shift-top (186 s)
    PASS gated-flops-quad (4 s)
    PASS idle-power (2182 s)
    PASS check-floorplan (3 s)
    PASS check-floorplan-top (3 s)
    PASS fourstate (1 s)
    PASS checks-bad (48 s)
    10 passed, 1 failed

.. list-table::
   :header-rows: 1

   * - Check
     - Limit
     - Measured
   * - ``clk_core`` insertion
     - 5.0 ns
     - 4.270 ns (4.111 ns on the flow's single RC)
   * - block-wide skew, OCV on the uncommon paths
     - 0.7 ns
     - **0.729 ns** (0.689 ns on the flow's RC)
   * - partition roots
     - 0.25 ns
     - 0.204 ns
   * - partition alone: insertion, skew
     - 5.0 ns, 0.7 ns
     - 1.793 ns, 0.468 ns
   * - flat timing, both modes
     - no negative slack
     - setup +0.496 ns, hold +0.018 ns at the fast corner
   * - scan shift
     - every chain
     - partition 4 of 4; top 6 of 6, through all 16 partition chains
   * - flops behind regional gates
     - 85%
     - 92.3%
   * - standard-cell idle power
     - 16% of full load
     - 13.2% (8.16 mW against 61.99 mW), final netlists
   * - utilization at global placement
     - partition start 53%
     - partition 55.3%, top 30.6% outside the partitions and SRAMs

The skew misses by 29 ps. It runs from the west pass-through stage at
4.270 ns late to the result FIFO's words at 3.458 ns early. Every top branch
is held to the replay gate's branch, whose 742 registers beside its 37 later
gates hang on one buffer with a tree seven levels deep, about 0.55 ns slower
than the later gates' trees. The balance is also made on placement
estimates, and the routed branches missed it by up to 0.2 ns.

A trial on a copy of the build split those registers into eight groups of at
most 350 um and added a stage after detailed routing that rebuilds the
branches' delay cells on extracted wires. Its top passed its own whole
sign-off (SIGNOFF PASS, setup +0.693 ns, hold +0.035 ns), and the skew fell to 0.641 ns on sign-off's extraction (insertion
3.906 ns), but flat timing then missed hold at the fast corner by 44 ps
(TNS -0.791 ns) on scan paths between the result FIFO's words and on two
SRAM data inputs, where the stage had moved clocks after the last hold
repair. That layout is not the one recorded here.

Unchecked and open
------------------

- The block skew misses its limit (above), and stands in
  ``signoff/pending``. The next layout needs the grouped registers and the
  routed rebalance of the trial, followed by a hold repair on extracted
  wires.
- ``make signoff`` has not run from one command. Its steps ran one by one,
  as above, on layouts that the flow had left in the shared build folder.
- The top's DRC ran without the kit's extra rules, as a release run does at
  this size. The partition's ran with them.
- The partition's bench holds its resets low from time zero with the
  regional gates closed, which only the netlist's power-on behaviour makes
  safe (``signoff/pending``).
- The top's hold slack is +0.077 ns at sign-off and +0.018 ns in flat
  timing, which leaves little room for the next round.
