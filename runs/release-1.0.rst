Release 1.0
===========

One ``make signoff SIGNOFF_RELEASE=--release`` from a clean clone of d4db261,
beside the locked limits, with an empty ``build/``, rebuilt both levels from
the RTL to GDS, built the hand-off views with ``make views``, ran both whole
sign-off runs with ``--release`` and then the project's checks, with no step
run by hand. It ended with 17 steps passed and none failed, in 4,331 s (72
minutes) on this machine, with ``make clock-doc`` and ``make power-doc``
running beside it from the same folders once both sign-off runs had ended.
Both levels end in SIGNOFF PASS under the release bars, the lock check
passed at both levels, and every project check passes. Commit d4db261 is
tagged ``v1.0``.

Both final DEFs are byte for byte those of run ``closure`` (SHA-256
0fc6e1cd55da... for the top, 451eeca05a7c... for the partition): the RTL
and the flow did not change between the two runs, and the flow repeats
exactly. The top's bench and the partition's bench did change (a far-tap
pulse in the top's ``gates4`` case, timed reads of ``CLAMPS`` in the
partition's), which moves the workload's power and the bench figures
slightly.

Steps
-----

Steps on one row, or marked beside another, ran side by side. Times are each
step's own, read from ``build/checks/*.seconds``.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Verdict
   * - ``layout-quad-final``, synthesis and the partition to GDS and views
     - 86 s
     - PASS
   * - ``layout-top-final``, synthesis and the top to GDS
     - 346 s
     - PASS
   * - ``signoff-run-quad``, whole run with ``--release``, beside the top's
       layout
     - 449 s
     - SIGNOFF PASS, 30 passed
   * - ``views``, the hand-off views and their two checks
     - 248 s
     - PASS
   * - ``signoff-run-top``, whole run with ``--release``
     - 968 s
     - SIGNOFF PASS, 32 passed
   * - ``idle-power``, beside the top's run
     - 3,220 s
     - PASS, 13.2%
   * - ``gated-flops-quad``, ``check-floorplan``, ``check-floorplan-top``,
       ``fourstate``, ``checks-bad``, beside the top's run
     - 1 to 28 s each
     - PASS
   * - ``views-signed-off``, ``clock-report-quad``, ``clock-report``,
       ``flat-timing``
     - 1, 9, 61 and 220 s
     - PASS
   * - ``scan-shift-quad``, ``scan-shift-top``
     - 30 and 108 s
     - PASS
   * - ``make clock-doc RUN_NAME=release-1.0``, beside the checks
     - 628 s
     - ``doc/clock_report.rst`` written from 12 clock reports
   * - ``make power-doc RUN_NAME=release-1.0``, beside the checks
     - 3,032 s
     - ``doc/power_report.rst`` written

Sign-off
--------

The partition::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  mutants      2 of 2 items passed, 89 s
            note: survivor 10 (all): rtl/rxbf_quad.sv:119: macro_enable stuck at 1
    PASS  lvs          10 of 10 items passed, 418 s
    PASS  drc          3 of 3 items passed, 445 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS rxbf_quad: 30 passed; not applicable: frozen, rebuilt, levels, faults

The top, which reads that run as the partition's::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      11 of 11 items passed, 2 s
    PASS  electrical   19 of 19 items passed, 134 s
    PASS  gatesim      24 of 24 items passed, 662 s
    PASS  mutants      2 of 2 items passed, 738 s
    PASS  lvs          11 of 11 items passed, 779 s
            note: black boxes, not checked inside: rxbf_quad (passed in build/signoff/rxbf_quad/report.json)
    PASS  drc          3 of 3 items passed, 963 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS rxbf: 32 passed; not applicable: frozen, faults

``rebuilt`` compared the committed LEF, Liberty and SDC views in ``views/``
with the ones that ``make views`` had built from this layout, and found all
eleven equal; they were also equal byte for byte. ``record`` compared the
figures with ``runs/signoff.csv`` (from run ``closure``) and found them
within its bounds; a release records nothing.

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
     - +0.736
     - +0.110
     - 1,794,746 um2, goal at most 1,800,000
     - 29,533
     - 530,367 um2, 55.9% of the core
     - 0.035%
     - 8.574 mW
   * - ``rxbf``
     - +0.592
     - +0.103
     - 9,438,377 um2, goal at most 9,460,000
     - 38,649
     - 716,610 um2, 86.5% of the core with the partitions
     - 0.125%
     - 56.768 mW, 35.076 mW of it in the partitions and SRAMs

Bench figures of the top's run: replay 8,192 cycles, pulse processing 15,968
cycles; coverage 100% of lines and 99.87% of branches; mutants 27 of 30 and
19 of 20 of the control set caught, the survivors as listed in
``tb/README.rst``. The partition's: 100% of lines and branches, mutants 29
of 30 and 20 of 20.

The project's checks
--------------------

These checks read sign-off's Liberty (the platform's copy, as the flow and
sign-off do) since commit 8af6518; the figures of run ``closure`` read the
kit's newer revision, so they differ on the same layout.

