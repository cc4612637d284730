set block [ord::get_db_block]
set db [ord::get_db]

proc port_net { block name } {
  set bterm [$block findBTerm $name]
  if { $bterm == "NULL" } {
    utl::error FLW 751 "no port $name"
  }
  set net [$bterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net { block iterm name } {
  set net [$iterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# remove what drives a scan output in the netlist (a tie cell, often behind a buffer)
proc free_port_net { block net } {
  set cells {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      lappend cells [$iterm getInst]
      $iterm disconnect
    }
  }
  while { $cells != {} } {
    set inst [lindex $cells 0]
    set cells [lrange $cells 1 end]
    set used 0
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
        set used 1
      }
    }
    if { $used } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set input_net [$iterm getNet]
      if { [$iterm isInputSignal] && $input_net != "NULL" } {
        $iterm disconnect
        if { [llength [$input_net getITerms]] == 1 && [llength [$input_net getBTerms]] == 0 } {
          set driver [lindex [$input_net getITerms] 0]
          $driver disconnect
          lappend cells [$driver getInst]
          odb::dbNet_destroy $input_net
        }
      }
    }
    odb::dbInst_destroy $inst
  }
}

set flops {}
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    lappend flops $inst
  }
}
if { $flops == {} } {
  utl::error FLW 752 "no scan flops to stitch"
}

set scan_en [port_net $block scan_en]
foreach inst $flops {
  [$inst findITerm SE] connect $scan_en
}

# the clock port behind a flop, through buffers, inverters and clock gates
proc clock_root { iterm } {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if { $net == "NULL" } {
      return {}
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver {}
    foreach term [$net getITerms] {
      if { [$term isOutputSignal] } {
        set driver $term
      }
    }
    if { $driver == {} } {
      return {}
    }
    set inst [$driver getInst]
    set iterm {}
    foreach pin {CLK A} {
      if { [$inst findITerm $pin] != "NULL" } {
        set iterm [$inst findITerm $pin]
        break
      }
    }
    if { $iterm == {} } {
      return {}
    }
  }
  return {}
}

# every flop is taken by the first group whose clock and instance pattern match it
set groups {}
foreach {first count clock pattern} $::env(SCAN_GROUPS) {
  dict set groups $first [list $count $clock $pattern {}]
}
set unclaimed 0
foreach inst $flops {
  set root [clock_root [$inst findITerm CLK]]
  set claimed 0
  foreach first [dict keys $groups] {
    lassign [dict get $groups $first] count clock pattern members
    if { $root == $clock && [string match $pattern [$inst getName]] } {
      dict set groups $first [list $count $clock $pattern [lappend members $inst]]
      set claimed 1
      break
    }
  }
  if { !$claimed } {
    puts "scan flop [$inst getName] on clock '$root' fits no chain group"
    incr unclaimed
  }
}
if { $unclaimed } {
  utl::error FLW 754 "$unclaimed scan flops fit no chain group"
}

set buffer_master [$db findMaster [lindex $::env(SCAN_OUT_BUFFER) 0]]
lassign [lrange $::env(SCAN_OUT_BUFFER) 1 2] buffer_in buffer_out
set band [expr { 10 * [[[lindex [$block getRows] 0] getSite] getHeight] }]
set report [open [file join $::env(REPORTS_DIR) scan_chains.rpt] w]

dict for {first group} $groups {
  lassign $group count clock pattern members
  if { [llength $members] < $count } {
    utl::error FLW 753 "group $clock $pattern: [llength $members] flops for $count chains"
  }

  # strips of equal size from west to east, each walked in bands from north to south
  set by_x [lsort -integer -index 1 [lmap inst $members {
    list $inst [lindex [$inst getLocation] 0] [lindex [$inst getLocation] 1]
  }]]
  set total [llength $by_x]
  for {set chain 0} {$chain < $count} {incr chain} {
    set from [expr { $chain * $total / $count }]
    set to [expr { ($chain + 1) * $total / $count - 1 }]
    set strip [lrange $by_x $from $to]

    set ordered {}
    set bands {}
    foreach entry $strip {
      dict lappend bands [expr { -([lindex $entry 2] / $band) }] $entry
    }
    set forward 1
    foreach key [lsort -integer [dict keys $bands]] {
      set row [lsort -integer -index 1 [dict get $bands $key]]
      if { !$forward } {
        set row [lreverse $row]
      }
      lappend ordered {*}[lmap entry $row { lindex $entry 0 }]
      set forward [expr { !$forward }]
    }

    # a synchronizer's first stage never ends a chain
    set no_tail [expr { [info exists ::env(SCAN_NO_TAIL)] ? $::env(SCAN_NO_TAIL) : {} }]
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

    set index [expr { $first + $chain }]
    set previous [port_net $block "scan_in\[$index\]"]
    foreach inst $ordered {
      [$inst findITerm SI] connect $previous
      set previous [output_net $block [$inst findITerm QN] "scan_q_[$inst getId]"]
    }

    set out_net [port_net $block "scan_out\[$index\]"]
    free_port_net $block $out_net
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
    [$buffer findITerm $buffer_in] connect $previous
    [$buffer findITerm $buffer_out] connect $out_net
    set location [[lindex $ordered end] getLocation]
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED

    puts $report "chain $index $clock [llength $ordered] [[lindex $ordered 0] getName] [[lindex $ordered end] getName]"
    puts "scan chain $index on $clock: [llength $ordered] flops"
  }
}
close $report

global_connect
