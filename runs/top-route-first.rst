First route of the top
======================

The top went from its netlist to a merged GDS with ``make -f tools/layout.mk
layout-top-place layout-top-global layout-top-final``, and through the slack
and electrical items of sign-off. The last run used the top netlist of
synthesis at 4493b41 (23,331 cells, 6,216 registers) and the views that the
partition's route wrote, whose outline is 1620.48 x 1107.54 um; its scripts
are those of commit 9d8d9a3. Earlier runs of this record used the top netlist
from before commit 7a1f458 and two earlier partition outlines; their figures
are comparable in kind only.

Cause of the congestion
-----------------------

The trial route of the first placement asked for more tracks than it had on
24% of the die, and 4.6 times the capacity at the west mouth of the
horizontal channel. Reading the crowded gcells by the nets in them, and the
nets by where their pins stand, gave five causes.

- The north strip could not hold the top's logic. Its free area beside the
  result SRAMs was about 825,000 um2, and the cells placed there after repair
  filled 65% of it; the placer spread the rest into the channels, the gaps and
  the south strip. The channels held 80,000 um2 of cells, among them the
  configuration registers and the sequencer, whose wires back to the north
  strip then crossed the partitions or ran along the channels.
- Nets that must run east to west over a partition have no layer there: the
  partitions close Metal1 to Metal5, the top keeps TopMetal2 for its grid, and
  TopMetal1 runs north to south. Two thirds of the crowded gcells lay over the
  partitions, most of them along x, where the capacity is zero. The
  partition's abstract does leave TopMetal1 free between its straps, and the
  top's router may use it; but with the layer adjustment of 0.15 the router
  counted one wire a gcell there, against a little over two at the layer's
  rule pitch of 3.28 um.
- Repair cut the long crossings, the north partitions' streams and the south
  partitions' partial sums, with buffers that legalisation could only put in
  a channel, so that the wires followed them there. In one run the
  pass-through's 97 port buffers went to the south strip, 1.1 mm from their
  pins, and back.
- The stream pins stood 120 um beside their partition pins, so under each
  south partition about 50 stream bits ran sideways, in a strip only 13 rows
  high that also held the 288 stream registers of that partition's two
  streams.
- The vertical channel carries every command, ring hop and enable of the
  four partitions. It lost capacity to a TopMetal1 strap pair of the top's
  grid, with its vias down to the rails, and to the placer, which in some
  runs put the offset unit and the beam sum's first registers, whose wires
  end at the channel, in the south strip.

The hard blockages over the partitions did keep the placer's cells off them:
after legalisation none stood there. The partitions' pins face where their
data goes, the streams south, the partial sums north and the rest into the
vertical channel; it was the top's pins and cells that did not follow.

Fixes
-----

.. list-table::
   :header-rows: 1

   * - Fix
     - Where
   * - north strip of 0.40 mm and south strip of 75.6 um; the die keeps
       1.25:1, and the west and east gaps widen to 69 um
     - ``NORTH_STRIP``, ``SOUTH_STRIP``, ``outline_top.tcl``
   * - soft placement blockages over the channels and gaps outside the
       pass-through regions, and a hard one over the vertical channel above
       the north partitions' pins; a density limit instead made legalisation
       treat the channels as closed
     - ``floorplan_top.tcl``
   * - the pass-through's port buffers join their stage's region
     - ``global_place_done_top.tcl``
   * - pass-through pins alternate between Metal3 and Metal5, 49 to a layer,
       within the channel's 40 um
     - ``floorplan_top.tcl``
   * - each stream pin right below its partition pin, the south and north
       partitions' bits of one index 2.4 um apart
     - ``floorplan_top.tcl``
   * - stream and partial-sum crossings on Metal5 and TopMetal1, without
       repair buffers; each partial sum leaves its pin through a buffer in
       the horizontal channel
     - ``crossing_nets.tcl``, in every step that repairs
   * - the beam sum and the offset unit in regions right above the vertical
       channel's mouth
     - ``floorplan_top.tcl``
   * - the middle pass-through stage in two parts either side of the
       crossing of the channels, which the clock trunk's end uses
     - ``floorplan_top.tcl``
   * - scan enable and the three resets in trees of fanout eight whose groups
       never mix the strips and the channels
     - ``global_place_done_top.tcl``
   * - TopMetal1 counted in full; Metal2 to Metal5 cut by 0.1 and 0.05 in
       the channels and by 0.65, 0.5, 0.15 and 0.15 in the strips; 200 rounds
       of the global router
     - ``route_layers_top.tcl``, ``GLOBAL_ROUTE_ARGS``

