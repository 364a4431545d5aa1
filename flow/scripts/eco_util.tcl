# Procedures that the ECO's stages share: the routed top's nets and cells,
# legal places for new cells, incremental routing and the timing of the ECO's
# own ends.

# EXTRACTED WIRES
# The flow's own extraction, written beside the results and read at each corner.
proc extract_routed { stem } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/$stem.spef
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# NETS AND CELLS
proc db_name { name } {
  return [string map {[ \\[ ] \\]} $name]
}

proc loads_of { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] == "INPUT" } {
      lappend loads $iterm
    }
  }
  return $loads
}

proc fanout { net } {
  set count [llength [loads_of $net]]
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] == "OUTPUT" } {
      incr count
    }
  }
  return $count
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] == "OUTPUT" } {
      return $iterm
    }
  }
  return ""
}

proc driver_of_inst { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm getIoType] == "OUTPUT" && [$iterm getNet] != "NULL" } {
      return $iterm
    }
  }
  return ""
}

# Every net whose pins change loses its wires before the incremental route.
set ::touched [dict create]
proc touch { net } {
  if { $net != "NULL" } {
    dict set ::touched [$net getName] $net
  }
}

proc connect { iterm net } {
  touch [$iterm getNet]
  if { [$iterm getNet] != "NULL" } {
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

proc inst_center { inst } {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# LEGAL PLACES
# Only the cells just added move: all others are locked meanwhile.
proc legalize { free } {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [lsearch -exact $free $inst] < 0 } {
      lappend held [list $inst [$inst getPlacementStatus]]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach item $held {
    lassign $item inst status
    $inst setPlacementStatus $status
  }
  check_placement -verbose
}

# ROUTING
# Only the touched nets lose their wires; the router's incremental mode then
# routes them again around everything else.
proc reroute { stem } {
  set count 0
  dict for { name net } $::touched {
    if { [$net isSpecial] } {
      continue
    }
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    incr count
  }
  set ::touched [dict create]
  puts "ECO $stem: $count nets routed again"
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/6_${stem}_drc.rpt -or_seed $::env(OR_SEED) -verbose 1
  extract_routed 6_0_$stem
  return $count
}

# TIMING OF THE ECO'S OWN ENDS
# The data pins of new flops, the pins whose nets the patch changed, and the
# data and scan pins of every flop whose clock leaf took a new flop.
proc eco_slacks { } {
  set setup 1e30
  set hold 1e30
  foreach iterm $::eco_endpoints {
    set pin [sta::db_to_sta_pin $iterm]
    set setup [expr {min($setup, [get_property $pin slack_max])}]
    set hold [expr {min($hold, [get_property $pin slack_min])}]
  }
  return [list $setup $hold]
}

proc write_endpoints { path } {
  set stream [open $path w]
  foreach iterm $::eco_endpoints {
    puts $stream "[[$iterm getInst] getName] [[$iterm getMTerm] getName]"
  }
  close $stream
}

proc read_endpoints { path } {
  set stream [open $path]
  set ::eco_endpoints {}
  foreach line [split [string trim [read $stream]] \n] {
    lassign $line name pin
    set inst [[ord::get_db_block] findInst $name]
    if { $inst == "NULL" || [$inst findITerm $pin] == "NULL" } {
      error "ECO end $name/$pin is not in the database"
    }
    lappend ::eco_endpoints [$inst findITerm $pin]
  }
  close $stream
}

# HOLD
# One round: each ECO end that misses the margin gets a delay cell ahead of its
# pin, the cells take legal places, and their nets are routed again. Returns the
# number of ends that missed; the caller judges the result.
set ::hold_cells 0
set ::rerouted 0
proc hold_round { margin stem name } {
  set misses {}
  foreach iterm $::eco_endpoints {
    set pin [sta::db_to_sta_pin $iterm]
    if { [get_property $pin slack_min] < $margin } {
      lappend misses $iterm
    }
  }
  if { [llength $misses] == 0 } {
    return 0
  }
  global_route -start_incremental
  set added {}
  foreach iterm $misses {
    set pin [sta::db_to_sta_pin $iterm]
    set short [expr {$margin - [get_property $pin slack_min]}]
    set master [expr {$short > 0.15 ? "sg13g2_dlygate4sd3_1" : "sg13g2_dlygate4sd1_1"}]
    puts [format "ECO hold %s: %s/%s %.3f ns short, %s" $stem [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
      $short $master]
    touch [$iterm getNet]
    lassign [inst_center [$iterm getInst]] x y
    insert_buffer -buffer_cell $master -load_pins [list $pin] \
      -location [list [to_um $x] [to_um $y]] -buffer_name $name -net_name $name
    set cell [[driver_of [$iterm getNet]] getInst]
    lappend added $cell
    incr ::hold_cells
    foreach cell_iterm [$cell getITerms] {
      touch [$cell_iterm getNet]
    }
  }
  legalize $added
  incr ::rerouted [reroute $stem]
  return [llength $misses]
}
