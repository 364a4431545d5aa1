Design review
=============

Before design work began, we read the plan against the requirements and
worked each case below through it. A case is listed only where it fails in the
plan as written. A second reading against the requirements added cases S1 to
S3. Each fault below was fixed in the specification before the RTL of the
units was written, and each serious one is covered by a named test or run.

Bench runs are the ``+test=NAME`` runs of ``tb/rxbf_tb.sv``. Model tests are
in ``tests/test_model.py``.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 26 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Slopes in whole eighths of a sample per half pitch merge the two centre
       grid points at K = 2.0, point the edge beam at 22 degrees and misplace
       outer channels by up to 0.42 sample.
     - serious
     - Slopes in 1/128 sample per half pitch, each delay rounded to eighths
       once after the multiply.
     - model sweep of all grid points and elements; every bench run compares
       beams through the results with the model
   * - R2
     - 16 products of a 15-bit interpolated sample and an 8-bit weight need
       27 bits, and all channels at half scale with weight 255 already pass
       2^23.
     - serious
     - ``psum_data`` is 27 bits and the top's sum 29 bits, with full precision.
     - model bound test; bench run ``fullscale``
   * - R3
     - With contiguous gates, beam b's accumulator restarts 16 cycles after
       beam 0's result, so an engine that needs 64 cycles per gate end loses
       beams 6 to 15. Gates of two rows end every 32 cycles.
     - serious
     - A 16-entry holding bank is loaded at each gate end. Gates are at least
       4 rows, and a commit with a shorter gate is refused.
     - bench runs ``gates4`` and ``ring`` (refused 2-row commit)
   * - R4
     - A configuration copied at the next pulse mixes two gate tables inside
       an ensemble, a ring write after a commit tears the copy, and a reset of
       one side after an odd number of commits fires a spurious copy.
     - serious
     - Commit by request and acknowledge. Shadow writes are refused while
       pending. Staging is copied at once and applied at the first pulse of
       the next ensemble. A commit in flight when either side resets is
       abandoned.
     - bench runs ``ring``, ``reset_cfg`` and ``reset_core``
   * - R5
     - A beat that comes with the trigger reaches the stopped record register
       one edge before the record gate opens, so every row is stored one beat
       out.
     - serious
     - The stream is delayed in the south strip by the trigger-to-gate
       latency. The first beat may come in the trigger's cycle or later.
     - bench run ``first_beat``
   * - R6
     - Lag-one products at ensemble start use a stale z_prev, and a dropped
       trigger makes a product span two intervals.
     - serious
     - The first pulse of an ensemble initializes R0, R1 and z_prev. A pulse
       after a dropped trigger, or after a pulse recorded without replay,
       forms no lag-one product. Frames carry their lag-one count.
     - bench runs ``early_trigger`` and ``workload``
   * - R7
     - A reset of one domain alone makes the result FIFO resend words or see
       more words than it holds.
     - serious
     - Either reset clears both pointers through a synchronized copy.
       ``res_valid`` is low while either side is in reset, and the readout
       restarts at a frame boundary.
     - bench runs ``reset_sys`` and ``reset_core``
   * - R8
     - With the grid fixed at plus and minus sin 25 degrees, every set fails at
       6 taps and 48 of 100 set and quadrant cases fail at 7 (the model's
       sweep). At 9 or 10 taps a
       3-bit whole field never reaches the last taps.
     - serious
     - The whole field is clog2(TAPS) bits. The grid is configuration, and its
       default edge follows TAPS. Out-of-window delays are clamped and counted.
     - model sweep of every set and quadrant for TAPS 6 to 10; bench run
       ``search`` visits the corner set
   * - R9
     - ``res_ready`` held low for more than an ensemble lets a later ensemble
       write a bank whose readout is pending.
     - serious
     - A bank is freed only when its readout has ended. An ensemble that finds
       no free bank is skipped and counted in the header of the next ensemble
       that forms a frame.
     - bench run ``backpressure``
   * - R10
     - OCV on the uncommon clock paths, a partition's own skew, root spread
       and top mismatch add to 0.94 ns against the 0.7 ns limit.
     - serious
     - Skew budget split 0.30 ns OCV, 0.20 inside a partition, 0.10 between
       partition roots, 0.10 for the top's leaves. Every top branch starts at
       the trunk's end.
     - ``make clock-report`` on the routed top with four routed partitions:
       with OCV on the uncommon paths, block skew 0.729 ns on sign-off's
       extraction in run ``full-pass``, then 0.694 ns in run ``closure``
       with the replay registers in location groups and the branches
       rebalanced on extracted wires, roots within 0.192 ns; on the same
       layout timed with sign-off's Liberty, 0.552 ns and roots within
       0.170 ns in run ``release-1.0``; the partitions
       clock their SRAMs with their flops, where they had been about 0.8 ns
       ahead
   * - R11
     - With gates only in the partitions, the top's pass-through, south strip
       and beam accumulators make idle power about 27% of full load.
     - serious (estimate)
     - A top regional gate over demodulation, gates and autocorrelation. Beam
       accumulators load one cycle in 16, the south strip and record path on
       beats, and the pass-through data on valid. From release 1.4 the
       sequencer, readout, record windows and status snapshot close between
       pulses.
     - ``scripts/idle_power.py`` on the workload's idle and full windows of
       the synthesized netlists (run ``idle-power``): 11.6%; over whole
       24,000-cycle intervals at the slow corner on routed netlists (run
       ``power-preview``): 18.4%, a miss; with the top's sequencer,
       readout, record windows and status snapshot behind gates of their
       own (run ``record-1.5``): 15.2%, 15.9% at typical
   * - R12
     - 1.50 x 1.06 mm partitions in a 3.06 x 2.45 mm die leave a 0.24 mm top
       strip near 70% utilization, and two top SRAMs side by side close the
       vertical channel's mouth.
     - minor
     - Partitions about 1.53 x 1.04 mm, die about 3.11 x 2.49 mm, top strip
       0.32 mm, top SRAMs stacked at the west end.
     - floorplan check of utilization; the top routed only with a 0.40 mm
       north strip at the same aspect (run ``top-route-first``)
   * - S1
     - R0 and R1 in 32-bit fields overflow after a few strong pulses if full
       products are added. A steady z = (20000, 20000) wraps R1 after three
       lag-one products.
     - serious
     - Ensembles are at most 16 pulses. Every product is rounded and shifted
       right by 5 bits before it is added, which bounds each sum below 2^30.
     - model bound test with z = (20000, 20000) and (-32768, -32768) over
       16 pulses
   * - S2
     - A dropped trigger that clears the z_prev flag while the running pulse
       still stores z_prev has no effect, so the next pulse forms a lag-one
       product across the missing pulse.
     - serious
     - The drop sets a gap bit that only the next accepted pulse reads. The
       running pulse is left alone.
     - bench run ``early_trigger`` with a drop late in a replay
   * - S3
     - A core-only reset during readout leaves a consumer that kept running
       misaligned for every later frame, since the port marks no frame start.
     - serious
     - ``res_first`` marks each header. A header ends and invalidates any
       incomplete frame.
     - bench run ``reset_core`` with a consumer that keeps running

