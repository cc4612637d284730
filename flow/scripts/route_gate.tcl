# timing on the global routes, for the gate ahead of detailed routing
source [file join [file dirname [info script]] corner_table.tcl]
write_corner_table [file join $::env(REPORTS_DIR) grt_corners.rpt]
