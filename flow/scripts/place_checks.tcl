source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CHECK_ODB) 2_floorplan.sdc

set block [ord::get_db_block]
set problems {}

# CONSTRAINTS THAT MATCH NOTHING
# The flow's own SDC is rewritten from what matched, so the designer's file is
# read again here with each query counting the patterns that found nothing.
set ::unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
  rename $command checked_$command
  proc $command { args } [string map [list COMMAND $command] {
    set found [checked_COMMAND {*}$args]
    if { [llength $found] == 0 && [lsearch -exact $args -quiet] < 0 } {
      lappend ::unmatched "COMMAND $args"
    }
    return $found
  }]
}
read_sdc $::env(CHECK_SDC)
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
  rename $command {}
  rename checked_$command $command
}
foreach query $::unmatched {
  lappend problems "constraint matches nothing: $query"
}

# UNCONSTRAINED ENDPOINTS
set listing $::env(REPORTS_DIR)/unconstrained.txt
check_setup -verbose -unconstrained_endpoints > $listing
# The timer also lists an endpoint whose own check no clocked data reaches,
# such as a partition's reset pin, which its view checks against clk_core,
# when a set_max_delay bounds every path into it; such an endpoint is kept.
set stream [open $listing]
foreach line [split [read $stream] "\n"] {
  if { [regexp {^\s+(\S+)$} $line -> pin] } {
    set endpoint [get_pins -quiet $pin]
    if { $endpoint == "" } {
      set endpoint [get_ports -quiet $pin]
    }
    set bounded 0
    foreach path [find_timing_paths -to $endpoint -path_delay max] {
      if { [get_property $path slack] < 1e20 } {
        set bounded 1
      }
    }
    if { !$bounded } {
      lappend problems "unconstrained endpoint: $pin"
    }
  }
}
close $stream

# MACROS
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if { ![$inst isFixed] } {
    lappend problems "macro $name is not fixed"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
       [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend problems "macro $name leaves the core"
  }
  if { [$box xMin] % $grid != 0 || [$box yMin] % $grid != 0 } {
    lappend problems "macro $name is off the manufacturing grid"
  }
  if { [lsearch -exact $::env(MACRO_ORIENTATIONS) [$inst getOrient]] < 0 } {
    lappend problems "macro $name stands in [$inst getOrient]"
  }
  foreach other $macros {
    if { [string compare $name [$other getName]] >= 0 } {
      continue
    }
    set other_box [$other getBBox]
    set overlap_x [expr {min([$box xMax], [$other_box xMax]) - max([$box xMin], [$other_box xMin])}]
    set overlap_y [expr {min([$box yMax], [$other_box yMax]) - max([$box yMin], [$other_box yMin])}]
    if { $overlap_x > 0 && $overlap_y > 0 } {
      lappend problems "macros $name and [$other getName] overlap"
    }
  }
}

# SUPPLIES
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type != "POWER" && $type != "GROUND" } {
      continue
    }
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] != $type } {
      incr open_supplies
      if { $open_supplies <= 10 } {
        lappend problems "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if { $open_supplies > 10 } {
  lappend problems "[expr {$open_supplies - 10}] more supply pins are not connected"
}
# Before legalisation the cells' rails are off their rows: the grid alone is
# checked then, with the macros, and the cells by their supply nets above.
set grid_check_options {}
if { [string match 3_* $::env(CHECK_ODB)] && ![string match 3_5* $::env(CHECK_ODB)] } {
  set grid_check_options -floorplanning
}
foreach net [$block getNets] {
  if { [$net getSigType] == "POWER" || [$net getSigType] == "GROUND" } {
    if { [llength [$net getSWires]] == 0 } {
      lappend problems "supply net [$net getName] has no grid"
    } elseif { [catch { check_power_grid -net [$net getName] {*}$grid_check_options } message] } {
      lappend problems "supply net [$net getName]: $message"
    }
  }
}

# VERDICT
set report [open $::env(REPORTS_DIR)/place_checks.txt w]
foreach problem $problems {
  puts $report $problem
}
close $report
puts "Placement checks: [llength $macros] macros, [llength $problems] problems"
foreach problem [lrange $problems 0 29] {
  puts "  $problem"
}
if { [llength $problems] > 0 } {
  exit 1
}
