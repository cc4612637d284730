# extracted wires for each corner
# The final report reads its parasitics once, for the first corner alone, so
# fast-corner hold would be timed on estimates.
set spef [file join $::env(RESULTS_DIR) 6_final.spef]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

source [file join [file dirname [info script]] corner_table.tcl]
write_corner_table [file join $::env(REPORTS_DIR) final_corners.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $::env(REPORTS_DIR) final_electrical.rpt]
