source [file join [file dirname [info script]] floorplan_util.tcl]

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [to_um [$core xMin]]
set core_y0 [to_um [$core yMin]]
set core_x1 [to_um [$core xMax]]
set core_y1 [to_um [$core yMax]]
set die_width [to_um [[$block getDieArea] xMax]]
set die_height [to_um [[$block getDieArea] yMax]]

# PARTITIONS
# Quadrant 0 sits south-west and 1 south-east, 2 north-west and 3 north-east.
# The eastern copies are mirrored so that every partition turns its inner edge,
# with the clock and command pins, to the vertical channel.
set partitions [lsort -command compare_names [insts_of_master rxbf_quad]]
if { [llength $partitions] != 4 } {
  error "expected four partitions, found [llength $partitions]"
}
set partition_width [to_um [[[lindex $partitions 0] getMaster] getWidth]]
set partition_height [to_um [[[lindex $partitions 0] getMaster] getHeight]]
set channel $::env(CHANNEL_WIDTH)
set west_x [expr {$core_x0 + $::env(SIDE_GAP)}]
set east_x [expr {$west_x + $partition_width + $channel}]
set south_y [expr {$core_y0 + $::env(SOUTH_STRIP)}]
set north_y [expr {$south_y + $partition_height + $channel}]
set row_top [expr {$north_y + $partition_height}]

foreach inst $partitions place [list \
  [list $west_x $south_y R0] [list $east_x $south_y MY] \
  [list $west_x $north_y R0] [list $east_x $north_y MY]] {
  lassign $place x y orient
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}
# The placer spreads cells over a fixed block's area as over any other; a hard
# blockage on each partition keeps the top's cells in the strips and channels.
foreach inst $partitions {
  set box [$inst getBBox]
  create_blockage -inst [$inst getName] -region [list [to_um [$box xMin]] [to_um [$box yMin]] \
    [to_um [$box xMax]] [to_um [$box yMax]]]
}
set channel_x0 [expr {$west_x + $partition_width}]
set channel_x1 [expr {$channel_x0 + $channel}]
set channel_y0 [expr {$south_y + $partition_height}]
set channel_y1 [expr {$channel_y0 + $channel}]

# RESULT SRAMS
# The two autocorrelation banks stack at the west end of the north strip, which
# keeps the mouth of the vertical channel free. The lower one is mirrored so that
# both pin edges face a shared pin channel that opens east to the logic.
lassign $::env(SRAM_KEEPOUT) keepout_pins keepout_sides
set srams [lsort -command compare_names [insts_of_master RM_IHPSG13_1P_256x64_c2_bm_bist]]
if { [llength $srams] != 2 } {
  error "expected two result SRAMs, found [llength $srams]"
}
set sram_height [to_um [[[lindex $srams 0] getMaster] getHeight]]
set sram_x $core_x0
set lower_y [snap_up [expr {$row_top + $keepout_sides}] 3.78 $core_y0]
set upper_y [expr {$core_y1 - $sram_height}]
foreach inst $srams place [list [list $sram_x $upper_y R0] [list $sram_x $lower_y MX]] {
  lassign $place x y orient
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# KEEP-OUTS
foreach inst $srams {
  set box [$inst getBBox]
  set x0 [to_um [$box xMin]]
  set y0 [to_um [$box yMin]]
  set x1 [to_um [$box xMax]]
  set y1 [to_um [$box yMax]]
  if { [$inst getOrient] == "MX" } {
    lassign [list $keepout_sides $keepout_pins] below above
  } else {
    lassign [list $keepout_pins $keepout_sides] below above
  }
  create_blockage -inst [$inst getName] -region [list \
    [expr {max($x0 - $keepout_sides, $core_x0)}] [expr {max($y0 - $below, $core_y0)}] \
    [expr {min($x1 + $keepout_sides, $core_x1)}] [expr {min($y1 + $above, $core_y1)}]]
}

# PINS
# Each stream bit enters on the south edge right below its partition pin, the
# south row's and the north row's bits of one index side by side, so that every
# bit runs straight up through its registers, and the north row's across the
# south row. The pass-through enters on the west and leaves on the east, at the
# mouth of the horizontal channel. Results, ring, clocks, resets and scan are on
# the north edge, with the core clock over the vertical channel.
set pin_pitch 4.8
foreach quadrant {0 1 2 3} side {-1.2 -1.2 1.2 1.2} {
  set inst [$block findInst u_quad$quadrant]
  foreach name [port_names "smp_q${quadrant}_*"] {
    regsub "^smp_q${quadrant}_" $name "smp_" pin
    set x [to_um [lindex [[$inst findITerm $pin] getAvgXY] 1]]
    place_pin -pin_name $name -layer Metal4 -location [list [expr {$x + $side}] 0] -force_to_die_boundary
  }
}
place_pins_along {pulse_trig} Metal4 [expr {($channel_x0 + $channel_x1) / 2}] 0 0

# The 97 pass-through pins alternate between Metal3 and Metal5, so that both
# columns fit the channel's width and every wire enters it straight.
set channel_middle [expr {($channel_y0 + $channel_y1) / 2}]
set raw_pitch 0.84
foreach side {west east} pattern {raw_in_* raw_out_*} x [list 0 $die_width] {
  set names [lsort -dictionary [port_names $pattern]]
  set per_layer [expr {([llength $names] + 1) / 2}]
  set y0 [expr {$channel_middle - $raw_pitch * ($per_layer - 1) / 2.0}]
  set index 0
  foreach name $names {
    set layer [expr {$index % 2 ? "Metal5" : "Metal3"}]
    set y [expr {$y0 + $raw_pitch * ($index / 2)}]
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
    incr index
  }
}

set middle_x [expr {($channel_x0 + $channel_x1) / 2}]
place_pins_along {clk_core} Metal4 $middle_x $die_height 0
place_pins_along [pick_ports [port_names *] {clk_sys clk_cfg rst_core_n rst_sys_n rst_cfg_n}] Metal4 \
  [expr {$middle_x + 40}] $die_height $pin_pitch
set north_west [pick_ports [port_names *] {ring_* scan_* test_mode}]
place_pins_along $north_west Metal4 [expr {$middle_x - 40 - $pin_pitch * [llength $north_west] / 2.0}] \
  $die_height $pin_pitch
set results [lsort -dictionary [port_names res_*]]
place_pins_along $results Metal4 [expr {$middle_x + 120 + $pin_pitch * [llength $results] / 2.0}] \
  $die_height $pin_pitch

# SCAN FLOPS
source [file join [file dirname [info script]] scan_swap.tcl]

# PASS-THROUGH STAGES
# The three raw-sample stages stand at the west end, the middle and the east end
# of the horizontal channel, each in a region of its own. The middle one leaves
# the crossing of the channels to the clock trunk's end and its branches, and to
# the vertical channel's wires.
set stage_length 400
set crossing_gap 20
set stage_spans [dict create \
  u_pass_west [list [list $core_x0 [expr {$core_x0 + $stage_length}]]] \
  u_pass_mid [list [list [expr {$channel_x0 - $crossing_gap - $stage_length / 2}] [expr {$channel_x0 - $crossing_gap}]] \
    [list [expr {$channel_x1 + $crossing_gap}] [expr {$channel_x1 + $crossing_gap + $stage_length / 2}]]] \
  u_pass_east [list [list [expr {$core_x1 - $stage_length}] $core_x1]]]
dict for { stage spans } $stage_spans {
  set region [odb::dbRegion_create $block $stage]
  foreach span $spans {
    lassign $span x0 x1
    odb::dbBox_create $region [to_dbu $x0] [to_dbu $channel_y0] [to_dbu $x1] [to_dbu $channel_y1]
  }
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region $stage]
  set members 0
  foreach inst [$block getInsts] {
    if { [string match "*.$stage.*" [$inst getName]] } {
      $group addInst $inst
      incr members
    }
  }
  puts "Region $stage: $members cells"
}

