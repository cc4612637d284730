set block [ord::get_db_block]

proc is_scan_flop { inst } {
  return [string match SDFH* [[$inst getMaster] getName]]
}

proc single_input { inst } {
  set found {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      if { $found != {} } {
        return {}
      }
      set found $iterm
    }
  }
  return $found
}

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return {}
}

proc flop_position { inst } {
  return [$inst getLocation]
}

proc distance { from to } {
  expr { abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1]) }
}

# the flop or port behind a scan input, through the buffers and inverters that repair put there
proc scan_source { iterm } {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if { $net == "NULL" } {
      return {}
    }
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [list port [$bterm getName]]
      }
    }
    set driver [net_driver $net]
    if { $driver == {} } {
      return {}
    }
    set inst [$driver getInst]
    if { [is_scan_flop $inst] && [[$driver getMTerm] getName] == "QN" } {
      return [list flop $inst]
    }
    if { ![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] } {
      return {}
    }
    set input [single_input $inst]
    if { $input == {} } {
      return {}
    }
    set net [$input getNet]
  }
  return {}
}

# chains as stitched at placement
set heads {}
set next_flop {}
set flops {}
foreach inst [$block getInsts] {
  if { ![is_scan_flop $inst] } {
    continue
  }
  lappend flops $inst
  set source [scan_source [$inst findITerm SI]]
  lassign $source kind from
  if { $kind == "port" && [regexp {^scan_in\[(\d+)\]$} $from -> index] } {
    dict set heads $index $inst
  } elseif { $kind == "flop" } {
    dict set next_flop [$from getId] $inst
  } else {
    utl::error FLW 761 "scan input of [$inst getName] is not driven by a chain"
  }
}

set chains {}
set chained 0
foreach index [lsort -integer [dict keys $heads]] {
  set members {}
  set inst [dict get $heads $index]
  while { 1 } {
    lappend members $inst
    if { ![dict exists $next_flop [$inst getId]] } {
      break
    }
    set inst [dict get $next_flop [$inst getId]]
    if { [llength $members] > [llength $flops] } {
      utl::error FLW 762 "scan chain $index loops"
    }
  }
  dict set chains $index $members
  incr chained [llength $members]
}
if { $chained != [llength $flops] } {
  utl::error FLW 763 "[expr { [llength $flops] - $chained }] scan flops are on no chain"
}

# clock tree from each port, through buffers, inverters and clock gates
# Every net that clocks a flop is a leaf, a gated one too.
set ::clock_children {}
set roots {}
foreach {first count clock pattern} $::env(SCAN_GROUPS) {
  if { [lsearch $roots $clock] < 0 } {
    lappend roots $clock
  }
}
foreach clock $roots {
  set queue [list [[$block findBTerm $clock] getNet]]
  while { $queue != {} } {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    dict set ::clock_children [$net getId] {}
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [is_scan_flop $inst] || ![regexp {^(BUF|INV|CLKBUF|HB|CKINV|ICG)} [[$inst getMaster] getName]] } {
        continue
      }
      foreach out [$inst getITerms] {
        set out_net [$out getNet]
        if { [$out isOutputSignal] && $out_net != "NULL" && ![dict exists $::clock_children [$out_net getId]] } {
          dict lappend ::clock_children [$net getId] $out_net
          lappend queue $out_net
        }
      }
    }
  }
}

# flops of one chain in tree order
# The tree is walked from the root, the nearest branch first, and the flops of
# a leaf are taken nearest first, so that a chain leaves a leaf only once and
# moves on to a leaf under the same branch wherever it can.
proc chain_order { net leaves centres position } {
  upvar $position here
  set ordered {}
  set id [$net getId]
  if { [dict exists $leaves $id] } {
    set left [dict get $leaves $id]
    while { $left != {} } {
      set best 0
      set best_distance {}
      for {set i 0} {$i < [llength $left]} {incr i} {
        set d [distance $here [flop_position [lindex $left $i]]]
        if { $best_distance == {} || $d < $best_distance } {
          set best $i
          set best_distance $d
        }
      }
      set inst [lindex $left $best]
      set left [lreplace $left $best $best]
      lappend ordered $inst
      set here [flop_position $inst]
    }
  }
  set branches {}
  foreach child [dict get $::clock_children $id] {
    if { [dict exists $centres [$child getId]] } {
      lappend branches $child
    }
  }
  while { $branches != {} } {
    set best 0
    set best_distance {}
    for {set i 0} {$i < [llength $branches]} {incr i} {
      set d [distance $here [dict get $centres [[lindex $branches $i] getId]]]
      if { $best_distance == {} || $d < $best_distance } {
        set best $i
        set best_distance $d
      }
    }
    set child [lindex $branches $best]
    set branches [lreplace $branches $best $best]
    lappend ordered {*}[chain_order $child $leaves $centres here]
  }
  return $ordered
}

# members of a chain below each net of the tree, with their centre
proc subtree_members { net leaves centres } {
  upvar $centres found
  set id [$net getId]
  set sum_x 0
  set sum_y 0
  set count 0
  if { [dict exists $leaves $id] } {
    foreach inst [dict get $leaves $id] {
      lassign [flop_position $inst] x y
      set sum_x [expr { $sum_x + $x }]
      set sum_y [expr { $sum_y + $y }]
      incr count
    }
  }
  foreach child [dict get $::clock_children $id] {
    lassign [subtree_members $child $leaves found] child_x child_y child_count
    set sum_x [expr { $sum_x + $child_x }]
    set sum_y [expr { $sum_y + $child_y }]
    incr count $child_count
  }
  if { $count } {
    dict set found $id [list [expr { $sum_x / $count }] [expr { $sum_y / $count }]]
  }
  return [list $sum_x $sum_y $count]
}

