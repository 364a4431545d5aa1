Integration of TAMBAQUI-RXBF
============================

TAMBAQUI-RXBF is delivered as one hard block, ``rxbf``, for IHP SG13G2. It
holds four copies of the partition ``rxbf_quad`` and two result SRAMs, runs on
three asynchronous clocks from one supply pair, and passes a 97-bit raw-sample
bus from its west neighbour to its east neighbour in exactly three cycles.
These notes give the integrator what the views do not say by themselves:
where everything is on the die, what may cross it, and how the clocks, resets
and test mode must be driven. The behaviour at the ports is in the Interface
of TAMBAQUI-RXBF.

Every figure below names the run it comes from. Most come from run
``release-1.1``: one ``make signoff`` from a clean clone of 8ecebd5, which
recorded both levels' figures, and one ``make signoff`` with sign-off's
release bars from a clean clone of 1b49de8 (tagged ``v1.1``), whose layouts
were the same byte for byte. Its layouts have fewer tie, hold, clock and
repair cells than those of run ``release-1.0``, but the die, the partition's
outline, the pins and the supply straps are the same in the final DEFs of
both, byte for byte.

Release 1.5
-----------

Release 1.5 is built from ``rtl/`` at both levels, from RTL to GDS, and its
views in ``views/`` are written from those layouts. Against release 1.2.1,
the last release made by an ECO on release 1.1's layout, an integrator sees
these changes:

- Function. Header bits 10:0 count saturated gate results as in release
  1.2. A commit frame that reaches the top with done or refused already set
  passes unchanged (release 1.3). A commit in flight when ``rst_core_n``
  asserts is abandoned however short the reset (release 1.5). Before, a reset
  shorter than about 250 ns near the top's copy request could let the
  commit, or the top's part of it, be applied at the next ensemble.
- Resets. Each reset clears only its own domain's flops and the
  synchronizers that catch it elsewhere (release 1.3), and the edges at
  which the top takes writes and commits after each reset are those of
  Resets below.
- Power. Registers that hold still between pulses stand behind clock gates
  of their own (release 1.4), which lowers idle power and changes nothing
  at the ports.
- The LEF views of both levels differ from release 1.1's only in antenna
  figures, so the pins, their layers, shapes and order, the outline and the
  supply pins are release 1.1's.
- Scan chains have the lengths given in Test mode and scan.

``views/saturation/`` holds release 1.2.1's views. Release 1.2's ECO steps,
which wrote them (``make eco-views``), run at commit a155616.

Views
-----

``make views`` writes the views into ``build/views/``. Each is read as
follows.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - View
     - Contents
     - How to read it
   * - GDS
     - the merged layout of the top, with the four partitions and the kit's
       SRAMs filled in
     - the only view with every shape; LVS and DRC of the top ran on it
   * - LEF
     - the abstract: outline, pins with their layers, the supply straps as
       pins, and the layers closed over the die
     - place and route the SoC against it; it is written from the final layout
   * - Liberty, slow, typical and fast
     - port timing of the routed block at 1.08 V 125 C, 1.20 V 25 C and
       1.32 V -40 C, the corners of sign-off
     - one file a corner, each written in a session of its own, with every
       port's arcs against its clock pin
   * - netlists
     - the routed Verilog of the top with the partitions as instances of
       ``rxbf_quad``, and the partition's own, both with scan stitched
     - for gate-level simulation and equivalence; simulate with the kit's cell
       models and the SRAM models, scan held off (``scan_en`` and
       ``test_mode`` low)
   * - SPEF, one a corner
     - parasitics of the routed nets at each of the three corners
     - read with the netlists and the Liberty of the same corner for timing
       across the block's edge
   * - SDC, func and shift
     - the block's constraints in its two modes, with the port budgets of the
       tables below
     - the SoC's own constraints must give the ports at least these budgets

Outline
-------

The die is a rectangle of 3434.56 x 2748.06 um (9.438 mm2, aspect 1.250). The
core is inset 7.68 um on the west and east and 7.56 um on the south and north,
and that margin holds only the pins' wires and the supply straps' ends. The
partitions stand in two rows with a horizontal channel of 40 um between the
rows and a vertical channel of 40 um between the columns. The south strip
holds the stream registers under their pins, and the north strip the rest of
the top's logic with the two result SRAMs at its west end.

