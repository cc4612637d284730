source $::env(MACRO_SLOTS)

set block [ord::get_db_block]
set legal_orients {R0 MY MX R180}

dict for {master slots} $macro_slots {
  set insts {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] == $master } {
      lappend insts [$inst getName]
    }
  }
  set insts [lsort -dictionary $insts]
  if { [llength $insts] != [llength $slots] } {
    utl::error FLW 701 "$master: [llength $insts] instances for [llength $slots] slots"
  }

  foreach name $insts slot $slots {
    lassign $slot x y orient
    if { [lsearch -exact $legal_orients $orient] < 0 } {
      utl::error FLW 702 "$name: orientation $orient is not allowed"
    }
    place_macro -macro_name $name -location [list $x $y] -orientation $orient
    [$block findInst $name] setPlacementStatus LOCKED
    puts "macro $name $master at $x $y $orient"
  }
}

source [file join [file dirname [info script]] check_macros.tcl]
