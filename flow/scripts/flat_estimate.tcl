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

# the linker gives each further copy of the module a name of its own
# (qsch_slice_u_slice1 and so on)
set slice_names {}
foreach slice [get_cells -hierarchical -filter "ref_name =~ $::env(FLAT_BLOCK)*" *] {
  lappend slice_names [get_full_name $slice]
}
set slice_names [lsort $slice_names]
if { [llength $slice_names] != 4 } {
  utl::error FLW 781 "expected four $::env(FLAT_BLOCK) instances, found: $slice_names"
}

# wires from placement
read_spef $::env(FLAT_TOP_SPEF)
foreach name $slice_names {
  read_spef -path $name $::env(FLAT_BLOCK_SPEF)
}
read_sdc $::env(FLAT_SDC)

proc in_slice { name } {
  return [expr { [lsearch -exact $::slice_names [lindex [split $name /] 0]] >= 0 }]
}

# registers by level
set slice_registers {}
set top_registers {}
foreach register [all_registers] {
  if { [in_slice [get_full_name $register]] } {
    lappend slice_registers $register
  } else {
    lappend top_registers $register
  }
}

# the slice port that a path crosses: the net of its last point inside a
# slice on the way out, or of its first point inside one on the way in
proc crossing { path outward } {
  set ports {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if { [in_slice [get_full_name $pin]] } {
      lappend ports [get_full_name [get_nets -of_objects $pin]]
    } elseif { !$outward && [llength $ports] } {
      break
    }
  }
  if { $outward } {
    return [lindex $ports end]
  }
  return [lindex $ports 0]
}

set report $::env(FLAT_REPORT)
set stream [open $report w]
puts $stream "Flat estimate of the paths between the slices and the top"
puts $stream ""
puts $stream "Design: $::env(FLAT_TOP) with its four $::env(FLAT_BLOCK) instances ($slice_names) linked flat"
puts $stream "Netlists: $::env(FLAT_TOP_NETLIST), $::env(FLAT_BLOCK_NETLIST), both written from the placed databases"
puts $stream "Constraints: $::env(FLAT_SDC), slow corner libraries only"
puts $stream "Parasitics: wires estimated from placement on each level (estimate_parasitics -placement with the platform's layer RC),"
puts $stream "  the top's file read at the top and the slice's file read once under each instance path; no extracted or routed parasitics"
puts $stream "Clocks: ideal, since neither level has a clock tree at placement"
puts $stream "Registers: [llength $slice_registers] in the slices, [llength $top_registers] in the top"
puts $stream ""

set summary {}
foreach { label from to outward } [list "slice to top" $slice_registers $top_registers 1 "top to slice" $top_registers $slice_registers 0] {
  set paths [find_timing_paths -path_delay max -from $from -to $to -group_path_count 10 -endpoint_path_count 1]
  if { [llength $paths] == 0 } {
    utl::error FLW 782 "no timed path from $label"
  }
  set failing [llength [find_timing_paths -path_delay max -from $from -to $to -slack_max 0 \
    -group_path_count 100000 -endpoint_path_count 1]]

  set rows {}
  foreach path $paths {
    lappend rows [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
      [crossing $path $outward] [get_full_name [get_property $path endpoint]]]
  }
  set rows [lsort -real -index 0 $rows]
  set worst [lindex $rows 0]

  puts $stream "Setup, $label: $failing endpoints with negative slack"
  puts $stream [format "%9s  %-44s %-32s %s" "slack/ps" startpoint port endpoint]
  foreach row $rows {
    puts $stream [format "%9.1f  %-44s %-32s %s" {*}$row]
  }
  puts $stream ""
  lappend summary [format "%s: worst setup slack %.1f ps through %s (%s to %s), %d endpoints failing" \
    $label [lindex $worst 0] [lindex $worst 2] [lindex $worst 1] [lindex $worst 3] $failing]
}
close $stream

report_parasitic_annotation >> $report
foreach { label from to } [list "slice to top" $slice_registers $top_registers "top to slice" $top_registers $slice_registers] {
  report_checks -path_delay max -from $from -to $to -fields {net fanout capacitance slew} -digits 1 >> $report
}

puts "flat estimate at the slow corner, wires estimated from placement on both levels, ideal clocks"
foreach line $summary {
  puts $line
}
puts "slice registers [llength $slice_registers], top registers [llength $top_registers]"
