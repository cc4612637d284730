set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set check [dict get {slow setup fast hold} $corner]
set side [dict get {setup max hold min} $check]
set limit $::env(FLAT_UNANNOTATED_LIMIT)

# inputs
set inputs [concat $::env(FLAT_LEFS) $::env(FLAT_LIBS) $::env(FLAT_BLOCK_NETLIST) $::env(FLAT_TOP_NETLIST) \
  $::env(FLAT_BLOCK_SPEF) $::env(FLAT_TOP_SPEF) $::env(FLAT_SDC)]
set missing {}
foreach path $inputs {
  if { ![file isfile $path] || [file size $path] == 0 } {
    lappend missing $path
  }
}
if { [llength $missing] } {
  utl::error FLW 791 "flat timing $mode $corner: missing or empty input: $missing"
}

foreach lef $::env(FLAT_LEFS) {
  read_lef $lef
}
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}

# the slice as a module of the flat design, not as its abstract
read_verilog $::env(FLAT_BLOCK_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design -hier $::env(FLAT_TOP)

set slice_names [lsort [lmap slice [get_cells -hierarchical -filter "ref_name =~ $::env(FLAT_BLOCK)*" *] {
  get_full_name $slice
}]]
if { [llength $slice_names] != 4 } {
  utl::error FLW 792 "expected four $::env(FLAT_BLOCK) instances, found: $slice_names"
}

# extracted wires, the slice's file once under each instance
# The SDC's set_load lines are timed only once the files are read again, so
# the wires are read before the constraints (for the mean clock arrival) and after.
proc read_wires {} {
  read_spef $::env(FLAT_TOP_SPEF)
  foreach name $::slice_names {
    read_spef -path $name $::env(FLAT_BLOCK_SPEF)
  }
}
read_wires

# constraints of the mode on the built trees
set ::clock_tree_built 1
set ::env(SIGNOFF_CORNER) $corner
read_sdc $::env(FLAT_SDC)
# each object list of the slice's own constraints is named under every instance
foreach sdc $::env(FLAT_BLOCK_SDC) {
  set stream [open $sdc]
  set text [read $stream]
  close $stream
  foreach name $::slice_names {
    set scoped $text
    foreach kind {cells pins} {
      while { [regexp "\\\[get_$kind \\{(\[^\}\]*)\\}\\\]" $scoped whole names] } {
        set prefixed [join [lmap object $names { string cat $name / $object }]]
        set scoped [string map [list $whole "\[get_${kind}_scoped \{$prefixed\}\]"] $scoped]
      }
    }
    set scoped [string map {get_cells_scoped get_cells get_pins_scoped get_pins} $scoped]
    set scoped_sdc [file join [file dirname $::env(FLAT_REPORT)] [file tail $sdc].$name.sdc]
    set stream [open $scoped_sdc w]
    puts -nonewline $stream $scoped
    close $stream
    read_sdc $scoped_sdc
  }
}
set_propagated_clock [all_clocks]

# The top's constraints derate the memories that the top instantiates. The
# slice's state memories also have a typical view only, so they take the
# slice's derates here, the kit's ratios that scripts/memory_derates.py prints.
set state_memories [get_lib_cells */fakeram_256x64]
set_timing_derate -early -cell_delay 0.67 $state_memories
set_timing_derate -late -cell_delay 1.60 $state_memories
set state_hold_check 1.0
if { $corner == "slow" } {
  set state_hold_check 1.65
}
set_timing_derate -early -cell_check $state_hold_check $state_memories
set_timing_derate -late -cell_check 1.77 $state_memories
read_wires

# annotation
# A driver whose net has no load carries no wire and is not counted against
# the bound. A net that leaves its level through a slice pin counts as loaded.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set section ""
set listed [dict create full {} partial {}]
set counts [dict create]
foreach line [split $annotation "\n"] {
  if { [regexp {^Found (\d+) unannotated drivers} $line -> count] } {
    set section full
    dict set counts full $count
  } elseif { [regexp {^Found (\d+) partially unannotated drivers} $line -> count] } {
    set section partial
    dict set counts partial $count
  } elseif { [string trim $line] != "" && $section != "" } {
    dict lappend listed $section [string trim $line]
  } elseif { [string trim $line] != "" } {
    utl::error FLW 793 "flat timing $mode $corner: annotation line not understood: $line"
  }
}
foreach section {full partial} {
  if { ![dict exists $counts $section] || [dict get $counts $section] != [llength [dict get $listed $section]] } {
    utl::error FLW 793 "flat timing $mode $corner: annotation report not understood: $annotation"
  }
}

proc has_load { name } {
  set object [get_pins -quiet $name]
  if { $object == "" } {
    set object [get_ports -quiet $name]
  }
  set net [get_nets -of_objects $object]
  return [expr { [llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1 }]
}

set unannotated 0
set unloaded 0
foreach name [concat [dict get $listed full] [dict get $listed partial]] {
  if { [has_load $name] } {
    incr unannotated
  } else {
    incr unloaded
  }
}

# boundary pins of the slices, the clock pin aside
set boundary {}
foreach name $slice_names {
  foreach pin [get_pins $name/*] {
    if { [get_property $pin direction] != "inout" && [lindex [split [get_full_name $pin] /] end] != "clk_core" } {
      lappend boundary $pin
    }
  }
}

proc failing_endpoints { args } {
  return [llength [find_timing_paths -path_delay $::side -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1 {*}$args]]
}

proc slack_of { paths } {
  if { [llength $paths] == 0 } {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

set crossing_paths [find_timing_paths -path_delay $side -through $boundary -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
set worst_all [worst_slack -$side]
set worst_crossing [slack_of $crossing_paths]
set registers [all_registers]
set worst_registers [slack_of [find_timing_paths -path_delay $side -from $registers -to $registers -group_path_count 1 -endpoint_path_count 1 \
  -sort_by_slack]]
set failing_all [failing_endpoints]
set failing_registers [failing_endpoints -from $registers -to $registers]
set failing_crossing [failing_endpoints -through $boundary]
if { $worst_crossing == "" } {
  utl::error FLW 794 "flat timing $mode $corner: no timed path crosses a slice boundary"
}

# the slice pin that a crossing path passes: the net of its last point inside
# a slice on the way out, or of its first point inside one on the way in
proc in_slice { name } {
  return [expr { [lindex [split $name /] 0] in $::slice_names }]
}

proc boundary_pin { path } {
  set outward [in_slice [get_full_name [get_property $path startpoint]]]
  set nets {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if { [in_slice [get_full_name $pin]] } {
      lappend nets [get_full_name [get_nets -of_objects $pin]]
    } elseif { !$outward && [llength $nets] } {
      break
    }
  }
  return [lindex $nets [expr { $outward ? "end" : 0 }]]
}

# report
set stream [open $::env(FLAT_REPORT) w]
puts $stream "$mode mode, $corner corner, $check"
puts $stream ""
puts $stream "Libraries: [llength $::env(FLAT_LIBS)] files of the $corner corner"
puts $stream "Parasitics: $::env(FLAT_TOP_SPEF) at the top, $::env(FLAT_BLOCK_SPEF) under each of $slice_names"
puts $stream "Annotation: $unannotated loaded drivers without full parasitics (bound $limit), $unloaded more on nets with no load"
puts $stream "Boundary pins: [llength $boundary]"
puts $stream ""
puts $stream [format "%-10s %9s %9s" scope worst/ps failing]
puts $stream [format "%-10s %9.1f %9d" all $worst_all $failing_all]
puts $stream [format "%-10s %9.1f %9d" registers $worst_registers $failing_registers]
puts $stream [format "%-10s %9.1f %9d" crossing $worst_crossing $failing_crossing]
puts $stream ""
puts $stream "Worst crossing paths, one an endpoint"
puts $stream [format "%9s  %-48s %-28s %s" slack/ps startpoint "slice pin" endpoint]
foreach path $crossing_paths {
  puts $stream [format "%9.1f  %-48s %-28s %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [boundary_pin $path] [get_full_name [get_property $path endpoint]]]
}
puts $stream ""
close $stream
report_checks -path_delay $side -group_path_count 1 -fields {net fanout capacitance slew} -digits 1 >> $::env(FLAT_REPORT)
report_checks -path_delay $side -through $boundary -group_path_count 1 -fields {net fanout capacitance slew} -digits 1 \
  >> $::env(FLAT_REPORT)
report_parasitic_annotation -report_unannotated >> $::env(FLAT_REPORT)

# one row for the summary table
set rows [open $::env(FLAT_ROWS) w]
foreach { scope worst failing } [list all $worst_all $failing_all registers $worst_registers $failing_registers \
  crossing $worst_crossing $failing_crossing] {
  puts $rows [format "%-6s %-7s %-6s %-9s %9.1f %8d %12d" $mode $corner $check $scope $worst $failing $unannotated]
}
close $rows

# verdict
set faults {}
if { $worst_all < 0 } {
  lappend faults "worst $check slack [format %.1f $worst_all] ps on $failing_all endpoints"
}
if { $unannotated > $limit } {
  lappend faults "$unannotated loaded drivers without full parasitics, bound $limit"
}
if { [llength $faults] } {
  utl::error FLW 795 "flat timing $mode $corner failed: [join $faults {; }]"
}
puts "flat timing $mode $corner: $check worst [format %.1f $worst_all] ps, crossing [format %.1f $worst_crossing] ps, $unannotated unannotated"
