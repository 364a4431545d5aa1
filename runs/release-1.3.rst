Release 1.3
===========

Release 1.3 lays both levels out again from the RTL. The RTL holds release
1.2's saturation count, which release 1.2.1 had made by an ECO on release
1.1's routed top, and four mends:

- A ring commit frame that reached the top with done already set was taken
  up by the top and copied by every quadrant, and a frame with done and
  refused set ended an open commit at the top's return stage. The top's node
  now takes up a commit only with both flags clear. One with done set leaves
  the top with done clear, so that no quadrant node copies it (a quadrant
  node now copies only a commit with done set), and the return stage sets
  done again. The return stage takes the outcome only of the frame that the
  top took up.
- ``rst_core_n`` alone cleared ``res_valid`` and ``res_first`` between
  ``clk_sys`` edges, through a reset synchronizer that asserted
  asynchronously into the result FIFO's output register.
- ``rst_sys_n`` alone cleared two flops of the FIFO's taken toggle from two
  branches of one reset, so their exclusive or could pulse and free the
  bank of the frame that was to be sent again, and it dropped the FIFO's
  ready between ``clk_core`` edges into the readout and the accumulator
  SRAM's enable.
- ``rst_cfg_n`` cleared the commit handshake's request synchronizer and its
  acknowledge in ``clk_core`` together; acknowledge clearing first opened a
  copy of shadows that were being reset.

Each reset now clears only its own domain's flops and the reset
synchronizers that catch it in the other domains, which read them through
two more flops and clear their own state at their own edges. The result
FIFO's pointer synchronizers have a third stage, so that a pointer cleared by
a reset never arrives ahead of that reset's level, and after its own reset
each side waits for the other side's view of that reset to fall and rise
again. The commit handshake's acknowledge is cleared by the core reset
alone, an armed flag keeps a request that stood before a core reset from
being copied, and the top stages a copy only after three ``clk_core``
cycles without the configuration reset. The commit state at the top and the
refusals of writes and commits follow the core reset at ``clk_cfg`` edges.

Tests, and how they failed before the mends
-------------------------------------------

Each test ran on the RTL of 8e3d29d (before the mends) and on a508f89. The
top bench ran through ``signoff run signoff/rxbf.toml --only
lock,design,bench``, the unit benches through ``tools/units.sh`` with
``UNITS_RTL`` naming the older RTL. The unit benches compile their unit with
a synchronizer model whose clear acts 50 ps after the flops that take the
reset directly.

.. list-table::
   :header-rows: 1

   * - Test
     - Before the mends
     - a508f89
   * - ``ring_done_set`` (top bench)
     - fails: ``after a commit with done set: node 0 register 30 reads 0001,
       expected 0000``, ``a frame followed the first pulse, so the commit
       with done set was carried out``
     - passes
   * - ``result_core_reset`` (top bench)
     - fails: ``res_valid 0 res_first 0 changed 15.000 ns after the rising
       clk_sys edge``
     - passes
   * - ``rxbf_res_fifo_tb`` (unit)
     - fails: ``res_valid 0 res_first 0 changed between clk_sys edges``,
       ``frame_taken 1 changed between clk_core edges``, ``fifo_ready 0
       fifo_restart 0 changed between clk_core edges``
     - passes
   * - ``rxbf_quad_regs_tb`` and ``rxbf_top_regs_tb`` (unit, ``rst_cfg_n``
       swept over 500 ns after the copy in 20 ps steps)
     - fail: ``87 of 25000 trials lost the committed copy, with resets 8.300
       to 291.640 ns after it``
     - pass

Two bench steps were added for mutants of the mended logic that survived the
first mutant runs: a partition step that resets the core 1 ns after the
partition's node raises a commit request (``COMMIT_STATUS`` must read 0
while the reset is held; it fails with the caught edge tied off), and two
operation-none frames with flags in the top's ring test (they fail with the
commit-pass rule widened to operation 3).

How it was made
---------------

- Record: ``make signoff-run-quad`` and ``make signoff-run-top`` in the
  working tree at a508f89 (whose layouts ``make layout-quad-final`` and
  ``make layout-top-final`` had built there), with the figures recorded in
  ``runs/signoff.csv``. Both levels SIGNOFF PASS: the partition 29 checks,
  the top 31. The project's checks passed on those runs (11 of 11: gated
  flops, both floorplans, four-state, bad cases, views signed off, both
  clock reports, flat timing, both scan shifts).
- ``make views`` and ``make views-update`` in the same tree committed the
  views (``rebuilt`` found them equal in both runs).
- Run ``release-1.3``: ``make signoff SIGNOFF_RELEASE=--release`` from a
  clean clone of a508f89, beside the locked limits, started at 20:26 UTC.
  It rebuilt both layouts, byte for byte those of the working tree (final
  DEFs 51828cad692c... for the top and df86a5ac0022... for the partition),
  the views, and both whole sign-off runs with ``--release``: the
  partition's passed in 357 s and the top's in 1,122 s, SIGNOFF PASS. All 19
  steps passed, from 20:26 to 22:36 UTC (129 minutes). Its ``idle-power``
  step ran the script of a508f89, on the earlier windows at the typical
  corner: 13.6%, PASS under that method.
- Run ``power-preview``: the power report's generator (``make power-doc``'s
  script, with the bench's 24,000-cycle pulse interval and two idle
  intervals) on layouts built from b76ece7, the same RTL before the mends,
  in a working tree of their own, with the partition's whole sign-off run
  and a parasitics-only run of the top. It wrote ``doc/power_report.rst``:
  18.4% at the slow corner (7.787 against 42.415 mW), 19.9% at typical, a
  miss. ``make power-doc`` on release 1.3's layouts was started in the
  working tree and had not ended at this landing.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2.1, ECO'd top
     - Release 1.3
   * - partition setup, hold
     - +0.935 ns, +0.045 ns
     - +0.878 ns, +0.041 ns
   * - top setup, hold
     - +0.120 ns, +0.014 ns
     - +0.721 ns, +0.001 ns
   * - flat timing setup, hold
     - +0.121 ns, +0.014 ns
     - +0.721 ns, +0.037 ns
   * - cells at synthesis, partition and top
     - 23,198 and 22,726 (release 1.1)
     - 23,259 and 23,032
   * - power on the workload, sign-off, partition and top
     - 8.539 mW and 55.907 mW
     - 8.421 mW and 55.317 mW
   * - ``clk_core`` insertion, skew, partition roots
     - 3.903, 0.632, 0.214 ns
     - 3.774, 0.663, 0.151 ns
   * - mutants caught, top (all, control)
     - as release 1.1
     - 26 of 30, 18 of 20
   * - static IR drop, partition and top
     - 0.039%, 0.132%
     - 0.042%, 0.166%

From sign-off's top run::

    PASS  crossings    15 of 15 items passed, 54 s
    PASS  slack        42 of 42 items passed, 124 s
    PASS  mutants      2 of 2 items passed, 846 s
    figures: ... setup_slack_ns=0.7213 hold_slack_ns=0.001085 ...
    SIGNOFF PASS rxbf: 31 passed; not applicable: frozen, faults, record

The top's hold slack is at the fast corner and is counted over the 50 ps
hold uncertainty. Its worst setup path runs from the core reset
synchronizer through the top's reset distribution to the pass-through's
east stage.

Not checked
-----------

- The kit's extra DRC rules on this release's layouts.
- ``make mutant-proofs`` on this RTL; the new survivors 33 and 94 have no
  proof.
- Density, and fill.
