Release 1.5
===========

Release 1.5 lays both levels out again from RTL in which a commit in flight
is abandoned by every core reset, however short, at the top's ring node and
at every partition's.

Cause
-----

A commit's copy request crosses from ``clk_cfg`` to ``clk_core`` through a
four-phase handshake (``rxbf_commit_sync``), one at the top and one in each
partition. The ``clk_cfg`` side sees ``rst_core_n`` only through
synchronizers, and clears its request when the caught reset reaches it, two
to three ``clk_cfg`` edges after the assertion, however short the reset.
Meanwhile the request stood, and the top could even raise a new one, since
its commit stays open until the same caught reset closes it. The core side
was to refuse such a request through ``armed``, but ``armed`` was set from
the request's synchronizer, which the reset itself clears, so it was set at
the first ``clk_core`` edge after the release. A release within those edges
therefore let the core side copy the standing request. The top confirmed
and staged that copy and applied it at the next ensemble, beside partitions
whose staging the reset had returned to the default weights, unless their
own request also still stood.

With the shadows at ``ENS_LEN`` 1 and every weight 40, a commit, and
``rst_core_n`` low for 30 ns starting 200 ns after the top's request, the
pulse after the release formed a frame of one pulse with the reset weights:
a configuration that was never committed.

Fix
---

The ``clk_cfg`` flop that follows the caught reset, now kept as
``core_cleared`` (the former ``core_caught_was_n`` inverted, set by
``rst_cfg_n``), rises at the edge that clears the request and stays high
while the caught reset lasts. It is sent back to ``clk_core`` through two
flops. After a core reset the core side neither acknowledges nor copies
until it has seen ``core_cleared``, and arms only once the request is then
low. No request raised before the clear is copied, and the top's pending
bit still falls at the third ``clk_cfg`` edge after the assertion. A request
that still stands by then, which a second reset close behind the first can
leave, is acknowledged without a copy, so the handshake cannot stall. The
new crossing is declared in both sign-off configurations. Each reset still
clears only its own domain's flops and the synchronizers that catch it.

Three tests (``eco/bench/09-commit-core-reset.patch``) fail on the RTL
before the mend and pass after it:

.. list-table::
   :header-rows: 1

   * - Test
     - Before the mend
     - After
   * - top bench ``commit_core_reset``: six commits of configuration 20, each
       with ``rst_core_n`` low for 30 to 241 ns from 190 ns before to 215 ns
       after the top's request, a pulse after each, then a completed commit
     - a frame of the abandoned commit, 40 errors
     - BENCH PASS
   * - partition bench: a 30 ns core reset 120 ns after the node's request
     - partial sums with the committed weights
     - BENCH PASS
   * - unit bench ``rxbf_commit_reset_tb``: top node and four quadrant nodes,
       415 resets of 3 to 260 ns across the top's request
     - 232 of 415 trials staged or applied the abandoned commit
     - BENCH PASS
   * - the same, with the core side acknowledging before it has seen the
       caught reset
     - 202 of 415 trials kept the top's pending bit past the third edge
     - (variant not taken)

Layout round
------------

The first layout of the mended RTL passed every check of the top's whole
run but the crossing check: scan chain 4 ended on the middle flop of the
result FIFO's three-flop write pointer synchronizer, so ``scan_out[4]``
loaded that stage beside the last one. The stitch kept only first stages
off a chain's end, and the new placement had moved that flop to the end of
its band. A first change kept off only a stage that drives another flop
directly, which this one does not (the last stage's D passes the FIFO's
clear logic), and the second layout failed the same way. The stitch now
keeps every flop that a synchronizer's first stage drives off a chain's end.

The third layout failed the project's views check, and the check was at
fault. Its flat side took the worst path from ``rst_sys_n`` to any end, and
on this layout that was the A1 input of a reset synchronizer's test bypass
mux, which case analysis cuts in the functional mode, so no check stands
there and no timing model can hold such an end (model 60, 50 and 32 ps above
flat at slow, typical and fast, against the 20 ps bound). The port paths of
an input now leave out ends with no clock, on both sides; on that layout the
reset inputs then agree within 0.5 ps. The bad cases of the checks still
fail.

