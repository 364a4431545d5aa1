source [file join [file dirname [info script]] floorplan_util.tcl]

# DIE FROM THE PARTITION
# The two rows of partitions with the horizontal channel, the south strip and
# the north strip give the height; the width follows from the landscape aspect,
# and what it leaves beside the two columns and the vertical channel is split
# into the west and east gaps.
set partition [[ord::get_db] findMaster rxbf_quad]
if { $partition == "NULL" } {
  error "no view of rxbf_quad is loaded"
}
set partition_width [to_um [$partition getWidth]]
set partition_height [to_um [$partition getHeight]]
set channel $::env(CHANNEL_WIDTH)
set margin $::env(OUTLINE_MARGIN)

set south_strip [snap_up $::env(SOUTH_STRIP) 3.78]
set core_height [snap_up [expr {$south_strip + 2 * $partition_height + $channel + $::env(NORTH_STRIP)}] 3.78]
set north_strip [expr {$core_height - $south_strip - 2 * $partition_height - $channel}]
set die_height [expr {$core_height + 2 * $margin}]
set side_gap [snap_down [expr {($::env(DIE_ASPECT) * $die_height - 2 * 7.68 - 2 * $partition_width - $channel) / 2}] 0.48]
if { $side_gap < 10 } {
  error "the west and east gaps would be only $side_gap um"
}
set core_width [expr {2 * $partition_width + $channel + 2 * $side_gap}]
set die_width [expr {$core_width + 2 * 7.68}]

set ::env(DIE_AREA) [format "0 0 %.2f %.2f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" 7.68 $margin [expr {7.68 + $core_width}] [expr {$margin + $core_height}]]
set ::env(SOUTH_STRIP) $south_strip
set ::env(SIDE_GAP) $side_gap

set report [open $::env(REPORTS_DIR)/outline.json w]
puts $report [format {{"partition_um": [%.2f, %.2f], "channel_um": %.2f, "side_gap_um": %.2f,
 "south_strip_um": %.2f, "north_strip_um": %.2f, "core_um": [%.2f, %.2f], "die_um": [%.2f, %.2f],
 "aspect": %.4f}} $partition_width $partition_height $channel $side_gap $south_strip $north_strip \
  $core_width $core_height $die_width $die_height [expr {$die_width / $die_height}]]
close $report
puts "Outline: die $::env(DIE_AREA), core $::env(CORE_AREA), south strip $south_strip um, north strip $north_strip um"
