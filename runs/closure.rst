Closure
=======

One ``make signoff`` from a clean clone of 324ece3 with an empty ``build/``
rebuilt both levels from the frozen RTL (ac23e66) to GDS, ran both whole
sign-off runs with ``--record`` and then the project's checks, with no step
run by hand. It ended with 15 steps passed and none failed, in 59 minutes on
this machine. Both levels end in SIGNOFF PASS with their die-area goals, and
every project check passes.

Steps
-----

Steps on one row, or marked beside another, ran side by side. Times are each
step's own, read from its log.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Verdict
   * - ``layout-quad-final``, synthesis and the partition to GDS and views
     - 148 s
     - PASS
   * - ``layout-top-final``, synthesis and the top to GDS
     - 505 s
     - PASS
   * - ``signoff-run-quad``, whole run with ``--record``, beside the top's layout
     - 666 s
     - SIGNOFF PASS, 28 passed
   * - ``signoff-run-top``, whole run with ``--record``
     - 1,815 s
     - SIGNOFF PASS, 29 passed
   * - ``idle-power``, beside the top's run
     - 2,185 s
     - PASS, 13.1%
   * - ``gated-flops-quad``, ``check-floorplan``, ``check-floorplan-top``,
       ``fourstate``, ``checks-bad``, beside the top's run
     - 4 to 52 s each
     - PASS
   * - ``clock-report-quad``, ``clock-report``, ``flat-timing``
     - 26, 114 and 388 s
     - PASS
   * - ``scan-shift-quad``, ``scan-shift-top``
     - 48 and 158 s
     - PASS

The partition is identical to the one of run ``full-pass``: its final DEF has
the same SHA-256 (451eeca05a7c...). Its DRC here ran the kit's main rules, as
a release run does over 10,000 cells (``signoff/rxbf_quad.toml``); the extra
rules passed on this same layout in run ``full-pass`` (7,388 s).

Sign-off
--------

The partition::

    PASS  lvs          10 of 10 items passed, 620 s
    PASS  drc          3 of 3 items passed, 662 s
    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF PASS rxbf_quad: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The top, which reads that run as the partition's::

    PASS  electrical   19 of 19 items passed, 239 s
    PASS  gatesim      22 of 22 items passed, 752 s
    PASS  lvs          11 of 11 items passed, 1396 s
            note: black boxes, not checked inside: rxbf_quad (passed in build/signoff/rxbf_quad/report.json)
    PASS  drc          3 of 3 items passed, 1809 s
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS rxbf: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

``lock`` is not applicable in a clean clone, which holds no locked files
beside it; the limits themselves are in ``signoff/``. Both runs renewed their
rows of ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Level
     - Setup (ns)
     - Hold (ns)
     - Die
     - Cells placed
     - Cell area
     - Static drop
   * - ``rxbf_quad``
     - +0.736
     - +0.110
     - 1,794,727 um2, goal at most 1,800,000
     - 29,533
     - 530,367 um2, 55.9% of the core
     - 0.036%
   * - ``rxbf``
     - +0.592
     - +0.103
     - 9,438,377 um2, goal at most 9,460,000
     - 38,649
     - 716,610 um2, 86.5% of the core with the partitions
     - 0.125%

The top's global route ends with 52 tracks over the adjusted capacity on 20
gcell edges, one of them short of its tracks; detailed routing and the DRC
are clean.

The project's checks
--------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Limit
     - Measured
   * - ``clk_core`` insertion
     - 5.0 ns
     - 3.964 ns
   * - block-wide skew, OCV on the uncommon paths
     - 0.7 ns
     - 0.694 ns
   * - partition roots
     - 0.25 ns
     - 0.192 ns
   * - partition alone: insertion, skew
     - 5.0 ns, 0.7 ns
     - 1.793 ns, 0.468 ns
   * - flat timing, both modes, slow and fast
     - no negative slack
     - setup +0.244 ns, hold +0.001 ns
   * - scan shift
     - every chain
     - partition 4 of 4; top 6 of 6, through all 16 partition chains
   * - flops behind regional gates
     - 85%
     - 92.3%
   * - standard-cell idle power
     - 16% of full load
     - 13.1% (8.21 mW against 62.47 mW), final netlists