.. list-table:: Outline (release-1.1, the top's outline report and final DEF)
   :header-rows: 1

   * - Item
     - Value
   * - die
     - 3434.56 x 2748.06 um
   * - core
     - 3419.20 x 2732.94 um
   * - partition
     - 1620.48 x 1107.54 um, four copies
   * - ``u_quad0``, ``u_quad1``
     - lower left at (76.80, 83.16) and (1737.28, 83.16) um, the east copy
       mirrored
   * - ``u_quad2``, ``u_quad3``
     - lower left at (76.80, 1230.70) and (1737.28, 1230.70) um, the east
       copy mirrored
   * - horizontal channel
     - y from 1190.70 to 1230.70 um
   * - vertical channel
     - x from 1697.28 to 1737.28 um
   * - west and east gaps
     - 69.12 um each
   * - south strip
     - 75.60 um
   * - north strip
     - 402.26 um
   * - result SRAMs
     - ``u_acc0`` at (7.68, 2621.72) um, ``u_acc1`` mirrored at (7.68,
       2351.16) um

Pins
----

Every signal pin is a 0.20 x 0.72 um shape on the die edge. The clocks,
resets, ring, scan and result pins stand at a pitch of 4.8 um on the north
edge, around ``clk_core``, which lies over the vertical channel. Each stream
bit enters on the south edge right under its partition pin, so the bits of
quadrants 0 and 2 (and of 1 and 3) interleave 2.4 um apart.

.. list-table:: Pins by edge and layer (release-1.1, final DEF)
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
     - Span (um)
   * - south
     - Metal4
     - ``smp_q0_*`` and ``smp_q2_*``, interleaved
     - x 1007.52 to 1240.32
   * - south
     - Metal4
     - ``pulse_trig``
     - x 1717.44
   * - south
     - Metal4
     - ``smp_q1_*`` and ``smp_q3_*``, interleaved
     - x 2194.56 to 2427.36
   * - north
     - Metal4
     - ``ring_in_*``, ``ring_out_*``, ``scan_en``, ``scan_in[5:0]``,
       ``scan_out[5:0]``, ``test_mode``
     - x 1525.92 to 1674.72
   * - north
     - Metal4
     - ``clk_core``
     - x 1717.44
   * - north
     - Metal4
     - ``clk_sys``, ``clk_cfg``, ``rst_core_n``, ``rst_sys_n``, ``rst_cfg_n``
     - x 1747.68 to 1766.88
   * - north
     - Metal4
     - ``res_data[63:0]``, ``res_first``, ``res_ready``, ``res_valid``
     - x 1839.84 to 2156.64
   * - west
     - Metal3, Metal5
     - ``raw_in_data[95:0]``, ``raw_in_valid``
     - y 1190.70 to 1231.02
   * - east
     - Metal3, Metal5
     - ``raw_out_data[95:0]``, ``raw_out_valid``
     - y 1190.70 to 1231.02
   * - across the die
     - TopMetal2
     - ``VDD``, ``VSS``
     - see Power

Blockages and what may cross the block
--------------------------------------

The block routes its signals on Metal2 to TopMetal1 and keeps TopMetal2 for
its supply. Every layer up to TopMetal1 is in use over the whole die (routed
lengths of Metal2 467 mm, Metal3 888 mm, Metal4 443 mm, Metal5 832 mm and
TopMetal1 244 mm, release-1.1), so nothing of the SoC may be placed on the die
or routed across it below TopMetal2.

TopMetal2 holds only the supply straps, which run east to west in pairs (see
Power). Between two pairs 44 um of TopMetal2 is free, less the one ``VDD``
strap in the horizontal channel, so a neighbour may cross the block there,
east to west only, at the kit's TopMetal2 spacing from the straps. The
abstract closes what the layout does not leave free, and it is the view to
route against.

The die margin holds no cells. The block needs no halo of its own around the
die, but a neighbour must leave the pin shapes and their tracks free on the
edge it shares. The west and east edges carry pins only in the 40 um of the
horizontal channel's mouth.

Pass-through abutment
---------------------

``raw_out_valid`` in cycle c equals ``raw_in_valid`` in cycle c - 3, and the
data follow it as the Interface of TAMBAQUI-RXBF gives. The bus is registered
three times: at the west end, in the middle and at the east end of the
horizontal channel, each stage in a 400 x 40 um region of its own. Along the
channel its wires run on Metal3 and Metal5 (58.0 mm and 71.4 mm of the
pass-through's 409 nets, release-1.1).

The pins line up across the block, so two copies, or a neighbour with the
same pins, abut pin to pin. Bit i of ``raw_in_data`` and ``raw_out_data`` lies
at y = 1190.70 + 0.84 floor(i / 2) um, on Metal3 for even i and on Metal5 for
odd i, and ``raw_in_valid`` and ``raw_out_valid`` at y = 1231.02 um on Metal3.

.. list-table:: Pass-through budgets (constraints of both modes)
   :header-rows: 1

   * - Port
     - Budget
   * - ``raw_in_data``, ``raw_in_valid``
     - input delay 0.0 to 3.0 ns
   * - ``raw_out_data``, ``raw_out_valid``
     - output delay 0.0 to 3.0 ns

The delays count from the block's mean ``clk_core`` arrival at its registers,
3.484 ns after the pin at the slow corner, 2.192 ns at the typical and
1.479 ns at the fast (release-1.1, the arrivals that the SDC views are
written from). A neighbour on the same ``clk_core`` whose registers see the
clock at that same time has 3.0 ns for its clock-to-output and the wire into
``raw_in``, and 3.0 ns for the wire from ``raw_out`` and its own setup. A
neighbour whose clock arrives d later gains d on the first and loses it on
the second, so its tree must be balanced to the block's within what the two
budgets leave.

Clocks and crossings
--------------------

.. list-table:: Clocks (functional constraints)
   :header-rows: 1

   * - Clock
     - Period
     - Uncertainty, setup and hold
     - Mean arrival at the slow corner (release-1.1)
   * - ``clk_core``
     - 8.333 ns (120 MHz)
     - 0.25 ns, 0.05 ns
     - 3.484 ns at the top's registers
   * - ``clk_sys``
     - 20.833 ns (48 MHz)
     - 0.625 ns, 0.05 ns
     - 0.410 ns
   * - ``clk_cfg``
     - 100 ns (10 MHz)
     - 3.0 ns, 0.05 ns
     - 1.063 ns

The three clocks are asynchronous to each other and need no relation of phase
or frequency beyond their periods. In scan shift all three run at 40 ns. The
``clk_core`` tree reaches every flop and SRAM of the block, the partitions'
included, within 3.894 ns of the pin, with a block-wide skew of 0.623 ns
against a limit of 0.7 ns, and a spread of 0.209 ns over the four
partitions' clock roots against 0.25 ns (release-1.1, on sign-off's
extraction at the slow corner with OCV, and sign-off's Liberty). The Clock
report by region gives each region's figures.

Every crossing goes through a synchronizer of two or three flops, or is
qualified by one. The functional constraints bound each crossing path to 8.0 ns, one
``clk_core`` period, counted without clock latency, so that the bits of a Gray
pointer land within one receiving cycle of each other. Hold is not checked on
crossings.

.. list-table:: Crossings
   :header-rows: 1
   :widths: 20 45 20 15

   * - From, to
     - Signals
     - Scheme
     - Bound
   * - reset pins, every domain
     - ``rst_core_n``, ``rst_sys_n``, ``rst_cfg_n`` to their synchronizers at
       the top and in each partition
     - asserted asynchronously, released through two flops in each domain
     - 6.0 ns from the pin at the top, 2.0 ns from the partition pin
   * - clk_core, clk_sys
     - result FIFO write pointer; the FIFO's words; the core reset; the core
       side's view of the sys reset, sent back
     - Gray pointer through three flops; words read only after the pointer
       that covers them has passed its synchronizer; reset synchronizer and
       two flops; two flops
     - 8.0 ns
   * - clk_sys, clk_core
     - result FIFO read pointer; a toggle for each frame taken; the sys
       reset; the sys side's view of the core reset, sent back
     - Gray pointer through three flops; toggle; reset synchronizer and two
       flops; two flops
     - 8.0 ns
   * - clk_cfg, clk_core
     - commit request; shadow registers; a commit open on the ring; status
       snapshot request; the configuration reset, for the top's staging; the
       core reset as the commit logic has caught it, sent back
     - four-phase handshake, whose synchronizer the configuration reset
       clears; shadows copied only at the synchronized request while shadow
       writes are refused; level; four-phase handshake; reset synchronizer
       and two flops; two flops, and no request is copied or acknowledged
       after a core reset until it has passed
     - 8.0 ns
   * - clk_core, clk_cfg
     - commit and status acknowledges; the held status word; the core reset,
       at the top and in every partition
     - handshake; held word captured only after its acknowledge is
       synchronized; its level through two flops, and a reset synchronizer
       that catches short resets through two more
     - 8.0 ns

``clk_sys`` and ``clk_cfg`` do not meet. Sign-off's crossing check passed on
both levels in run ``record-1.5``, with the schemes above declared in the
sign-off configuration.

Resets
------

Each clock has its own active-low reset pin. A reset is asserted
asynchronously and released through two flops in each domain that uses it,
the partitions included, so the pins need no relation to the clocks beyond
the recovery of those flops. No order of release is required. At power-up the
three pins are held low until the clocks run. After the releases:

- the ring takes frames from the sixth ``clk_cfg`` cycle after ``rst_cfg_n``,
  and the top takes writes from the fifth and commits from the ninth;
- the top takes writes from the third and commits from the seventh rising
  ``clk_cfg`` edge after ``rst_core_n``, but no commit before the eighth edge
  after its assertion;
- a trigger is accepted from the third ``clk_core`` cycle after
  ``rst_core_n``.

.. list-table:: One domain's reset
   :header-rows: 1
   :widths: 16 42 42

   * - Reset
     - Its own domain
     - Other domains
   * - ``rst_core_n``
     - pulse abandoned, both banks emptied, active configuration to its reset
       values and a staged one dropped, frame numbers restart at 0
     - result FIFO cleared on both sides, ``res_valid`` low from the third
       rising ``clk_sys`` edge (the fourth at worst); writes refused from
       the third ``clk_cfg`` edge and commits from the fourth, a commit in
       flight abandoned; status registers hold their last values; shadows
       kept
   * - ``rst_sys_n``
     - result port idle while asserted
     - result FIFO cleared on both sides, the core side at its third
       ``clk_core`` edge; the core goes on and sends the frame in progress
       again from its header; ring unaffected
   * - ``rst_cfg_n``
     - shadows, ``REFUSED`` and ``COMMIT_STATUS`` to their reset values, ring
       frames dropped
     - a commit in flight abandoned, and a copy that the top made in the
       three ``clk_core`` cycles before not staged; a staged commit survives
       and is applied; pulses and frames go on

A reset clears only its own domain's flops and the reset synchronizers that
catch it in the other domains. Each other domain reads such a synchronizer
through two more flops and clears its own state at its own clock edges, so no
reset moves a signal of a domain that it does not reset between that
domain's edges.

With ``test_mode`` high the reset synchronizers are bypassed and the reset
pins act directly on every flop that has a reset.

Test mode and scan
------------------

``test_mode`` is for scan. It opens every clock gate and hands the reset pins
straight to the flops, so with it high only the scan chains and the reset
bypass are specified at the ports. ``scan_en`` switches every scan flop to
its scan input. To shift, hold both high and the three resets high, and run
the three clocks at 25 MHz (40 ns), the period of the shift constraints. A
reset pulse during shift clears the chains.

The six chains begin and end at the top's pins. Chains 0 to 3 each pass
through the three ``clk_core`` chains of one partition, and chain 5 through
the ``clk_cfg`` chains of all four. Each chain runs on one clock and moves one
bit a rising edge of it.

.. list-table:: Scan chains (release 1.5, the stitched layouts' chain lists)
   :header-rows: 1

   * - Chain
     - Clock
     - Segments, from ``scan_in``
     - Flops
     - Shift at 25 MHz
   * - 0
     - ``clk_core``
     - 705 top, ``u_quad2`` chains 0 to 2 (1,485, 1,486, 1,486), 706 top
     - 5,868
     - 234.7 us
   * - 1
     - ``clk_core``
     - 705 top, ``u_quad0`` chains 0 to 2, 706 top
     - 5,868
     - 234.7 us
   * - 2
     - ``clk_core``
     - 705 top, ``u_quad1`` chains 0 to 2, 706 top
     - 5,868
     - 234.7 us
   * - 3
     - ``clk_core``
     - 706 top, ``u_quad3`` chains 0 to 2, 706 top
     - 5,869
     - 234.8 us
   * - 4
     - ``clk_sys``
     - 98 top
     - 98
     - 3.9 us
   * - 5
     - ``clk_cfg``
     - 268 top, chain 3 (211 each) of ``u_quad2``, ``u_quad0``, ``u_quad1``,
       ``u_quad3``, 269 top
     - 1,381
     - 55.2 us

A full load of every chain takes 5,869 shift cycles, 234.8 us, and the
project's shift check passed every chain end to end in run ``record-1.5``. The
scan pins have budgets of 0.0 to 2.0 ns in and out, against the mean arrival
of the chain's clock. The chains change whenever the layout is stitched again.

Power
-----

The block has one supply, ``VDD`` at 1.2 V nominal (1.08 V to 1.32 V over the
corners), and ``VSS``. Both pins are the top's TopMetal2 straps, 4.0 um wide,
running east to west across the die in pairs, ``VSS`` 12 um below ``VDD``,
one pair every 60 um: 46 pairs with lower edges from y = 15.56 um (``VSS``)
and 27.56 um (``VDD``) up, each from 7.68 um inside the west edge to 7.84 um
inside the east edge. One more ``VDD`` strap lies in the horizontal channel at
y = 1204.00 um, from 26.78 um inside the west edge. The SoC's grid joins the
straps along their length or at their ends (release-1.1, final DEF).

.. list-table:: Grid
   :header-rows: 1

   * - Layer
     - Shape
     - Where
   * - TopMetal2
     - strap pairs, 4.0 um every 60 um, the supply pins
     - across the die, joined to the partitions' and the top's TopMetal1
   * - TopMetal1
     - strap pairs, 2.2 um every 75.6 um
     - the strips and channels; inside each partition its own, which are its
       pins
   * - Metal5
     - straps, 2.0 um every 16 um
     - over the SRAMs, on their Metal4 supply pins
   * - Metal1
     - rails, 0.44 um
     - every row

.. list-table:: Power and drop (release-1.1, sign-off of each level)
   :header-rows: 1

   * - Figure
     - Value
   * - power on the workload, whole block
     - 55.64 mW (34.94 mW of it in the partitions and SRAMs)
   * - one partition on its own workload
     - 8.54 mW
   * - static drop, top
     - 0.132% (1.59 mV), limit 1.5%
   * - static drop, partition
     - 0.039% (0.46 mV), limit 1.5%

The top's drop takes every TopMetal2 strap as an ideal supply, and the
partition's every TopMetal1 strap, so the two add and the SoC's grid adds its
own drop up to the straps. The block's budget is 3% in all.

Open items
----------

Sign-off's pending list has been empty since run ``closure``. Run
``release-1.1`` passed sign-off at both levels under the release bars.
These items are still open.

.. list-table::
   :header-rows: 1

   * - Item
     - State
   * - the kit's extra DRC rules
     - left out of the whole sign-off of a release over 10,000 cells. Run
       apart on the layouts of run ``release-1.1``, they passed on the
       partition (sign-off's DRC alone, 42 minutes) and on the top with the
       partitions as black boxes (150 minutes). On the flat merged top GDS
       the kit's runner found only its SRAMs' pin shapes off the 5 nm grid
       with the main rules, and its extra rules had not ended after three hours and were stopped, with no result
       (``runs/release-1.1.rst``)
   * - metal density
     - sign-off does not check it, and the block carries no fill. The kit's
       density deck, run by hand on the merged GDS of run ``release-1.1``,
       fails the global minima of every layer but GatPoly: Activ 29.4% (35%),
       Metal1 25.5%, Metal2 12.1%, Metal3 14.7%, Metal4 13.3% and Metal5 9.8%
       (35% each), TopMetal1 10.0% and TopMetal2 13.5% (25% each), and 13 to
       48 windows of 800 um a side per metal under 25%.
       The SoC's fill step must fill the block's area on every layer
   * - antenna rules across the partitions' edges
     - sign-off's antenna check passed at both levels in run
       ``release-1.1``; a stricter reading of the kit's antenna deck, which
       credits no diode that only a higher metal joins, found no violation on
       the merged GDS of run ``release-1.1``, but was run by hand and is not
       part of ``make``
