# UNITS AND GRID
proc to_um { value } {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc to_dbu { value } {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc snap_down { value step { origin 0.0 } } {
  return [expr {$origin + $step * floor(($value - $origin) / $step + 1e-6)}]
}

proc snap_up { value step { origin 0.0 } } {
  return [expr {$origin + $step * ceil(($value - $origin) / $step - 1e-6)}]
}

# QUERIES
proc insts_of_master { master_name } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] == $master_name } {
      lappend found $inst
    }
  }
  return $found
}

proc compare_names { a b } {
  return [string compare -nocase [$a getName] [$b getName]]
}

proc bus_index { name } {
  if { [regexp {\[(\d+)\]$} $name -> index] } {
    return $index
  }
  return 0
}

proc compare_iterms { a b } {
  return [expr {[bus_index [[$a getMTerm] getName]] - [bus_index [[$b getMTerm] getName]]}]
}

proc port_names { pattern } {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { [string match $pattern [$bterm getName]] } {
      lappend names [$bterm getName]
    }
  }
  return $names
}

# Ports of a list that match any of the patterns, in the order of the patterns.
proc pick_ports { names patterns } {
  set picked {}
  foreach pattern $patterns {
    foreach name $names {
      if { [string match $pattern $name] && [lsearch -exact $picked $name] < 0 } {
        lappend picked $name
      }
    }
  }
  return $picked
}

proc sram_outputs { inst } {
  set outputs {}
  foreach iterm [$inst getITerms] {
    if { [string match A_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] != "NULL" } {
      lappend outputs $iterm
    }
  }
  return $outputs
}

# The flop whose D the pin's net reaches directly, if there is exactly one.
proc capture_flop { iterm } {
  set flops {}
  foreach load [[$iterm getNet] getITerms] {
    set master [[$load getInst] getMaster]
    if { [$master isSequential] && [[$load getMTerm] getName] == "D" } {
      lappend flops [$load getInst]
    }
  }
  if { [llength $flops] == 1 } {
    return [lindex $flops 0]
  }
  return ""
}

proc is_clock_gate { inst } {
  return [expr {[$inst findITerm GCLK] != "NULL"}]
}

proc clock_gates_on { net } {
  set gates {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [is_clock_gate $inst] && [[$iterm getMTerm] getName] == "CLK" } {
      lappend gates $inst
    }
  }
  return [lsort -command compare_names $gates]
}

# PLACEMENT
# Anchored cells stay where the floorplan puts them through global placement,
# and the step after it hands them back to legalisation and repair.
proc anchor { inst x y } {
  foreach row [[ord::get_db_block] getRows] {
    if { [[$row getBBox] yMin] == [to_dbu $y] } {
      $inst setOrient [$row getOrient]
      break
    }
  }
  $inst setLocation [to_dbu $x] [to_dbu $y]
  $inst setPlacementStatus FIRM
}

# Pins of a row along a horizontal edge, centred on x.
proc place_pins_along { names layer center_x y pitch } {
  set x [expr {$center_x - $pitch * ([llength $names] - 1) / 2.0}]
  foreach name $names {
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
}

# Pins of a column along a vertical edge, from y in steps of step.
proc place_pins_up { names layer x y step } {
  foreach name $names {
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
    set y [expr {$y + $step}]
  }
}
