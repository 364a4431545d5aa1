foreach library $::env(POWER_LIBERTY) {
    read_liberty $library
}
foreach netlist $::env(POWER_NETLISTS) {
    read_verilog $netlist
}
link_design $::env(POWER_TOP)
read_sdc $::env(POWER_SDC)

# ACTIVITY OF THE WINDOW
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
report_activity_annotation

# POWER
report_power -digits 6

# POWER OF EACH STANDARD CELL
if {[info exists ::env(POWER_CELLS)]} {
    set cells [get_cells -hierarchical -filter {is_hierarchical==0 && ref_name=~sg13g2_*} *]
    report_power -instances $cells -digits 9 > $::env(POWER_CELLS)
}
