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

The picture is the routed top (runs `closure` and `release-1.0`, whose
layouts are the same): the four partitions as blocks, the top's logic and its
two result SRAMs in the north strip, the streams and partial sums crossing
the partitions on Metal5 and TopMetal1, and the pass-through in the
horizontal channel.

## Status

Release 1.0 is made. One `make signoff SIGNOFF_RELEASE=--release` from a
clean clone of d4db261 (tagged `v1.0`) rebuilt both levels from the RTL to
GDS, built the hand-off views, ran both whole sign-off runs with `--release`
and then the project's own checks, and ended with every step passed (run
`release-1.0`, `runs/release-1.0.rst`). Both levels end in SIGNOFF PASS
under the release bars, with the lock check passed, the committed views
found equal to the ones built from the layout (`rebuilt`), the figures
within the record of run `closure`, and their die-area goals met.
`signoff/pending` is empty. The clock report (`doc/clock_report.rst`) and
the power report (`doc/power_report.rst`) are generated from that run, and
the integration notes (`doc/integration.rst`) and the interface
(`doc/interface.rst`) give its figures. The layouts are byte for byte those
of run `closure`.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Replay of one pulse | 8,192 cycles | 8,192 | bench `workload` in the top's sign-off | d4db261 |
| Pulse processing | at most 24,000 cycles | 15,968 | bench `workload` in the top's sign-off | d4db261 |
| Sign-off, `rxbf_quad` | SIGNOFF PASS | SIGNOFF PASS with `--release`, setup +0.736 ns, hold +0.110 ns, die 1,794,746 um2 against the goal of 1,800,000 | `release-1.0` | d4db261 |
| Sign-off, `rxbf` | SIGNOFF PASS | SIGNOFF PASS with `--release`, setup +0.592 ns, hold +0.103 ns, die 9,438,377 um2 against the goal of 9,460,000 | `release-1.0` | d4db261 |
| Flat timing across the hierarchy | no negative slack | setup +0.592 ns, hold +0.103 ns, both modes and corners | `release-1.0` | d4db261 |
| `clk_core` insertion, pin to every flop and SRAM | at most 5.0 ns | 3.883 ns | `release-1.0` | d4db261 |
| `clk_core` skew, block-wide | at most 0.7 ns | 0.552 ns | `release-1.0` | d4db261 |
| Partition clock roots | within 0.25 ns | 0.170 ns | `release-1.0` | d4db261 |
| Partition flops behind regional gates | at least 85% | 92.3% | `release-1.0` | d4db261 |
| Standard-cell idle power | at most 16% of full load | 13.2% on the final netlists, clock trees included; 13.6% with the typical corner's extracted wires (`doc/power_report.rst`) | `release-1.0` | d4db261 |
| Scan shift through every chain | every chain | partition 4 of 4, top 6 of 6 through all 16 partition chains | `release-1.0` | d4db261 |
| Utilization | partition start 53% | partition 55.9% of its core at sign-off | `release-1.0` | d4db261 |
| Static IR drop | at most 1.5% a level, 3% in all | partition 0.035%, top 0.125% | `release-1.0` | d4db261 |
| Hand-off views | built by `make views`, equal to the committed ones | 11 of 11 equal in sign-off's `rebuilt` check; Liberty model within 11.5 ps of flat timing on 126 paths | `release-1.0` | d4db261 |

The project's own timing checks (flat timing, the clock report, the views'
model) read sign-off's Liberty since commit 8af6518. In run `closure` they
read the kit's newer revision of the cell library and gave, on the same
layout, a skew of 0.694 ns and a flat hold of +0.001 ns; those thin margins
came from the library and not from the layout (`runs/closure.rst`, Later
finding).

What is not checked, and why:

- The kit's extra DRC rules were not run at either level: sign-off leaves
  them out of a release of over 10,000 cells (`signoff/rxbf.toml`,
  `signoff/rxbf_quad.toml`). The partition's layout passed them in run
  `full-pass`, in two hours; a run of them by hand on the flat merged top
  had not ended after three hours and was stopped. The kit's main rules on that flat GDS,
  partitions and SRAMs included, found only the kit's SRAM pin shapes off
  the 5 nm grid (`runs/release-1.0.rst`).