.. list-table::
   :header-rows: 1

   * - Check
     - Limit
     - Measured
   * - ``clk_core`` insertion
     - 5.0 ns
     - 3.883 ns
   * - block-wide skew, OCV on the uncommon paths
     - 0.7 ns
     - 0.552 ns, with 0.071 ns of common-path credit up to
       ``clock_trunk_4/X``
   * - partition roots
     - 0.25 ns
     - 0.170 ns
   * - partition alone: insertion, skew
     - 5.0 ns, 0.7 ns
     - 1.726 ns, 0.355 ns
   * - flat timing, both modes, slow and fast
     - no negative slack
     - setup +0.592 ns, hold +0.103 ns (functional, fast), +0.104 ns (shift,
       fast)
   * - scan shift
     - every chain
     - partition 4 of 4; top 6 of 6, through all 16 partition chains
   * - flops behind regional gates
     - 85%
     - 92.3% (4,301 of 4,659)
   * - standard-cell idle power
     - 16% of full load
     - 13.2% (8.083 mW against 61.210 mW), final netlists
   * - Liberty model against flat timing
     - 20 ps
     - 126 paths, worst 11.5 ps (``res_*`` setup at the slow corner)
   * - SDC views against the committed SDC
     - 2 ps on inputs
     - 5,865 paths, inputs within 0.5 ps

Flat timing::

    mode   corner RC   check   WNS (ns)   TNS (ns)
    func   slow   max  setup      0.592      0.000
    func   slow   max  hold       0.383      0.000
    func   fast   min  setup      3.430      0.000
    func   fast   min  hold       0.103      0.000
    shift  slow   max  setup      5.749      0.000
    shift  slow   max  hold       0.383      0.000
    shift  fast   min  setup      7.181      0.000
    shift  fast   min  hold       0.104      0.000

Flat timing now equals the top's own sign-off on its worst setup and hold
paths. The clock report of the top, by region at the slow corner with 5%
OCV on sign-off's maximum-RC extraction (excerpt)::

    region                                         sinks  insertion   earliest    skew
    rxbf SRAMs                                         2      3.681      3.330   0.280
    rxbf u_core.u_replay_gate                       2776      3.788      3.259   0.458
    rxbf u_top_regs.u_staging_gate                   355      3.798      3.383   0.344
    rxbf ungated                                     430      3.723      3.265   0.387
    u_quad0 SRAMs                                      3      3.778      3.398   0.309
    u_quad0 u_record_gate                            205      3.877      3.394   0.412
    u_quad3 u_record_gate                            205      3.883      3.398   0.413
    root u_quad0: late 2.222 ns, early 2.003 ns over 4 pins
    root u_quad1: late 2.203 ns, early 1.987 ns over 4 pins
    late arrivals alone, not judged: skew 0.280 ns, partition root spread 0.025 ns
    insertion 3.883 ns, limit 5.00 ns: pass
    skew 0.552 ns, limit 0.70 ns: pass
    partition root spread 0.170 ns, limit 0.25 ns: pass

``doc/clock_report.rst`` gives every region, clock, mode and corner, and
``doc/power_report.rst`` the power by group, both generated from this run.

Worst paths
-----------

From ``scripts/worst_paths.py`` on each level's whole run, over modes and
corners, one path per endpoint. They are the paths of run ``closure``
(``runs/closure.rst`` gives their classes and limits).

``rxbf``::

    setup
      +0.592  func   slow_1p08V_125C  clk_core     u_core.u_corr.z[4]  ->  u_core.u_corr.first_low[22]
      +0.611  func   slow_1p08V_125C  clk_core     u_core.u_corr.z[4]  ->  u_core.u_corr.first_low[24]
      +0.685  func   slow_1p08V_125C  clk_core     u_core.u_beam_sum.sum[15]  ->  u_core.u_demod.quadrature_low[33]
    hold
      +0.103  func   fast_1p32V_m40C  clk_core     u_core.u_corr.write_pair[1]  ->  u_core.u_corr.u_acc0.u_macro
      +0.106  shift  fast_1p32V_m40C  clk_core     u_core.u_gates.g_beam[2].stored_quadrature[23]  ->  u_core.u_gates.g_beam[4].stored_quadrature[13]
      +0.115  func   fast_1p32V_m40C  clk_cfg      scan_in[5]  ->  u_top_regs.u_status_sync.u_acknowledge_sync.meta

