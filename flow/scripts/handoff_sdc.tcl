foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_def $::env(HANDOFF_DEF)

# the mode's constraints on the built tree
# The SDC's set_load lines are timed only once the wires are read again.
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
set ::env(SIGNOFF_CORNER) $::env(HANDOFF_CORNER)
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)

set stream [open $::env(HANDOFF_SDC)]
set source_lines [split [string trimright [read $stream] "\n"] "\n"]
close $stream

# mean clock arrival of each referenced clock at the block's rising-edge registers
# The timer takes a reference register's late arrival for maximum delays and
# its early arrival for minimum ones, so both means are kept. Memories and
# partitions are no sinks of the tree, and the clock gates are left out with
# them, as are registers that the clock does not reach in this mode. The midpoint of the two must equal the sign-off helper's mean.
set references [dict create]
foreach line $source_lines {
  if { [regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> name clock] } {
    dict set references $name $clock
  }
}
if { ![dict size $references] } {
  utl::error FLW 801 "$::env(HANDOFF_SDC) takes no port delay from a mean clock arrival"
}

set blocks {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if { [$master isBlock] } {
      lappend blocks [$master getName]
    }
  }
}

set means [dict create]
foreach clock [lsort -unique [dict values $references]] {
  set late {}
  set early {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if { [get_property [get_cells -of_objects $pin] ref_name] in $blocks } {
      continue
    }
    set late_arrival [get_property $pin arrival_max_rise]
    set early_arrival [get_property $pin arrival_min_rise]
    if { ![string is double -strict $late_arrival] || abs($late_arrival) > 1e6 || abs($early_arrival) > 1e6 } {
      continue
    }
    lappend late $late_arrival
    lappend early $early_arrival
  }
  if { ![llength $late] } {
    utl::error FLW 804 "$clock reaches no register on a rising edge"
  }
  set late [expr { [tcl::mathop::+ {*}$late] / [llength $late] }]
  set early [expr { [tcl::mathop::+ {*}$early] / [llength $early] }]
  set helper [mean_clock_arrival $clock]
  if { abs(($late + $early) / 2 - $helper) > 0.5 } {
    utl::error FLW 805 [format "%s: midpoint %.1f ps of the register arrivals, sign-off's mean %.1f ps" $clock [expr { ($late + $early) / 2 }] $helper]
  }
  dict set means $clock [dict create -max $late -min $early]
}

# settings chosen by corner
# A value that the SDC sets by the session's corner is written as a number
# into the lines that use it, and the choice itself is left out.
set by_corner {}
set inside 0
foreach line $source_lines {
  if { [regexp {^\s*if\s.*SIGNOFF_CORNER.*\{\s*$} $line] } {
    set inside 1
  } elseif { $inside && [regexp {^\s*\}\s*$} $line] } {
    set inside 0
  } elseif { $inside && [regexp {^\s*set\s+(\w+)\s} $line -> name] } {
    lappend by_corner $name
  }
}

# the source's lines, each port delay counted from the clock's edge
# An input delay grows by the mean arrival and an output delay shrinks by it,
# so the budgets keep their place against the block's registers.
set skipping 0
set lines {}
foreach line $source_lines {
  if { $skipping } {
    if { [regexp {^\s*\}\s*$} $line] } {
      set skipping 0
    }
    continue
  }
  if { [regexp {^\s*if\s.*SIGNOFF_CORNER.*\{\s*$} $line] } {
    set skipping 1
    continue
  }
  if { [regexp {^\s*set\s+(\w+)\s} $line -> name] && $name in $by_corner } {
    continue
  }
  foreach name $by_corner {
    set line [string map [list "\$$name" [set ::$name]] $line]
  }
  if { [regexp {^\s*source\s} $line] || [regexp {^\s*set\s+\w+\s+\[at_mean_arrival\s} $line] } {
    continue
  }
  if { [regexp {^(\s*)set_(input|output)_delay\s+\{\*\}\$(\w+)\s+(-max|-min)\s+(\S+)\s+(.+)$} $line -> indent direction name side value objects] } {
    if { ![dict exists $references $name] } {
      utl::error FLW 802 "$::env(HANDOFF_SDC): \$$name is not a mean clock arrival: $line"
    }
    set clock [dict get $references $name]
    set mean [dict get $means $clock $side]
    set delay [expr { $direction == "input" ? $value + $mean : $value - $mean }]
    lappend lines [format "%sset_%s_delay -clock %s %s %.1f %s" $indent $direction $clock $side $delay $objects]
    continue
  }
  if { [regexp {at_mean_arrival|mean_clock_arrival|SIGNOFF_CORNER|\{\*\}|/opt/signoff} $line] } {
    utl::error FLW 803 "$::env(HANDOFF_SDC): line not understood: $line"
  }
  lappend lines $line
}

set stream [open $::env(HANDOFF_OUT) w]
puts $stream "# Written by flow/scripts/handoff_sdc.tcl from [file tail $::env(HANDOFF_SDC)] on the routed layout at the $::env(HANDOFF_CORNER) corner."
puts $stream "# Each port delay counts from the clock's edge at its port. It includes the mean arrival of the clock at the"
puts $stream "# block's registers, the late one in -max delays and the early one in -min delays:"
dict for {clock arrivals} $means {
  puts $stream [format "#   %s late %.1f ps, early %.1f ps" $clock [dict get $arrivals -max] [dict get $arrivals -min]]
}
puts $stream ""
puts $stream [join $lines "\n"]
close $stream
puts "handoff sdc: $::env(HANDOFF_OUT), [dict map {clock arrivals} $means { format {late %.1f early %.1f} [dict get $arrivals -max] [dict get $arrivals -min] }]"
