Release 1.1
===========

Release 1.1 takes out of the layout the cells that served no limit and
keeps every target of release 1.0. It was made in two runs from clean
clones, each with an empty ``build/``, beside the locked limits:

- ``make signoff`` from 8ecebd5, which rebuilt both levels from the RTL to
  GDS, built the hand-off views, ran both whole sign-off runs with
  ``--record`` and the project's checks: 17 steps passed, none failed, in
  4,974 s. Its figures went into ``runs/signoff.csv`` (d9e7be5); the
  committed views had been written by ``make views`` on the same layouts
  (8ecebd5).
- ``make signoff SIGNOFF_RELEASE=--release`` from 1b49de8, tagged ``v1.1``:
  17 steps passed, none failed, in 4,960 s, with ``make clock-doc`` and ``make power-doc`` from the
  same folders beside its checks.

The final DEFs of both runs are the same byte for byte (SHA-256
7ed98c5bd5e5... for the top, da5703033d24... for the partition), and the
same as those of the flow's trials in the working tree. The testbench is the
locked one of release 1.0 and did not change.

Release 1.0's layouts were rebuilt from a clean clone of d4db261 with that
commit's own scripts (``layout-quad-final``, ``layout-top-final``, 299 s):
both final DEFs are those of run ``release-1.0`` byte for byte
(451eeca05a7c... and 0fc6e1cd55da...). The tables below compare with them.

Cells by class
--------------

Placed cells of each level's final DEF, fillers and macros aside, from
``python3 scripts/cell_classes.py --results FOLDER``. Sign-off's own count
(``placed_cells``) is the same: 26,805 and 31,555.

.. list-table::
   :header-rows: 1

   * - Class
     - ``rxbf_quad`` 1.0
     - ``rxbf_quad`` 1.1
     - ``rxbf`` 1.0
     - ``rxbf`` 1.1
   * - logic, flops included
     - 23,248
     - 22,440
     - 22,147
     - 21,497
   * - tie cells
     - 1,225
     - 621
     - 606
     - 209
   * - hold cells
     - 1,401
     - 390
     - 6,090
     - 522
   * - timing and electrical repair
     - 1,408
     - 1,521
     - 4,039
     - 4,295
   * - port buffers
     - 136
     - 135
     - 547
     - 547
   * - clock tree
     - 1,325
     - 907
     - 2,961
     - 2,229
   * - scan-enable and reset trees
     - 691
     - 691
     - 1,698
     - 1,702
   * - antenna diodes
     - 99
     - 100
     - 561
     - 554
   * - total
     - 29,533
     - 26,805 (-9.2%)
     - 38,649
     - 31,555 (-18.4%)

Release 1.0 had 4,709 tie cells in the partition and 1,467 at the top after
the floorplan; placement's repair had merged them to 1,225 and 606 by
sign-off. The partition's 390 hold cells sit before SRAM data pins (357),
SRAM address pins (11), scan inputs (12) and after input ports (10); the
top's 522 mostly after input ports (323, into registers) and before SRAM
pins (125, from logic), with 61 on scan paths, against 4,049 on paths into
scan inputs in release 1.0.

.. list-table:: Aims
   :header-rows: 1

   * - Aim
     - ``rxbf_quad``
     - ``rxbf``
   * - placed cells at least 15% fewer
     - 9.2% fewer, missed
     - 18.4% fewer
   * - tie cells at most a tenth
     - 621, 13.2% of 4,709 (50.7% of 1,225), missed
     - 209, 14.2% of 1,467 (34.5% of 606), missed
   * - hold cells at most a quarter
     - 390, 27.8% of 1,401, missed
     - 522, 8.6% of 6,090
   * - full-load standard-cell power not above 1.0, idle at most 16%
     - in the block's figure
     - 60.312 mW against 61.210 mW, idle 13.1%, block-wide on the final
       netlists (69.850 against 70.878 mW, idle 13.3%, on the typical
       extraction)
   * - die unchanged
     - 1,794,746 um2
     - 9,438,377 um2

Steps of the release run
------------------------

