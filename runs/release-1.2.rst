Release 1.2
===========

Release 1.2 is release 1.1 with one function added by an ECO on its routed
top: bits 10:0 of every frame header count the ensemble's saturated gate
results. The partition and release 1.1's top are unchanged, and both are
signed off again beside the ECO'd top.

How it was made
---------------

- The ECO'd top's figures were recorded by its whole sign-off run with
  ``--record`` in the working tree, on the layout of ``make layout-eco`` at
  3af4497 (1876f6e commits them). The other two levels' records are those
  of run ``release-1.1``, whose layouts did not change. The ECO'd top's
  committed views were written by ``make eco-views`` on the same layout.
  This record did not come from a whole ``make signoff`` of a clean clone,
  as release 1.1's did, since both runs would not have fitted in the time
  that was left; the release run below rebuilt the same layouts, byte for
  byte, and compared its figures with that record.
- ``make signoff SIGNOFF_RELEASE=--release`` from a clean clone of 1876f6e,
  which rebuilt both levels of release 1.1 from the RTL to GDS, the ECO'd
  top from release 1.1's, all views, the three whole sign-off runs and the
  project's checks: 27 steps passed, none failed, in 6,923 s on a machine
  busy with other runs.
- The clone stood outside the folder that holds the locked limits, so the
  three runs gave the lock check as not applicable. The lock was checked on
  its own from a clone of the same commit beside the limits: ``rxbf_quad``
  3 of 3, ``rxbf`` 3 of 3, ``rxbf_saturation`` 2 of 2.
- ``make clock-doc-eco`` and ``make power-doc-eco`` regenerated
  ``doc/clock_report.rst`` and ``doc/power_report.rst`` from the same
  folders.

The final DEFs: release 1.1's top 7ed98c5bd5e5... and partition
da5703033d24..., the same as run ``release-1.1`` and as a rebuild from a
clean clone of 1b49de8 with that commit's own scripts; the ECO'd top
aeae78714589..., the same in the working tree and in the release run.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``rxbf`` 1.1
     - ``rxbf_saturation`` 1.2
   * - verdict with ``--release``
     - SIGNOFF PASS, 31 passed
     - SIGNOFF PASS, 32 passed
   * - setup, slow corner
     - +0.670 ns
     - +0.106 ns (``rst_core_n`` to ``u_quad0/rst_core_n``)
   * - hold, fast corner
     - +0.015 ns
     - +0.015 ns
   * - flat timing, setup and hold
     - +0.127 ns, +0.015 ns
     - +0.107 ns, +0.015 ns
   * - placed cells
     - 31,555
     - 31,690
   * - power on the workload
     - 55.644 mW
     - 55.893 mW
   * - static IR drop
     - 0.132%
     - 0.132%
   * - die area
     - 9,438,377 um2
     - 9,438,377 um2
   * - ``clk_core`` insertion, skew, partition roots
     - 3.894, 0.623, 0.209 ns
     - 3.901, 0.630, 0.213 ns
   * - scan shift
     - 6 of 6 chains
     - 6 of 6 chains (chain 0 5,884 flops, chain 1 5,852)
   * - idle power, share of full load
     - 13.1% on the final netlists (7.872 against 60.312 mW)
     - 13.6% with the typical corner's extracted wires (9.541 against
       70.099 mW; release 1.1 gave 13.3% the same way, 9.298 against 69.850 mW)

The partition's run passed 29 checks, with its figures as in release 1.1.

The ECO
-------

``make layout-eco`` took 77 s, against 279 s for ``layout-top-final``, which
lays the top out from its netlist. Sign-off's frozen check against release
1.1's routed DEF:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Bound
   * - cells added
     - 158: 34 scan flops, 110 gates, 9 fanout buffers, 5 hold cells
     - 300
   * - cells removed
     - 23: the 12 gates that zeroed header bits 10:0, and 11 buffers behind them
     - 40
   * - cells resized
     - 0
     -
   * - cells moved
     - 0
     - 0
   * - nets rerouted
     - 318
     - 400

