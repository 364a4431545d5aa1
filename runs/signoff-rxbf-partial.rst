Sign-off of the top, without the decks
======================================

The routed top of ``make layout-top-final`` went through the layout, timing
and levels groups of sign-off (``signoff run signoff/rxbf.toml --only
layout,timing,levels``). The top netlist is the synthesis of 4493b41 and the
layout scripts are those of 5289dec. The four partitions are the routed
partition that passed its own whole sign-off (``signoff-rxbf_quad``).

The first attempt failed one check::

    FAIL  parasitics   0 of 3 items passed
          fail slow_1p08V_125C: 137 of 34722 loaded nets have no or partial
          parasitics (unrouted or open?): clock_branch_u_quad0_0, ...

Every one of those nets carried the name of the buffer that drove it. The
top's clock path script created each buffer and its output net under one
name, and the timer then reads the net's parasitic nodes as the buffer's
pins. The script now gives each such net a name of its own (5289dec), and the
top was laid out again from its clock tree. No net shares an instance's name
in the new DEF, and the timing of the flow's final report did not move.

Verdict
-------

::

    SIGNOFF PARTIAL rxbf (not signed off): 16 passed; not run: lock, design,
    bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings,
    frozen, drc, lvs, rebuilt, goals, faults, record

Every check that ran passed. The figures of the run follow.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, worst of modes and corners
     - +0.900 ns (func, slow corner)
   * - hold slack, worst of modes and corners
     - +0.070 ns (fast corner)
   * - clk_core latency of the top's own registers
     - 3.344 ns
   * - clk_core skew of the top's own registers
     - 0.325 ns
   * - skew at port registers
     - 0.148 ns
   * - clock slew at the typical corner
     - 54 ps
   * - router violations
     - 0
   * - wire length
     - 3,022,872 um
   * - placed cells
     - 34,672
   * - die
     - 3434.56 x 2748.06 um
   * - power on the workload
     - 56.74 mW, of it 36.22 mW in macros (each partition counted at the 8.86 mW
       of its own run)
   * - static drop
     - 0.12% (1.49 mV), limit 1.5%

Notes from the report:

- The slack is timed with the partition's Liberty views, not flat. The
  project's flat timing (``make flat-timing``) covers the paths inside the
  partitions.
- The drop takes every TopMetal2 pin shape as an ideal supply. The partition's
  own drop (0.04%) adds to it, which keeps the sum well under 3%.
- The latency and skew above count only the top's own registers. The
  block-wide figures of ``make clock-report`` include the partitions and are
  in ``top-route-first``.

Separate runs on the same layout passed the logic group and lock (size,
structure, equiv, rtl and crossings; ``--only logic,lock``), and design, bench
and goals (``--only design,bench,goals``: replay 8,192 cycles, pulse 15,968).
Not run on this layout: DRC, which took 103 minutes on the partition alone
and would take longer on this die, and the whole sign-off in one run. LVS
(``--only lvs``) passed on the merged GDS in 1,336 s::

    PASS  lvs          11 of 11 items passed, 1336 s

Gate simulation (``--only design,bench,gatesim``) failed. On the first try
every failing run read quadrant 2's ``CLAMPS`` as 0x6c2e right after reset
and 0x6c53 at the end, from the first random start. The bench held its resets
low from time zero, so a simulator never saw a falling reset edge, and flops
behind a closed clock gate kept their random start. The bench now drives each
reset high for 1 ns before it falls. On the second try every run passes on the
final netlist, and 9 of 11 still fail on the synthesized netlist from the
third start, with ``CLAMPS`` at 0xffff right after reset::

    FAIL  gatesim      13 of 22 items passed, 300 s
          fail synth/test=ring: fails from seed3: BENCH FAIL 1 errors, after:
          ERROR at 60858.7 ns: reset value: node 3 register 31 reads ffff, expected 0000

The cause is not found yet, and the item stands in ``signoff/pending``.
