# Scan twins of the kit's flops, which keep the pins D, CLK, RESET_B and Q
set ::scan_twin {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}

proc scan_twin_master { master } {
  set name [$master getName]
  if { ![dict exists $::scan_twin $name] } {
    return ""
  }
  return [[ord::get_db] findMaster [dict get $::scan_twin $name]]
}
