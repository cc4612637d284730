set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set vt $::env(PRIMARY_VT_TAG)
set pitch $::env(SPARE_PITCH)
set reach $::env(SPARE_REACH)

# island masters, found in the libraries by name
set island {}
foreach {cell count} $::env(SPARE_ISLAND) {
  set master [$db findMaster ${cell}_ASAP7_75t_$vt]
  if { $master == "NULL" } {
    utl::error FLW 851 "no spare master ${cell}_ASAP7_75t_$vt"
  }
  lappend island $master $count
}
lassign $::env(SPARE_TIE) tie_cell tie_pin
set tie [$db findMaster ${tie_cell}_ASAP7_75t_$vt]
set clock_net [[$block findBTerm $::env(SPARE_CLOCK)] getNet]

# standard-cell area: the rows, every fourth row height and every micron
set core [$block getCoreArea]
set core_box [list [expr { [$core xMin] / double($dbu) }] [expr { [$core yMin] / double($dbu) }] \
  [expr { [$core xMax] / double($dbu) }] [expr { [$core yMax] / double($dbu) }]]
set row_height [expr { [[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu) }]
set samples {}
set heights [lsort -integer -unique [lmap row [$block getRows] { [$row getBBox] yMin }]]
set sampled {}
foreach y [lmap {first second third fourth} $heights { set first }] {
  dict set sampled $y 1
}
foreach row [$block getRows] {
  set box [$row getBBox]
  if { ![dict exists $sampled [$box yMin]] } {
    continue
  }
  set y [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
  for { set x [expr { [$box xMin] / double($dbu) + 0.5 }] } { $x < [$box xMax] / double($dbu) } { set x [expr { $x + 1.0 }] } {
    lappend samples [list $x $y]
  }
}

proc nearest_sample { samples x y half } {
  set best {}
  set best_distance {}
  foreach point $samples {
    lassign $point px py
    if { abs($px - $x) > $half || abs($py - $y) > $half } {
      continue
    }
    set distance [expr { hypot($px - $x, $py - $y) }]
    if { $best == {} || $distance < $best_distance } {
      set best $point
      set best_distance $distance
    }
  }
  return $best
}

# base grid: an island in each pitch square that rows fill to the given share
# Thin strips of rows (channels, margins) are left to the reach below, which
# covers them with fewer islands than the squares that they cut.
set share $::env(SPARE_ROW_SHARE)
set sites {}
lassign $core_box core_x0 core_y0 core_x1 core_y1
for { set gx [expr { $core_x0 + $pitch / 2.0 }] } { $gx - $pitch / 2.0 < $core_x1 } { set gx [expr { $gx + $pitch }] } {
  for { set gy [expr { $core_y0 + $pitch / 2.0 }] } { $gy - $pitch / 2.0 < $core_y1 } { set gy [expr { $gy + $pitch }] } {
    set area 0.0
    foreach row [$block getRows] {
      set box [$row getBBox]
      set y [expr { [$box yMin] / double($dbu) }]
      if { $y < $gy - $pitch / 2.0 || $y >= $gy + $pitch / 2.0 } {
        continue
      }
      set overlap [expr { min([$box xMax] / double($dbu), $gx + $pitch / 2.0) - max([$box xMin] / double($dbu), $gx - $pitch / 2.0) }]
      set area [expr { $area + max(0.0, $overlap) * $row_height }]
    }
    if { $area < $share * $pitch * $pitch } {
      continue
    }
    set point [nearest_sample $samples $gx $gy [expr { $pitch / 2.0 }]]
    if { $point != {} } {
      lappend sites [concat $point grid]
    }
  }
}

# islands added, farthest point first, until every sample lies within a radius
proc cover { samples radius tag } {
  upvar sites sites
  set added 0
  while { 1 } {
    set worst {}
    set worst_distance 0
    foreach point $samples {
      lassign $point px py
      set nearest {}
      foreach site $sites {
        set distance [expr { hypot([lindex $site 0] - $px, [lindex $site 1] - $py) }]
        if { $nearest == {} || $distance < $nearest } {
          set nearest $distance
        }
      }
      if { $nearest > $worst_distance } {
        set worst $point
        set worst_distance $nearest
      }
    }
    if { $worst_distance <= $radius - 1.0 } {
      return $added
    }
    lappend sites [concat $worst $tag]
    incr added
  }
}

# denser islands over the units of the known limitations
# A zone is the box of the middle 60% of its unit's registers, each way, and
# every point of the rows inside it gets an island within half the reach.
set zones {}
foreach {zone pattern} $::env(SPARE_ZONES) {
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    if { [string match $pattern [string map {\\ {}} [$inst getName]]] } {
      lassign [$inst getLocation] x y
      lappend xs [expr { $x / double($dbu) }]
      lappend ys [expr { $y / double($dbu) }]
    }
  }
  if { [llength $xs] < 20 } {
    utl::error FLW 852 "spare zone $zone: [llength $xs] cells match $pattern"
  }
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  set low [expr { int(0.2 * [llength $xs]) }]
  set high [expr { int(0.8 * [llength $xs]) }]
  set box [list [lindex $xs $low] [lindex $ys $low] [lindex $xs $high] [lindex $ys $high]]
  lappend zones $zone $box
  set inside {}
  foreach point $samples {
    lassign $point px py
    if { $px >= [lindex $box 0] && $px <= [lindex $box 2] && $py >= [lindex $box 1] && $py <= [lindex $box 3] } {
      lappend inside $point
    }
  }
  cover $inside [expr { $reach / 2.0 }] $zone
}

# islands where a point of the rows is still beyond the reach
# The end of a channel, say, can lie outside every pitch square's island.
cover $samples $reach reach

# cells of each island in short rows from the site, inputs on one tie cell
# Spare gates are held from repair and sizing. Spare flops are left free,
# because the tree builder stops on a held flop, and they hang on the level's
# clock root so that the tree gives them a leaf.
set plan {}
set added_area 0.0
set added_cells 0
set index 0
foreach site $sites {
  lassign $site site_x site_y zone
  set prefix "spare_${index}"
  set net [odb::dbNet_create $block "${prefix}_low"]
  set tie_inst [odb::dbInst_create $block $tie "${prefix}_tie"]
  [$tie_inst findITerm $tie_pin] connect $net
  set x $site_x
  set y [expr { floor(($site_y - $core_y0) / $row_height) * $row_height + $core_y0 }]
  set line_start $x
  set cells [list $tie_inst]
  foreach {master count} $island {
    for { set copy 0 } { $copy < $count } { incr copy } {
      set base [regsub {_ASAP7_75t_.*$} [$master getName] {}]
      set inst [odb::dbInst_create $block $master "${prefix}_${base}_$copy"]
      foreach mterm [$master getMTerms] {
        if { [$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] != "INPUT" } {
          continue
        }
        if { [$mterm getSigType] == "CLOCK" || [$mterm getName] == "CLK" } {
          [$inst findITerm CLK] connect $clock_net
        } else {
          [$inst findITerm [$mterm getName]] connect $net
        }
      }
      if { ![regexp {^DFF} [$master getName]] } {
        $inst setDoNotTouch 1
      }
      lappend cells $inst
      set added_area [expr { $added_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
      incr added_cells
    }
  }
  foreach inst $cells {
    set width [expr { [[$inst getMaster] getWidth] / double($dbu) }]
    if { $x + $width > $line_start + 4.0 } {
      set x $line_start
      set y [expr { $y + $row_height }]
    }
    $inst setLocation [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]
    $inst setPlacementStatus PLACED
    set x [expr { $x + $width }]
  }
  $tie_inst setDoNotTouch 1
  $net setDoNotTouch 1
  lappend plan [format {{"index": %d, "x": %.3f, "y": %.3f, "zone": "%s"}} $index $site_x $site_y $zone]
  incr index
}
global_connect

# plan for the floorplan check
set zone_text {}
foreach {zone box} $zones {
  lappend zone_text [format {"%s": [%.3f, %.3f, %.3f, %.3f]} $zone {*}$box]
}
set stream [open $::env(SPARE_PLAN) w]
puts $stream "{\"pitch\": $pitch, \"reach\": $reach, \"cells_per_island\": [expr { $added_cells / max(1, $index) }],"
puts $stream " \"zones\": {[join $zone_text {, }]},"
puts $stream " \"islands\": \[\n  [join $plan ",\n  "]\n\]}"
close $stream

set counts {}
foreach site $sites {
  dict incr counts [lindex $site 2]
}
puts "spare cells: $index islands ($counts), $added_cells cells of [format %.1f $added_area] um2, and $index tie cells"
