# TAMBAQUI-RXBF

TAMBAQUI-RXBF is the receive beamformer and Doppler vessel tracker of a
wearable transcranial monitoring patch, implemented from RTL to GDS in IHP
SG13G2 at 120 MHz. It records 512 samples of the 64 channels of an 8x8 array
after each pulse, forms 16 receive beams from the record, demodulates and
integrates eight range gates per beam, and sends the lag-zero and lag-one
autocorrelation of every beam and gate to the processor once per pulse
ensemble. A beam search moves the 4x4 beam set over an 8x8 steering grid to
follow the vessel.

The block is one top, `rxbf`, holding four copies of the hardened quadrant
partition `rxbf_quad` (three 512x64 SRAMs each) and two 256x64 SRAMs of its
own. It has three asynchronous clocks (`clk_core` 120 MHz, `clk_sys` 48 MHz,
`clk_cfg` 10 MHz) and two modes (functional and scan shift).

![Routed top](runs/rxbf-route.png)

The picture is the routed top of release 1.5 (`make layout-pictures`): the
four partitions as blocks, the top's logic and its two result SRAMs in the
north strip, the streams and partial sums crossing the partitions on Metal5
and TopMetal1, and the pass-through in the horizontal channel.

## Status

Release 1.5 is made. Every `rst_core_n`, however short, abandons a commit
in flight: at the top and in every partition, the core side of the commit
handshake neither acknowledges nor copies after a core reset until the
`clk_cfg` side has caught the reset and cleared its request. The top's bench
test `commit_core_reset`, a short core reset in the partition's bench and the
unit bench `rxbf_commit_reset_tb` (`eco/bench/09-commit-core-reset.patch`)
check it. No scan chain ends on a synchronizer's second stage or on a flop
that drives a partition's crossing, and the views check's flat side takes no
input's path to an end that holds no check. The run record
`runs/release-1.5.rst` gives the fault of release 1.4 that this release
mends, its cause, the fix and the runs.

