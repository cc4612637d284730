# endpoints are checked on the netlist as synthesized, before the spares join it
source [file join [file dirname [info script]] check_endpoints.tcl]
source [file join [file dirname [info script]] spare_cells.tcl]
