read_db $::env(LAYOUT_ODB)

# The kit has one set of extraction rules, so every corner is extracted from
# the same tables and the files differ only in name.
define_process_corner -ext_model_index 0 $::env(EXTRACT_CORNER)
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
