# The worst path from each input port and to each output port, late and early;
# every port but the clocks' where PORT_NAMES is empty.
set names $::env(PORT_NAMES)
if { $names == "" } {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  foreach port [concat [all_inputs] [all_outputs]] {
    if { [get_full_name $port] ni $clock_ports } {
      lappend names [get_full_name $port]
    }
  }
}
set stream [open $::env(PORT_PATHS) w]
puts $stream "port\tcheck\tslack\tarrival\trequired\tendpoint"
foreach name $names {
  set port [get_ports -quiet $name]
  if { [llength $port] != 1 } {
    puts $stream "$name\tmissing\t\t\t\t"
    continue
  }
  set direction [get_property $port direction]
  foreach { check delay } { setup max hold min } {
    if { $direction == "input" } {
      # A path that ends on a pin with no check, such as a reset synchronizer's
      # test bypass input that case analysis cuts, is left out, since a timing
      # model holds no such end.
      set paths {}
      foreach path [find_timing_paths -from $port -path_delay $delay -group_path_count 100 \
          -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set end [get_full_name [get_property $path endpoint]]
        if { [get_property $path endpoint_clock] ni {"" NULL} || [string first / $end] < 0 } {
          lappend paths $path
        }
      }
    } else {
      set paths [find_timing_paths -to $port -path_delay $delay]
    }
    if { [llength $paths] == 0 } {
      puts $stream "$name\t$check\tnone\t\t\t"
      continue
    }
    set path [lindex $paths 0]
    foreach other $paths {
      if { [get_property $other slack] < [get_property $path slack] } {
        set path $other
      }
    }
    set slack [get_property $path slack]
    set arrival [get_property [lindex [get_property $path points] end] arrival]
    set required [expr { $check == "setup" ? $arrival + $slack : $arrival - $slack }]
    puts $stream [join [list $name $check $slack $arrival $required [get_full_name [get_property $path endpoint]]] "\t"]
  }
}
close $stream
puts "PATHS done"