``rxbf_quad``::

    setup
      +0.736  func   slow_1p08V_125C  clk_core     u_rec0.u_macro  ->  u_replay.captured_row[22]
      +0.741  func   slow_1p08V_125C  clk_core     u_rec2.u_macro  ->  u_replay.captured_row[186]
    hold
      +0.110  func   fast_1p32V_m40C  clk_cfg      scan_in[3]  ->  u_regs.shadow[34]
      +0.117  func   fast_1p32V_m40C  clk_core     u_replay.window[983]  ->  u_replay.captured_row[172]
      +0.119  func   fast_1p32V_m40C  clk_cfg      ring_in_valid  ->  u_regs.u_ring_port.previous_low

Register names are shortened by their mapping suffix (``$_DFF_PP0_`` and the
like).

Antenna rules on the merged top, stricter reading
-------------------------------------------------

Sign-off's antenna check and the kit's antenna deck count a diode as
protecting a net even where only a higher metal joins the diode to the gate,
so a wire that crosses a partition's edge can break the rule in the GDS while
both pass. The kit's KLayout antenna deck was run by hand on this run's
merged top GDS (``build/views/rxbf.gds``, partitions and SRAMs included),
in a run-time copy outside the repository changed so that a diode of more
than 0.16 um2 clears a net's ratio only on the layers up to which it is
already joined to the gate, and every other net is held to the limit
without a diode. It took 1,285 s on one core and reported no violation in any of
its 31 rules. The same copy, given a 0.5 um2 gate under a 40 x 40 um
Metal1 plate with no diode, reported it under the plain ratio rule of
Metal1 and of every layer above, so it does flag such a net. This check is
not part of ``make``.

The kit's DRC on the merged top, flat
-------------------------------------

Sign-off's DRC of the top takes each partition and each SRAM as a black box.
The kit's own DRC runner was run by hand on this run's merged top GDS
(``build/views/rxbf.gds``), flat with the partitions and the kit's SRAMs
filled in, with every rule table but density (run apart, above), in eight
parts. It is not part of ``make``.

- The 37 tables of the main rules (``activ`` to ``vian``, ``latchup``,
  ``angle``, ``offgrid`` and the rest) ended within 1,425 s and found one
  class only: 14,336 ``metal1_pin_Offgrid`` markers, 1,024 in each of the
  14 SRAMs (three in each partition, two at the top). The same table run on
  the kit's ``RM_IHPSG13_1P_512x64_c2_bm_bist`` GDS alone gives the same
  1,024, so they are the kit's macro's pin shapes, not the block's.
- The table of the extra rules (``sg13g2_maximal``), which runs on one core,
  had not finished after three hours (02:35 to 05:35 UTC), when it was
  stopped, and its result is not known.

Not checked and open
--------------------

- The kit's extra DRC rules were not run at either level: sign-off leaves
  them out of a release of over 10,000 cells. The partition's layout passed
  them in run ``full-pass`` (7,388 s); on the top they were started by hand
  on the flat merged GDS and had not ended (above).
- Sign-off checked no density at either level: the layouts carry no fill,
  and no fill step is part of the flow. The kit's density rules, run by
  hand with its own runner (density only, 8 threads, 1,961 s) on the merged
  top GDS, fail as expected of a layout without fill::

      Activ      Density % = 29.62%  [Min = 35.00%,  Max = 55.00%]
      GatPoly    Density % = 19.12%  [Min = 15.00%]
      Metal1     Density % = 25.84%  [Min = 35.00%,  Max = 60.00%]
      Metal2     Density % = 12.28%  [Min = 35.00%,  Max = 60.00%]
      Metal3     Density % = 14.85%  [Min = 35.00%,  Max = 60.00%]
      Metal4     Density % = 13.32%  [Min = 35.00%,  Max = 60.00%]
      Metal5     Density % = 10.06%  [Min = 35.00%,  Max = 60.00%]
      TopMetal1  Density % =  9.99%  [Min = 25.00%,  Max = 70.00%]
      TopMetal2  Density % = 13.47%  [Min = 25.00%,  Max = 70.00%]

  with the global rules AFil.g, M1.j to M5.j, TM1.c and TM2.c and the
  800 um window rules M1Fil.h to M5Fil.h (13, 48, 47, 47 and 48 windows)
  violated. The fill over the block is left to the integration.
- Sign-off's DRC and LVS of the top take each partition and each SRAM as a
  black box, on the strength of the partition's own passing run and the
  kit's SRAM. The kit's main DRC rules on the flat merged GDS (above) found
  only the kit's SRAM pin shapes off the 5 nm grid; no flat LVS was run.
- Four of the top's mutants and one of the partition's survive; the top's
  four are argued equivalent at the ports in ``tb/README.rst``, not proved,
  and the partition's one changes no port.
