source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(ECO_START)
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)

set block [ord::get_db_block]
set db [ord::get_db]
set prefix $::env(ECO_PREFIX)
set report [open $::env(ECO_REPORT) w]

# positions of the start, to count moved cells
set start_places {}
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# fill cells are put back where nothing new stands, under their old names
set fill_masters $::env(FILL_CELLS)
set fills {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] in $fill_masters } {
    lappend fills [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
}
remove_fillers
global_route -start_incremental

set touched {}
set added {}

proc touch { net } {
  if { $net != "NULL" } {
    dict set ::touched [$net getName] 1
  }
}

proc reference_net { reference } {
  set block $::block
  lassign $reference kind name pin
  switch $kind {
    pin {
      set inst [$block findInst $name]
      if { $inst == "NULL" } {
        utl::error FLW 901 "patch names cell $name, which the database lacks"
      }
      set net [[$inst findITerm $pin] getNet]
      if { $net == "NULL" } {
        utl::error FLW 902 "patch names $name/$pin, which is unconnected"
      }
      return $net
    }
    port {
      set net [[$block findBTerm $name] getNet]
      if { $net == "NULL" } {
        utl::error FLW 903 "port $name has no net"
      }
      return $net
    }
    new {
      set net [$block findNet $name]
      if { $net == "NULL" } {
        set net [odb::dbNet_create $block $name]
      }
      return $net
    }
  }
  utl::error FLW 904 "unknown patch reference $reference"
}

proc connect { inst pin reference } {
  set iterm [$inst findITerm $pin]
  if { $iterm == "NULL" } {
    utl::error FLW 905 "[[$inst getMaster] getName] has no pin $pin"
  }
  set net [reference_net $reference]
  $iterm connect $net
  touch $net
}

proc is_register { inst } {
  return [regexp {^(DFF|SDF|ICG|DHL|DLL)} [[$inst getMaster] getName]]
}

# patch: new cells, new registers and rewired endpoints
set registers {}
set clocks {}
set orphans {}
set stream [open $::env(ECO_PATCH)]
while { [gets $stream line] >= 0 } {
  switch [lindex $line 0] {
    cell {
      lassign $line kind name master_name pins
      set master [$db findMaster $master_name]
      if { $master == "NULL" } {
        utl::error FLW 906 "no cell $master_name"
      }
      set inst [odb::dbInst_create $block $master $name]
      foreach {pin reference} $pins {
        connect $inst $pin $reference
      }
      lappend added $inst
    }
    register {
      lassign $line kind name master_name pins
      # every register is a scan flop in the layout
      if { ![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive vt] } {
        utl::error FLW 907 "no scan twin for $master_name"
      }
      set master [$db findMaster "SDFHx${drive}_ASAP7_75t_$vt"]
      set inst [odb::dbInst_create $block $master $name]
      foreach {pin reference} $pins {
        if { [lindex $reference 0] == "clock" } {
          dict set clocks $name [lrange $reference 1 end]
        } else {
          connect $inst $pin $reference
        }
      }
      lappend added $inst
      lappend registers $inst
    }
    redrive {
      set net [$block findNet [lindex $line 1]]
      if { $net == "NULL" } {
        utl::error FLW 911 "patch redrives net [lindex $line 1], which the database lacks"
      }
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } {
          lappend orphans [[$iterm getInst] getName]
          $iterm disconnect
        }
      }
      touch $net
    }
    rewire {
      lassign $line kind name pin reference
      set iterm [[$block findInst $name] findITerm $pin]
      touch [$iterm getNet]
      $iterm disconnect
      connect [$block findInst $name] $pin $reference
      puts $report "rewired $name/$pin"
    }
  }
}
close $stream

# cells that the rewiring leaves without loads
proc loaded { inst } {
  foreach iterm [$inst getITerms] {
    if { ![$iterm isOutputSignal] } {
      continue
    }
    set net [$iterm getNet]
    if { $net != "NULL" && ([llength [$net getBTerms]] || [llength [$net getITerms]] > 1) } {
      return 1
    }
  }
  return 0
}

proc logic_cell { inst } {
  if { [is_register $inst] || [[$inst getMaster] isBlock] } {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return 1
    }
  }
  return 0
}

