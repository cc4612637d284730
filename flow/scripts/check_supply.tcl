set block [ord::get_db_block]
set faults 0

foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type != "POWER" && $type != "GROUND" } {
      continue
    }
    set net [$iterm getNet]
    if { $net == "NULL" } {
      puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] unconnected"
      incr faults
    } elseif { [$net getSigType] != $type } {
      puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] on [$net getName]"
      incr faults
    }
  }
}
if { $faults } {
  utl::error FLW 721 "$faults supply pins not on a supply net of their kind"
}

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
puts "supply check: every supply pin connected, grid of VDD and VSS joined"
