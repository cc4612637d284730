set block [ord::get_db_block]
set tech [ord::get_db_tech]
set grid [$tech getManufacturingGrid]
set core [$block getCoreArea]
set legal_orients {R0 MY MX R180}
set faults 0
set boxes {}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] } {
    continue
  }
  set name [$inst getName]
  if { ![$inst isPlaced] } {
    puts "macro $name: not placed"
    incr faults
    continue
  }
  set orient [$inst getOrient]
  if { [lsearch -exact $legal_orients $orient] < 0 } {
    puts "macro $name: orientation $orient"
    incr faults
  }
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  if { $x0 % $grid || $y0 % $grid } {
    puts "macro $name: off the manufacturing grid"
    incr faults
  }
  if { $x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax] } {
    puts "macro $name: outside the core"
    incr faults
  }
  foreach other $boxes {
    lassign $other other_name ox0 oy0 ox1 oy1
    if { $x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1 } {
      puts "macro $name: overlaps $other_name"
      incr faults
    }
  }
  lappend boxes [list $name $x0 $y0 $x1 $y1]
}

if { $faults } {
  utl::error FLW 703 "$faults macro placement faults"
}
puts "macro check: [llength $boxes] macros legal"