Both levels' whole sign-off runs in the working tree at e5fd911 recorded
their figures and ended in SIGNOFF PASS (run `record-1.5`), and the
project's checks passed on them (13 of 13). One `make signoff
SIGNOFF_RELEASE=--release` from a clean clone of e5fd911 (run `release-1.5`)
rebuilt both levels from the RTL to GDS, byte for byte the layouts of the
working tree (final DEFs bc8703168c46... for the top and f02330adf8b7... for
the partition), and both whole runs ended in SIGNOFF PASS under the release
bars (partition 30 checks, top 32). All 19 steps passed, from 06:58 to 09:26
UTC (148 minutes); its `idle-power` step, on the final netlists without
extracted wires, gave 13.7% at the slow corner.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Replay of one pulse | 8,192 cycles | 8,192 | bench `workload` in the top's sign-off | e5fd911 |
| Pulse processing | at most 24,000 cycles | 15,968 | bench `workload` | e5fd911 |
| Sign-off, `rxbf_quad` | SIGNOFF PASS | SIGNOFF PASS, 29 passed, setup +0.850 ns, hold +0.057 ns, die 1,794,746 um2 against the goal of 1,800,000 | `record-1.5` | e5fd911 |
| Sign-off, `rxbf` | SIGNOFF PASS | SIGNOFF PASS, 31 passed, setup +0.864 ns, hold +0.001 ns, die 9,438,377 um2 against the goal of 9,460,000 | `record-1.5` | e5fd911 |
| Flat timing across the hierarchy | no negative slack | setup +0.851 ns, hold +0.001 ns, both modes, slow and fast, on sign-off's extraction | `record-1.5` | e5fd911 |
| `clk_core` insertion, pin to every flop and SRAM | at most 5.0 ns | 3.892 ns | `record-1.5` | e5fd911 |
| `clk_core` skew, block-wide | at most 0.7 ns | 0.575 ns | `record-1.5` | e5fd911 |
| Partition clock roots | within 0.25 ns | 0.200 ns | `record-1.5` | e5fd911 |
| Partition flops behind regional gates | at least 85% | 92.1% | `record-1.5` | e5fd911 |
| Standard-cell idle power | at most 16% of full load at the slow corner | 15.2% over whole 24,000-cycle pulse intervals (6.179 mW idle, every pulse recorded and none replayed, against 40.763 mW with every pulse replayed); 15.9% at the typical corner | `record-1.5` | e5fd911 |
| Scan shift through every chain | every chain | partition 4 of 4, top 6 of 6 through all 16 partition chains | `record-1.5` | e5fd911 |
| Static IR drop | at most 1.5% a level, 3% in all | partition 0.068%, top 0.105% | `record-1.5` | e5fd911 |
| Hand-off views | built by `make views`, equal to the committed ones | 11 of 11 equal; Liberty model within 20 ps of flat timing on 135 paths, reset inputs included; SDC views within 2 ps on 5,865 paths | `record-1.5` | e5fd911 |

The top's worst setup path at the slow corner is a register path of the
autocorrelation (`u_core.u_corr.phase[1]` to `first_high[19]`), and its
worst hold path a scan shift path at the fast corner
(`u_core.u_search.fetch_gate[1]` to the scan input of
`u_core.u_seq.ensemble_drops[3]`), 0.9 ps over the specification's 50 ps
hold uncertainty.

Open items and what was not checked in release 1.5:

- The top's hold stands 0.9 ps inside its margin at the fast corner, on a
  scan shift path. The routed ECO stage repairs hold to 30 ps on the flow's
  extraction (0.032 ns there), which sign-off's reads 31 ps lower.
- Mutants: the top's check caught 26 of 30 (control 19 of 20) within its
  bars. Survivor 23 is new with the mend: quadrant 3's synchronizer of the
  caught core reset inverted, so that quadrant copies an abandoned commit
  after a short reset, which no apply uses, and keeps its pending bit about
  two `clk_cfg` edges longer. No top test reads a quadrant's pending bit at a
  chosen `clk_cfg` edge, so the top bench does not see it; the unit bench
  `rxbf_commit_reset_tb` fails on such an inversion in the quadrant nodes.
  Survivors 4 (`update_done` with `write_active` stuck at 1; no test, no
  proof), 10, 21 (no top test with 64 clamps in one quadrant) and 94 are as
  in release 1.4. `make mutant-proofs` was not run on this RTL.
- The idle ratio stands 0.8 point inside its limit (15.0% in release 1.4);
  the clock trees' buffer chains and delay cells ahead of the top's gates
  still run in every cycle (`doc/power_report.rst`).
- The kit's extra DRC rules were not run on this release's layouts, and on a
  flat merged top they have never ended.
- Density is not checked and the layouts carry no fill.
- The raw reset still reaches the partitions and the pass-through through
  repair buffers of the top's reset distribution.
- A side of the result FIFO that resets waits for the other side's clock:
  if `clk_sys` stops, the core side accepts no word after `rst_core_n`.

### Release 1.4

Release 1.4 (966f050, tag `v1.4`, run `release-1.4`, `runs/release-1.4.rst`)
laid the top out again from RTL whose registers that hold still between
pulses stand behind clock gates of their own, which brought standard-cell
idle power to 15.0% of full load at the slow corner (18.4% in release 1.3).
The partition was release 1.3's. One `make signoff SIGNOFF_RELEASE=--release`
from a clean clone of 966f050 rebuilt both levels, byte for byte the layouts
of the working tree, and all 19 steps passed in 138 minutes.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Replay of one pulse | 8,192 cycles | 8,192 | bench `workload` in the top's sign-off | 966f050 |
| Pulse processing | at most 24,000 cycles | 15,968 | bench `workload` | 966f050 |
| Sign-off, `rxbf_quad` | SIGNOFF PASS | SIGNOFF PASS with `--release`, 30 passed, setup +0.878 ns, hold +0.041 ns, die 1,794,746 um2 against the goal of 1,800,000 (release 1.3's layout) | `release-1.4` | 966f050 |
| Sign-off, `rxbf` | SIGNOFF PASS | SIGNOFF PASS with `--release`, 32 passed, setup +0.482 ns, hold +0.032 ns, die 9,438,377 um2 against the goal of 9,460,000 | `release-1.4` | 966f050 |
| Flat timing across the hierarchy | no negative slack | setup +0.609 ns, hold +0.039 ns, both modes, slow and fast, on the flow's extraction | `record-1.4` | 966f050 |
| `clk_core` insertion, pin to every flop and SRAM | at most 5.0 ns | 3.887 ns | `record-1.4` | 966f050 |
| `clk_core` skew, block-wide | at most 0.7 ns | 0.685 ns | `record-1.4` | 966f050 |
| Partition clock roots | within 0.25 ns | 0.158 ns | `record-1.4` | 966f050 |
| Partition flops behind regional gates | at least 85% | 92.2% | `record-1.4` | 966f050 |
| Standard-cell idle power | at most 16% of full load at the slow corner | 15.0% over whole 24,000-cycle pulse intervals (6.139 mW idle, every pulse recorded and none replayed, against 40.847 mW with every pulse replayed); 15.7% at the typical corner | `record-1.4` | 966f050 |
| Scan shift through every chain | every chain | partition 4 of 4, top 6 of 6 through all 16 partition chains | `record-1.4` | 966f050 |
| Static IR drop | at most 1.5% a level, 3% in all | partition 0.042%, top 0.126% | `record-1.4` | 966f050 |
| Hand-off views | built by `make views`, equal to the committed ones | 11 of 11 equal; Liberty model within 20 ps of flat timing on 135 paths, reset inputs included; SDC views within 2 ps on 5,865 paths | `record-1.4` | 966f050 |

### Release 1.3

Release 1.3 (a508f89, tag `v1.3`, run `release-1.3`, `runs/release-1.3.rst`)
laid both levels out again from the RTL with release 1.2's saturation count
and the mends of ring commits with flags already set and of three reset
crossings, so that each reset clears only its own domain's flops and the
reset synchronizers that catch it elsewhere. Its idle power missed the
limit, measured in run `power-preview` on the layouts of b76ece7, the same
RTL before those mends.

| Target | Limit | Measured, release 1.3 | Run | Commit |
|---|---|---|---|---|
| Replay of one pulse | 8,192 cycles | 8,192 | bench `workload` in the top's sign-off | a508f89 |
| Pulse processing | at most 24,000 cycles | 15,968 | bench `workload` | a508f89 |
| Sign-off, `rxbf_quad` | SIGNOFF PASS | SIGNOFF PASS, 29 passed, setup +0.878 ns, hold +0.041 ns, die 1,794,746 um2 against the goal of 1,800,000 | `release-1.3` | a508f89 |
| Sign-off, `rxbf` | SIGNOFF PASS | SIGNOFF PASS, 31 passed, setup +0.721 ns, hold +0.001 ns, die 9,438,377 um2 against the goal of 9,460,000 | `release-1.3` | a508f89 |
| Flat timing across the hierarchy | no negative slack | setup +0.721 ns, hold +0.037 ns, both modes, slow and fast | `release-1.3` | a508f89 |
| `clk_core` insertion, pin to every flop and SRAM | at most 5.0 ns | 3.774 ns | `release-1.3` | a508f89 |
| `clk_core` skew, block-wide | at most 0.7 ns | 0.663 ns | `release-1.3` | a508f89 |
| Partition clock roots | within 0.25 ns | 0.151 ns | `release-1.3` | a508f89 |
| Partition flops behind regional gates | at least 85% | 92.2% | `release-1.3` | a508f89 |
| Standard-cell idle power | at most 16% of full load at the slow corner | missed: 18.4% over whole 24,000-cycle pulse intervals (7.787 mW idle, every pulse recorded and none replayed, against 42.415 mW with every pulse replayed); 19.9% at the typical corner; measured on the layouts of the same RTL before the mends | `power-preview` | b76ece7 |
| Scan shift through every chain | every chain | partition 4 of 4, top 6 of 6 through all 16 partition chains | `release-1.3` | a508f89 |
| Static IR drop | at most 1.5% a level, 3% in all | partition 0.042%, top 0.166% | `release-1.3` | a508f89 |
| Hand-off views | built by `make views`, equal to the committed ones | 11 of 11 equal; Liberty model within 20 ps of flat timing on 135 paths, reset inputs included; SDC views within 2 ps on 5,865 paths | `release-1.3` | a508f89 |

### Release 1.2.1

Release 1.2.1 (a155616, tag `v1.2.1`, run `release-1.2.1`,
`runs/release-1.2.1.rst`) made the saturation count by an ECO on release
1.1's routed top. Its patches are in `eco/release-1.2/`, and its ECO
scripts (`scripts/eco_patch.py`, `scripts/eco_sources.py`,
`flow/scripts/eco_patch.tcl`, `flow/scripts/eco_signoff_repair.tcl`, the
ECO stage in `tools/layout.mk`, `signoff/rxbf_saturation*.toml`) and its
views (`views/saturation/`) stay in the tree, outside the build and CI; they
run at a155616. Its figures at that commit:

| Target | Limit | Measured, ECO'd top | Run | Commit |
|---|---|---|---|---|
| Replay of one pulse | 8,192 cycles | 8,192 | bench `workload` in the ECO'd top's sign-off | a155616 |
| Pulse processing | at most 24,000 cycles | 15,968 | bench `workload` | a155616 |
| Sign-off, `rxbf_quad` | SIGNOFF PASS | SIGNOFF PASS with `--release`, 30 passed, setup +0.935 ns, hold +0.045 ns, die 1,794,746 um2 against the goal of 1,800,000 | `release-1.2.1` | a155616 |
| Sign-off, ECO'd top | SIGNOFF PASS | SIGNOFF PASS with `--release`, 33 passed, setup +0.120 ns, hold +0.014 ns, die 9,438,377 um2 against the goal of 9,460,000 | `release-1.2.1` | a155616 |
| Sign-off, release 1.1's top on its own layout | SIGNOFF PASS | SIGNOFF PASS with `--release`, 32 passed, setup +0.670 ns, hold +0.015 ns | `release-1.2.1` | a155616 |
| ECO bounds | no start cell moved; at most 300 cells added, 40 removed, 400 nets rerouted | 0 moved, 154 added, 23 removed, 0 resized, 318 nets rerouted | `release-1.2.1` | a155616 |
| Flat timing across the hierarchy | no negative slack | setup +0.121 ns, hold +0.014 ns, both modes, slow and fast | `release-1.2.1` | a155616 |
| `clk_core` insertion, pin to every flop and SRAM | at most 5.0 ns | 3.903 ns | `release-1.2.1` | a155616 |
| `clk_core` skew, block-wide | at most 0.7 ns | 0.632 ns | `release-1.2.1` | a155616 |
| Partition clock roots | within 0.25 ns | 0.214 ns | `release-1.2.1` | a155616 |
| Partition flops behind regional gates | at least 85% | 92.3% (partition unchanged) | `release-1.2.1` | a155616 |
| Standard-cell idle power | at most 16% of full load | 13.6% with the typical corner's extracted wires, clock trees included (9.556 against 70.113 mW at full load; release 1.1's top 13.1% on its final netlists, 7.872 against 60.312 mW) | `release-1.2.1` | a155616 |
| Scan shift through every chain | every chain | partition 4 of 4, ECO'd top 6 of 6 through all 16 partition chains (chain 0 5,884 flops, chain 1 5,852) | `release-1.2.1` | a155616 |
| Static IR drop | at most 1.5% a level, 3% in all | partition 0.039%, ECO'd top 0.132% | `release-1.2.1` | a155616 |
| Hand-off views | built by `make eco-views`, equal to the committed ones | 11 of 11 equal; Liberty model within 20 ps of flat timing on 135 paths, reset inputs included; SDC views within 2 ps on 5,865 paths | `release-1.2.1` | a155616 |

#### Release 1.1, 1.2 and 1.2.1

| | `rxbf` 1.1 | ECO'd top 1.2 | ECO'd top 1.2.1 |
|---|---|---|---|
| header bits 10:0 | zero | saturated gate results, up to 2,047 | as 1.2 |
| placed cells | 31,555 | 31,690 | 31,686 |
| setup, sign-off | +0.670 ns | +0.106 ns | +0.120 ns |
| worst register path, setup | +0.670 ns | +0.47 ns | +0.671 ns |
| hold, sign-off | +0.015 ns | +0.015 ns | +0.014 ns |
| flat timing, setup | +0.127 ns | +0.107 ns | +0.121 ns |
| power on the workload, sign-off | 55.644 mW | 55.893 mW | 55.907 mW |
| `clk_core` insertion and skew | 3.894, 0.623 ns | 3.901, 0.630 ns | 3.903, 0.632 ns |
| scan chains 0 and 1 | 5,851 and 5,851 flops | 5,884 and 5,852 flops | as 1.2 |
| ECO's hold repair judged on | | the flow's extraction | sign-off's parasitics |
| layout time | 260 s, `layout-top-final`, in run `release-1.2.1` | 77 s, `layout-eco`, in run `release-1.2` | 137 s, `layout-eco` with its repair round, in run `release-1.2.1` |

### Release 1.2

Release 1.2 (1876f6e, tag `v1.2`, run `release-1.2`, `runs/release-1.2.rst`)
first made the ECO and was signed off at every level with `--release`. Its
new flops loaded a weak clock leaf, which cost release 1.1's worst register
path 0.2 ns, its hold repair read the flow's extraction, and its record came
from the working tree. Release 1.2.1 replaces it.

### Release 1.1

Release 1.1 is made. It keeps every target of release 1.0 and takes out cells
that served no limit: one `make signoff` from a clean clone recorded both
levels' figures, `make views` rebuilt the hand-off views from the same
layouts, and one `make signoff SIGNOFF_RELEASE=--release` from a clean clone
of 1b49de8 (tagged `v1.1`) rebuilt both levels from the RTL to GDS and ended
with every step passed (run `release-1.1`, `runs/release-1.1.rst`). Both
levels end in SIGNOFF PASS under the release bars, with the lock check
passed, the committed views found equal to the ones built from the layout,
the figures within the record and the die-area goals met.
`signoff/pending` is empty. The clock and power reports were generated from
that run until release 1.2.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Replay of one pulse | 8,192 cycles | 8,192 | bench `workload` in the top's sign-off | 1b49de8 |
| Pulse processing | at most 24,000 cycles | 15,968 | bench `workload` in the top's sign-off | 1b49de8 |
| Sign-off, `rxbf_quad` | SIGNOFF PASS | SIGNOFF PASS with `--release`, setup +0.935 ns, hold +0.045 ns, die 1,794,746 um2 against the goal of 1,800,000 | `release-1.1` | 1b49de8 |
| Sign-off, `rxbf` | SIGNOFF PASS | SIGNOFF PASS with `--release`, setup +0.670 ns, hold +0.015 ns, die 9,438,377 um2 against the goal of 9,460,000 | `release-1.1` | 1b49de8 |
| Flat timing across the hierarchy | no negative slack | setup +0.127 ns, hold +0.015 ns, both modes and corners (the setup path is below) | `release-1.1` | 1b49de8 |
| `clk_core` insertion, pin to every flop and SRAM | at most 5.0 ns | 3.894 ns | `release-1.1` | 1b49de8 |
| `clk_core` skew, block-wide | at most 0.7 ns | 0.623 ns | `release-1.1` | 1b49de8 |
| Partition clock roots | within 0.25 ns | 0.209 ns | `release-1.1` | 1b49de8 |
| Partition flops behind regional gates | at least 85% | 92.3% | `release-1.1` | 1b49de8 |
| Standard-cell idle power | at most 16% of full load | 13.1% on the final netlists, clock trees included (7.872 mW against 60.312 mW at full load, 61.210 mW in release 1.0); 13.3% with the typical corner's extracted wires (9.298 against 69.850 mW; 13.6% and 70.878 mW in release 1.0, `doc/power_report.rst`) | `release-1.1` | 1b49de8 |
| Scan shift through every chain | every chain | partition 4 of 4, top 6 of 6 through all 16 partition chains | `release-1.1` | 1b49de8 |
| Utilization | partition start 53% | partition start 52.6% in release 1.0's outline, 54.8% of its core at sign-off | `release-1.1` | 1b49de8 |
| Static IR drop | at most 1.5% a level, 3% in all | partition 0.039%, top 0.132% | `release-1.1` | 1b49de8 |
| Hand-off views | built by `make views`, equal to the committed ones | 11 of 11 equal in sign-off's `rebuilt` check; Liberty model within 9.9 ps of flat timing on 126 paths | `release-1.1` | 1b49de8 |

#### Release 1.0 against 1.1

Cells are the placed cells of each level's sign-off database, fillers and
macros aside, by `scripts/cell_classes.py`. Release 1.0's layouts were rebuilt
here from d4db261 byte for byte.

| | `rxbf_quad` 1.0 | `rxbf_quad` 1.1 | `rxbf` 1.0 | `rxbf` 1.1 |
|---|---|---|---|---|
| logic, flops included | 23,248 | 22,440 | 22,147 | 21,497 |
| tie cells | 1,225 | 621 | 606 | 209 |
| hold cells | 1,401 | 390 | 6,090 | 522 |
| timing and electrical repair | 1,408 | 1,521 | 4,039 | 4,295 |
| port buffers | 136 | 135 | 547 | 547 |
| clock tree | 1,325 | 907 | 2,961 | 2,229 |
| scan-enable and reset trees | 691 | 691 | 1,698 | 1,702 |
| antenna diodes | 99 | 100 | 561 | 554 |
| placed cells | 29,533 | 26,805 (-9.2%) | 38,649 | 31,555 (-18.4%) |
| setup, sign-off | +0.736 ns | +0.935 ns | +0.592 ns | +0.670 ns |
| hold, sign-off | +0.110 ns | +0.045 ns | +0.103 ns | +0.015 ns |
| power on the workload, sign-off | 8.574 mW | 8.539 mW | 56.768 mW | 55.644 mW |
| `clk_core` insertion | 1.726 ns | 1.628 ns | 3.883 ns | 3.894 ns |
| `clk_core` skew | 0.355 ns | 0.419 ns | 0.552 ns | 0.623 ns |

Aims of the release that were not met, each after three attempts:

- Placed cells at least 15% fewer at each level: the top has 18.4% fewer,
  the partition 9.2%. The aim counted on the partition's 4,709 tie cells,
  which is their number after the floorplan; at sign-off release 1.0 held
  1,225, since placement's repair had already merged most of them. The
  partition's logic, 84% of its cells, fell 3.5% with synthesis at high
  effort.
- Tie cells at most a tenth of release 1.0's: the partition keeps 621 and
  the top 209, 13.2% and 14.2% of the counts after the floorplan (4,709 and
  1,467), or 51% and 34% of release 1.0's sign-off counts. Nearly every tied
  pin is the reset pin of a register without a functional reset, and the
  kit's fanout limit of eight allows no fewer than one tie cell for every
  eight such pins (about 590 in the partition).
- Hold cells at most a quarter of release 1.0's: the top keeps 522 of 6,090,
  the partition 390 of 1,401 (27.8%). 357 of the partition's are on paths
  into the SRAMs' data pins, which need 0.25 to 0.34 ns of hold at the fast
  corner. A larger clock lead for the SRAMs (0.15 ns) gave more hold cells,
  not fewer, and more block skew.

The top's timing and electrical repair cells serve its slew, capacitance and
fanout limits; placement without timing drive moved them to a later step and
kept their number. Its clock tree's inverters (1,392, from 2,078) are the
drivers of its leaf clusters; a tree without inverters needed as many
buffers.

What is not checked, and why:

- The whole sign-off leaves the kit's extra DRC rules out of a release of
  over 10,000 cells. Run apart on the release's layouts through sign-off,
  they passed on the partition (`make drc-extra-quad`, 42 minutes) and on the
  top with the partitions as black boxes (`make drc-extra-top`, 150
  minutes). On the flat merged top GDS, by the kit's runner by hand, the
  main rules found only the kit's SRAM pin shapes off the 5 nm grid, and the
  extra rules had not ended after three hours and were stopped; their result is not known (`runs/release-1.1.rst`).
- Sign-off did not check density: the layouts carry no fill, and the flow
  has no fill step. The kit's density deck, run by hand on the release's
  merged top GDS, fails the minimum densities of Activ and of Metal1 to
  TopMetal2 (Metal5 9.8% against 35%, for one); the integrator's fill must
  cover the block (`doc/integration.rst`, Open items).
- The top's DRC and LVS take each partition as a black box on the strength
  of the partition's own passing run.
- Sign-off's comparison of the partition's final netlist with its RTL proves
  all but 3 of its 14,866 compare points; those three adder-tree bits, whose
  logic synthesis at high effort restructured, rest on 20,000 random cycles.
  The project's own equivalence check proves the synthesized and the placed
  netlists equal to the RTL in full.
- Four of the top's mutants and one of the partition's survive sign-off's
  mutant check, within its bars. The top's four are argued equivalent at the
  ports in `tb/README.rst` and proved as the item above gives. The
  partition's one (the macro enable held at 1) is proved equivalent at the
  partition's ports under its command rules, with the SRAMs and the blocks
  behind the tap window cut. That the SRAMs' read data is equal after a
  cycle in which the released SRAM was enabled is assumed in the miter and
  argued from the SRAM's behaviour. The command rules are checked on the
  released top for each partition from the last core reset on. A core reset
  in the three cycles after a replay move, and the step that joins the check
  on the top to the partition's proof, are argued.
- The top's hold slack at sign-off is +0.015 ns, at the fast corner, against
  the flow's own +0.044 ns on the same layout; the routed repair's margin of
  0.03 ns left 15 ps.
- Flat timing's worst setup path, +0.127 ns, runs from `rst_core_n` through
  34 buffers of the top's reset distribution to the first stage of a
  partition's reset synchronizer, under the SDC's 6 ns bound on that
  crossing. The top's own sign-off reads the partition by its Liberty view,
  where the bound ends at the partition's pin against the view's setup time,
  and gives +0.841 ns on that path; its worst is +0.670 ns elsewhere. In
  release 1.0 flat timing and the top's sign-off both gave +0.592 ns.

Both limits files give a planned size of twice the cell counts in the
statement of work (28,000 for the top against about 14,000, and 34,000 for
the partition against about 17,000). The design measures 22,726 cells at the
top and 23,198 in the partition at synthesis (run `release-1.1`), above the
statement's estimates and within the locked figures.

### Releases

A tag does not travel with a branch, so each release is listed here.

| Release | Commit | Run | What changed |
|---|---|---|---|
| 1.0 | d4db261 (tag `v1.0`) | `release-1.0` | first release, both levels signed off |
| 1.1 | 1b49de8 (tag `v1.1`) | `release-1.1` | one cell library through the flow, shared tie cells, hold repair margins at each stage, wider clock leaf clusters, SRAM clock lead, synthesis at high effort, port buffers at their pins; 9.2% fewer placed cells in the partition and 18.4% at the top, with every 1.0 target kept |
| 1.2 | 1876f6e (tag `v1.2`) | `release-1.2` | ECO on release 1.1's routed top: the saturation count in header bits 10:0, 158 cells added and 23 removed, none moved; the partition's and the top's views with reset arcs |
| 1.2.1 | a155616 (tag `v1.2.1`) | `release-1.2.1` | the same ECO with new flops only on strong clock leaves with launch slack, and its repair judged on sign-off's parasitics: 154 cells added and 23 removed, none moved; release 1.1's worst register path back to +0.67 ns |
| 1.3 | a508f89 (tag `v1.3`) | `release-1.3` | both levels laid out again from the RTL with the saturation count and the mends of ring commits with flags already set and of three reset crossings; the top reads the partition's views with reset arcs |
| 1.4 | 966f050 (tag `v1.4`) | `release-1.4` | the top laid out again with clock gates over the sequencer, the readout, the record windows and the status snapshot: idle power 15.0% of full load at the slow corner, from 18.4% |
| 1.5 | e5fd911 (tag `v1.5`) | `record-1.5`, `release-1.5` | both levels laid out again from RTL whose commit handshake abandons a commit across any core reset, however short; scan chain ends kept off synchronizers' second stages and off flops that drive partition crossings |

Release 1.0 still builds from d4db261 with its own scripts: its layouts,
rebuilt here from a clean clone of that commit, are byte for byte those of
run `release-1.0`. Release 1.1's layouts, rebuilt from a clean clone of
1b49de8, are those of run `release-1.1`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | the plan (specification, floorplan and clocking), the interface, the design review, the proofs of the top's surviving mutants, and the clock and power reports generated from a signed-off run |
| `rtl/` | SystemVerilog of both levels, one module per file |
| `model/` | bit-accurate Python reference model, its sweeps and the generators of test data |
| `tb/` | the top's self-checking testbench and the partition's bench, as released and locked |
| `eco/` | the bench patches (`eco/bench/`) and release 1.2's ECO patches (`eco/release-1.2/`) |
| `tests/` | model and script tests, with their cases |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing and ECO scripts |
| `scripts/` | the project's own measurements and checks |
| `signoff/` | sign-off configuration of each level, locked limits and the pending list |
| `tools/` | everything that names the team's synthesis, place and route, simulation and equivalence tools |
| `runs/` | the table of runs, run records and layout pictures |
| `views/` | the hand-off LEF, Liberty and SDC views, written by `make views` |

## Building and testing

The project needs the tools listed in `tools/README.rst`, the IHP SG13G2 kit
in `$PDK_ROOT`, OpenROAD-flow-scripts in `$FLOW_HOME`, and the sign-off
command `signoff`, which is the project's sign-off.

The model, the tests and the scripts in `scripts/` and `tools/` run in the
`python3` found on `PATH`, which must be Python 3.11 or newer. The model needs
NumPy and the tests need pytest, both listed in `requirements.txt`, and the
scripts use the standard library alone:

    pip install -r requirements.txt

`make check`, `make signoff`, `make signoff-checks`, `make model-test` and
`make checks-bad` start with `make python-packages`, which names each missing
package and stops before any step runs. The layout pictures
(`flow/scripts/picture.py`) and the flow's GDS merge run in KLayout's own
Python and need only its `pya` module. OpenROAD-flow-scripts reads its
settings with the Python in `$PYTHON_EXE` (`/usr/bin/python3` when it is
unset), which must have PyYAML. The sign-off command runs in the Python that
its launcher names, with NumPy and the `klayout` package. The flow's scripts
are Tcl, so OpenROAD's Python is not used.

The test command, which CI runs through `.ci/run`, is

    make check

It runs the model and script tests, both levels' bench runs with coverage and
mutants under the sign-off command, the unit benches, the gate proofs, synthesis, the partition's flow through
global placement, the equivalence check of that netlist, the crossing check of
the placed partition, the early sign-off of both levels and the floorplan
check. `make signoff` rebuilds both levels to GDS, runs the whole sign-off of
each and then the project's own checks, and `make signoff-checks` runs those
checks alone on two whole runs already in their folders. `make clock-doc` and
`make power-doc`, given the same two folders and the run's name in
`RUN_NAME`, regenerate two notes in `doc/`: the clock report by region
(13 minutes in run `release-1.1`) and the idle and full-load power by
group (about two hours in run `power-preview`, most of it in building
the simulation of the routed netlists). `make signoff
SIGNOFF_RELEASE=--release` took 83 minutes on this machine from a clean
clone in run `release-1.1`, with both notes built beside it; a release
records no figures, and a plain `make signoff` renews `runs/signoff.csv`.
`make drc-extra-quad` and `make drc-extra-top` run sign-off's DRC of each
level's final layout with the kit's extra rules, which a release of this
size leaves out of the whole run; the top's needs the partition's whole run.
`make` rebuilds every result from the committed files into `build/`.

The released testbench in `tb/` is locked. `make bench-sources` copies it to
`build/bench/` and applies the patches in `eco/bench/` in name order: the
saturation tests, the tests of ring commits and of the resets, the result
FIFO's unit bench, a partition step for a core reset behind a commit, ring
frames with flags, sample streams offset from each other (`stream_lag`), the
gated status synchronizer in the top registers' unit bench, and commits
across short core resets at the top, in the partition and in a unit bench of
the ring's nodes (`commit_core_reset`, `rxbf_commit_reset_tb`). Both levels'
sign-off configurations name the patched benches. `make bench-units` runs the unit benches of the copy
(`tools/units.sh`), and CI runs it.

`make mutant-proofs` runs the sequential equivalence of release 1.1's
surviving mutants (the top's four and the partition's one) against release
1.1's RTL, outside CI, in about 35 minutes; it runs at 2bc6274, and it fails
there, since mutant 17 over the whole top ends undecided, though its parts
under the streams' rule are proved.

`make gate-proofs` proves, for the top's idle clock gates over the sequencer,
the readout and the record windows, that every register that the gated clock
reaches would keep its value if it were clocked by the free clock while the
enable is low, test mode is off and its reset is released, in every state and
for every input. Yosys reads each module with the gate as a black box, the
registers become inputs and outputs, and its SAT solver proves each register
on its own. It first runs `make gate-proofs-bad`, a sequencer enable without
its `search_done` term, which must be refuted on `accumulating` and
`replay_clock_en` alone. The three gates are proved (42, 9 and 8 registers,
175, 63 and 48 bits). The status snapshot's gate is not in the proof: its held
copy loads at every edge of its gated clock, so the gate's enable is the load
condition itself, as the partitions' ungated copy has it.

## Hand-off views

`make views` builds the integrator's views of the routed block into
`build/views/`, ahead of the top's whole sign-off run. It reads the flow's
final results of both levels under `build/layout/`, the partition's whole
sign-off run that `SIGNOFF_QUAD_OUT` names (by default
`build/signoff/rxbf_quad`, where `make signoff` writes it) and a run of the
top's `parasitics` check alone in `VIEWS_TOP_RUN` (by default
`build/signoff-views/rxbf`, which `make views` runs when the layout is newer),
whose extraction and final netlists are the ones that the whole run makes
from the same layout. It first checks that the partition's run passed and
read the partition's GDS as it stands, and that the top's extraction passed
and read the top's DEF and the partition's abstract and Liberty views as they
stand. After the top's
whole run, `make views-signed-off` checks that it passed on the same files
and partition run. Each view has its own target.

| View | Files in `build/views/` | Target | Committed in `views/` |
|---|---|---|---|
| GDS | `rxbf.gds`, the merged top with the partitions and SRAMs that DRC and LVS passed | `make views-gds` | no |
| LEF | `rxbf.lef`, the top's abstract, and `rxbf_quad.lef`, the partition's abstract as the top reads it | `make views-lef` | yes |
| Liberty | `rxbf_slow.lib`, `rxbf_typ.lib`, `rxbf_fast.lib` | `make views-liberty` | yes |
| Netlist | `rxbf.v` and `rxbf_quad.v` as gate simulation reads them, and `rxbf.pg.v` and `rxbf_quad.pg.v` with supply pins, from the database that LVS compares the GDS with | `make views-netlist` | no |
| SPEF | `rxbf_CORNER.spef` and `rxbf_quad_CORNER.spef`, sign-off's extraction with max RC at slow, nominal RC at typical and min RC at fast | `make views-spef` | no |
| SDC | `rxbf_CORNER.func.sdc` and `rxbf_CORNER.shift.sdc` | `make views-sdc` | yes |

The abstract closes Metal1 to TopMetal1 over the whole die and gives every
signal pin with its layer and place. TopMetal2 carries only the supply
straps, which are the `VDD` and `VSS` pins, so the chip can route between
them on that layer.

The Liberty model is written from both levels' final netlists with
sign-off's parasitics, flat, in the functional mode and one corner per
session. Its constraints leave out the driving cells, which would add the
clock port's driver to every arc.

The SDC views stand alone. They source no file and give every port delay as
a number against the clock port, and they keep every exception of
`constraints/` with its reason. The committed constraints count each port
budget from the clock pin of the register nearest the clock's mean arrival.
That arrival differs between corners, so there is one SDC for each mode and
corner, with the arrival that the top with its partitions gives at that
corner. Inputs then time as the committed constraints do. Outputs lose the
timer's credit for the clock path that the reference register shares with
the output's register, so they are slightly pessimistic.

Two checks end `make views`. `make views-check` times the port paths of
each port group on the Liberty model and flat on both netlists, both in the
open timer under the same SDC view, and fails where the slack differs by
more than 20 ps. `make views-sdc-check` times every port of the top, with
its partitions by their Liberty, under the committed SDC and under each SDC
view. It fails where an input's slack differs by more than 2 ps or an
output's slack is more than 2 ps better under the view.

In run `release-1.1` both checks pass on views equal to the committed
ones. The model's slack on 126 port paths lies within 9.9 ps of flat timing
at every corner, and the SDC views give the inputs' slack of the committed
SDC within 0.5 ps over 5,865 paths. The figures below are the worst at each
of slow, typical and fast, model less flat for the model and view less
committed SDC for the outputs, over both modes.

| Port group | Model, setup (ps) | Model, hold (ps) | SDC view, outputs (ps) |
|---|---|---|---|
| `smp_*` inputs | +1.6, +1.7, +1.3 | -1.7, -1.9, -1.4 | |
| `raw_in_*` and `raw_out_*` | -3.8, -1.8, -1.3 | +2.2, -1.4, -1.1 | -72, -46, -32 |
| `res_*` | -8.7, -7.9, -6.3 | -8.1, -6.8, -6.0 | -41, -26, -18 |
| `ring_*` | -3.2, -3.4, -2.1 | -9.9, -6.0, -3.4 | -74, -38, -33 |
| `scan_out*` | | | -252, -46, -67 |

The views in `views/` are release 1.5's, and `views/saturation/` holds
release 1.2.1's ECO'd top's. The committed views must be rebuilt from every new layout: `make
views-update` rebuilds them and copies the LEF, Liberty and SDC views into
`views/` for a commit. The top's sign-off configuration lists them under
`rebuilt`, so its whole run compares each committed view with the one that
`make views` has just built from the layout under sign-off, and fails until
the views of a new layout are committed.