# UNITS AT THE VERTICAL CHANNEL
# The beam sum takes the partial sums, which cross the north row beside the
# vertical channel, and the offset unit drives the partitions' offsets down it.
# Both stand in the north strip right above the channel's mouth; left free, the
# placer put them in the south strip, whose paths to the north strip then filled
# the channel.
set unit_boxes [dict create \
  u_core.u_beam_sum [list [expr {$channel_x0 - 250}] [expr {$row_top + 4}] [expr {$channel_x1 + 250}] [expr {$row_top + 49}]] \
  u_core.u_offsets [list [expr {$channel_x0 - 60}] [expr {$row_top + 53}] [expr {$channel_x1 + 60}] [expr {$row_top + 98}]]]
dict for { unit box } $unit_boxes {
  lassign $box x0 y0 x1 y1
  set region [odb::dbRegion_create $block $unit]
  odb::dbBox_create $region [to_dbu $x0] [to_dbu $y0] [to_dbu $x1] [to_dbu $y1]
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region $unit]
  set members 0
  foreach inst [$block getInsts] {
    if { [string match "$unit.*" [$inst getName]] } {
      $group addInst $inst
      incr members
    }
  }
  puts "Region $unit: $members cells"
}

# CHANNELS AND GAPS
# The channels carry the pass-through, the commands, the ring hops and the
# clock trunk; the gaps lead the pass-through and the crossing wires in. The
# placer had filled them with the north strip's logic, whose wires then crowded
# them and crossed the partitions. Soft blockages keep the placer out and let
# legalisation put the tree's buffers and repair buffers there; with a density
# limit, legalisation treated them as closed and moved the pass-through's
# buffers to the strips, a millimetre away.
set soft_boxes {}
set free_x $core_x0
foreach span [lsort -real -index 0 [concat {*}[dict values $stage_spans]]] {
  lassign $span x0 x1
  if { $x0 > $free_x } {
    lappend soft_boxes [list $free_x $channel_y0 $x0 $channel_y1]
  }
  set free_x $x1
}
lappend soft_boxes [list $channel_x0 $south_y $channel_x1 $channel_y0]
lappend soft_boxes [list $channel_x0 $channel_y1 $channel_x1 $row_top]
foreach x_range [list [list $core_x0 $west_x] [list [expr {$east_x + $partition_width}] $core_x1]] {
  lassign $x_range x0 x1
  lappend soft_boxes [list $x0 $south_y $x1 $channel_y0]
  lappend soft_boxes [list $x0 $channel_y1 $x1 $row_top]
}
foreach box $soft_boxes {
  lassign $box x0 y0 x1 y1
  set blockage [odb::dbBlockage_create $block [to_dbu $x0] [to_dbu $y0] [to_dbu $x1] [to_dbu $y1]]
  $blockage setSoft
}

# Above the north partitions' pins the vertical channel only carries wires. A
# hard blockage there keeps legalisation from spilling the north strip's cells
# into its mouth, as it did next to the regions above.
set pins_top [expr {$north_y + 760}]
create_blockage -region [list $channel_x0 $pins_top $channel_x1 $row_top]
