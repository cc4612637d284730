# the timer only warns about a name that matches nothing, so the finders are wrapped while the constraints are read again
set ::unmatched_objects {}

proc wrap_finder { finder } {
  rename ::$finder ::sdc_unwrapped_$finder
  proc ::$finder { args } [string map [list FINDER $finder] {
    set flags {}
    set patterns {}
    set skip 0
    foreach arg $args {
      if { $skip } {
        lappend flags $arg
        set skip 0
      } elseif { $arg in {-of_objects -filter -hierarchical -hsc} } {
        lappend flags $arg
        set skip [expr { $arg != "-hierarchical" }]
      } elseif { [string index $arg 0] == "-" } {
        lappend flags $arg
      } else {
        lappend patterns {*}$arg
      }
    }
    if { "-quiet" ni $flags && "-of_objects" ni $flags } {
      foreach pattern $patterns {
        if { [llength [::sdc_unwrapped_FINDER -quiet {*}$flags $pattern]] == 0 } {
          lappend ::unmatched_objects "FINDER $pattern"
        }
      }
    }
    return [::sdc_unwrapped_FINDER {*}$args]
  }]
}

proc unwrap_finder { finder } {
  rename ::$finder {}
  rename ::sdc_unwrapped_$finder ::$finder
}

set finders {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach finder $finders {
  wrap_finder $finder
}
read_sdc $::env(FLOW_SDC_FILE)
foreach finder $finders {
  unwrap_finder $finder
}

if { [llength $::unmatched_objects] } {
  foreach item $::unmatched_objects {
    puts "constraint matches nothing: $item"
  }
  utl::error FLW 731 "[llength $::unmatched_objects] constraint objects match nothing"
}

source [file join [file dirname [info script]] check_endpoints.tcl]