Steps on one row, or marked beside another, ran side by side. Times are each
step's own, from ``build/checks/*.seconds``; the first run's are in
brackets.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Verdict
   * - ``layout-quad-final``, synthesis and the partition to GDS and views
     - 82 s (83 s)
     - PASS
   * - ``layout-top-final``, synthesis and the top to GDS
     - 307 s (240 s)
     - PASS
   * - ``signoff-run-quad``, whole run with ``--release``, beside the top's
       layout
     - 420 s (373 s)
     - SIGNOFF PASS, 30 passed
   * - ``views``, the hand-off views and their two checks
     - 260 s (199 s)
     - PASS
   * - ``signoff-run-top``, whole run with ``--release``
     - 1,270 s (1,178 s)
     - SIGNOFF PASS, 32 passed
   * - ``idle-power``, beside the top's run
     - 3,863 s (4,011 s)
     - PASS, 13.1%
   * - ``gated-flops-quad``, ``check-floorplan``, ``check-floorplan-top``,
       ``fourstate``, ``checks-bad``, beside the top's run
     - 1 to 37 s each
     - PASS
   * - ``views-signed-off``, ``clock-report-quad``, ``clock-report``,
       ``flat-timing``
     - 1, 10, 59 and 232 s
     - PASS
   * - ``scan-shift-quad``, ``scan-shift-top``
     - 28 and 102 s
     - PASS
   * - ``make clock-doc RUN_NAME=release-1.1``, beside the checks
     - 765 s
     - ``doc/clock_report.rst`` written from 12 clock reports
   * - ``make power-doc RUN_NAME=release-1.1``, beside the checks
     - 3,304 s
     - ``doc/power_report.rst`` written

Sign-off
--------

The release run's partition, with ``--release`` (excerpt)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 80 s
            note: survivor 10 (all): rtl/rxbf_quad.sv:119: macro_enable stuck at 1
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 3 of 14866 compare points rest on 20000 random cycles (u_adder_tree.group_sum[0][23], u_adder_tree.group_sum[1][21], u_adder_tree.group_sum[3][21])
    PASS  lvs          10 of 10 items passed, 381 s
    PASS  drc          3 of 3 items passed, 414 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS rxbf_quad: 30 passed; not applicable: frozen, rebuilt, levels, faults

The top, which reads that run as the partition's::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      11 of 11 items passed, 2 s
    PASS  electrical   19 of 19 items passed, 159 s
    PASS  clocks       22 of 22 items passed, 343 s
    PASS  gatesim      24 of 24 items passed, 874 s
    PASS  mutants      2 of 2 items passed, 1006 s
    PASS  lvs          11 of 11 items passed, 1059 s
            note: black boxes, not checked inside: rxbf_quad (passed in build/signoff/rxbf_quad/report.json)
    PASS  drc          3 of 3 items passed, 1265 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS rxbf: 32 passed; not applicable: frozen, faults

``record`` compared the figures with those that the first run wrote into
``runs/signoff.csv``; a release records nothing. The top's mutant survivors
are those of release 1.0 (3, 8, 17 and 94), with the same notes.

.. list-table::
   :header-rows: 1

   * - Level
     - Setup (ns)
     - Hold (ns)
     - Die
     - Cells placed
     - Cell area
     - Static drop
     - Power on the workload
   * - ``rxbf_quad``
     - +0.935
     - +0.045
     - 1,794,746 um2, goal at most 1,800,000
     - 26,805
     - 511,327 um2, 54.8% of the core with the SRAMs
     - 0.039%
     - 8.539 mW
   * - ``rxbf``
     - +0.670
     - +0.015
     - 9,438,377 um2, goal at most 9,460,000
     - 31,555
     - 664,500 um2
     - 0.132%
     - 55.644 mW, 34.936 mW of it in the partitions and SRAMs

The project's checks
--------------------

Figures of the first run's checks; the release run's are the same to the last digit printed.

.. list-table::
   :header-rows: 1

   * - Check
     - Limit
     - Measured
   * - ``clk_core`` insertion
     - 5.0 ns
     - 3.894 ns (3.883 ns in release 1.0)
   * - block-wide skew, OCV on the uncommon paths
     - 0.7 ns
     - 0.623 ns (0.552 ns)
   * - partition roots
     - 0.25 ns
     - 0.209 ns (0.170 ns)
   * - partition alone: insertion, skew
     - 5.0 ns, 0.7 ns
     - 1.628 ns, 0.419 ns (1.726 ns, 0.355 ns)
   * - flat timing, both modes, slow and fast
     - no negative slack
     - setup +0.127 ns, hold +0.015 ns (functional and shift, fast)
   * - scan shift
     - every chain
     - partition 4 of 4; top 6 of 6, through all 16 partition chains
   * - flops behind regional gates
     - 85%
     - 92.3% (4,301 of 4,659)
   * - standard-cell idle power
     - 16% of full load
     - 13.1% (7.872 mW against 60.312 mW; release 1.0 8.083 against
       61.210 mW), final netlists
   * - Liberty model against flat timing
     - 20 ps
     - 126 paths, worst 9.9 ps (``ring_*`` hold at the slow corner)
   * - SDC views against the committed SDC
     - 2 ps on inputs
     - 5,865 paths, inputs within 0.5 ps

