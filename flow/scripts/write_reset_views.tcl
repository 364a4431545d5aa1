source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# The routed partition on its tree, with the wires of RESET_VIEW_SPEF: sign-off's
# extraction of this corner where its run exists, else the flow's.
read_spef $::env(RESET_VIEW_SPEF)
with_output_to_variable annotation { report_parasitic_annotation }
if { [regexp -all {Found 0 (partially )?unannotated drivers} $annotation] != 2 } {
  error "nets without parasitics in $::env(RESET_VIEW_SPEF):\n$annotation"
}
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# The top's tree allows for the partition's own insertion, so the views count
# none from the source.
set_clock_latency -source 0 [all_clocks]

source [file join [file dirname [info script]] reset_arcs.tcl]
set shifts [reset_arc_shifts rst_*]

# One corner a session, as in write_views.tcl
set liberty $::env(RESET_VIEWS)/$::env(DESIGN_NAME)_$::env(VIEW_CORNER).lib
write_timing_model -corner $::env(VIEW_CORNER) -library_name $::env(DESIGN_NAME)_$::env(VIEW_CORNER) $liberty
shift_reset_arcs $liberty $shifts

# SOURCE LINE
set stream [open $liberty]
set text [read $stream]
close $stream
set stream [open $liberty w]
regexp {^(/\*[^\n]*\*/\n)?(.*)$} $text -> generator body
puts -nonewline $stream $generator
puts $stream "/* Reset pin arcs with the partition's clock insertion delay, by flow/scripts/write_reset_views.tcl from 6_final.odb and $::env(RESET_VIEW_SPEF) */"
puts -nonewline $stream $body
close $stream
