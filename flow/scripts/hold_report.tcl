read_db $::env(LAYOUT_ODB)
set block [ord::get_db_block]

proc is_hold_buffer { inst } {
  return [string match hold* [$inst getName]]
}

proc output_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
      return [$iterm getNet]
    }
  }
  return {}
}

proc input_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
      return [$iterm getNet]
    }
  }
  return {}
}

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return {}
}

# the pins that a hold buffer finally drives, past further hold buffers
proc final_loads { inst } {
  set loads {}
  set ports 0
  set queue [list $inst]
  while { $queue != {} } {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set net [output_net $current]
    if { $net == {} } {
      continue
    }
    if { [llength [$net getBTerms]] } {
      incr ports
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      if { [is_hold_buffer [$iterm getInst]] } {
        lappend queue [$iterm getInst]
      } else {
        lappend loads $iterm
      }
    }
  }
  return [list $ports $loads]
}

# the clock net of the flop that starts a hold chain, or nothing
proc launch_clock { inst } {
  set current $inst
  while { 1 } {
    set net [input_net $current]
    if { $net == {} } {
      return {}
    }
    set driver [net_driver $net]
    if { $driver == {} } {
      return {}
    }
    set current [$driver getInst]
    if { ![is_hold_buffer $current] } {
      break
    }
  }
  set clock [$current findITerm CLK]
  if { $clock == "NULL" || [$clock getNet] == "NULL" } {
    return {}
  }
  return [[$clock getNet] getName]
}

set counts [dict create scan_in 0 data 0 port 0 macro 0 other 0]
set scan_hops [dict create same_leaf 0 other_leaf 0 port 0]
set total 0
foreach inst [$block getInsts] {
  if { ![is_hold_buffer $inst] } {
    continue
  }
  incr total
  lassign [final_loads $inst] ports loads
  set class other
  foreach iterm $loads {
    set pin [[$iterm getMTerm] getName]
    set load [$iterm getInst]
    if { $pin == "SI" } {
      set class scan_in
      set capture $load
      break
    } elseif { $pin == "D" && [[$load getMaster] isSequential] } {
      set class data
    } elseif { $class == "other" && [[$load getMaster] isBlock] } {
      set class macro
    }
  }
  if { $class == "other" && $ports } {
    set class port
  }
  dict incr counts $class

  if { $class == "scan_in" } {
    set launch [launch_clock $inst]
    set capture_clock [[$capture findITerm CLK] getNet]
    if { $launch == {} } {
      dict incr scan_hops port
    } elseif { $capture_clock != "NULL" && $launch == [$capture_clock getName] } {
      dict incr scan_hops same_leaf
    } else {
      dict incr scan_hops other_leaf
    }
  }
}

# chain hops by clock leaf
set hops [dict create same_leaf 0 other_leaf 0]
set hop_length 0
foreach inst [$block getInsts] {
  set scan_in [$inst findITerm SI]
  if { $scan_in == "NULL" || [$scan_in getNet] == "NULL" } {
    continue
  }
  set current $inst
  set net [$scan_in getNet]
  while { 1 } {
    set driver [net_driver $net]
    if { $driver == {} } {
      set current {}
      break
    }
    set current [$driver getInst]
    if { ![is_hold_buffer $current] && ![string match scan_out_buffer* [$current getName]] } {
      break
    }
    set net [input_net $current]
    if { $net == {} } {
      set current {}
      break
    }
  }
  if { $current == {} || [$current findITerm CLK] == "NULL" } {
    continue
  }
  if { [[$current findITerm CLK] getNet] == [[$inst findITerm CLK] getNet] } {
    dict incr hops same_leaf
  } else {
    dict incr hops other_leaf
  }
  lassign [$current getLocation] from_x from_y
  lassign [$inst getLocation] to_x to_y
  set hop_length [expr { $hop_length + abs($to_x - $from_x) + abs($to_y - $from_y) }]
}

set stream [open $::env(HOLD_REPORT) w]
puts $stream "hold buffers $total"
dict for {class count} $counts {
  puts $stream "  $class $count"
}
puts $stream "hold buffers into scan_in by hop"
dict for {kind count} $scan_hops {
  puts $stream "  $kind $count"
}
puts $stream "chain hops by clock leaf"
dict for {kind count} $hops {
  puts $stream "  $kind $count"
}
puts $stream [format "chain hop length %.0f um" [expr { double($hop_length) / [$block getDbUnitsPerMicron] }]]
close $stream