The clock report reads sign-off's extraction, maximum RC at the slow corner,
with 5% OCV, and credits 0.085 ns of OCV on the trunk up to
``clock_trunk_4/X``. By region (ns)::

    region                                         sinks  insertion   earliest    skew
    rxbf SRAMs                                         2      3.727      3.280   0.362
    rxbf u_core.u_replay_gate                       2776      3.863      3.185   0.593
    rxbf u_pass.u_pass_east.u_gate                    96      3.833      3.310   0.439
    rxbf u_pass.u_pass_mid.u_gate                     96      3.722      3.214   0.423
    rxbf u_pass.u_pass_west.u_gate                    96      3.842      3.317   0.440
    rxbf u_res_fifo.g_word[*].u_word_gate            528      3.764      3.198   0.482
    rxbf u_top_regs.u_staging_gate                   355      3.845      3.334   0.427
    rxbf ungated                                     430      3.770      3.213   0.472
    u_quad0 SRAMs                                      3      3.799      3.375   0.340
    u_quad0 u_record_gate                            205      3.959      3.340   0.533
    u_quad0 u_replay_gate                           3968      3.919      3.256   0.578
    u_quad3 u_record_gate                            205      3.964      3.345   0.534
    root u_quad0: late 2.239 ns, early 1.985 ns over 4 pins
    root u_quad1: late 2.220 ns, early 1.968 ns over 4 pins
    late arrivals alone, not judged: skew 0.326 ns, partition root spread 0.025 ns
    insertion 3.964 ns, limit 5.00 ns: pass
    skew 0.694 ns, limit 0.70 ns: pass
    partition root spread 0.192 ns, limit 0.25 ns: pass

The other regions lie between these; ``doc/clock_report.rst`` is generated by
region from a whole run.

Pictures
--------

``runs/rxbf-route.png`` is the routed top of this run. The partition's
pictures (``runs/rxbf_quad-final.png``, ``runs/rxbf_quad-place.png``) and the
top's placement (``runs/rxbf-place.png``) came out the same as in run
``full-pass``, since those layouts did not change.

Violations by class
-------------------

.. list-table::
   :header-rows: 1

   * - Class
     - Before (run ``full-pass``)
     - After (this run)
     - Fix
   * - block skew
     - 0.729 ns, insertion 4.270 ns
     - 0.694 ns, insertion 3.964 ns
     - location groups, middle-of-spread balance, rebalance on extracted wires
   * - flat hold, top scan paths between clock branches
     - +0.018 ns (``u_corr.dot`` from ``word_power``)
     - +0.051 ns or more
     - hold repair on extracted wires as the top's last stage
   * - fanout of the groups' buffers (found in this work)
     - none (one group)
     - 7 pins at 9 to 16 in an earlier run, none here
     - loads split by location under buffers of their own

Block skew. The run record of ``full-pass`` gave the cause: every top branch
was held to the replay gate's branch, whose 742 registers beside its 37 later
gates hung on one buffer with a tree seven levels deep, and the balance was
made on placement estimates. The tree step now splits those registers into
15 groups of at most 350 um a side, each with a buffer and a tree of its own
at its centre. A branch is placed by the middle of its leaves' spread, the
partitions by the middle of their views' minimum and maximum clock-tree
paths, so that branches of wide and narrow spread reach equally far. After
detailed routing the stage ``6_0_clock_eco`` times the routed top on its
extracted wires, and for every branch, later gate and group more than 25 ps
off the aim it takes delay cells out or adds them ahead of the chain, in up
to six rounds of ECO routing. The points' middles spread 0.116 ns after it
(3.505 to 3.621 ns).

Fanout. The tree builder hangs up to 16 leaf buffers straight on a small
group's buffer; sign-off's electrical check failed seven such pins at 9 to 16
against 8 in the first full ``make signoff``, from a clean clone of fc970da,
which also left the floorplan checks without their DEFs. The tree
step now splits such loads under buffers of their own, and the final layouts
write the early stages' DEFs.

Flat hold. On ``full-pass`` the thinnest flat hold was +0.018 ns, on top scan
paths (``SCD``) between registers of different gated branches at the fast
corner: delay cells balanced at the slow corner are faster there than the
buffers of the other branch. These paths are the top's, inside the top. The
last stage of the top's layout is now a hold repair on extracted wires with
the flow's 0.1 ns margin, after which no clock moves (4,420 hold buffers).
They now read +0.051 ns or more flat. The thinnest flat hold moved to a
different class:

- ``u_core.u_corr.write_pair[1]`` to ``u_acc0`` ``A_ADDR[2]``, +0.001 ns flat
  at the fast corner, +0.103 ns in the top's own sign-off. The SRAM's clock
  comes 0.27 ns after the launching register's and its library hold time is
  0.29 ns. The top owns it. Flat timing reads it 0.10 ns thinner than the
  top's sign-off on the same extracted wires.