proc driver_names { net } {
  set names {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      lappend names [[$iterm getInst] getName]
    }
  }
  return $names
}

set candidates $orphans
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if { $net != "NULL" && [$net getSigType] == "SIGNAL" } {
    lappend candidates {*}[driver_names $net]
  }
}
set removed {}
while { $candidates != {} } {
  set name [lindex $candidates 0]
  set candidates [lrange $candidates 1 end]
  set inst [$block findInst $name]
  if { $inst == "NULL" || ![logic_cell $inst] || [loaded $inst] } {
    continue
  }
  lappend removed [list $name [[$inst getMaster] getName]]
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if { $net == "NULL" || [$net getSigType] != "SIGNAL" } {
      continue
    }
    $term disconnect
    if { [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 } {
      dict unset touched [$net getName]
      odb::dbNet_destroy $net
    } else {
      touch $net
      lappend candidates {*}[driver_names $net]
    }
  }
  odb::dbInst_destroy $inst
}

# first places: beside the cells that each new cell connects to
proc neighbour_points { inst placed } {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] != "SIGNAL" || [llength [$net getITerms]] > 40 } {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if { $other_inst != $inst && [dict exists $placed [$other_inst getName]] } {
        lappend points [$other_inst getLocation]
      }
    }
  }
  return $points
}

set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] 1
}
foreach inst $added {
  dict unset placed [$inst getName]
}

# the centre of a cell's own module, for cells with no placed neighbour
proc module_centre { name } {
  set path [file dirname $name]
  set sum_x 0
  set sum_y 0
  set count 0
  if { $path != "." } {
    foreach inst [$::block getInsts] {
      if { [string match "$path/*" [$inst getName]] && [$inst isPlaced] } {
        lassign [$inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
  }
  if { $count == 0 } {
    set die [$::block getDieArea]
    return [list [expr { ([$die xMin] + [$die xMax]) / 2 }] [expr { ([$die yMin] + [$die yMax]) / 2 }]]
  }
  return [list [expr { $sum_x / $count }] [expr { $sum_y / $count }]]
}

set waiting $added
for {set round 0} {$round < 4 && $waiting != {}} {incr round} {
  set next {}
  foreach inst $waiting {
    set points [neighbour_points $inst $placed]
    if { $points == {} && $round < 3 } {
      lappend next $inst
      continue
    }
    if { $points == {} } {
      set points [list [module_centre [$inst getName]]]
    }
    set sum_x 0
    set sum_y 0
    foreach point $points {
      incr sum_x [lindex $point 0]
      incr sum_y [lindex $point 1]
    }
    $inst setLocation [expr { $sum_x / [llength $points] }] [expr { $sum_y / [llength $points] }]
    $inst setPlacementStatus PLACED
    dict set placed [$inst getName] 1
  }
  set waiting $next
}

# clock of each new register: the nearest leaf of the tree below its root
# Only buffers and inverters are followed from the root, so a gated branch is
# never taken. A leaf net is one that drives register clock pins; a net that
# drives only clock gates is a branch, whose arrival is the gates' and not the
# registers'.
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
      } elseif { ![[$inst getMaster] isBlock] && ![string match ICG* $master] && [[$iterm getMTerm] getName] == "CLK" } {
        incr registers
      }
    }
    if { $registers } {
      lappend leaves [list $net $parity]
    }
  }
  return $leaves
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return {}
}

# The leaf is the one whose registers stand nearest, so the new flop is
# clocked as its neighbours are and their scan and data paths keep their skew.
foreach inst $registers {
  set name [$inst getName]
  set root [reference_net [dict get $clocks $name]]
  lassign [$inst getLocation] x y
  set best {}
  foreach leaf [tree_leaves $root] {
    lassign $leaf net parity
    set driver [driver_of $net]
    if { $parity || $driver == {} || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]] } {
      continue
    }
    foreach sink [$net getITerms] {
      set sink_inst [$sink getInst]
      if { $sink_inst == $inst || [[$sink getMTerm] getName] != "CLK" || ![$sink_inst isPlaced] } {
        continue
      }
      lassign [$sink_inst getLocation] sink_x sink_y
      set distance [expr { abs($sink_x - $x) + abs($sink_y - $y) }]
      if { $best == {} || $distance < [lindex $best 1] } {
        set best [list $net $distance [$driver getInst] [$sink_inst getName]]
      }
    }
  }
  if { $best == {} } {
    utl::error FLW 908 "no leaf of the clock tree below [$root getName] for $name"
  }
  lassign $best net distance leaf_buffer neighbour
  [$inst findITerm CLK] connect $net
  touch $net
  puts $report "clock $name on [$net getName] of [$leaf_buffer getName] ([[$leaf_buffer getMaster] getName]), as $neighbour [expr { $distance / 4000.0 }] um away"
}