Flat timing::

    mode   corner RC   check   WNS (ns)   TNS (ns)
    func   slow   max  setup      0.127      0.000
    func   slow   max  hold       0.180      0.000
    func   fast   min  setup      3.603      0.000
    func   fast   min  hold       0.015      0.000
    shift  slow   max  setup      5.451      0.000
    shift  slow   max  hold       0.180      0.000
    shift  fast   min  setup      7.084      0.000
    shift  fast   min  hold       0.015      0.000

The worst setup path of flat timing is not the top's own worst. It runs from
``rst_core_n`` through 34 buffers of the top's reset distribution
(``load_slew*`` and ``rebuffer*``, 5.41 ns to the partition's pin) to
``u_quad0/u_core_reset_sync.meta``, under the SDC's 6 ns bound on the raw
resets, with 0.248 ns of recovery time. The top's sign-off reads the
partition by its Liberty view, in which that bound ends at the partition's
pin against the view's setup time, and gives +0.841 ns on that path. In
release 1.0 flat timing and the top's sign-off agreed (+0.592 ns).

Causes and fixes
----------------

Each class was read on release 1.0's final layouts with
``scripts/cell_classes.py`` and the repair logs, and fixed at its cause.
Each change was judged on the flow's own timing of the routed layout, about
four minutes for both levels, and on sign-off's ``slack`` and
``electrical`` checks of the partition, before the runs above.

One cell library (c0302a4)
  Synthesis read the kit's ``libs.ref`` Liberty, cell library revision
  0.1.4, while placement, routing, the views and sign-off read the
  platform's copy, revision 0.1.3. Sign-off's Liberty is given, so synthesis
  and the equivalence references now read the platform's copy. The partition
  synthesized to 23,949 cells (23,906) and the top to 23,153 (23,240); with
  the tie change alone on top, the partition's routed setup was +0.800 ns and
  the top's +0.652 ns.

Tie cells (42f0ba9)
  The floorplan's tie repair gives every tied pin its own tie cell, and
  placement's repair merged only neighbours. Almost every tied pin is the
  reset pin of a register without a functional reset, since every IHP flop
  has one. After global placement, ``flow/scripts/tie_share.tcl`` now takes
  each region's tied pins in 40 um bands and gives every run of up to eight
  pins within 100 um one tie cell, kept from later repair. Eight is the
  kit's fanout limit, so about 590 tie cells is the floor for the
  partition's 4,700 tied pins.

Hold cells (f94fb68, bf49f9c)
  Every repair aimed at 0.1 ns of hold slack, on top of the SDC's 50 ps
  uncertainty, and the router's repair also padded ends that met that
  margin narrowly. The top's routed repair inserted 4,420 buffers while its
  worst hold slack moved only from 0.061 to 0.131 ns. The margins are now
  0.05 ns at the tree step, only ends that miss at global route and 0.03 ns
  on the routed and extracted wires, and each repair mends only ends that
  miss. In the partition most hold cells sit before the SRAMs' data pins,
  which need 0.25 to 0.34 ns of hold at the fast corner for sharp edges, so
  the SRAMs are clocked 0.1 ns ahead of the flops' mean.

Clock trees (754d6d3)
  With clusters of at most 60 um, most leaf buffers of the partition's tree
  drove four or five registers, 11 levels deep. At 100 um the clusters fill
  towards eight: the partition's tree fell from 1,309 to 902 cells and its
  latency from 1.68 to 1.41 ns.

Logic (2dd0d63)
  Synthesis at high effort gave 3% fewer cells at both levels.

Outline (edfa040)
  The partition's core followed its synthesized cell area, so the smaller
  netlist shrank the die to 1,782,800 um2. The core of release 1.0 is now
  given to the outline script, and both dies are as before.

Port buffers (1914558)
  With the new netlist, global placement drew some of the top's port buffers
  up to 2.6 mm from their pins, and the Liberty model of three ``res_ready``
  paths came 20 to 23 ps from flat timing, over the 20 ps of the views'
  check. Each port buffer more than 50 um from its pin now goes next to it
  after global placement (94 were moved).

The top's 4,295 repair cells serve its slew, capacitance and fanout limits:
about 2,500 come from the repair inside timing-driven global placement and
about 1,000 from the resize step, at the 15% capacitance margin that the
channels' long wires need. Its clock tree's 1,392 inverters are the drivers
of its leaf clusters.

Attempts that were not kept
---------------------------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Result
   * - ties shared within 30 um in 20 um bands, placement's merge left on
     - 1,443 ties; the merge then removed 549 and put 502 buffers behind
       the rest
   * - ties shared within 150 um, merge off, not kept from repair
     - 618 ties, and repair put 552 buffers behind them
   * - ties shared within 60 um, kept
     - 685 ties in the partition, against 626 at 100 um
   * - hold margins of 0.05 and 0.03 ns, the repair padding as before
     - 585 hold cells in the partition, 2,722 at the top (1,105 of them
       from the routed repair, whose worst slack was already above the
       margin)
   * - a leaf slew aim of 120 ps in the partition's tree, in place of 84 ps
     - 1,227 tree cells against 1,260, and more hold cells (562)
   * - the SRAMs clocked 0.15 ns ahead
     - 482 hold cells in the partition against 430 at 0.10 ns, and a
       block-wide skew of 0.596 ns against 0.500 ns
   * - the top placed without timing drive
     - 32,028 cells against 31,986, setup +0.466 ns against +0.898 ns
   * - the top's tree without inverters
     - 2,183 tree cells, all buffers, against 2,180

Checks beyond the whole sign-off
--------------------------------

The kit's extra DRC rules, which a release over 10,000 cells leaves out of
the whole run, were run apart on the layouts of the working tree, whose
final DEFs are those of both runs above byte for byte, and on GDS merged
from them by the same flow:

- The partition, ``signoff run signoff/rxbf_quad.drc.toml --only drc`` with
  its own ``--out`` (``make drc-extra-quad``): PASS, 3 of 3 items, in
  2,522 s, the kit's SRAMs as black boxes.
- The top, ``signoff run signoff/rxbf.drc.toml --only drc``
  (``make drc-extra-top``), the partitions and SRAMs as black boxes as in
  the whole run: PASS, 3 of 3 items, in 8,998 s, its six parts of the extra
  rules on one core each.
- The flat merged top, partitions and SRAMs filled in, by the kit's own
  runner by hand (every table but density, ``--mp=4``, a 3 h time-out,
  started at 15:55 UTC): the main tables ended and found one class only,
  14,336 ``metal1_pin_Offgrid`` markers, 1,024 in each of the 14 SRAMs, the
  kit's macro pin shapes as in release 1.0. The extra rules table
  (``sg13g2_maximal``), which runs on one core, had not ended after three hours (15:55 to 18:55 UTC), when its time-out stopped it. Its result is not known, and it has not passed.

The stricter reading of the kit's antenna deck (a diode clears a net only on
the layers up to which it already joins the gate), run by hand on the
merged top GDS as for release 1.0, reported no violation in any of its 31
rules in 1,538 s on one core. An earlier try of the flat run with the
runner's ``--table=sg13g2_maximal`` alone ran no rule at all (its front and
back end switches were off) and is not counted.

