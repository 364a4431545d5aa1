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

The picture is the routed top (run `top-route-first`): the four partitions
as blocks, the top's logic and its two result SRAMs in the north strip, the
streams and partial sums crossing the partitions on Metal5 and TopMetal1, and
the pass-through in the horizontal channel.

## Status

The design is **not signed off**. The partition `rxbf_quad` passes its whole
sign-off (SIGNOFF PASS, run `signoff-rxbf_quad`). The top `rxbf` is routed to
a merged GDS and passes every sign-off group that has been run on it except
gate simulation, which fails on its synthesized netlist. Its DRC and its whole
sign-off in one run have not been run, and the block-wide clock skew misses
its limit. Each figure below names the run that gave it, described in `runs/`,
and the commit of that run's scripts and netlist.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Replay of one pulse | 8,192 cycles | 8,192 | bench `workload`, `make check` | d00b5c8 |
| Pulse processing | at most 24,000 cycles | 15,968 | bench `workload`, `make check` | d00b5c8 |
| Sign-off, `rxbf_quad` | SIGNOFF PASS | SIGNOFF PASS, setup +1.532 ns, hold +0.087 ns | `signoff-rxbf_quad` | 679a530 |
| Sign-off, `rxbf` | SIGNOFF PASS | not run whole; every layout, timing, levels, logic, bench and goals check passes, and LVS, setup +0.900 ns, hold +0.070 ns; gate simulation fails on the synthesized netlist; DRC not run | `signoff-rxbf-partial` | 5289dec, b0a72f1 |
| Flat timing across the hierarchy | no negative slack | setup +0.084 ns, hold +0.004 ns, both modes and corners, on an earlier routed top | `clock-routed` | 245bfb2 |
| `clk_core` insertion, pin to every flop and SRAM | at most 5.0 ns | 3.579 ns | `make clock-report` on the routed top | 5289dec |
| `clk_core` skew, block-wide | at most 0.7 ns | **1.473 ns** | `make clock-report` on the routed top | 5289dec |
| Partition clock roots | within 0.25 ns | 0.221 ns | `make clock-report` on the routed top | 5289dec |
| Partition flops behind regional gates | at least 85% | 92.3% | `idle-power`, synthesized partition | 4493b41 |
| Standard-cell idle power | at most 16% of full load | 11.6% on the synthesized netlists, no clock tree | `idle-power` | 4493b41 |
| Static IR drop | at most 1.5% a level, 3% in all | partition 0.04%, top 0.12% | `signoff-rxbf_quad`, `signoff-rxbf-partial` | 679a530, 5289dec |
| Scan shift through every chain | every chain | partition 4 of 4, top 6 of 6; the partitions' chains are not reachable from the top | `clock-routed` | 245bfb2 |

The skew runs from the partitions' SRAMs, which their trees clock about
0.8 ns ahead of their flops, to the top's latest flops. The open items stand
in `signoff/pending`, each with its figure, and the run table is
`runs/README.rst`.

Both limits files give a planned size of twice the cell counts in the
statement of work (28,000 for the top against about 14,000, and 34,000 for
the partition against about 17,000). The design measures 23,331 cells at the
top and 23,909 in the partition at synthesis (runs `idle-power` and `taps`),
above the statement's estimates and within the locked figures.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | the plan (specification, floorplan and clocking), the interface, the design review |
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

## Building and testing

The project needs the tools listed in `tools/README.rst`, the IHP SG13G2 kit
in `$PDK_ROOT`, OpenROAD-flow-scripts in `$FLOW_HOME`, and the sign-off
command `signoff`, which is the project's sign-off.

The test command, which CI runs through `.ci/run`, is

    make check

It runs the model and script tests, both levels' bench runs with coverage and
mutants under the sign-off command, synthesis, the partition's flow through
global placement, the equivalence check of that netlist, the crossing check of
the placed partition, the early sign-off of both levels and the floorplan
check. `make signoff` rebuilds both levels to GDS, runs the whole sign-off of
each and then the project's own checks. `make` rebuilds every result from the committed files into `build/`.