# scan: each new register joins the chain of its nearest stitched flop, just after it
# Each element found on a net is the sink on that net, whether only scan lies
# behind it, and the scan input or scan output that it leads to through buffers.
proc scan_next { net } {
  set found {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [string match SDFH* $master] && [[$iterm getMTerm] getName] == "SI" } {
      lappend found [list $iterm 1 $iterm]
    } elseif { [regexp {^(BUF|HB|INV|CKINV)} $master] } {
      set out_net [[$inst findITerm Y] getNet]
      if { $out_net == "NULL" } {
        continue
      }
      set exclusive [expr { [llength [$out_net getITerms]] == 2 && [llength [$out_net getBTerms]] == 0 }]
      foreach bterm [$out_net getBTerms] {
        if { [string match scan_out* [$bterm getName]] } {
          lappend found [list $iterm [expr { [llength [$out_net getITerms]] == 1 }] $bterm]
        }
      }
      foreach deeper [scan_next $out_net] {
        lappend found [list $iterm [expr { $exclusive && [lindex $deeper 1] }] [lindex $deeper 2]]
      }
    }
  }
  return $found
}

set new_names {}
foreach inst $added {
  dict set new_names [$inst getName] 1
}
foreach inst $registers {
  lassign [$inst getLocation] x y
  set candidates {}
  foreach other [$block getInsts] {
    if { ![string match SDFH* [[$other getMaster] getName]] || [dict exists $new_names [$other getName]] } {
      continue
    }
    if { [[$other findITerm SI] getNet] == "NULL" } {
      continue
    }
    lassign [$other getLocation] other_x other_y
    lappend candidates [list $other [expr { abs($other_x - $x) + abs($other_y - $y) }]]
  }
  set neighbour {}
  foreach candidate [lsort -integer -index 1 $candidates] {
    set other [lindex $candidate 0]
    set next [scan_next [[$other findITerm QN] getNet]]
    if { [llength $next] == 1 && [lindex $next 0 1] } {
      set neighbour $other
      set successor [lindex $next 0 0]
      break
    }
  }
  if { $neighbour == {} } {
    utl::error FLW 909 "no stitched flop with a plain scan path for [$inst getName]"
  }
  set neighbour_net [[$neighbour findITerm QN] getNet]
  set own_net [[$inst findITerm QN] getNet]
  if { $own_net == "NULL" } {
    set own_net [odb::dbNet_create $block "${prefix}scan_[$inst getName]"]
    [$inst findITerm QN] connect $own_net
  }
  $successor disconnect
  $successor connect $own_net
  [$inst findITerm SI] connect $neighbour_net
  [$inst findITerm SE] connect [[$neighbour findITerm SE] getNet]
  touch $neighbour_net
  touch $own_net
  touch [[$neighbour findITerm SE] getNet]
  puts $report "scan [$inst getName] after [$neighbour getName], before [[$successor getInst] getName]/[[$successor getMTerm] getName]"
}