The kit's density deck (density only, 8 threads, 1,810 s) fails the merged
top GDS, which carries no fill, as it failed release 1.0's::

    Activ      Density % = 29.39%  [Min = 35.00%,  Max = 55.00%]
    GatPoly    Density % = 19.29%  [Min = 15.00%]
    Metal1     Density % = 25.49%  [Min = 35.00%,  Max = 60.00%]
    Metal2     Density % = 12.12%  [Min = 35.00%,  Max = 60.00%]
    Metal3     Density % = 14.73%  [Min = 35.00%,  Max = 60.00%]
    Metal4     Density % = 13.33%  [Min = 35.00%,  Max = 60.00%]
    Metal5     Density % =  9.78%  [Min = 35.00%,  Max = 60.00%]
    TopMetal1  Density % = 10.04%  [Min = 25.00%,  Max = 70.00%]
    TopMetal2  Density % = 13.47%  [Min = 25.00%,  Max = 70.00%]

with 13, 48, 48, 47 and 48 windows of 800 um under 25% on Metal1 to Metal5.

Not checked and open
--------------------

- The aims missed: placed cells in the partition (9.2% fewer, against 15%),
  tie cells at both levels (13.2% and 14.2% of the counts after the
  floorplan, against 10%), and hold cells in the partition (27.8%, against
  25%). The README gives their causes.
- The kit's extra rules on the flat merged top GDS, as above.
- Density is not checked by sign-off, and the block carries no fill.
- The top's DRC and LVS take the partitions and SRAMs as black boxes.
- Sign-off's comparison of the partition with its RTL rests 3 of 14,866
  compare points on random cycles; the project's equivalence check of the
  synthesized and placed netlists is a full proof.
- The library change alone was not measured for skew: the runs between it
  and the next change judged timing, cell counts and hold only.
