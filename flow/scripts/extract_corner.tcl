foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# via resistances
# The technology LEF gives the cut layers none, so they are taken from the
# platform's set_layer_rc lines (kilohms), as the layout's own sessions have them.
set stream [open $::env(EXTRACT_RC)]
set vias [regexp -all -inline -line {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} [read $stream]]
close $stream
if { $vias == {} } {
  error "no via resistance in $::env(EXTRACT_RC)"
}
foreach {line layer resistance} $vias {
  [[ord::get_db_tech] findLayer $layer] setResistance [expr { $resistance * 1000.0 }]
}

# The kit has one set of extraction rules, so every corner is extracted from
# the same tables and the files differ only in name.
define_process_corner -ext_model_index 0 $::env(EXTRACT_CORNER)
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
