# RESET PIN ARCS
# The level above bounds the reset pins with set_max_delay -ignore_clock_latency,
# as flat timing does. The timing model refers every check to the clock pin, so
# its reset arcs leave out the clock's insertion delay to the synchronizers, and
# the level above times them optimistic by that much. It is measured before the
# model is written and added back afterwards. The slacks below are those of the
# data paths alone only while the level's own SDC bounds these ports with
# -ignore_clock_latency too, as both levels' SDCs do.

# The model holds the largest data - latency over the endpoints, flat timing the
# largest data; an endpoint's data is the worst endpoint's less their slack difference.
proc reset_arc_shifts { pattern } {
  set shifts {}
  foreach port [get_ports -quiet $pattern] {
    foreach clock [all_clocks] {
      set paths [find_timing_paths -from $port -to $clock -path_delay max \
        -group_path_count 1000 -endpoint_path_count 1 -unique_paths_to_endpoint]
      if { [llength $paths] == 0 } {
        continue
      }
      set worst ""
      set shift ""
      foreach path $paths {
        set clock_pin [get_property $path endpoint_clock_pin]
        if { $clock_pin == "" } {
          error "reset arcs: [get_full_name [get_property $path endpoint]] has no clock pin"
        }
        set slack [get_property $path slack]
        set latency [get_property $clock_pin arrival_min_rise]
        if { $worst == "" || $slack < $worst } {
          set worst $slack
        }
        if { $shift == "" || $slack + $latency < $shift } {
          set shift [expr { $slack + $latency }]
          set endpoint [get_full_name [get_property $path endpoint]]
        }
      }
      set shift [expr { $shift - $worst }]
      puts [format "reset arc %s %s: +%.4f ns from %d endpoints, set by %s" \
        [get_full_name $port] [get_name $clock] $shift [llength $paths] $endpoint]
      dict set shifts [get_full_name $port] [get_name $clock] $shift
    }
  }
  return $shifts
}

# Every row of each constraint table of the arc becomes its first row, at the
# clock pin's smallest slew, plus the shift: the insertion delay grows with the
# clock pin's slew, and the top's check no longer includes it.
proc shift_reset_arcs { liberty shifts } {
  set stream [open $liberty]
  set lines [split [read $stream] "\n"]
  close $stream

  set result {}
  set shifted {}
  set port ""
  set clock ""
  set table {}
  foreach line $lines {
    if { [regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> name] } {
      set port [expr { [dict exists $shifts $name] ? $name : "" }]
      set clock ""
    } elseif { $port != "" && [regexp {^\s*timing\(\)\s*\{} $line] } {
      set clock ""
    } elseif { $port != "" && [regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> name] } {
      set clock [expr { [dict exists $shifts $port $name] ? $name : "" }]
    }

    if { $clock == "" || ([llength $table] == 0 && ![regexp {^\s*values\(} $line]) } {
      lappend result $line
      continue
    }
    lappend table $line
    if { ![regexp {\);\s*$} $line] } {
      continue
    }

    # One constraint table, all of its rows read
    set rows [regexp -all -inline {"[^"]*"} [join $table "\n"]]
    set shift [dict get $shifts $port $clock]
    set values {}
    foreach value [split [string trim [lindex $rows 0] \"] ,] {
      set value [regsub {\.?0+$} [format %.5f [expr { $value + $shift }]] ""]
      lappend values [expr { $value eq "-0" ? "0" : $value }]
    }
    set row "\"[join $values ,]\""
    set count [llength $rows]
    if { $count != [llength $table] } {
      error "reset arcs: a row of the table from $clock to $port spans lines"
    }
    for { set index 0 } { $index < $count } { incr index } {
      regexp {^(\s*(?:values\()?)} [lindex $table $index] -> lead
      set tail [expr { $index == $count - 1 ? ");" : ",\\" }]
      lappend result "$lead$row$tail"
    }
    lappend shifted "$port $clock"
    set table {}
  }

  dict for { port clocks } $shifts {
    foreach clock [dict keys $clocks] {
      if { "$port $clock" ni $shifted } {
        error "reset arcs: $liberty has no constraint from $clock to $port"
      }
    }
  }
  set stream [open $liberty w]
  puts -nonewline $stream [join $result "\n"]
  close $stream
}
