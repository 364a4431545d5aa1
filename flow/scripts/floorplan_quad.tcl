source [file join [file dirname [info script]] floorplan_util.tcl]

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [to_um [$core xMin]]
set core_y0 [to_um [$core yMin]]
set core_x1 [to_um [$core xMax]]
set core_y1 [to_um [$core yMax]]
set die_width [to_um [[$block getDieArea] xMax]]
set die_height [to_um [[$block getDieArea] yMax]]

# RECORD SRAMS
# The three record SRAMs stand in a column on the west (outer) edge. Their pins
# lie on one long edge: the lowest is mirrored so that it and the middle one face
# a shared pin channel, and the highest faces down into the channel below it.
set srams [lsort -command compare_names [insts_of_master RM_IHPSG13_1P_512x64_c2_bm_bist]]
if { [llength $srams] != 3 } {
  error "expected three record SRAMs, found [llength $srams]"
}
set sram_height [to_um [[[lindex $srams 0] getMaster] getHeight]]
set sram_width [to_um [[[lindex $srams 0] getMaster] getWidth]]
set channel [snap_down [expr {($core_y1 - $core_y0 - 3 * $sram_height) / 2}] 3.78]

set sram_places [list \
  [list $core_x0 $core_y0 MX] \
  [list $core_x0 [expr {$core_y0 + $sram_height + $channel}] R0] \
  [list $core_x0 [expr {$core_y1 - $sram_height}] R0]]
foreach inst $srams place $sram_places {
  lassign $place x y orient
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# KEEP-OUTS
# A narrow band on the pin edge leaves the read-capture flops next to the pins,
# a wider one on the other edges keeps cells out of the SRAMs' corners and gaps.
lassign $::env(SRAM_KEEPOUT) keepout_pins keepout_sides
foreach inst $srams {
  set box [$inst getBBox]
  set x0 [to_um [$box xMin]]
  set y0 [to_um [$box yMin]]
  set x1 [to_um [$box xMax]]
  set y1 [to_um [$box yMax]]
  if { [$inst getOrient] == "MX" } {
    set below $keepout_sides
    set above $keepout_pins
  } else {
    set below $keepout_pins
    set above $keepout_sides
  }
  create_blockage -inst [$inst getName] -region [list \
    [expr {max($x0 - $keepout_sides, $core_x0)}] [expr {max($y0 - $below, $core_y0)}] \
    [expr {min($x1 + $keepout_sides, $core_x1)}] [expr {min($y1 + $above, $core_y1)}]]
}

# PINS
# Streams enter from the south and partial sums leave to the north, both over the
# logic east of the SRAMs, apart from each other so that the top's crossing wires
# of the two rows do not meet in the horizontal channel. Everything else faces the
# vertical channel on the east, with the core clock in the middle of that edge.
set logic_x0 [expr {$core_x0 + $sram_width + $keepout_sides}]
set logic_width [expr {$core_x1 - $logic_x0}]
set pin_pitch 4.8

set stream_pins [lsort -dictionary [port_names smp_*]]
set psum_pins [lsort -dictionary [port_names psum_*]]
place_pins_along $stream_pins Metal4 [expr {$logic_x0 + 0.3 * $logic_width}] 0 $pin_pitch
place_pins_along $psum_pins Metal4 [expr {$logic_x0 + 0.7 * $logic_width}] $die_height $pin_pitch

set east_pins {}
foreach name [lsort -dictionary [port_names *]] {
  if { $name != "clk_core" && [lsearch -exact [concat $stream_pins $psum_pins] $name] < 0 } {
    lappend east_pins $name
  }
}
set east_below [pick_ports $east_pins {cg_* rst_core_n quad_id* clk_cfg rst_cfg_n ring_* test_mode scan_*}]
set east_above {}
foreach name $east_pins {
  if { [lsearch -exact $east_below $name] < 0 } {
    lappend east_above $name
  }
}
set middle [expr {($core_y0 + $core_y1) / 2}]
place_pins_up {clk_core} Metal3 $die_width $middle 0
place_pins_up $east_above Metal3 $die_width [expr {$middle + 2 * $pin_pitch}] $pin_pitch
place_pins_up $east_below Metal3 $die_width [expr {$middle - 2 * $pin_pitch}] [expr {-$pin_pitch}]

# SCAN FLOPS
# Flops become scan flops before the grid is built, while the rows are still empty.
source [file join [file dirname [info script]] scan_swap.tcl]
