Release 1.2.1
=============

Release 1.2.1 has the function of release 1.2, the saturation count in bits
10:0 of every frame header, made by the same patches on release 1.1's routed
top. Two things of the ECO changed, and with them the ECO'd top's layout:

- A new flop no longer joins a clock leaf whose driver is weaker than drive
  strength 4, or whose registers launch a path with under 1 ns of setup
  slack. In release 1.2 three new flops joined ``clknet_leaf_27``, driven by
  an ``sg13g2_inv_2``, whose register ``u_core.u_seq.search_start``
  launches the block's worst register path, and that path fell from
  +0.67 ns to +0.47 ns. Of the 78 ungated ``clk_core`` leaves, 71 qualify,
  and ``clknet_leaf_27`` fails both rules.
- The ECO's repair ends on sign-off's parasitics. After the ECO stage,
  ``make`` has sign-off extract the ECO'd top and
  ``flow/scripts/eco_signoff_repair.tcl`` judges the ECO's 371 ends on those
  files at the slow and fast corners. A miss gets a delay cell and another
  round, up to three.

The partition and release 1.1's top are unchanged, and both were signed
off again beside the ECO'd top.

How it was made
---------------

- Run ``record-1.2.1``: ``make signoff`` from a clean clone of 1d3b0fb, with
  the figures recorded, in 87 minutes. It rebuilt the three layouts, byte
  for byte those of the working tree, and both levels' views (``views`` and
  ``eco-views``), and passed 21 of its 27 steps. The ECO'd top's whole run
  failed, and with it the five steps that read it: the kernel's
  out-of-memory handler killed it after 323 s, while the machine also ran a
  CI try of ``make check``, a mutant proof and two DRC runs with the kit's
  extra rules. That run was started again alone in the same clone (``make
  signoff-run-eco``, with ``--record``) and passed, 32 checks, in 1,098 s.
  Four of the five steps that read it (``eco-views-signed-off``,
  ``clock-report-eco``, ``flat-timing-eco``, ``scan-shift-eco``) were then
  run and passed. ``idle-power-eco`` was not run again there, and the
  release run below ran it. The recorded figures are committed in a155616.
  The other two levels' records did not change.
- The views of the ECO'd top were built by ``make eco-views`` in the
  working tree on the same layout and committed in 1d3b0fb. ``rebuilt``
  found them equal to those built in both runs.
- Run ``release-1.2.1``: ``make signoff SIGNOFF_RELEASE=--release`` from a
  clean clone of a155616, beside the locked limits. It rebuilt the three
  layouts, the views, the three whole sign-off runs with ``--release`` and
  the project's checks, and all 27 steps passed, in 6,320 s.
- ``make clock-doc-eco`` and ``make power-doc-eco`` regenerated
  ``doc/clock_report.rst`` and ``doc/power_report.rst`` from the release
  run's folders.

The final DEFs: the partition da5703033d24... and release 1.1's top
7ed98c5bd5e5..., the same as run ``release-1.1``, and the same again from a
clean clone of 1b49de8 with that commit's scripts on this machine; the
ECO'd top b2afdc2a3243..., the same in the working tree and both runs.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``rxbf_saturation`` 1.2
     - ``rxbf_saturation`` 1.2.1
   * - verdict with ``--release``
     - SIGNOFF PASS, 32 passed
     - SIGNOFF PASS, 33 passed (lock included)
   * - setup, slow corner
     - +0.106 ns
     - +0.120 ns (``rst_core_n`` to ``u_quad0/rst_core_n``)
   * - worst register path, setup
     - +0.47 ns
     - +0.671 ns (``u_core.u_seq.search_start`` to
       ``u_core.u_corr.first_low[22]``, as in release 1.1)
   * - hold, fast corner
     - +0.015 ns
     - +0.014 ns (the FIFO scan path of release 1.1)
   * - flat timing, setup and hold
     - +0.107 ns, +0.015 ns
     - +0.121 ns, +0.014 ns
   * - cells added, removed, resized, moved
     - 158, 23, 0, 0
     - 154 (34 scan flops, 110 gates, 9 fanout buffers, 1 hold cell), 23,
       0, 0
   * - nets rerouted
     - 318
     - 318
   * - placed cells
     - 31,690
     - 31,686
   * - power on the workload
     - 55.893 mW
     - 55.907 mW
   * - static IR drop
     - 0.132%
     - 0.132%
   * - ``clk_core`` insertion, skew, partition roots
     - 3.901, 0.630, 0.213 ns
     - 3.903, 0.632, 0.214 ns
   * - clock pin slew, typical corner
     - not recorded
     - 102 ps at most
   * - scan shift
     - 6 of 6 chains
     - 6 of 6 chains (chain 0 5,884 flops, chain 1 5,852)
   * - idle power, share of full load
     - 13.6% (9.541 against 70.099 mW)
     - 13.6% (9.556 against 70.113 mW)

