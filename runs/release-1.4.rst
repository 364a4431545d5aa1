Release 1.4
===========

Release 1.4 lays the top out again from RTL whose registers that hold still
between pulses stand behind clock gates. The partition is unchanged: its RTL,
netlist and layout are release 1.3's.

Cause
-----

Measured over whole 24,000-cycle pulse intervals at the slow corner (run
``power-preview``), the idle window drew 7.787 mW against 42.415 mW at full
load, 18.4% against the limit of 16%. Of the idle power the top drew 6.2 mW
and the four partitions 1.6 mW. The largest share was on the top's free
``clk_core`` taps: 390 flops on the north strip's tap (the sequencer's 182,
the status snapshot's 94, the readout's 63) and 71 on the south strip's (the
record windows' beat counters), which with their tap trees drew about
2.5 mW, though nearly all of them hold between a pulse's record and the next
trigger. The rest was mostly the buffer chains and delay cells ahead of the
top's clock gates (1.2 mW) and the trunk.

Fix
---

Four clock gates in the top's RTL:

- ``rxbf_seq``: one gate over every sequencer register but the pulse-length
  count and the header copy, closed in IDLE and RECORD unless a trigger, the
  record's end or an event that changes one of them is present;
- ``rxbf_readout``: one gate over the frame sequence, the frame count and
  the header fields other than the gated copy, open while a frame is full or
  on its way, and for a header, a frame formed or a frame taken;
- ``rxbf_south``: one gate over the record windows and beat counts, open on
  a trigger taken or a beat passed;
- ``rxbf_status_sync_gated``: the top's status snapshot, whose held copy is
  clocked only in the cycle that loads it. The partitions keep
  ``rxbf_status_sync``, so that their RTL and layout do not change.

``make gate-proofs`` proves that the first three enables hold every register
behind them in every state (42, 9 and 8 registers), and refutes a sequencer
enable without its ``search_done`` term on the two registers that term
covers.

The first layout of the gated RTL failed sign-off's electrical check: the
repair inside timing-driven placement had taken out ``res_ready``'s port
buffer, so the port met logic. The placement hook now puts a buffer back at
the pin of such an input, and the second layout passed.

The first whole run of the gated top also failed its mutant check, 25 of 30
caught against 26: the RTL change moved the draw, and mutant 18, a record
window that never closes again, survived, since every test drove the four
streams in the same cycles and the windows always closed together. The new
bench test ``stream_lag`` (``eco/bench/07-stream-lag.patch``) offsets the
streams by 0, 3, 1 and 6 cycles. It passes on the RTL and fails on that
mutant, which ends no record. Patch 08 adds the gated synchronizer to the top
registers' unit bench, which CI had found no longer elaborating.

How it was made
---------------

- Record: ``make layout-top-final`` and ``make signoff-run-top`` in the
  working tree at 966f050 (the partition's release 1.3 layout and run in
  place), with the figures recorded in ``runs/signoff.csv``: SIGNOFF PASS,
  31 checks. The project's checks passed on that run (12 of 12: gated flops,
  both floorplans, four-state, bad cases, views signed off, both clock
  reports, flat timing, both scan shifts, unit benches). ``make
  views-update`` rebuilt the top's views, and ``make clock-doc`` wrote the
  clock report, from run ``record-1.4``.
- Run ``release-1.4``: ``make signoff SIGNOFF_RELEASE=--release`` from a
  clean clone of 966f050, beside the locked limits, started at 00:46 UTC.
  It rebuilt both layouts, byte for byte those of the working tree (final
  DEFs 437e30307124... for the top and df86a5ac0022... for the partition),
  and both whole runs passed with ``--release``: the partition's in 380 s
  (30 checks) and the top's in 921 s (32), SIGNOFF PASS. All 19 steps
  passed, from 00:46 to 03:04 UTC (138 minutes). Its ``idle-power`` step
  reads the final netlists without extracted wires: 13.6% at the slow
  corner (14.5% at typical), PASS.
- Power: ``make power-doc RUN_NAME=record-1.4`` on the record's top run
  and the partition's run of release 1.3, which wrote
  ``doc/power_report.rst``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
   * - top setup, hold
     - +0.721 ns, +0.001 ns
     - +0.482 ns, +0.032 ns
   * - flat timing setup, hold (the flow's extraction)
     - +0.721 ns, +0.037 ns
     - +0.609 ns, +0.039 ns
   * - top cells at synthesis, placed
     - 23,032, 31,951
     - 22,750, 32,283
   * - power on the workload, sign-off, top
     - 55.317 mW
     - 53.828 mW
   * - ``clk_core`` insertion, skew, partition roots
     - 3.774, 0.663, 0.151 ns
     - 3.887, 0.685, 0.158 ns
   * - mutants caught, top (all, control)
     - 26 of 30, 18 of 20
     - 26 of 30, 18 of 20
   * - static IR drop, top
     - 0.166%
     - 0.126%
   * - idle over full load, slow corner (typical)
     - 18.4% (19.9%), run ``power-preview``
     - 15.0% (15.7%), run ``record-1.4``
   * - idle and full-load power, slow corner
     - 7.787 mW, 42.415 mW
     - 6.139 mW, 40.847 mW

From ``make power-doc RUN_NAME=record-1.4``::

    at slow_1p08V_125C, standard-cell idle power is 15.0% of full load (at most 16%): PASS
    wrote doc/power_report.rst

In idle the north strip fell from 3.271 to 2.033 mW and the south strip from
1.122 to 0.944 mW; the pass-through, whose gate opens with its valid, and the
partitions are as before. The clock trees still draw 4.028 mW of the idle
power, 1.6 mW of it in the buffer chains and delay cells ahead of the top's
gates.

From sign-off's top run::

    PASS  electrical   19 of 19 items passed, 79 s
    PASS  mutants      2 of 2 items passed, 920 s
    figures: ... power_mw=53.828 ... setup_slack_ns=0.48193 hold_slack_ns=0.031893 ...
    SIGNOFF PASS rxbf: 31 passed; not applicable: frozen, faults, record

The worst setup path is again the core reset synchronizer into the
pass-through's east gate, through the top's reset distribution. Its worst
hold path is a scan shift path into the gated ``pulse_first``.

Mutant survivors
----------------

The top's draw now leaves six survivors within the bars:

- 4, ``write_active`` stuck at 1 in the autocorrelation's ``update_done``.
  While ``write_pair`` still holds 127 from the last replay, it raises
  ``update_done`` every fourth cycle, which sets ``update_seen`` after OPEN,
  so a pulse whose last update came after the replay gate closes would
  finish early. No test has such a pulse, and there is no proof.
- 5, the second bank's ``search_fields`` never reset. A bank's header is
  offered only after ``frame_ready`` has loaded its fields, so the reset
  value is never read. Argued equivalent, not proved.
- 10, the partition's ``staging`` never reset, as in release 1.1.
- 21, bit 6 of quadrant 3's clamp count snapshot stuck at 0. No top test
  makes 64 clamps in one quadrant; the partition's bench reads the count.
- 94 and 95 (control), as in release 1.3.

Global routing of the top ended with congestion, 149 tracks of overflow
after the repair rounds (release 1.3: 90), and detailed routing then
finished with no violation; sign-off's routing and DRC checks pass.

Not checked
-----------

- The kit's extra DRC rules on this release's layouts.
- ``make mutant-proofs`` on this RTL.
- Density, and fill.