Ports, pins, pin order, outline, placement and the clock tree are those of
release 1.1 but for the listed exceptions. The routed netlist matches the
patched synthesized netlist at every register, macro and output
(``eco_patch.py --layout``), and sign-off proved it equal to that netlist
and to the patched RTL (``equiv`` and ``rtl``).

Setup and hold before and after, at sign-off:

- Setup fell from +0.670 ns to +0.106 ns for two causes. The ECO'd top reads
  the partition's views with reset arcs, so the raw reset into
  ``u_quad0/rst_core_n`` is timed as flat timing times it (+0.127 ns in
  release 1.1, +0.107 ns now). Release 1.1's worst path,
  ``u_core.u_seq.search_start`` to ``u_core.u_corr.first_low[22]``, fell
  from +0.67 ns to +0.47 ns (sign-off's slow extraction in the router's
  timer): its launch flop sits on leaf ``clkbuf_leaf_27``, an
  ``sg13g2_inv_2`` that took three of the new flops, and its clock slew rose
  from 0.06 to 0.20 ns, 0.12 ns later at the pin and 0.06 ns slower to Q.
  The ECO's own ends have 1.86 ns of setup slack.
- Hold is +0.015 ns, on the same FIFO scan path as in release 1.1, which
  the ECO did not touch. The ECO's ends have +0.042 ns in the flow's
  timing, after five delay cells.

Findings from the review of release 1.1
---------------------------------------

1. The partition's views put the partition's clock insertion delay inside
   the reset pins' recovery arcs, and the top bounds the raw resets by a
   ``set_max_delay`` that ignores clock latency, so the view was 1.29 ns
   optimistic at ``u_quad0/rst_core_n`` (the +0.841 ns of the finding was an
   antenna diode's pin on the same net). Fixed for the ECO'd top: the
   partition's views with reset arcs and the top's own views with the same
   correction; the views check covers the reset inputs (135 paths, 0 beyond
   20 ps; reset inputs within 1.8 ps). Release 1.1's views are unchanged.
2. The reset chain of 34 buffers stays in the frozen database; the plan's
   open item proposes a reset tree for the next layout release.
3. The 29 ps of hold between the flow's report and sign-off come from the
   parasitics alone: on the same netlist, SDC, derates and uncertainty, the
   flow's extraction gives +0.044 ns and sign-off's +0.015 ns. Sign-off's
   fast extraction has a median 5.6 times the flow's resistance, and the
   capture clock's leaf net carries most of the difference. The ECO's hold
   repair uses the flow's extraction with the routed margin of 0.03 ns, and
   sign-off then judges it.
4. ``make mutant-proofs`` proves mutants 8 and 94 equivalent to the released
   RTL at the top's ports, by sequential equivalence of a miter in the open
   synthesis tool and its ABC; two deliberately different copies are found
   different. Mutants 3 and 17 stayed undecided, after 6,147 and 6,150 s
   with limits of 3,000 s on each of the two searches. The same four
   survive on the patched RTL, whose changes lie outside the mutated
   modules.
5. The kit's extra rules on the flat merged top, tried again with the deck's
   own options: its deck takes only a thread count and a run mode, and has
   no tiling switch. In flat mode with six threads it was killed by the
   kernel's out-of-memory handler after 63 minutes at 33 GB, before its
   first rule. In deep mode (release 1.1's try) it had not ended after three
   hours. It stays listed as not ended.

Not checked, and weaknesses
---------------------------

- The kit's extra DRC rules on the ECO'd top were not run, on the flat top
  or through sign-off; the release's whole run leaves them out over 10,000
  cells, as before.
- The ECO's repair reads the flow's extraction, not sign-off's.
- The new flops took three weak leaves to their limit, which cost release
  1.1's worst register path 0.2 ns (above).
- Release 1.2's record was written from the working tree, not from a whole
  ``make signoff`` of a clean clone.
