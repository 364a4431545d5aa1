source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]

# EXTRACTED TIMING
# Both corners read the one set of parasitics that the rules give.
proc extract_routed { } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/5_route.spef
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc routed_misses { } {
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  puts [format "Routed timing: setup %.3f ns, hold %.3f ns" $setup $hold]
  return [expr {$setup < 0 || $hold < $::env(ROUTED_HOLD_SLACK_MARGIN) / 2.0}]
}

extract_routed

# ECO ROUND
# Repairs on the extracted wires, where the routed partition still misses
# setup, or hold by more than half its margin. Only the nets of new, resized or
# moved cells lose their wires and are routed again.
if { [routed_misses] } {
  set block [ord::get_db_block]
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  remove_fillers
  global_route -start_incremental
  set ::env(HOLD_SLACK_MARGIN) $::env(ROUTED_HOLD_SLACK_MARGIN)
  repair_timing_helper {*}$::env(HOLD_REPAIR_ARGS)
  detailed_placement

  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [dict exists $before $name] &&
         [dict get $before $name] == [list [[$inst getMaster] getName] [$inst getLocation]] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && ![$net isSpecial] } {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [dict values $touched] {
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "ECO: [dict size $touched] nets routed again"
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -or_seed $::env(OR_SEED) -verbose 1
  repair_antennas
  check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
  filler_placement $::env(FILL_CELLS)
  global_connect
  extract_routed
  routed_misses
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