The third layout's whole run then failed the electrical check on one pin:
``u_core.u_south.g_delay[3].quad[25]``, the stream register of quadrant 3's
bit 25, drove 604 fF with sign-off's maximum RC against its limit of 600 fF
(0.55 pF on the flow's extraction). The stitch had ended the top flops ahead
of ``u_quad1/scan_in[0]`` on that register, so its crossing, which the flow
keeps unbuffered, also carried the 0.21 pF scan input of another partition
and the wire to it. A repair of loads on the extracted wires, tried as an
ECO step on the routed top, could not touch the crossing and was dropped.
The stitch now keeps a flop that drives a partition's pin off a chain's end,
and the fourth layout is the release.

How it was made
---------------

- Record: in the working tree at e5fd911, ``make`` rebuilt both levels
  from the RTL to GDS (``layout-quad-final``, ``layout-top-final``), the
  partition's whole sign-off run, its views with reset arcs and ``make
  views``, whose LEF, Liberty and SDC views were copied into ``views/``.
  Then the top's whole sign-off run and the project's checks, both runs with
  ``--record``: run ``record-1.5``, figures in ``runs/signoff.csv``. ``make
  clock-doc`` and ``make power-doc`` with ``RUN_NAME=record-1.5`` wrote the
  clock and power reports from it.
- Run ``release-1.5``: ``make signoff SIGNOFF_RELEASE=--release`` from a
  clean clone of e5fd911, from 06:58 to 09:26 UTC. It rebuilt both layouts,
  byte for byte those of the working tree (final DEFs bc8703168c46... and
  f02330adf8b7...), both whole runs passed with ``--release`` (partition 30
  checks, top 32, SIGNOFF PASS), and all 19 steps passed.
- Power (``make power-doc RUN_NAME=record-1.5``): idle 6.179 mW against
  40.763 mW at full load at the slow corner, 15.2% (16% at most), and
  15.9% at typical; the ``idle-power`` step on the final netlists without
  extracted wires gave 13.7%.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Release 1.5
   * - partition setup, hold
     - +0.878 ns, +0.041 ns
     - +0.850 ns, +0.057 ns
   * - partition cells at synthesis, placed
     - 23,198 (release 1.1), 26,915
     - 23,268, 26,883
   * - top setup, hold
     - +0.482 ns, +0.032 ns
     - +0.864 ns, +0.001 ns
   * - flat timing setup, hold
     - +0.609 ns, +0.039 ns (the flow's extraction)
     - +0.851 ns, +0.001 ns (sign-off's extraction)
   * - top cells at synthesis, placed
     - 22,750, 32,283
     - 22,787, 31,790
   * - top global route overflow after repair
     - 149 tracks
     - 63 tracks
   * - power on the workload, sign-off, top
     - 53.828 mW
     - 53.178 mW
   * - ``clk_core`` insertion, skew, partition roots
     - 3.887, 0.685, 0.158 ns
     - 3.892, 0.575, 0.200 ns
   * - mutants caught, top (all, control)
     - 26 of 30, 18 of 20
     - 26 of 30, 19 of 20
   * - mutants caught, partition (all, control)
     - as in release 1.1
     - 29 of 30, 19 of 20
   * - static IR drop, partition, top
     - 0.042%, 0.126%
     - 0.068%, 0.105%
   * - idle over full load, slow corner (typical)
     - 15.0% (15.7%)
     - 15.2% (15.9%)
   * - scan chains, top (flops)
     - not recorded
     - 5,868 (three), 5,869, 98, 1,381

From sign-off's top run::

    PASS  crossings    16 of 16 items passed, 64 s
    PASS  electrical   19 of 19 items passed, 137 s
    PASS  mutants      2 of 2 items passed, 959 s
    figures: ... power_mw=53.18 ... setup_slack_ns=0.86382 hold_slack_ns=0.000901 ...
    SIGNOFF PASS rxbf: 31 passed; not applicable: frozen, faults, record

The worst hold path is a scan shift path at the fast corner,
``u_core.u_search.fetch_gate[1]`` to the scan input of
``u_core.u_seq.ensemble_drops[3]``, at +0.9 ps over the 50 ps hold
uncertainty. The routed ECO stage repairs hold to a 30 ps margin on the
flow's extraction, which read +0.032 ns on the same layout.

Mutant survivors
----------------

The top's draw leaves four survivors in all and one in control, within the
bars:

- 23, new: quadrant 3's ``u_cleared_sync.q`` inverted. The quadrant's core
  side then arms right after a core reset, so after a short one it copies
  the standing request of an abandoned commit and acknowledges it, which
  keeps its pending bit about two ``clk_cfg`` edges longer. The interface
  allows a quadrant's copy of an abandoned commit, since no apply uses it,
  and no top test reads a quadrant's pending bit at a chosen edge. The unit
  bench ``rxbf_commit_reset_tb`` now requires every quadrant's pending bit
  low from the third edge after the assertion and fails on that inversion
  in the quadrant nodes; the sign-off mutant check runs only the top bench.
- 4, 10, 21 and 94, as in release 1.4.

The unit bench's quadrant check was added after e5fd911, so run
``release-1.5`` ran the unit bench without it.

Not checked
-----------

- The kit's extra DRC rules on this release's layouts.
- ``make mutant-proofs`` on this RTL.
- Density, and fill.
