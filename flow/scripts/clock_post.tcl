set block [ord::get_db_block]

# the net that drives a net, through one cell
proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return {}
}

# leaf nets of the tree below a root net, each with its inversion count
# Only buffers and inverters are followed, so a gated branch is never chosen.
# The builder may pair clock inverters (CKINVDC) as well as buffers.
proc tree_leaves { root } {
  set leaves {}
  set queue [list [list $root 0]]
  while { $queue != {} } {
    lassign [lindex $queue 0] net parity
    set queue [lrange $queue 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [regexp {^(BUF|INV|CLKBUF|HB|CKINV)} $master kind] } {
        foreach out [$inst getITerms] {
          if { [$out isOutputSignal] && [$out getNet] != "NULL" } {
            lappend queue [list [$out getNet] [expr { $kind in {INV CKINV} ? !$parity : $parity }]]
          }
        }
      } elseif { ![[$inst getMaster] isBlock] && [[$iterm getMTerm] getName] == "CLK" } {
        incr registers
      }
    }
    if { $registers } {
      lappend leaves [list $net $parity]
    }
  }
  return $leaves
}

# memory clock pins on a copy of the nearest leaf buffer of the register tree
# A memory pin loads a leaf as much as a few dozen registers do, so each pin gets
# a buffer of its own, driven from the net ahead of that leaf, and stands at the
# same depth of the tree as the registers.
set index 0
foreach entry $::detached_clock_pins {
  lassign $entry inst_name pin net_name
  set iterm [[$block findInst $inst_name] findITerm $pin]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best {}
  set best_distance {}
  foreach leaf [tree_leaves [$block findNet $net_name]] {
    lassign $leaf net parity
    set driver [driver_of $net]
    if { $parity || $driver == {} } {
      continue
    }
    set leaf_buffer [$driver getInst]
    if { ![regexp {^BUF} [[$leaf_buffer getMaster] getName]] } {
      continue
    }
    lassign [$leaf_buffer getLocation] x y
    set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
    if { $best == {} || $distance < $best_distance } {
      set best $leaf_buffer
      set best_distance $distance
    }
  }
  if { $best == {} } {
    utl::error FLW 802 "no leaf buffer of the tree below $net_name for $inst_name/$pin"
  }

  set master [$best getMaster]
  set buffer [odb::dbInst_create $block $master "clock_macro_buffer_$index"]
  set net [odb::dbNet_create $block "clock_macro_net_$index"]
  $net setSigType CLOCK
  foreach term [$best getITerms] {
    if { [$term isInputSignal] } {
      [$buffer findITerm [[$term getMTerm] getName]] connect [$term getNet]
    } elseif { [$term isOutputSignal] } {
      [$buffer findITerm [[$term getMTerm] getName]] connect $net
    }
  }
  $iterm connect $net
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  puts "clock tree: $inst_name/$pin on [$buffer getName] ([$master getName]), beside [$best getName]"
  incr index
}
global_connect

# clock gates taken up the tree
# CLOCK_GATE_ADVANCE = "PATTERN LEVELS" moves the clock pin of each clock gate
# whose instance matches PATTERN up LEVELS buffers of the tree, so that the
# registers behind it are clocked as early as the level's own leaves. See the
# top's config.mk for the gates that take it and why.
if { [info exists ::env(CLOCK_GATE_ADVANCE)] && [llength $::env(CLOCK_GATE_ADVANCE)] == 2 } {
  lassign $::env(CLOCK_GATE_ADVANCE) pattern levels
  set moved 0
  foreach inst [$block getInsts] {
    if { ![string match ICG* [[$inst getMaster] getName]] || ![string match $pattern [$inst getName]] } {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    set net [$clock_pin getNet]
    for {set level 0} {$level < $levels} {incr level} {
      set driver [driver_of $net]
      if { $driver == {} || ![regexp {^(BUF|CLKBUF|HB)} [[[$driver getInst] getMaster] getName]] } {
        utl::error FLW 803 "clock gate [$inst getName]: no tree buffer $level levels above its clock pin"
      }
      set net [[[$driver getInst] findITerm A] getNet]
    }
    $clock_pin disconnect
    $clock_pin connect $net
    incr moved
  }
  if { $moved == 0 } {
    utl::error FLW 804 "no clock gate matches $pattern"
  }
  puts "clock tree: $moved clock gates matching $pattern taken $levels levels up the tree"
}

# scan chains in tree order
if { $::env(SCAN_STITCH_STAGE) == "tree" } {
  source [file join [file dirname [info script]] scan_restitch.tcl]
}
detailed_placement

# constraints again, now against the built tree
# The boundary budgets count from the mean clock arrival, which the shared
# helper reads from the tree once clock_tree_built is set.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]

# scan_en is left free here, so that hold repair also sees the shift paths
# that the shift mode of sign-off times.
unset_case_analysis [get_ports scan_en]

estimate_parasitics -placement
if { $::env(SCAN_STITCH_STAGE) == "tree" } {
  # the chains' new wires have had no slew, load or length repair yet
  repair_design_helper
  detailed_placement
  estimate_parasitics -placement
}
if { $::env(HOLD_MARGIN_SCOPE) == "ports" } {
  repair_timing_helper -setup
  source [file join [file dirname [info script]] hold_repair.tcl]
  set partition_cells [expr { [info exists ::env(HOLD_BOUNDARY_CELLS)] ? $::env(HOLD_BOUNDARY_CELLS) : {} }]
  repair_hold_scoped $::env(HOLD_SHIFT_MARGIN) $::env(HOLD_CORE_MARGIN) $::env(HOLD_SLACK_MARGIN) $partition_cells
} else {
  repair_timing_helper
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
source [file join [file dirname [info script]] corner_table.tcl]
write_corner_table [file join $::env(REPORTS_DIR) cts_corners.rpt]