Before and after
----------------

The first column is the trial route of the placement repaired for timing,
before a clock tree; the second is the global route of the last run, after the
tree and its repair.

.. list-table::
   :header-rows: 1

   * - Figure
     - First placement
     - Last run
   * - die (um)
     - 3220.48 x 2574.18
     - 3434.56 x 2748.06
   * - north strip, south strip, west and east gaps (um)
     - 322.88, 49.14, 10.08
     - 402.26, 75.60, 69.12
   * - top cells in the channels and gaps (um2)
     - 85,700
     - 39,800
   * - north strip filled by cells
     - 65%
     - 51%
   * - die asking for more than detailed routing can fill
     - 24%
     - 0.7%
   * - worst gcell
     - 461%
     - 124%
   * - crowded gcells in the router's report
     - about 20,000
     - 59, and 52 after the route's repairs
   * - gcell edges short of tracks
     - 31,139
     - 0
   * - detailed routing violations
     - not routed
     - 0

The last global route ended with 146 tracks over capacity on 62 gcell edges,
none of them short of a whole track. Its tightest gcells, at 124% of what
detailed routing can fill, lie over the north-east partition where the south-east
partition's partial sums start to cross it; the others lie under the stream
pins of the south strip and at the vertical channel's north mouth. Detailed
routing started from 4,476 violations and ended with none; it found 189 antenna
violations and cured them all.

Runs that decided something
---------------------------

Each global route gives the tracks over capacity and the gcell edges that they
fall on, after the route's own repairs; the first three rows are trial routes
before a tree.

.. list-table::
   :header-rows: 1

   * - Change
     - Global route
     - What it showed
   * - north strip 0.40 mm, channels at 20% density
     - trial: 16% of the die over, 194% at worst
     - legalisation moved the pass-through's port buffers 1.1 mm into the
       strips
   * - soft blockages, port buffers in their regions
     - trial: 1,560 crowded gcells in the vertical channel and 1,306 in the
       horizontal one
     - the channels' own wires remained
   * - clock trunk and branches
     - 10,121 tracks over on 4,478 edges
     - delay cells piled up at the branches' start, beside the trunk's end
   * - crossings on the upper layers
     - 6,845 on 3,279
     - timing met at global route for the first time
   * - pass-through stages without the strips' reserve for pins
     - 941 on 677
     -
   * - stream pins under their partition pins, partial sums unbuffered
     - 599 on 459
     -
   * - south strip of 75.6 um
     - 6,641 on 4,293
     - the placer moved the offset unit into the south strip
   * - beam sum and offset regions, hard blockage at the channel's mouth
     - 281 on 232
     -
   * - channels' lower layers opened
     - 95 on 42
     -
   * - middle stage either side of the crossing, 200 rounds, the partition's
       routed views
     - 146 on 42
     - first detailed route, with no violation; sign-off failed as below
   * - new top netlist, trees for the resets, hubs of fanout eight
     - 117 on 39
     - sign-off slack and electrical passed
   * - registers beside the replay gate's later gates evened out
     - 153 on 75
     - the top's registers within 0.28 ns; the flat check found the roots
       0.262 ns apart under OCV
   * - trunk on stronger buffers at longer steps
     - 146 on 62
     - last run

Timing
------

.. list-table:: Last run, clk_core
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Hold WNS (ns)
   * - global placement, ideal clocks
     - -2.105
     -
   * - tree and its repair, placement wires
     - +0.94
     - +0.10
   * - global route and its repairs, slow and fast
     - +0.882
     - +0.280 and +0.100
   * - detailed route, extracted, slow and fast
     - +0.937
     - +0.259 and +0.091
   * - sign-off, slack item
     - +0.800
     - +0.032

TNS is zero from the tree on. clk_sys and clk_cfg keep 7 ns and 39 ns of
setup slack and 0.12 ns or more of hold on the final database. The flow's own report
of these stages groups paths by clock and leaves out the recovery checks;
sign-off found them on the run before the reset trees.

