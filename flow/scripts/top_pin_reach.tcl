source $::env(SCRIPTS_DIR)/util.tcl

read_db $::env(PIN_REACH_START)

set block [ord::get_db_block]
set report [open $::env(PIN_REACH_REPORT) w]

# cells of the start, to show that the stage leaves them as they are
proc cell_places { block } {
  set places {}
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}
set start_places [cell_places $block]

# rule check of the router, counted from its report
proc rule_check { file } {
  drt::check_drc -output_file $file
  set stream [open $file]
  set count [regexp -all -line {^violation type:} [read $stream]]
  close $stream
  return $count
}
set start_violations [rule_check $::env(PIN_REACH_START_DRC)]
set start_wiring [check_wiring]

# the notch is the hard placement blockage that holds the die's northeast corner
set die [$block getDieArea]
set notch ""
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if { ![$blockage isSoft] && [$box xMax] == [$die xMax] && [$box yMax] == [$die yMax] } {
    set notch $box
  }
}
if { $notch == "" } {
  utl::error FLW 951 "no hard placement blockage holds the die's northeast corner"
}
set edge [$notch xMin]
set units [$block getDbUnitsPerMicron]
puts $report "notch edge at x [format %.3f [expr { double($edge) / $units }]] um, y [format %.3f [expr { double([$notch yMin]) / $units }]] to [format %.3f [expr { double([$notch yMax]) / $units }]] um"

# junction of a wire's easternmost point on the layer at height y between x0 and x1
proc last_point { wire layer y x0 x1 } {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set best -1
  set best_x $x0
  # the decoder's opcodes: 4 and 5 a point, 12 the end
  while { [set opcode [$decoder next]] != 12 } {
    if { $opcode != 4 && $opcode != 5 } {
      continue
    }
    lassign [$decoder getPoint] x point_y
    if { [$decoder getLayer] == $layer && $point_y == $y && $x >= $best_x && $x <= $x1 } {
      set best [$decoder getJunctionId]
      set best_x $x
    }
  }
  return $best
}

# each pin shape runs east along its own track to the notch edge
set ports {}
foreach pattern $::env(PIN_REACH_PORTS) {
  set group {}
  foreach bterm [$block getBTerms] {
    if { [string match $pattern [$bterm getName]] } {
      lappend group $bterm
    }
  }
  if { $group == {} } {
    utl::error FLW 952 "no port matches $pattern"
  }
  lappend ports {*}$group
}
set reached {}
set unwired 0
foreach bterm $ports {
  set name [$bterm getName]
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes [list $bpin $box]
    }
  }
  if { [llength $boxes] != 1 } {
    utl::error FLW 953 "$name has [llength $boxes] pin shapes, not one"
  }
  lassign [lindex $boxes 0] bpin box
  set layer [$box getTechLayer]
  if { [$layer getDirection] != "HORIZONTAL" } {
    utl::error FLW 954 "$name is on [$layer getName], which does not run toward the notch edge"
  }
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  if { $x1 > $edge || $y0 < [$notch yMin] || $y1 > [$notch yMax] } {
    utl::error FLW 955 "$name does not stand west of the notch edge"
  }
  odb::dbBox_destroy $box
  odb::dbBox_create $bpin $layer $x0 $y0 $edge $y1
  lappend reached [list $layer $y0 $y1]

  # A pin shape goes to the GDS as a pin label alone, so the wire of its net
  # runs on along the track to the edge, from the wire's last point inside the
  # old shape, or, where the net has no wire, over the whole shape. Wire ends
  # carry the layer's usual extension of half a width.
  set half [expr { ($y1 - $y0) / 2 }]
  set track [expr { $y0 + $half }]
  set net [$bterm getNet]
  set wire [$net getWire]
  set encoder [odb::dbWireEncoder]
  if { $wire == "NULL" } {
    set wire [odb::dbWire_create $net]
    $encoder begin $wire
    $encoder newPath $layer ROUTED
    $encoder addPoint [expr { $x0 + $half }] $track
    incr unwired
  } else {
    set junction [last_point $wire $layer $track $x0 $x1]
    if { $junction < 0 } {
      utl::error FLW 959 "the wire of $name has no point on its track inside the pin"
    }
    $encoder append $wire
    $encoder newPath $junction ROUTED
  }
  $encoder addPoint [expr { $edge - $half }] $track
  $encoder end

  puts $report [format "%-18s %s x %.3f to %.3f um, now to %.3f um, y %.3f to %.3f um (longer by %.3f um)" $name \
    [$layer getName] [expr { double($x0) / $units }] [expr { double($x1) / $units }] [expr { double($edge) / $units }] \
    [expr { double($y0) / $units }] [expr { double($y1) / $units }] [expr { double($edge - $x1) / $units }]]
}

