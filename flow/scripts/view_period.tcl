foreach lef $::env(VIEW_LEFS) {
  read_lef $lef
}
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_def $::env(VIEW_DEF)
set ::clock_tree_built 1
foreach sdc $::env(VIEW_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)
set_clock_latency -source 0 [all_clocks]

# worst setup slack between the block's own registers, with its exceptions
set path [find_timing_paths -from [all_registers -clock_pins] -to [all_registers -data_pins] -path_delay max]
if { $path == "" } {
  puts "view_period: no path between registers"
  exit 1
}
set stream [open $::env(VIEW_OUT) w]
puts $stream "slack [get_property $path slack]"
puts $stream "endpoint [get_full_name [get_property $path endpoint]]"
close $stream
