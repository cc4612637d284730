set block [ord::get_db_block]

proc ports_matching { block patterns } {
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach bterm [$block getBTerms] {
      if { [string match $pattern [$bterm getName]] } {
        lappend group [$bterm getName]
      }
    }
    if { $group == {} } {
      utl::error FLW 711 "no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $group]
  }
  return $names
}

# ingress on the notch's west-facing edge, north to south on M4 tracks
# The edge lies inside the die, so these pins are fixed here and the pin placer
# only fills the die's own edges.
lassign $::env(INGRESS_SPAN) notch_x ingress_y0 ingress_y1
set ingress [ports_matching $block {ingress_valid ingress_ready ingress_data*}]
set m4_pitch 0.048
set m4_offset 0.012
set step [expr { floor(($ingress_y1 - $ingress_y0) / [llength $ingress] / $m4_pitch) * $m4_pitch }]
set y [expr { floor(($ingress_y1 - $m4_offset) / $m4_pitch) * $m4_pitch + $m4_offset }]
# INGRESS_PIN_EDGE = 1 draws each pin on to the notch edge, as revision A1's pins run
set pin_length [expr { [info exists ::env(INGRESS_PIN_EDGE)] && $::env(INGRESS_PIN_EDGE) ? 0.3 : 0.2 }]
set pin_x [expr { $pin_length == 0.3 ? $notch_x - 0.15 : $notch_x - 0.2 }]
set edge_pins {}
foreach name $ingress {
  place_pin -pin_name $name -layer M4 -location [list $pin_x $y] -pin_size [list $pin_length 0.024]
  lappend edge_pins [list [expr { $y - 0.012 }] [expr { $y + 0.012 }]]
  set y [expr { $y - $step }]
}

# Pins drawn to the edge touch the notch's M4 obstruction, which stands for the
# neighbor. In front of each pin it is opened by the spacing that the layer
# keeps to a wide shape, as A1's pin stage opened it, so that the router keeps
# its wires clear of the neighbor and its rule check sees what the GDS holds.
if { $pin_length == 0.3 } {
  set dbu [$block getDbUnitsPerMicron]
  set edge [expr { round($notch_x * $dbu) }]
  set m4 [[ord::get_db_tech] findLayer M4]
  set opened 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if { [$box getTechLayer] != $m4 || [$box xMin] != $edge } {
      continue
    }
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    set pockets {}
    foreach pin $edge_pins {
      lassign [lmap value $pin { expr { round($value * $dbu) } }] low high
      set keepout [$m4 getSpacing [expr { $y1 - $y0 }] [expr { $high - $low }]]
      lappend pockets [list [expr { $low - $keepout }] [expr { $high + $keepout }] $keepout]
    }
    odb::dbObstruction_destroy $obstruction
    set y $y0
    foreach pocket [lsort -integer -index 0 $pockets] {
      lassign $pocket low high keepout
      if { $low < $y } {
        utl::error FLW 712 "pockets in the notch's M4 obstruction overlap at y $low"
      }
      odb::dbObstruction_create $block $m4 $x0 $y $x1 $low
      odb::dbObstruction_create $block $m4 [expr { $x0 + $keepout }] $low $x1 $high
      set y $high
      incr opened
    }
    odb::dbObstruction_create $block $m4 $x0 $y $x1 $y1
  }
  if { $opened != [llength $edge_pins] } {
    utl::error FLW 713 "$opened pockets opened in the notch's M4 obstruction for [llength $edge_pins] pins"
  }
  puts "ingress pins: $opened pins drawn to the notch edge, the M4 obstruction opened in front of each"
}

# clk_core in the middle of the S1/S2 channel mouth, dispatch on M5 tracks to either side
# The pin placer keeps a wider pitch than this 9 um span allows for 50 pins, so they are fixed here.
set m5_pitch 0.048
set m5_offset 0.012
set clock_x [expr { round(($::env(CLK_CORE_X) - $m5_offset) / $m5_pitch) * $m5_pitch + $m5_offset }]
place_pin -pin_name clk_core -layer M5 -location [list $clock_x 0.1] -pin_size {0.024 0.2}
lassign $::env(DISPATCH_SPAN) dispatch_x0 dispatch_x1
set dispatch [ports_matching $block {dispatch_valid dispatch_ready dispatch_data*}]
set half [expr { ([llength $dispatch] + 1) / 2 }]
set step [expr { floor(min($clock_x - $dispatch_x0, $dispatch_x1 - $clock_x) / ($half + 1) / $m5_pitch) * $m5_pitch }]
if { $step < 2 * $m5_pitch } {
  utl::error FLW 713 "[llength $dispatch] dispatch pins do not fit the S1/S2 channel"
}
set index 0
foreach name $dispatch {
  if { $index < $half } {
    set x [expr { $clock_x - ($half - $index) * $step }]
  } else {
    set x [expr { $clock_x + ($index - $half + 1) * $step }]
  }
  place_pin -pin_name $name -layer M5 -location [list $x 0.1] -pin_size {0.024 0.2}
  incr index
}

# west edge, south to north: S1's chains, clocks, resets and the top's chains, the southern slices' chains, S0's
lassign $::env(WEST_SPAN) west_y0 west_y1
set chains {}
foreach index {4 5 6 7 clock 16 17 18 19 8 9 10 11 12 13 14 15 0 1 2 3} {
  if { $index == "clock" } {
    lappend chains clk_ref rst_core_n rst_ref_n scan_en
  } else {
    lappend chains "scan_in\[$index\]" "scan_out\[$index\]"
  }
}
set west {}
foreach name $chains {
  if { [$block findBTerm $name] == "NULL" } {
    utl::error FLW 712 "no port $name"
  }
  lappend west $name
}
set_io_pin_constraint -group -order -pin_names $west -region [format "left:%.3f-%.3f" $west_y0 $west_y1]

# pins frozen at RTL freeze, for those that the placer places
source [file join [file dirname [info script]] .. qsch_top pins_frozen.tcl]
