Runs
====

Each row is one run from a clean checkout of the commit named, or, for the
ECO's first runs, from the working tree at that commit. Synthesis
times its netlist at the slow corner (1.08 V, 125 C) with ideal clocks and
wires estimated from fan-out, before any repair, so its slack is an estimate.
Hold, overflow and DRC are not measured before layout. Cells count the
SRAMs and, at the top, the four partitions as one cell each.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Cells
   * - `synth-first <synth-first.rst>`_ rxbf_quad
     - 685a692
     - synthesis
     - -1.08
     - -21.6
     - not timed
     - not routed
     - not routed
     - 889,520
     - 25,289
   * - `synth-first <synth-first.rst>`_ rxbf
     - 685a692
     - synthesis
     - -0.85
     - -27.8
     - not timed
     - not routed
     - not routed
     - 744,299
     - 31,485
   * - `top-area <top-area.rst>`_ rxbf
     - cc06bf3
     - synthesis
     - -0.72
     - -51.4
     - not timed
     - not routed
     - not routed
     - 653,576
     - 23,268
   * - `taps <taps.rst>`_ rxbf_quad, 6 taps
     - f0d6bb2
     - synthesis
     - not recorded
     - not recorded
     - not timed
     - not routed
     - not routed
     - 860,898
     - 23,909
   * - `idle-power <idle-power.rst>`_ rxbf
     - 4493b41
     - synthesis
     - -0.84
     - -34.9
     - not timed
     - not routed
     - not routed
     - 653,917
     - 23,331
   * - `top-route-first <top-route-first.rst>`_ rxbf
     - 9d8d9a3
     - GDS; slack and electrical sign-off
     - +0.800
     - 0
     - +0.032
     - 146 tracks on 62 gcell edges
     - 0
     - 872,077
     - 34,678
   * - `quad-route-first <quad-route-first.rst>`_ rxbf_quad
     - 679a530
     - GDS; whole sign-off, SIGNOFF PASS
     - +1.532
     - 0
     - +0.087
     - 0
     - 0
     - 970,739
     - 28,501
   * - `signoff-rxbf-partial <signoff-rxbf-partial.rst>`_ rxbf
     - 5289dec
     - GDS; every sign-off group but the decks passes
     - +0.900
     - 0
     - +0.070
     - not read
     - not run
     - 685,716 of cells
     - 34,672
   * - `full-pass <full-pass.rst>`_ rxbf_quad
     - 0d774c2
     - GDS; whole sign-off, SIGNOFF PASS
     - +0.736
     - 0
     - +0.110
     - 0
     - 0
     - 530,367 of cells
     - 29,533
   * - `full-pass <full-pass.rst>`_ rxbf
     - 74c4c48
     - GDS; whole sign-off, SIGNOFF PASS
     - +0.827
     - 0
     - +0.077
     - 0 over the tracks
     - 0
     - 695,752 of cells
     - 35,814
   * - `closure <closure.rst>`_ rxbf_quad
     - 324ece3
     - GDS; whole sign-off, SIGNOFF PASS, from ``make signoff``
     - +0.736
     - 0
     - +0.110
     - 0
     - 0
     - 530,367 of cells
     - 29,533
   * - `closure <closure.rst>`_ rxbf
     - 324ece3
     - GDS; whole sign-off, SIGNOFF PASS, from ``make signoff``
     - +0.592
     - 0
     - +0.103
     - 1 gcell edge short of its tracks at global route
     - 0
     - 716,610 of cells
     - 38,649
   * - `release-1.0 <release-1.0.rst>`_ rxbf_quad
     - d4db261
     - GDS; whole sign-off with ``--release``, SIGNOFF PASS, from ``make
       signoff``; layout equal to ``closure``
     - +0.736
     - 0
     - +0.110
     - 0
     - 0
     - 530,367 of cells
     - 29,533
   * - `release-1.0 <release-1.0.rst>`_ rxbf
     - d4db261
     - GDS; whole sign-off with ``--release``, SIGNOFF PASS, from ``make
       signoff``; layout equal to ``closure``
     - +0.592
     - 0
     - +0.103
     - 1 gcell edge short of its tracks at global route
     - 0
     - 716,610 of cells
     - 38,649
   * - `release-1.1 <release-1.1.rst>`_ rxbf_quad
     - 1b49de8
     - GDS; whole sign-off with ``--release``, SIGNOFF PASS, from ``make
       signoff``; layout equal to that of ``make signoff`` at 8ecebd5
     - +0.935
     - 0
     - +0.045
     - 2 tracks on 2 gcell edges at global route, none short
     - 0
     - 511,327 of cells
     - 26,805
   * - `release-1.1 <release-1.1.rst>`_ rxbf
     - 1b49de8
     - GDS; whole sign-off with ``--release``, SIGNOFF PASS, from ``make
       signoff``; layout equal to that of ``make signoff`` at 8ecebd5
     - +0.670
     - 0
     - +0.015
     - 1 gcell edge short of its tracks at global route
     - 0
     - 664,500 of cells
     - 31,555
   * - `eco-first <eco-first.rst>`_ rxbf_saturation, first run
     - 37d4c61
     - ECO'd GDS; whole sign-off, FAIL on frozen (the expected changes not
       yet listed), clock slew at the typical corner (152 ps on one leaf),
       views and record
     - passed, figures not kept
     - 0
     - passed
     - incremental route, no overflow
     - 0
     - not kept
     - not kept
   * - `eco-first <eco-first.rst>`_ rxbf_saturation, second run
     - 3af4497
     - ECO'd GDS; whole sign-off, 32 of 33 passed, record not yet written
     - +0.106
     - 0
     - +0.015
     - incremental route, no overflow
     - 0
     - 667,607 of cells
     - 31,690
   * - `release-1.2 <release-1.2.rst>`_ rxbf_quad
     - 1876f6e
     - GDS; whole sign-off with ``--release``, SIGNOFF PASS, from ``make
       signoff``; layout equal to that of run ``release-1.1``
     - +0.935
     - 0
     - +0.045
     - as in ``release-1.1``
     - 0
     - 511,327 of cells
     - 26,805
   * - `release-1.2 <release-1.2.rst>`_ rxbf
     - 1876f6e
     - GDS; whole sign-off with ``--release``, SIGNOFF PASS; layout equal to
       that of run ``release-1.1``
     - +0.670
     - 0
     - +0.015
     - as in ``release-1.1``
     - 0
     - 664,500 of cells
     - 31,555
   * - `release-1.2 <release-1.2.rst>`_ rxbf_saturation
     - 1876f6e
     - ECO'd GDS; whole sign-off with ``--release``, SIGNOFF PASS; layout
       equal to that of the working tree's record run
     - +0.106
     - 0
     - +0.015
     - incremental route, no overflow
     - 0
     - 667,607 of cells
     - 31,690
   * - `record-1.2.1 <release-1.2.1.rst>`_ rxbf_saturation
     - 1d3b0fb
     - ECO'd GDS with the leaf rule and the repair round on sign-off's
       parasitics; whole sign-off, SIGNOFF PASS when run again alone after
       the first was killed for memory; figures recorded
     - +0.120
     - 0
     - +0.014
     - incremental route, no overflow
     - 0
     - 667,549 of cells
     - 31,686
   * - `release-1.2.1 <release-1.2.1.rst>`_ rxbf_quad
     - a155616
     - GDS; whole sign-off with ``--release``, SIGNOFF PASS, from ``make
       signoff``; layout equal to that of run ``release-1.1``
     - +0.935
     - 0
     - +0.045
     - as in ``release-1.1``
     - 0
     - 511,327 of cells
     - 26,805
   * - `release-1.2.1 <release-1.2.1.rst>`_ rxbf
     - a155616
     - GDS; whole sign-off with ``--release``, SIGNOFF PASS; layout equal to
       that of run ``release-1.1``
     - +0.670
     - 0
     - +0.015
     - as in ``release-1.1``
     - 0
     - 664,500 of cells
     - 31,555
   * - `release-1.2.1 <release-1.2.1.rst>`_ rxbf_saturation
     - a155616
     - ECO'd GDS; whole sign-off with ``--release``, SIGNOFF PASS; layout
       equal to that of run ``record-1.2.1``
     - +0.120
     - 0
     - +0.014
     - incremental route, no overflow
     - 0
     - 667,549 of cells
     - 31,686
   * - `release-1.3 <release-1.3.rst>`_ rxbf_quad
     - a508f89
     - GDS from the mended RTL; whole sign-off with ``--release``, SIGNOFF
       PASS, from ``make signoff``; layout equal to that of the record in
       the working tree, whose figures are recorded
     - +0.878
     - 0
     - +0.041
     - routed; overflow not read
     - 0
     - 513,340 of cells
     - 26,915
   * - `release-1.3 <release-1.3.rst>`_ rxbf
     - a508f89
     - GDS from the mended RTL; whole sign-off with ``--release``, SIGNOFF
       PASS; layout equal to that of the record in the working tree
     - +0.721
     - 0
     - +0.001
     - routed; overflow not read
     - 0
     - 674,839 of cells
     - 31,951
   * - `release-1.4 <release-1.4.rst>`_ rxbf_quad
     - 966f050
     - GDS; whole sign-off with ``--release``, SIGNOFF PASS, from ``make
       signoff``; layout equal to that of run ``release-1.3``
     - +0.878
     - 0
     - +0.041
     - as in ``release-1.3``
     - 0
     - 513,340 of cells
     - 26,915
   * - `release-1.4 <release-1.4.rst>`_ rxbf
     - 966f050
     - GDS from the gated RTL; whole sign-off with ``--release``, SIGNOFF
       PASS; layout equal to that of the record in the working tree, whose
       figures are recorded
     - +0.482
     - 0
     - +0.032
     - global route ended with 149 tracks of overflow after repair (release
       1.3: 90); detailed routing clean
     - 0
     - 673,476 of cells
     - 32,283
   * - `release-1.5 <release-1.5.rst>`_ rxbf_quad
     - e5fd911
     - GDS from the mended RTL; whole sign-off with ``--record`` in the
       working tree (``record-1.5``), SIGNOFF PASS; whole sign-off with ``--release`` from a clean clone in run ``release-1.5``, SIGNOFF PASS, same layout
     - +0.850
     - 0
     - +0.057
     - routed; overflow not read
     - 0
     - 512,969 of cells
     - 26,883
   * - `release-1.5 <release-1.5.rst>`_ rxbf
     - e5fd911
     - GDS from the mended RTL, fourth layout of the round; whole sign-off
       with ``--record`` in the working tree (``record-1.5``), SIGNOFF PASS;
       whole sign-off with ``--release`` from a clean clone in run ``release-1.5``, SIGNOFF PASS, same layout
     - +0.864
     - 0
     - +0.001
     - global route ended with 63 tracks of overflow after repair; detailed
       routing clean
     - 0
     - 671,702 of cells
     - 31,790
