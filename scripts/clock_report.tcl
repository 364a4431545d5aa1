source [file join [file dirname [info script]] flat_load.tcl]
set_propagated_clock [all_clocks]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
worst_slack -max
report_parasitic_annotation

# CLOCK PATH OF A PIN
# Pins that drive a pin over a wire, or through a cell's arcs
proc fanin { pin role } {
  set found {}
  set edges [[lindex [$pin vertices] 0] in_edge_iterator]
  while { [$edges has_next] } {
    set edge [$edges next]
    if { ($role == "wire") == ([$edge role] == "wire") && [$edge role] ni {width period} } {
      lappend found [$edge from_pin]
    }
  }
  $edges finish
  return [lsort -unique $found]
}

# Clock gates and inverters from a sink outwards, as a list ending in "port" or
# "logic:<cell>"
set ::path_of {}
proc gates_above { pin } {
  set drivers [fanin $pin wire]
  if { [llength $drivers] == 0 } {
    return [list port]
  }
  set driver [lindex $drivers 0]
  set key [get_full_name $driver]
  if { [dict exists $::path_of $key] } {
    return [dict get $::path_of $key]
  }
  if { [llength [get_ports -quiet $key]] > 0 } {
    return [list port]
  }
  set cell [get_cells -of_objects $driver]
  set reference [get_property $cell ref_name]
  if { [string match *lgcp* $reference] } {
    set result [concat [list [get_full_name $cell]] [gates_above [get_pins [get_full_name $cell]/CLK]]]
  } else {
    set inputs [fanin $driver cell]
    if { [llength $inputs] == 1 && [get_property [get_lib_cells -of_objects $cell] is_inverter] } {
      set result [concat [list inverter] [gates_above [lindex $inputs 0]]]
    } elseif { [llength $inputs] == 1 } {
      set result [gates_above [lindex $inputs 0]]
    } else {
      set result [list "logic:[get_full_name $cell]"]
    }
  }
  dict set ::path_of $key $result
  return $result
}

# SINKS
# Each flop and SRAM clock pin of the clock: its late and early arrival of the rising
# edge, and the clock gates above it.
set clock [get_clocks $::env(CLOCK_NAME)]
set stream [open $::env(CLOCK_SINKS) w]
puts $stream "pin\tcell\tlate\tearly\tgates"
set count 0
foreach pin [all_registers -clock_pins -clock $clock] {
  set cell [get_cells -of_objects $pin]
  set reference [get_property $cell ref_name]
  if { [string match *lgcp* $reference] } {
    continue
  }
  puts $stream [join [list [get_full_name $pin] $reference [get_property $pin arrival_max_rise] \
    [get_property $pin arrival_min_rise] [join [gates_above $pin] " "]] "\t"]
  incr count
}
close $stream

# CLOCK GATES
# The gating cells' own clock pins, which all_registers leaves out
set stream [open $::env(CLOCK_GATES) w]
puts $stream "pin\tcell\tlate\tearly\tgates"
set gate_count 0
foreach cell [get_cells -hierarchical -quiet -filter "ref_name =~ *lgcp*" *] {
  set pin [get_pins [get_full_name $cell]/CLK]
  if { [lsearch -exact [get_name [get_property $pin clocks]] $::env(CLOCK_NAME)] < 0 } {
    continue
  }
  puts $stream [join [list [get_full_name $pin] [get_property $cell ref_name] [get_property $pin arrival_max_rise] \
    [get_property $pin arrival_min_rise] [join [gates_above $pin] " "]] "\t"]
  incr gate_count
}
close $stream
puts "CLOCK sinks $count gates $gate_count"

# PARTITION ROOTS
# The cells on each partition's clock port net inside it, where its tree starts.
set stream [open $::env(CLOCK_ROOTS) w]
puts $stream "partition\tpin\tlate\tearly"
foreach instance $::env(CLOCK_PARTITIONS) {
  # clk_sys stays at the top
  set net [get_nets -quiet $instance/$::env(CLOCK_PORT)]
  if { [llength $net] == 0 } {
    continue
  }
  foreach pin [get_pins -of_objects $net] {
    if { [get_property $pin direction] == "input" && ![get_property [get_cells -of_objects $pin] is_hierarchical] } {
      puts $stream [join [list $instance [get_full_name $pin] [get_property $pin arrival_max_rise] \
        [get_property $pin arrival_min_rise]] "\t"]
    }
  }
}
close $stream
# COMMON PATH
# From the clock port forward through buffers and inverters that are their net's
# only load, to the first net that branches: its driver is on the clock path of
# every sink, so OCV there is no skew.
set common ""
set common_name $::env(CLOCK_PORT)
set inverted 0
set net [get_nets $::env(CLOCK_PORT)]
for { set depth 0 } { $depth < 64 } { incr depth } {
  set loads {}
  foreach pin [get_pins -of_objects $net] {
    if { [get_property $pin direction] == "input" && ![get_property [get_cells -of_objects $pin] is_hierarchical] } {
      lappend loads $pin
    }
  }
  if { [llength $loads] != 1 } {
    break
  }
  set cell [get_cells -of_objects [lindex $loads 0]]
  set library_cell [get_lib_cells -of_objects $cell]
  if { ![get_property $library_cell is_buffer] && ![get_property $library_cell is_inverter] } {
    break
  }
  set outputs [get_pins -of_objects $cell -filter "direction == output"]
  if { [llength $outputs] != 1 } {
    break
  }
  set common [lindex $outputs 0]
  set common_name [get_full_name $common]
  set inverted [expr { $inverted ^ [get_property $library_cell is_inverter] }]
  set net [get_nets -of_objects $common]
}
set stream [open $::env(CLOCK_COMMON) w]
puts $stream "pin\tlate\tearly"
if { $common_name == $::env(CLOCK_PORT) } {
  # Nothing but the port is shared, which earns no credit.
  puts $stream [join [list $common_name 0.0 0.0] "\t"]
} else {
  # Behind an odd number of inverters the sinks' rising edge falls here.
  set edge [expr { $inverted ? "fall" : "rise" }]
  puts $stream [join [list $common_name [get_property $common arrival_max_$edge] \
    [get_property $common arrival_min_$edge]] "\t"]
}
close $stream
puts "CLOCK done"
