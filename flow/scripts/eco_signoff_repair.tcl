# A repair round of the ECO judged on sign-off's parasitics: the ECO'd top as
# the last stage left it, its wires as sign-off's parasitics check extracted
# them at each corner, and the ECO's own ends. An end that misses the hold
# margin gets a delay cell ahead of its pin and its nets are routed again;
# make then has sign-off extract the result again and runs this round once
# more, until no end misses. Setup is checked, not repaired. The summary names
# what the round read and did.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
source [file join [file dirname [info script]] floorplan_util.tcl]
source [file join [file dirname [info script]] eco_util.tcl]
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set round $::env(ECO_REPAIR_ROUND)

# Sign-off's extraction: max RC at the slow corner, min RC at the fast one.
foreach { corner file } { slow slow_1p08V_125C fast fast_1p32V_m40C } {
  if { [lsearch -exact $::env(CORNERS) $corner] < 0 } {
    error "the flow has no corner $corner"
  }
  set spef $::env(ECO_SIGNOFF_PARASITICS)/$file.spef
  if { ![file exists $spef] } {
    error "no sign-off parasitics $spef"
  }
  read_spef -corner $corner $spef
  puts "ECO repair $round: $corner corner from $spef"
}
read_endpoints $::env(RESULTS_DIR)/eco_endpoints.txt
lassign [eco_slacks] setup hold
set whole [list [worst_slack -max] [worst_slack -min]]
puts [format "ECO repair %d on sign-off's parasitics: %d ECO ends, setup %.3f ns, hold %.3f ns;\
whole top setup %.3f ns, hold %.3f ns" $round [llength $::eco_endpoints] $setup $hold {*}$whole]
if { $setup < 0 } {
  error "ECO ends miss setup on sign-off's parasitics ($setup ns): this round repairs hold only"
}

set margin $::env(ROUTED_HOLD_SLACK_MARGIN)
remove_fillers
set missed [hold_round $margin signoff_hold_$round eco_signoff_hold_${round}_]
set stream [open $::env(RESULTS_DIR)/eco_repair_$round.txt w]
puts $stream "missed $missed"
close $stream
if { $missed == 0 } {
  puts "ECO repair $round: no ECO end misses the hold margin of $margin ns on sign-off's parasitics"
  exit 0
}
puts [format "ECO repair %d: %d ends missed %.3f ns; on the flow's extraction after rerouting, setup %.3f ns, hold %.3f ns" \
  $round $missed $margin {*}[eco_slacks]]

repair_antennas
check_antennas -report_file $::env(REPORTS_DIR)/eco_repair_${round}_antennas.log
filler_placement $::env(FILL_CELLS)
global_connect

# The cells added here join the ECO's list of added cells.
set path $::env(REPORTS_DIR)/eco_cells.json
set stream [open $path]
set text [read $stream]
close $stream
set names {}
foreach inst [$block getInsts] {
  if { [string match eco_signoff_hold_${round}_* [$inst getName]] } {
    lappend names [format {"%s"} [$inst getName]]
  }
}
if { ![regsub {^\{"added": \[} $text "\{\"added\": \[[join [lsort $names] {, }], " text] } {
  error "no list of added cells in $path"
}
set stream [open $path w]
puts -nonewline $stream $text
close $stream
puts "ECO repair $round: [llength $names] delay cells added, $::rerouted nets routed again"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