Sign-off, slack and electrical, found on the first routed run::

    fail recovery/func/slow_1p08V_125C: -0.41319 ns (at least 0), u_core_reset_sync.held$_DFF_PN0_/Q to u_pass.u_pass_west.out_data[0]$_DFF_PP0_/RESET_B; 6 of 5200 endpoints miss, by 2.42 ns in all
    fail capacitance/func/slow_1p08V_125C: 3 pins over; worst rebuffer3616/X 336.7 fF (at most 300), u_quad0/psum_data[0] 312.7 fF (at most 300)
    fail fanout/func/slow_1p08V_125C: 2 pins over; worst clock_north_4/X 20 (at most 8), clock_trunk_7/X 9 (at most 8)
    fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_sys_n

Repair had strung the core reset to the west pass-through stage through about
seventy buffers, 7.8 ns of them; the reset trees replaced that chain. The
partial sums now leave through a buffer, repair keeps 15% in hand on load,
the clock hubs fan out to at most eight, and setup repair keeps every buffer.
The run after these fixes passed both items, with setup +0.473 ns and hold
+0.003 ns.

The last run passed them again::

    PASS  electrical   19 of 19 items passed, 130 s
    PASS  slack        42 of 42 items passed, 130 s
    figures: period_ns=8.333 setup_slack_ns=0.80006 hold_slack_ns=0.031949

Clock
-----

The clk_core trunk runs from the pin on the north edge down the vertical
channel, five strong buffers 400 um apart, to the crossing of the channels, between the four
partition clock pins. Every branch starts there: one to each partition
through a shared buffer and two of its own; one to each pass-through stage
along the horizontal channel; one to each strip along the vertical channel,
which parts at the strip's edge into a tap for the registers there and a
branch for each clock gate. A gate that clocks registers and further gates,
the replay gate alone, gets a buffer in front of its registers. The tree
builder makes trees below the taps and the gates with a skew bound of 0.1 ns.
After the tree, the hook times every branch and delays each, ahead of its last
buffer, until the mean arrival at its registers is that of the latest branch;
a partition's leaves count its pin's arrival and the insertion that its view
gives. clk_sys and clk_cfg get trees from their pins.

.. list-table:: Last run, slow corner, extracted, late arrivals
   :header-rows: 1

   * - Sinks
     - Arrival (ns)
   * - partition clock pins
     - 1.825 to 1.837
   * - partition leaves, pin and view's insertion
     - about 3.39
   * - top registers, 5,593
     - 3.234 to 3.510, mean 3.386
   * - result SRAMs
     - 3.333
   * - clk_sys registers
     - 0.42 to 0.48
   * - clk_cfg registers and partition pins
     - 0.97 to 1.43

The partition branches lie within 12 ps of each other, and the top's registers
span 0.28 ns of late arrival. Before the registers beside the replay gate's 37
later gates were evened out, 742 of them were clocked 0.6 ns before the rest
and the top's registers spanned 0.77 ns.

The project's flat clock check (``make clock-report``), with the four routed
partitions and OCV but no credit for a common path, judged the last run so:

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Before the stronger trunk
     - Last run
     - Late arrivals alone
   * - insertion
     - 5.0 ns
     - 4.068 ns
     - 3.579 ns
     -
   * - block-wide skew, flops and SRAMs
     - 0.7 ns
     - 1.530 ns
     - 1.473 ns
     - 1.215 ns
   * - spread of the partition roots
     - 0.25 ns
     - 0.262 ns
     - 0.221 ns
     - 0.012 ns

The block-wide skew runs from the partitions' own SRAMs, which their tree clocks
about a nanosecond before their flops (2.37 ns at the latest), to the
pass-through's flops at 3.58 ns. Among flops alone the latest arrivals of every
group, in both levels, lie between 3.36 and 3.58 ns.
The tree uses 41 branches, with 98 delay cells on them and two ahead of each
of the later gates, 172 in all.

Unchecked and open
------------------

- The block-wide skew fails by the partitions' early SRAM clocks, which are
  the partition's own choice for its read path; the top's side of it is the
  0.28 ns spread of its registers. Flat timing and the whole sign-off are not
  run on the last run.
- Sign-off's hold slack, +0.032 ns on the last run and +0.003 ns on one
  before, leaves little room.
- The vertical channel still holds a TopMetal1 strap pair of the top's grid,
  with vias to every row; the global route still ends with 75 gcell edges a
  track or two over, which detailed routing took.
- The GDS merge takes the partition's routed GDS as it stood; the stricter
  antenna deck, DRC and LVS of the merged GDS are not run.
- The reset trees and the scan enable tree are built by location once, after
  global placement; a new placement builds them again.