proc leaf_of { inst } {
  return [[[$inst findITerm CLK] getNet] getId]
}

# the input that a chain's last flop drives towards its scan output
# The chain is joined at the buffer nearest the port that keeps the output's
# polarity, and the cells behind it, placed for the old tail, are removed.
proc tail_entry { block index } {
  set net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set entry {}
  set inversions 0
  while { 1 } {
    set driver [net_driver $net]
    if { $driver == {} } {
      break
    }
    set inst [$driver getInst]
    if { ![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName] kind] } {
      break
    }
    set input [single_input $inst]
    if { $input == {} } {
      break
    }
    if { $kind == "INV" } {
      incr inversions
    }
    if { $inversions % 2 == 0 } {
      set entry $input
      break
    }
    set net [$input getNet]
    if { [llength [$net getITerms]] != 2 || [llength [$net getBTerms]] } {
      break
    }
  }
  if { $entry == {} } {
    utl::error FLW 765 "scan_out\[$index\] has no buffer of its own to join the chain to"
  }
  return $entry
}

# cells left driving nothing once a scan input has moved
proc remove_unloaded { cells } {
  while { $cells != {} } {
    set inst [lindex $cells 0]
    set cells [lrange $cells 1 end]
    if { [is_scan_flop $inst] || ![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] } {
      continue
    }
    set loaded 0
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
        set net [$iterm getNet]
        if { [llength [$net getITerms]] > 1 || [llength [$net getBTerms]] } {
          set loaded 1
        }
      }
    }
    if { $loaded } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net == "NULL" || [$net isSpecial] } {
        continue
      }
      $iterm disconnect
      if { [$iterm isInputSignal] } {
        set driver [net_driver $net]
        if { $driver != {} } {
          lappend cells [$driver getInst]
        }
      } elseif { [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 } {
        odb::dbNet_destroy $net
      }
    }
    odb::dbInst_destroy $inst
  }
}

set no_tail [expr { [info exists ::env(SCAN_NO_TAIL)] ? $::env(SCAN_NO_TAIL) : {} }]
set report [open [file join $::env(REPORTS_DIR) scan_chains.rpt] w]
set orphans {}
set crossings_before 0
set crossings_after 0
dict for {index members} $chains {
  set clock {}
  foreach {first count group_clock pattern} $::env(SCAN_GROUPS) {
    if { $index >= $first && $index < $first + $count } {
      set clock $group_clock
    }
  }

  set leaves {}
  foreach inst $members {
    dict lappend leaves [leaf_of $inst] $inst
  }
  set centres {}
  subtree_members [[$block findBTerm $clock] getNet] $leaves centres
  lassign [[$block findBTerm "scan_in\[$index\]"] getFirstPinLocation] found port_x port_y
  set here [list $port_x $port_y]
  set ordered [chain_order [[$block findBTerm $clock] getNet] $leaves $centres here]
  if { [llength $ordered] != [llength $members] } {
    utl::error FLW 764 "scan chain $index: [llength $ordered] of [llength $members] flops found on the $clock tree"
  }

  # a synchronizer's first stage never ends a chain
  foreach tail_pattern $no_tail {
    if { [string match $tail_pattern [[lindex $ordered end] getName]] } {
      for {set i [expr { [llength $ordered] - 2 }]} {$i >= 0} {incr i -1} {
        if { ![string match $tail_pattern [[lindex $ordered $i] getName]] } {
          set swap [lindex $ordered $i]
          lset ordered $i [lindex $ordered end]
          lset ordered end $swap
          break
        }
      }
    }
  }

  for {set i 1} {$i < [llength $members]} {incr i} {
    if { [leaf_of [lindex $members $i]] != [leaf_of [lindex $members $i-1]] } {
      incr crossings_before
    }
    if { [leaf_of [lindex $ordered $i]] != [leaf_of [lindex $ordered $i-1]] } {
      incr crossings_after
    }
  }

  # rewire: the chain's head net, then each flop's QN to the next scan input
  set previous [[[lindex $members 0] findITerm SI] getNet]
  foreach inst $ordered {
    set scan_in [$inst findITerm SI]
    set old [$scan_in getNet]
    if { $old != $previous } {
      set driver [net_driver $old]
      if { $driver != {} } {
        lappend orphans [$driver getInst]
      }
      $scan_in disconnect
      $scan_in connect $previous
    }
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if { $previous == "NULL" } {
      set previous [odb::dbNet_create $block "scan_q_[$inst getId]"]
      $output connect $previous
    }
  }
  set entry [tail_entry $block $index]
  if { [$entry getNet] != $previous } {
    set driver [net_driver [$entry getNet]]
    if { $driver != {} } {
      lappend orphans [$driver getInst]
    }
    $entry disconnect
    $entry connect $previous
  }

  set leaves [llength [lsort -unique [lmap inst $ordered { leaf_of $inst }]]]
  puts $report "chain $index $clock [llength $ordered] [[lindex $ordered 0] getName] [[lindex $ordered end] getName]"
  puts "scan chain $index on $clock: [llength $ordered] flops on $leaves leaves"
}
close $report
remove_unloaded $orphans
puts "scan restitch: leaf crossings $crossings_before at placement, $crossings_after in tree order"
