foreach path [concat $::env(HOLD_LEFS) $::env(HOLD_LIBS) $::env(HOLD_DEF) $::env(HOLD_SPEF) $::env(HOLD_SDC) $::env(HOLD_TREE_DEF)] {
  if { ![file isfile $path] || [file size $path] == 0 } {
    utl::error FLW 991 "hold causes: missing or empty input $path"
  }
}
foreach lef $::env(HOLD_LEFS) {
  read_lef $lef
}
foreach lib $::env(HOLD_LIBS) {
  read_liberty $lib
}
read_def $::env(HOLD_DEF)
read_spef $::env(HOLD_SPEF)

# the fast corner as the repair saw it, shift paths included
set ::clock_tree_built 1
foreach sdc $::env(HOLD_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
set margin $::env(HOLD_MARGIN)
set uncertainty $::env(HOLD_UNCERTAINTY)

# hold buffers that the repair after the tree inserted, the rest came on the global routes
set stream [open $::env(HOLD_TREE_DEF)]
set tree_buffers [dict create]
foreach name [regexp -all -inline -line {^\s*- hold[0-9]+ } [read $stream]] {
  dict set tree_buffers [lindex $name 1] 1
}
close $stream
if { [dict size $tree_buffers] == 0 } {
  utl::error FLW 993 "hold causes: no hold buffers in $::env(HOLD_TREE_DEF)"
}

set block [ord::get_db_block]

proc is_hold { inst } {
  regexp {^hold[0-9]+$} [$inst getName]
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return {}
}

proc pin_name { iterm } {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc sta_pin { name } {
  if { [string first / $name] < 0 } {
    return [get_ports $name]
  }
  set pin [get_pins -quiet $name]
  if { [llength $pin] != 1 } {
    utl::error FLW 992 "hold causes: no single timing pin $name"
  }
  return $pin
}

proc arrival { name } {
  set pin [sta_pin $name]
  return [expr { min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall]) }]
}

# ends of a hold chain, through further hold buffers, each with the buffers before it
proc chain_ends { inst { before {} } } {
  set found {}
  lappend before [$inst getName]
  set net [[$inst findITerm Y] getNet]
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    if { [is_hold [$iterm getInst]] } {
      lappend found {*}[chain_ends [$iterm getInst] $before]
    } else {
      lappend found [list $iterm $before]
    }
  }
  foreach bterm [$net getBTerms] {
    lappend found [list $bterm $before]
  }
  return $found
}

