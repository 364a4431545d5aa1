source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(VIEW_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

# A routed partition is timed on its tree and its extracted wires, and its port
# budgets count from the tree's mean arrival, as in the tree step.
set spef $::env(RESULTS_DIR)/[file rootname $::env(VIEW_ODB)].spef
if { [file exists $spef] } {
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc $::env(VIEW_SDC)
  set_propagated_clock [all_clocks]
} else {
  read_sdc $::env(VIEW_SDC)
  estimate_parasitics -placement
}

# The top's tree allows for the partition's own insertion, so the views count
# none from the source.
set_clock_latency -source 0 [all_clocks]

# The flow runs this once a corner, each in a session of its own: with several
# corners loaded, the fast view takes the slow clock-to-output, which hides hold
# misses at the top.
write_timing_model -corner $::env(VIEW_CORNER) -library_name $::env(DESIGN_NAME)_$::env(VIEW_CORNER) \
  $::env(QUAD_VIEWS)/$::env(DESIGN_NAME)_$::env(VIEW_CORNER).lib

# ABSTRACT
# Metal1 to Metal5 are closed over the whole partition. TopMetal1 holds only the
# supply straps, which are pins: the top routes its crossing wires between them,
# so the closed TopMetal1 area of the abstract is taken out again.
if { $::env(VIEW_CORNER) == "slow" } {
  set lef $::env(QUAD_VIEWS)/$::env(DESIGN_NAME).lef
  write_abstract_lef -bloat_occupied_layers $lef
  set stream [open $lef]
  set text [read $stream]
  close $stream
  set obstructions [string first "\n  OBS" $text]
  set closed [string range $text $obstructions end]
  if { $obstructions < 0 || [regsub {\n\s*LAYER TopMetal1 ;\n\s*RECT[^;]*;} $closed "" closed] != 1 } {
    error "abstract: no closed TopMetal1 area found"
  }
  set text "[string range $text 0 [expr {$obstructions - 1}]]$closed"
  set stream [open $lef w]
  puts -nonewline $stream $text
  close $stream
}
