foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEWS_ODB)

# the layer values are read in the libraries' units, so the libraries come first
source $::env(VIEWS_RC)
estimate_parasitics -placement -spef_file $::env(VIEWS_SPEF)
write_verilog $::env(VIEWS_NETLIST)
