foreach library $::env(POWER_LIBERTY) {
    read_liberty $library
}
foreach netlist $::env(POWER_NETLISTS) {
    read_verilog $netlist
}
link_design $::env(POWER_TOP)

# WIRES
# The top's SPEF first, then each partition copy's under its instance. Routed levels take
# the clock tree's own slews, which ideal clocks would set to zero at every flop.
if {[info exists ::env(POWER_SPEF)]} {
    foreach {path spef} $::env(POWER_SPEF) {
        if {$path == ""} {
            read_spef $spef
        } else {
            read_spef -path $path $spef
        }
    }
    report_parasitic_annotation
    set ::clock_tree_built 1
}
read_sdc $::env(POWER_SDC)
if {[info exists ::env(POWER_SPEF)]} {
    set_propagated_clock [all_clocks]
}

# ACTIVITY OF THE WINDOW
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
report_activity_annotation

# POWER
report_power -digits 6

# POWER OF EACH CELL
# The class follows the power report's groups: a cell whose outputs all carry a clock is
# clock tree, and a cell without outputs (diode, fill, decap) is counted apart.
if {[info exists ::env(POWER_CELLS)]} {
    set registers {}
    foreach cell [all_registers -cells] {
        dict set registers [get_full_name $cell] 1
    }
    set scene [sta::cmd_scene]
    set stream [open $::env(POWER_CELLS) w]
    puts $stream "instance\tcell\tclass\tinternal\tswitching\tleakage\ttotal"
    set count 0
    foreach cell [get_cells -hierarchical -filter {is_hierarchical==0} *] {
        set name [get_full_name $cell]
        set reference [get_property $cell ref_name]
        set outputs [get_pins -quiet -of_objects $cell -filter {direction==output}]
        if {[string match RM_* $reference]} {
            set class macro
        } elseif {[llength $outputs] == 0} {
            set class physical
        } else {
            set class clock
            foreach pin $outputs {
                if {![sta::is_clock $pin]} {
                    set class [expr {[dict exists $registers $name] ? "register" : "logic"}]
                    break
                }
            }
        }
        puts $stream [join [concat [list $name $reference $class] [sta::instance_power $cell $scene]] "\t"]
        incr count
    }
    close $stream
    puts "cells $count"
}
