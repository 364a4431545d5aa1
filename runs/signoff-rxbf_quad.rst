Sign-off of the partition
=========================

The whole sign-off ran as the command of ``make signoff-quad`` with
``--record``, which wrote the first rows of ``runs/signoff.csv``. It judged
the layout of the 6-tap netlist from commit 679a530, made with ``make
layout-quad-place layout-quad-final``. It took 103 minutes on a machine shared
with other runs, most of them in DRC, where the kit's extra well and latch-up
rules alone ran for 77 and 95 minutes.

Verdict
-------

::

    SIGNOFF PASS rxbf_quad: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

Checks
------

No check failed, so nothing stands in ``signoff/pending``. The record check
wrote its figures rather than compare them. The main figures of the run
follow; latency, skew, slew and the drop come from a run of the slack, clock,
placement and routing checks alone on the same layout, and from the whole
run's drop analysis.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, worst of modes and corners
     - +1.532 ns (func, slow corner)
   * - hold slack, worst of modes and corners
     - +0.087 ns (fast corner)
   * - clk_core latency
     - 1.515 ns (slow corner)
   * - clk_core skew
     - 0.188 ns
   * - clock slew at the typical corner
     - 64 ps
   * - placed cells, fill aside
     - 28,501
   * - cell area, fill aside
     - 520,432 um2, and 450,307 um2 of SRAMs
   * - utilisation
     - 55.4%
   * - wire length
     - 1,312,420 um, none on Metal1 or TopMetal1
   * - power on the workload
     - 8.86 mW
   * - static drop
     - 0.04% on VSS, 0.03% on VDD (limit 1.5%)

Some lines of the report::

    PASS  slack        36 of 36 items passed
    PASS  electrical   19 of 19 items passed
    PASS  clocks       16 of 16 items passed
    PASS  routing      6 of 6 items passed
    PASS  ir           2 of 2 items passed
            note: static, with ideal supplies: VDD over its 21 pin shapes on TopMetal1; VSS over its 22 pin shapes on TopMetal1
    PASS  lvs          10 of 10 items passed
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
    PASS  drc          3 of 3 items passed, 6146 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
    SIGNOFF PASS rxbf_quad: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

Notes
-----

The extraction rules are nominal, and sign-off scales their capacitance by
1.12 and 0.88 for the slow and fast corners. The SRAMs are black boxes to LVS.
The static drop takes every TopMetal1 strap as an ideal supply, so the top's
grid adds its own share. Equivalence and the RTL comparison hold scan_en and
test_mode at 0 and leave the scan outputs out, and the shift mode's crossings
are not searched.
