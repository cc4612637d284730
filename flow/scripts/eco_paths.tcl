foreach lib $::env(PATHS_LIBS) {
  read_liberty $lib
}
read_verilog $::env(PATHS_NETLIST)
link_design $::env(PATHS_TOP)
# the flow's SDC names the slow library in each driving cell, so the name is
# dropped and each corner takes the cell from its own libraries
foreach sdc $::env(PATHS_SDC) {
  set stream [open $sdc]
  set constraints [regsub -all -line {^(set_driving_cell.*) -library \S+} [read $stream] {\1}]
  close $stream
  set corner_sdc $::env(PATHS_REPORT).sdc
  set stream [open $corner_sdc w]
  puts -nonewline $stream $constraints
  close $stream
  read_sdc $corner_sdc
  file delete $corner_sdc
}
set_propagated_clock [all_clocks]
read_spef $::env(PATHS_SPEF)

# worst slack through each pin of the fix, setup at the slow corner or hold at the fast one
set side $::env(PATHS_SIDE)
set stream [open $::env(PATHS_REPORT) w]
puts $stream [format "%-16s %-8s %9s  %s" pin check slack/ps endpoint]
foreach pin $::env(PATHS_PINS) {
  set path [find_timing_paths -through [get_pins $pin] -path_delay $side -group_path_count 1]
  if { $path == "" } {
    puts $stream [format "%-16s %-8s %9s  %s" $pin $side none -]
    continue
  }
  set slack [expr { [get_property $path slack] }]
  set endpoint [get_full_name [get_property $path endpoint]]
  puts $stream [format "%-16s %-8s %9.1f  %s" $pin $side $slack $endpoint]
}
puts $stream [format "%-16s %-8s %9.1f  %s" worst $side [expr { [worst_slack -$side] }] design]
close $stream