- Sign-off did not check density: the layouts carry no fill, and the flow
  has no fill step. The kit's density deck, run by hand on the release's
  merged top GDS, fails the minimum densities of Activ and of Metal1 to
  TopMetal2 (Metal5 10.1% against 35%, for one); the integrator's fill must
  cover the block (`doc/integration.rst`, Open items).
- The top's DRC and LVS take each partition as a black box on the strength
  of the partition's own passing run.
- Synthesis still maps and times with the kit's newer revision of the
  cell library, while the layout, sign-off and the project's checks time
  with the platform's copy. The layout repairs and sign-off judges on the
  platform's copy, so the figures above stand; synthesis's own slack
  estimates (`runs/README.rst`) read the other revision.
- Four of the top's mutants and one of the partition's survive sign-off's
  mutant check, within its bars. The top's four are argued equivalent at the
  ports in `tb/README.rst`, not proved; the partition's one (the macro
  enable held at 1) changes no port.

Both limits files give a planned size of twice the cell counts in the
statement of work (28,000 for the top against about 14,000, and 34,000 for
the partition against about 17,000). The design measures 23,240 cells at the
top and 23,906 in the partition at synthesis (run `release-1.0`), above the
statement's estimates and within the locked figures.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | the plan (specification, floorplan and clocking), the interface, the design review, and the clock and power reports generated from a signed-off run |
| `rtl/` | SystemVerilog of both levels, one module per file |
| `model/` | bit-accurate Python reference model, its sweeps and the generators of test data |
| `tb/` | the top's self-checking testbench and the partition's bench |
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
mutants under the sign-off command, synthesis, the partition's flow through
global placement, the equivalence check of that netlist, the crossing check of
the placed partition, the early sign-off of both levels and the floorplan
check. `make signoff` rebuilds both levels to GDS, runs the whole sign-off of
each and then the project's own checks, and `make signoff-checks` runs those
checks alone on two whole runs already in their folders. `make clock-doc` and
`make power-doc`, given the same two folders and the run's name in
`RUN_NAME`, regenerate two notes in `doc/`: the clock report by region
(11 minutes in run `release-1.0`) and the idle and full-load power by group
(51 minutes). `make signoff SIGNOFF_RELEASE=--release` took 72 minutes on this
machine from a clean clone, with both notes built beside it; a release
records no figures, and a plain `make signoff` renews `runs/signoff.csv`.
`make` rebuilds every result from the committed files into `build/`.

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

In run `release-1.0` both checks pass on views equal to the committed
ones, byte for byte. The model's slack on 126 port paths lies within 11.5 ps
of flat timing at every corner, and the SDC views give the inputs' slack of
the committed SDC within 0.5 ps over 5,865 paths. The figures below are the
worst at each of slow, typical and fast, model less flat for the model and
view less committed SDC for the outputs, over both modes.

| Port group | Model, setup (ps) | Model, hold (ps) | SDC view, outputs (ps) |
|---|---|---|---|
| `smp_*` inputs | +1.8, +1.2, +1.2 | -2.0, -1.4, -1.3 | |
| `raw_in_*` and `raw_out_*` | -2.8, -1.8, -1.2 | -2.5, -1.3, -1.0 | -71, -46, -31 |
| `res_*` | -11.5, -11.2, -11.1 | +10.4, +9.9, +10.0 | -40, -26, -18 |
| `ring_*` | -6.2, -4.8, -4.0 | -5.6, -4.4, -5.9 | -131, -85, -57 |
| `scan_out*` | | | -221, -84, -67 |

The committed views must be rebuilt from every new layout: `make
views-update` rebuilds them and copies the LEF, Liberty and SDC views into
`views/` for a commit. The top's sign-off configuration lists them under
`rebuilt`, so its whole run compares each committed view with the one that
`make views` has just built from the layout under sign-off, and fails until
the views of a new layout are committed.