Saturation count
----------------

The saturation count of release 1.2 (plan, Saturation count) changes the
architecture, so its specification was read against the requirements and
the plan before the RTL patch was written, with the cases below. Rows E1 to
E7 were fixed in the specification first.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 26 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The specification did not give the cycle of the header copy. Read as
       the frame's forming, 134 cycles after the last update, a trigger in
       cycle c0 + N starts the next ensemble and clears the count first, so
       the frame reads 0.
     - serious
     - The count is copied at ``header_load``, at the edge that ends cycle
       c0 + N, and the next ensemble clears it two edges later. The interface
       gives both cycles and a row for the case.
     - bench run ``backpressure,saturation`` (a trigger at c0 + N after an
       ensemble that read 2,047)
   * - E2
     - The 34 flops were in no scan chain, and the chain tables would no
       longer hold.
     - serious
     - They are scan flops on ``clk_core`` and join the nearest top chain;
       the chain tables give the lengths after the ECO.
     - scan shift through every chain of the ECO'd top (``scan-shift-eco``)
   * - E3
     - A leaf that already drives eight sinks breaks the fanout limit when a
       new flop joins it, and a load added after the last hold repair moves
       the clock.
     - minor
     - The ECO takes only leaves with room under the limit, and the ECO'd
       top is timed and signed off again on its own extraction.
     - sign-off of the ECO'd top (electrical and slack); clock report
   * - E4
     - The plan named an ECO section that it did not have.
     - minor
     - Plan, Release 1.2 ECO.
     - none needed
   * - E5
     - "I or Q" could be read as the demodulated samples instead of the gate
       sums.
     - note
     - The interface speaks of the shifted gate sums.
     - model test ``test_saturated_results_either_part``
   * - E6
     - The flag's path from the 39-bit sums through the variable shift and
       range test into an 11-bit increment has no budget.
     - note
     - The flag is registered in ``rxbf_gates``, so the count's cycle starts
       at a flop.
     - sign-off slack of the ECO'd top
   * - E7
     - A reading of 2,047 can mean 2,047 or 2,048 results.
     - note
     - The interface says so.
     - bench run ``backpressure,saturation`` (2,048 results read as 2,047)