# a flop whose clock passes a clock gate
proc is_gated { inst } {
  set net [[$inst findITerm CLK] getNet]
  while { [set driver [driver_of $net]] != {} } {
    set cell [$driver getInst]
    if { [string match ICG* [[$cell getMaster] getName]] } {
      return 1
    }
    set input [$cell findITerm A]
    if { $input == "NULL" } {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

# the flop behind a net, through hold and plain buffers
proc launch_flop { net } {
  while { [set driver [driver_of $net]] != {} } {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [regexp {^(SDF|DFF)} $master] } {
      return $inst
    }
    if { ![is_hold $inst] && ![regexp {^(BUF|HB)} $master] } {
      return {}
    }
    set net [[$inst findITerm A] getNet]
  }
  return {}
}

proc end_class { term } {
  if { [string match *dbBTerm* $term] } {
    return port
  }
  set inst [$term getInst]
  set master [$inst getMaster]
  set pin [[$term getMTerm] getName]
  if { [$master isBlock] } {
    return [expr { [string match qsch_* [$master getName]] ? "port" : "macro" }]
  }
  if { [regexp {^(SDF|DFF)} [$master getName]] && $pin in {SI D} } {
    return $pin
  }
  return logic
}

proc bin { value margin uncertainty } {
  if { $value < -$uncertainty } {
    return short
  } elseif { $value < 0 } {
    return uncertainty
  } elseif { $value < $margin } {
    return margin
  }
  return over
}

set report [open $::env(HOLD_REPORT) w]
puts $report "end\tclass\tstart\tslack\tchain\twithout\tbin\tstage\tbuffers"

# every hold chain's end pins, with the slack that the chain buys
set counts [dict create]
set stages [dict create]
foreach inst [$block getInsts] {
  if { ![is_hold $inst] } {
    continue
  }
  set head_net [[$inst findITerm A] getNet]
  set driver [driver_of $head_net]
  if { $driver != {} && [is_hold [$driver getInst]] } {
    continue
  }
  set head [pin_name [$inst findITerm A]]
  foreach entry [chain_ends $inst] {
    lassign $entry term buffers
    set in_tree 0
    foreach buffer $buffers {
      incr in_tree [dict exists $tree_buffers $buffer]
    }
    set stage [expr { $in_tree == [llength $buffers] ? "tree" : $in_tree == 0 ? "route" : "both" }]
    set class [end_class $term]
    set name [expr { [string match *dbBTerm* $term] ? [$term getName] : [pin_name $term] }]
    set pin [sta_pin $name]
    # a gate's input carries no check, so the worst path through it is taken
    set side [expr { $class == "logic" ? "-through" : "-to" }]
    set path [find_timing_paths -path_delay min $side $pin -group_path_count 1]
    if { $path == "" } {
      puts $report "$name\t$class\tnone\t-\t-\t-\tunconstrained\t$stage\t[llength $buffers]"
      dict incr counts "$class unconstrained"
      dict incr stages "$stage unconstrained"
      continue
    }
    # a gate's end is named by the check that its worst path reaches
    if { $class == "logic" } {
      set check [get_property $path endpoint]
      if { [$check is_top_level_port] } {
        set class "logic to port"
      } elseif { [[[sta::sta_to_db_inst [$check instance]] getMaster] isBlock] } {
        set class "logic to macro"
      } else {
        set class "logic to register"
      }
    }
    set start [get_full_name [get_property $path startpoint]]
    set from [expr { [string first / $start] < 0 ? "port" : "register" }]
    set slack [get_property $path slack]
    set chain [expr { [arrival $name] - [arrival $head] }]
    set without [expr { $slack - $chain }]
    set kind [bin $without $margin $uncertainty]
    puts $report [format "%s\t%s\t%s\t%.1f\t%.1f\t%.1f\t%s\t%s\t%d" $name $class $start $slack $chain $without $kind \
      $stage [llength $buffers]]
    dict incr counts "$class $from $kind"
    dict incr stages "$stage $kind"
  }
}

# every scan link between two flops, by clock leaf and by hold buffering
set links [dict create]
set link_report [open $::env(HOLD_REPORT).links w]
puts $link_report "capture\tlaunch\tleaf\tgated\tbuffered\tskew\tseen\tslack"
foreach inst [$block getInsts] {
  if { ![string match SDF* [[$inst getMaster] getName]] } {
    continue
  }
  set net [[$inst findITerm SI] getNet]
  if { $net == "NULL" } {
    continue
  }
  set source [launch_flop $net]
  if { $source == {} } {
    continue
  }
  set buffered [expr { [driver_of $net] != {} && [is_hold [[driver_of $net] getInst]] }]
  set leaf [expr { [[$inst findITerm CLK] getNet] == [[$source findITerm CLK] getNet] ? "same" : "different" }]
  set gated [expr { [is_gated $inst] || [is_gated $source] ? "gated" : "free" }]
  set launch_clock [arrival [$source getName]/CLK]
  set skew [expr { [arrival [$inst getName]/CLK] - $launch_clock }]

  # skew as the check sees it, late capture less early launch after the common-path credit
  set path [find_timing_paths -path_delay min -to [sta_pin [$inst getName]/SI] -group_path_count 1]
  set slack [get_property $path slack]
  set seen [expr { [$path data_required_time] * 1e12 - $uncertainty - [$path margin] * 1e12 - $launch_clock }]
  dict lappend links "$leaf $gated $buffered" [list $skew $seen $slack]
  puts $link_report [format "%s\t%s\t%s\t%s\t%d\t%.1f\t%.1f\t%.1f" [$inst getName] [$source getName] $leaf $gated $buffered \
    $skew $seen $slack]
}
close $report
close $link_report

proc median { values } {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr { [llength $sorted] / 2 }]]
}

puts [format "worst hold slack %.2f ps" [worst_slack -min]]
puts "hold chain ends by class, start and slack without the chain (short < -$uncertainty ps, uncertainty < 0, margin < $margin ps, over above)"
foreach key [lsort [dict keys $counts]] {
  puts [format "  %-40s %6d" $key [dict get $counts $key]]
}
puts "hold chain ends by the stage that inserted their buffers"
foreach key [lsort [dict keys $stages]] {
  puts [format "  %-40s %6d" $key [dict get $stages $key]]
}
puts "scan links (leaf, clock gate, hold buffers): count, median capture less launch clock, the same as the check sees it, median hold slack (ps)"
foreach key [lsort [dict keys $links]] {
  set entries [dict get $links $key]
  puts [format "  %-22s %6d %8.1f %8.1f %8.1f" $key [llength $entries] \
    {*}[lmap column {0 1 2} { median [lmap entry $entries { lindex $entry $column }] }]]
}