# timing of the new logic
# Every cell of the start is held, and every net that no new cell touches, so
# that repair sizes and buffers the new logic alone. Estimates stand in for the
# routed wires here, and would have repair resize thousands of routed cells
# whose wires are already known.
set_propagated_clock [all_clocks]
if { [info exists ::env(DONT_USE_CELLS)] && $::env(DONT_USE_CELLS) != "" } {
  set_dont_use $::env(DONT_USE_CELLS)
}
set new_nets {}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] != "NULL" } {
      dict set new_nets [[$iterm getNet] getName] 1
    }
  }
}
set held_insts {}
foreach inst [$block getInsts] {
  if { [dict exists $start_places [$inst getName]] } {
    $inst setDoNotTouch 1
    lappend held_insts $inst
  }
}
set held_nets {}
foreach net [$block getNets] {
  if { ![$net isSpecial] && ![dict exists $new_nets [$net getName]] } {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
estimate_parasitics -placement
# Estimates read about 45 ps better than the router's extraction on the new
# admission paths, so setup is repaired to a margin of its own. The scan hop of
# a new flop is stitched already, so that hold repair sees it.
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
foreach inst $held_insts {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}

# legal places for the new and resized cells alone
# Every other cell is locked, so that detailed placement moves only these.
if { [info exists ::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)] } {
  set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
}
set new_names {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $start_places $name] } {
    dict set new_names $name 1
    continue
  }
  if { [lindex [dict get $start_places $name] 0] != [[$inst getMaster] getName] } {
    continue
  }
  if { [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# chains as stitched now, in the stitching report's form
proc chain_walk { index } {
  set bterm [$::block findBTerm "scan_in\[$index\]"]
  set net [$bterm getNet]
  set flops {}
  for {set step 0} {$step < 100000} {incr step} {
    set next [scan_next $net]
    if { [llength $next] != 1 } {
      return [list $flops "broken at [$net getName], [llength $next] ways on"]
    }
    set last [lindex $next 0 2]
    if { [string match *BTerm* $last] } {
      if { [$last getName] == "scan_out\[$index\]" } {
        return [list $flops ok]
      }
      return [list $flops "led to [$last getName]"]
    }
    set inst [$last getInst]
    lappend flops [$inst getName]
    set net [[$inst findITerm QN] getNet]
  }
  return [list $flops loops]
}

set chains [open [file join $::env(REPORTS_DIR) scan_chains.rpt] w]
for {set index 0} {[$block findBTerm "scan_in\[$index\]"] != "NULL"} {incr index} {
  lassign [chain_walk $index] flops state
  if { $state != "ok" } {
    utl::error FLW 910 "scan chain $index is $state after [llength $flops] flops"
  }
  puts $chains "chain $index clk_core [llength $flops] [lindex $flops 0] [lindex $flops end]"
  puts $report "chain $index: [llength $flops] flops"
}
close $chains

# wires of every touched net go, and the router makes them again
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if { $net == "NULL" || [$net isSpecial] } {
    continue
  }
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
global_route -end_incremental

set route_args [list -output_drc [file join $::env(REPORTS_DIR) 5_eco_drc.rpt] -verbose 1]
if { [info exists ::env(DETAILED_ROUTE_END_ITERATION)] } {
  lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
detailed_route {*}$route_args

# second round on the extracted wires
# The estimates above read the new admission paths better than extraction, and
# the block's timing views are written from extraction. The new logic is
# therefore repaired once more on the routed wires, with the start's cells and
# every net without a new cell held as before, and only the cells that this
# round adds or resizes are placed and routed again. The wires come from the
# open extractor, run on a DEF of this state as for the views, because the
# router's own extraction reads about 9% more capacitance than sign-off's.
set routed_def [file join $::env(RESULTS_DIR) eco_routed.def]
set routed_spef [file join $::env(RESULTS_DIR) eco_routed.spef]
set extract_log [file join $::env(LOG_DIR) 5_eco_extract.log]
write_def $routed_def
file delete $routed_spef
set ::env(LAYOUT_DEF) $routed_def
set ::env(EXTRACT_LEFS) $::env(ECO_EXTRACT_LEFS)
set ::env(EXTRACT_RC) $::env(ECO_EXTRACT_RC)
set ::env(EXTRACT_CORNER) X
set ::env(EXTRACT_RULES) $::env(ECO_RCX_RULES)
set ::env(EXTRACT_SPEF) $routed_spef
if { [catch { exec $::env(ECO_EXTRACT_EXE) -no_splash -no_init -exit -threads $::env(NUM_CORES) \
       $::env(ECO_EXTRACT_SCRIPT) >& $extract_log }] || ![file exists $routed_spef] || [file size $routed_spef] == 0 } {
  utl::error FLW 912 "extraction of the routed ECO failed, see $extract_log"
}
foreach corner [sta::corners] {
  read_spef -corner [$corner name] $routed_spef
}
global_route -start_incremental

set round_masters {}
foreach inst [$block getInsts] {
  if { ![dict exists $start_places [$inst getName]] } {
    dict set round_masters [$inst getName] [[$inst getMaster] getName]
  }
}
set round_nets {}
foreach inst [$block getInsts] {
  if { [dict exists $round_masters [$inst getName]] } {
    foreach iterm [$inst getITerms] {
      if { [$iterm getNet] != "NULL" } {
        dict set round_nets [[$iterm getNet] getName] 1
      }
    }
  }
}
foreach inst $held_insts {
  $inst setDoNotTouch 1
}
set held_nets {}
foreach net [$block getNets] {
  if { ![$net isSpecial] && ![dict exists $round_nets [$net getName]] } {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
repair_timing -setup -setup_margin $::env(ECO_ROUTED_SETUP_MARGIN) -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
foreach inst $held_insts {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}

set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $start_places $name] } {
    if { [$inst getPlacementStatus] == "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } elseif { ![dict exists $round_masters $name] || [dict get $round_masters $name] != [[$inst getMaster] getName] } {
    lappend changed $inst
  } elseif { [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
puts $report "second round: [llength $changed] cells added or resized on the extracted wires"

# Repair may have taken the wires of a net that it changed already, so every
# net of a changed cell is counted, with or without wires left to remove.
set round_rerouted {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net isSpecial] } {
      continue
    }
    if { ![dict exists $touched [$net getName]] } {
      dict set touched [$net getName] 1
      incr rerouted
    }
    set wire [$net getWire]
    if { $wire != "NULL" } {
      odb::dbWire_destroy $wire
    }
    dict set round_rerouted [$net getName] 1
  }
}
puts $report "second round: [dict size $round_rerouted] nets routed again"
global_route -end_incremental
detailed_route {*}$route_args

set taken {}
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  dict lappend taken $y [list $x [expr { $x + [[$inst getMaster] getWidth] }]]
}
set restored 0
foreach fill $fills {
  lassign $fill name master_name x y orient
  set master [$db findMaster $master_name]
  set right [expr { $x + [$master getWidth] }]
  set free 1
  if { [dict exists $taken $y] } {
    foreach span [dict get $taken $y] {
      if { [lindex $span 0] < $right && [lindex $span 1] > $x } {
        set free 0
        break
      }
    }
  }
  if { $free } {
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
  }
}
puts "eco: [llength $fills] fill cells before, $restored put back"
filler_placement -prefix ${prefix}fill_ $fill_masters
global_connect
check_placement

# counts against the start, fill cells aside
set moved 0
set resized 0
set now {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if { $master in $fill_masters } {
    continue
  }
  dict set now $name 1
  if { ![dict exists $start_places $name] } {
    puts $report "added $name $master"
    continue
  }
  lassign [dict get $start_places $name] start_master x y orient
  if { $start_master != $master } {
    incr resized
    puts $report "resized $name $start_master $master"
  }
  lassign [$inst getLocation] now_x now_y
  if { $now_x != $x || $now_y != $y || $orient != [$inst getOrient] } {
    incr moved
    puts $report "moved $name"
  }
}
set added_count 0
foreach name [dict keys $now] {
  if { ![dict exists $start_places $name] } {
    incr added_count
  }
}
set removed_count 0
dict for {name place} $start_places {
  if { [lindex $place 0] ni $fill_masters && ![dict exists $now $name] } {
    incr removed_count
    puts $report "removed $name [lindex $place 0]"
  }
}
set new_fills 0
foreach inst [$block getInsts] {
  if { [string match ${prefix}fill_* [$inst getName]] } {
    incr new_fills
  }
}
puts $report "cells added $added_count, of them [llength $added] from the patch"
puts $report "cells removed $removed_count"
puts $report "cells moved $moved"
puts $report "cells resized $resized"
puts $report "nets rerouted $rerouted"
puts $report "fill cells added $new_fills"
close $report
puts "eco: $added_count added, $removed_count removed, $moved moved, $resized resized, $rerouted nets rerouted"

orfs_write_db $::env(ECO_OUT)