- Inside the partitions, ``u_replay.window`` scan paths read +0.051 ns flat
  against +0.12 ns in the partition's own run. The partition owns them.

Worst paths after closure
-------------------------

From ``scripts/worst_paths.py`` on each level's whole run, over modes and
corners, one path per endpoint.

.. list-table:: ``rxbf``
   :header-rows: 1

   * - Check
     - Slack (ns)
     - Path
     - Class and limit
   * - setup
     - +0.592, +0.611, +0.611, +0.741
     - ``u_corr.z[4]`` to ``u_corr.first_low[22]``, ``[24]``, ``[23]``, ``[19]``
     - autocorrelation multiply-add at the slow corner; its logic depth
   * - setup
     - +0.685
     - ``u_beam_sum.sum[15]`` to ``u_demod.quadrature_low[33]``
     - demodulator multiply; its logic depth
   * - hold
     - +0.103
     - ``u_corr.write_pair[1]`` to ``u_acc0`` address
     - SRAM input hold at the fast corner; the SRAM's later clock and 0.29 ns
       hold time
   * - hold
     - +0.106, +0.109, +0.113, +0.113
     - ``u_gates.g_beam[*]`` scan paths (``SCD``) between beams
     - scan shift between gated branches at the fast corner; repaired to the
       margin

.. list-table:: ``rxbf_quad``
   :header-rows: 1

   * - Check
     - Slack (ns)
     - Path
     - Class and limit
   * - setup
     - +0.736 to +0.743
     - ``u_rec0`` and ``u_rec2`` read data to ``u_replay.captured_row``
     - SRAM read at the slow corner; the SRAM's access time
   * - hold
     - +0.110, +0.119
     - ``scan_in[3]`` to ``u_regs.shadow[34]``, ``ring_in_valid`` to the ring
       port
     - input hold on ``clk_cfg``; the port budget's minimum of 0
   * - hold
     - +0.117, +0.121, +0.124
     - ``u_replay.window`` scan paths
     - scan shift inside the replay branch at the fast corner

Trials that were not adopted
----------------------------

Each was judged with sign-off's timing and the clock report on sign-off's
extraction, on a copy of the build:

- Rebalancing on wires scaled to sign-off's corners (capacitance times 1.12
  at the slow corner, 0.88 at the fast) made the skew 0.764 ns: the
  partitions' views, written on nominal wires, then came 0.08 ns late.
  Writing the views on the scaled wires as well gave 0.749 ns, since their
  insertion rose by 0.055 ns against 0.114 ns at sign-off.
- Counting the partitions' leaves 0.06 ns later than their views say gave
  0.678 ns, 16 ps better than this run, from an offset measured on one
  layout only.

Unchecked and open
------------------

- The skew meets its limit by 6 ps and flat hold by 1 ps. Both are passes on
  this layout, which the flow reproduces exactly, and both are thin. The next
  steps are a view of the partition whose clock-tree paths match sign-off's
  extraction, so that the rebalance can aim at sign-off's figures, and a
  hold repair against the flat reading of the SRAM inputs.
- The partition's DRC ran without the kit's extra rules (above).
- Flat timing reads hold about 0.1 ns thinner than the top's own sign-off on
  the same wires; the cause is not yet found.

Later finding
-------------

The project's own timing checks in this run (flat timing, the clock report,
the views' timing model and clock arrivals) read the kit's own standard-cell
Liberty, a newer revision than the platform copy that the flow and sign-off
time with. Timed again on this run's layout and extraction with sign-off's
Liberty, after commit 8af6518:

.. list-table::
   :header-rows: 1

   * - Figure
     - Kit's Liberty, as above
     - Sign-off's Liberty
   * - flat setup, worst
     - +0.244 ns
     - +0.592 ns
   * - flat hold, worst (``u_core.u_corr.u_acc0`` ``A_ADDR[2]``, fast)
     - +0.001 ns
     - +0.103 ns
   * - ``clk_core`` skew, block-wide
     - 0.694 ns
     - 0.552 ns
   * - ``clk_core`` insertion
     - 3.964 ns
     - 3.883 ns
   * - partition root spread
     - 0.192 ns
     - 0.170 ns

Flat timing then equals the top's own sign-off on its worst setup and hold
paths, so the 0.1 ns that flat hold read thinner came from the library and
not from the layout. The thin margins above are therefore not those of the
layout; run ``release-1.0`` gives the figures on sign-off's Liberty.
