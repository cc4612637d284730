source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set corner $::env(CORNERS)
if { [llength $corner] != 1 } {
  utl::error FLW 771 "report one corner a session, not $corner"
}

read_db $::env(RESULTS_DIR)/3_place.odb

# the flow's SDC names the slow library in each driving cell, so the name is
# dropped and each corner takes the cell from its own libraries
set stream [open $::env(RESULTS_DIR)/3_place.sdc]
set constraints [regsub -all -line {^(set_driving_cell.*) -library \S+} [read $stream] {\1}]
close $stream
set corner_sdc $::env(CORNER_REPORT).sdc
set stream [open $corner_sdc w]
puts -nonewline $stream $constraints
close $stream
read_sdc $corner_sdc
file delete $corner_sdc

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# setup at the slow corner, hold at the fast one
set side [dict get {slow max fast min} $corner]
set check [dict get {max setup min hold} $side]
set worst [worst_slack -$side]
set total [total_negative_slack -$side]
set failing [llength [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]

set stream [open $::env(CORNER_REPORT) w]
puts $stream [format "%-10s %-5s %-5s %9.1f %10.1f %6d" $::env(DESIGN_NAME) $corner $check $worst $total $failing]
close $stream