# The notch's routing obstruction stands for the neighbor and now touches the
# pins. In front of each pin it is opened by the spacing that the layer keeps
# to a wide shape, which the router takes an obstruction to be, so that the
# router's rule check sees what the GDS holds. The final DEF drops it anyway.
set opened 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer [$box getTechLayer]
  if { [$box xMin] != $edge } {
    continue
  }
  set pockets {}
  foreach pin $reached {
    lassign $pin pin_layer y0 y1
    if { $pin_layer == $layer } {
      set keepout [$layer getSpacing [expr { [$box yMax] - [$box yMin] }] [expr { $y1 - $y0 }]]
      lappend pockets [list [expr { $y0 - $keepout }] [expr { $y1 + $keepout }] $keepout]
    }
  }
  if { $pockets == {} } {
    continue
  }
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  odb::dbObstruction_destroy $obstruction
  set y $y0
  foreach pocket [lsort -integer -index 0 $pockets] {
    lassign $pocket low high keepout
    if { $low < $y } {
      utl::error FLW 956 "pockets in the notch's [$layer getName] obstruction overlap at y $low"
    }
    odb::dbObstruction_create $block $layer $x0 $y $x1 $low
    odb::dbObstruction_create $block $layer [expr { $x0 + $keepout }] $low $x1 $high
    set y $high
  }
  odb::dbObstruction_create $block $layer $x0 $y $x1 $y1
  incr opened [llength $pockets]
  puts $report "notch obstruction on [$layer getName]: [llength $pockets] pockets [format %.3f [expr { double($keepout) / $units }]] um deep and wide beside each pin"
}
if { $opened != [llength $reached] } {
  utl::error FLW 957 "$opened pockets opened in the notch's obstructions for [llength $reached] pins"
}

# rule check and wiring of the result, against the start
set violations [rule_check $::env(PIN_REACH_DRC)]
set wiring [check_wiring]

set changed 0
set now_places [cell_places $block]
dict for {name place} $start_places {
  if { ![dict exists $now_places $name] || [dict get $now_places $name] != $place } {
    incr changed
  }
}
foreach name [dict keys $now_places] {
  if { ![dict exists $start_places $name] } {
    incr changed
  }
}

puts $report "pins lengthened [llength $reached], each drawn in metal by a wire of its net ($unwired of those nets had no wire before)"
puts $report "cells added, removed, moved or resized $changed of [dict size $start_places]"
puts $report "rule violations: start $start_violations, result $violations"
puts $report "wiring faults: start $start_wiring, result $wiring"
close $report
puts "pin reach: [llength $reached] pins lengthened to the notch edge, $changed cells changed,\
  rule violations $start_violations before and $violations after, wiring faults $start_wiring and $wiring"

if { $changed != 0 || $violations > $start_violations || $wiring > $start_wiring } {
  utl::error FLW 958 "the stage changed $changed cells and left $violations rule violations and $wiring wiring faults,\
    see $::env(PIN_REACH_REPORT)"
}

orfs_write_db $::env(PIN_REACH_OUT)