The partition's run passed 30 checks (setup +0.935 ns, hold +0.045 ns) and
release 1.1's top on its own layout 32 (setup +0.670 ns, hold +0.015 ns),
with their figures as in release 1.1. The project's checks of release 1.1's
top passed as before: flat timing +0.127 ns and +0.015 ns, idle power 13.1%
on the final netlists (7.872 against 60.312 mW), scan shift 6 of 6.

``make layout-eco`` took 137 s in the release run, the repair round and its
extraction included, against 260 s for ``layout-top-final`` (156 s and 274 s
in the record run).

The repair round on sign-off's parasitics::

    ECO repair 1 on sign-off's parasitics: 371 ECO ends, setup 1.673 ns, hold 0.031 ns; whole top setup 0.670 ns, hold 0.015 ns
    ECO repair 1: no ECO end misses the hold margin of 0.03 ns on sign-off's parasitics

The flow's own extraction had given the same ends +0.045 ns of hold after
one delay cell, so the round added nothing. The whole top's +0.015 ns is
what sign-off reads (+0.0145 ns); the path is release 1.1's and outside the
ECO. In a trial on the working tree with a margin of 0.06 ns the round
added 21 delay cells and routed 42 nets again, which is how the round was
seen to repair; that layout was discarded.

The new flops sit up to 394 um from their leaf drivers, since the nearest
strong leaves with room lie farther from the counter's logic. Sign-off's clock checks passed: the
highest clock pin slew is 102 ps at the typical corner (at most 150).

DRC with the kit's extra rules
------------------------------

The whole run leaves the kit's extra rules out over 10,000 cells. On the
ECO'd top they ran through sign-off apart from the release run (``make
drc-extra-eco``, on the working tree's layout, whose final DEF is that of
both runs)::

    PASS  drc          3 of 3 items passed, 9791 s
            note: black boxes, not checked inside: rxbf_quad (passed in build/signoff/rxbf_quad/report.json)
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
            note: density was not checked

Findings from the review of release 1.1
---------------------------------------

What changed since release 1.2:

3. The ECO's hold repair now ends on sign-off's parasitics, as above.
4. ``make mutant-proofs`` now proves mutant 3: the correlator with the
   mutation is equal to the released one given that pair 127 stands in the
   write slot only while ``write_active`` is high (4 s); that rule holds in
   the released core with the other blocks' outputs free (7 s), given a
   bound of nine gate ends a replay, proved on the gate unit alone (23 s).
   The step that joins the three is argued, not checked. Each part has a
   deliberately wrong copy that the same search finds different. Mutant 17
   stays undecided: 1,346 s without and 1,341 s with the streams' rule. A
   bench copy with one stream a cycle behind the others, which the
   interface forbids, shows it different. ``make mutant-proofs``: 10
   passed, 2 failed (17 and 17-streams, undecided), in 26 minutes.

   Correction, after this run: the script joined an entry's check terms
   without brackets, so a term with ``||`` swallowed the terms after it and
   the core's rule for mutant 3 was checked as a far weaker property than
   written (hence its 7 s). With the terms bracketed the rule still holds
   (275 s), and mutant 3 stands proved (``doc/mutant_proofs.rst``, with the
   run that measured it). The same run proves mutant 17 in parts under the
   streams' rule; the two whole-top entries of 17 stay undecided.
5. The kit's rules on release 1.1's flat merged top were started at the
   start of this session, by the kit's own runner (deep mode, ``--mp=2``,
   six threads for the decks that take them, density left out, at a low
   priority, 01:30 UTC). The main tables ended at 03:55 and found one class
   only, 14,336 ``metal1_pin_Offgrid`` markers, as in release 1.1 (the
   kit's SRAM pin shapes). The extra rules' deck, which runs on one core,
   had not ended at 06:05 UTC, 4 h 35 min after the start, when this record
   was written, and its result is not known. It stays listed as not ended.

Findings 1 and 2 stand as in release 1.2.

Not checked, and weaknesses
---------------------------

- Density is not checked and the layouts carry no metal fill.
- The raw reset still reaches the partitions through 34 repair buffers.
- The ECO'd top's record came from the clean clone's ``make signoff`` with
  its one killed step run again alone, as above.
