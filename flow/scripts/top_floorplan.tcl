set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
lassign [lmap value $::env(NOTCH_AREA) { expr { round($value * $dbu) } }] notch_x0 notch_y0 notch_x1 notch_y1

# notch rows end at its west edge
# The die stays a rectangle because DEF has no rectilinear die, so the notch is
# taken out of the rows here and closed to cells and wires below.
set cut 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box yMax] <= $notch_y0 || [$box yMin] >= $notch_y1 || [$box xMax] <= $notch_x0 } {
    continue
  }
  set site [$row getSite]
  set name [$row getName]
  lassign [$row getOrigin] origin_x origin_y
  set orient [$row getOrient]
  set step [$row getSpacing]
  set sites [expr { ($notch_x0 - $origin_x) / $step }]
  odb::dbRow_destroy $row
  if { $sites > 0 } {
    odb::dbRow_create $block $name $site $origin_x $origin_y $orient HORIZONTAL $sites $step
  }
  incr cut
}

odb::dbBlockage_create $block $notch_x0 $notch_y0 $notch_x1 $notch_y1

# the rows below share their top rail with the notch's south edge, so the obstructions start above it
set rail_clear [expr { round(0.054 * $dbu) }]
set layers 0
foreach layer [$tech getLayers] {
  if { [$layer getType] == "ROUTING" } {
    odb::dbObstruction_create $block $layer $notch_x0 [expr { $notch_y0 + $rail_clear }] $notch_x1 $notch_y1
    incr layers
  }
}
puts "notch: $cut rows cut, placement blockage and obstructions on $layers routing layers"

# channels stay free of the top's logic
# Soft blockages keep global placement out of the channels between and beside
# the slices, where the buses run, and still let repair put buffers there.
set channels 0
foreach {x0 y0 x1 y1} [lmap value $::env(TOP_CHANNELS) { expr { round($value * $dbu) } }] {
  set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
  $blockage setSoft
  incr channels
}
puts "channels: $channels soft placement blockages"

source [file join [file dirname [info script]] scan_swap.tcl]
