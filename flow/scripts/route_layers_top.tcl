source [file join [file dirname [info script]] floorplan_util.tcl]

# LAYER ADJUSTMENTS
# In the strips Metal2 and Metal3 keep room for the cells' pins, as in the
# partition. The channels hold few cells, the pass-through stages at about half
# their area, so there the lower layers carry the commands, ring hops and the
# pass-through along them. The
# router counts TopMetal1 at its rule pitch, a little over two wires a gcell,
# and any cut leaves only one over the partitions, where the crossing streams
# and partial sums have nothing else.
set_global_routing_layer_adjustment Metal2 0.1
set_global_routing_layer_adjustment Metal3-Metal5 0.05
set_global_routing_layer_adjustment TopMetal1 0

set block [ord::get_db_block]
set core [$block getCoreArea]
set partitions [lsort -command compare_names [insts_of_master rxbf_quad]]
set row_bottom [to_um [[[lindex $partitions 0] getBBox] yMin]]
set row_top [to_um [[[lindex $partitions 2] getBBox] yMax]]
set dense [list \
  [list [to_um [$core xMin]] [to_um [$core yMin]] [to_um [$core xMax]] $row_bottom] \
  [list [to_um [$core xMin]] $row_top [to_um [$core xMax]] [to_um [$core yMax]]]]
foreach box $dense {
  set_global_routing_region_adjustment $box -layer Metal2 -adjustment 0.65
  set_global_routing_region_adjustment $box -layer Metal3 -adjustment 0.5
  set_global_routing_region_adjustment $box -layer Metal4 -adjustment 0.15
  set_global_routing_region_adjustment $box -layer Metal5 -adjustment 0.15
}

source [file join [file dirname [info script]] crossing_nets.tcl]

# The repairs after global routing sized the partial-sum drivers down to
# sg13g2_buf_1, whose 0.3 pF limit a detoured crossing then broke (324 fF).
# They keep the size that they were given.
set_dont_touch [get_cells crossing_driver_*]
