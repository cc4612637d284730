set report [file join $::env(REPORTS_DIR) check_setup.rpt]
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $report

# library messages raised while timing is first updated land in the same file
set stream [open $report]
set faults [lsearch -all -inline -not -regexp [split [string trim [read $stream]] "\n"] {^\[(WARNING|INFO) [A-Z]+-[0-9]+\]|^$}]
close $stream
if { $faults != {} } {
  puts [join $faults "\n"]
  utl::error FLW 732 "check_setup reports faults, see $report"
}
puts "check_setup: clean"
