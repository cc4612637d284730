# the slices open again on M6 for the top's wires
foreach blockage $::grid_blockages {
  odb::dbObstruction_destroy $blockage
}
puts "grid: [llength $::grid_blockages] slices opened again on M6"

source [file join [file dirname [info script]] check_supply.tcl]
