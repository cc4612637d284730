source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(ECO_START)
foreach sdc $::env(ECO_SDC) {
  read_sdc $sdc
}
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set prefix $::env(ECO_PREFIX)
set report [open $::env(ECO_REPORT) w]

# places and masters of the start, to prove that no cell changes
set start_places {}
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
    [$inst getPlacementStatus]]
}

proc pin_iterm { reference } {
  lassign [split $reference /] name pin
  set inst [$::block findInst $name]
  if { $inst == "NULL" } {
    utl::error FLW 921 "the fix names cell $name, which the start lacks"
  }
  set iterm [$inst findITerm $pin]
  if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
    utl::error FLW 922 "the fix names $reference, which is missing or unconnected"
  }
  return $iterm
}

proc centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# spare cells by island, from their names
set spares {}
foreach inst [$block getInsts] {
  if { [regexp {^spare_(\d+)_([A-Za-z0-9]+)_(\d+)$} [$inst getName] -> island cell copy] } {
    dict lappend spares $island [list $cell $inst]
  }
}
if { [dict size $spares] == 0 } {
  utl::error FLW 923 "the start holds no spare cells"
}
set used {}
set held_nets {}

# forms of each function: cells of one island, each with its pins
# Inputs are a, b for or2 and s, sn, d1, d0 for mux2; n is the form's inner net.
set forms {
  buf {
    {{BUFx2 {A a Y out}}}
  }
  or2 {
    {{AO22x1 {A1 a A2 a B1 b B2 b Y out}}}
    {{NOR2x1 {A a B b Y n}} {INVx1 {A n Y out}}}
    {{AOI22x1 {A1 a A2 a B1 b B2 b Y n}} {INVx1 {A n Y out}}}
  }
  mux2 {
    {{AO22x1 {A1 s A2 d1 B1 sn B2 d0 Y out}}}
    {{AOI22x1 {A1 s A2 d1 B1 sn B2 d0 Y n}} {INVx1 {A n Y out}}}
    {{OAI22x1 {A1 sn A2 d1 B1 s B2 d0 Y n}} {INVx1 {A n Y out}}}
  }
}
set input_names { buf {a} or2 {a b} mux2 {s sn d1 d0} }

# the inputs on the function's timing path, whose wires the placement must keep
# short. The select and the configuration write arrive early.
set path_inputs { buf {a} or2 {a} mux2 {d1 d0} }

# the unused cells of an island for a form, or nothing
proc take_form { island form } {
  set taken {}
  foreach part $form {
    set cell [lindex $part 0]
    set found {}
    foreach spare [dict get $::spares $island] {
      lassign $spare spare_cell inst
      if { $spare_cell == $cell && ![dict exists $::used [$inst getName]] && $inst ni $taken } {
        set found $inst
        break
      }
    }
    if { $found == {} } {
      return {}
    }
    lappend taken $found
  }
  return $taken
}

set touched {}
proc touch { net } {
  dict set ::touched [$net getName] 1
}

set stream [open $::env(ECO_FIX)]
set lines [split [read $stream] "\n"]
close $stream

# inputs are taken before any change, so a later line sees the start's nets
set fixes {}
foreach line $lines {
  set line [string trim $line]
  if { $line == "" || [string index $line 0] == "#" } {
    continue
  }
  set colon [lsearch $line :]
  lassign $line function name
  set inputs [lrange $line 2 [expr { $colon - 1 }]]
  set loads [lrange $line [expr { $colon + 1 }] end]
  if { $colon < 0 || ![dict exists $forms $function] || [llength $inputs] != [llength [dict get $input_names $function]] } {
    utl::error FLW 924 "line not understood: $line"
  }
  # an input @NAME is the output of an earlier line
  set nets {}
  set path_references $loads
  foreach input_name [dict get $input_names $function] reference $inputs {
    if { [string index $reference 0] == "@" } {
      set net_name ${prefix}[string range $reference 1 end]
      if { [$block findNet $net_name] == "NULL" } {
        odb::dbNet_create $block $net_name
      }
      dict set nets $input_name [$block findNet $net_name]
    } else {
      dict set nets $input_name [[pin_iterm $reference] getNet]
      if { $input_name in [dict get $path_inputs $function] } {
        lappend path_references $reference
      }
    }
  }
  set load_iterms [lmap reference $loads { pin_iterm $reference }]
  lappend fixes [list $function $name $nets $load_iterms $path_references]
}

# each function on the nearest free spares, in the order given
# The distance is the sum over the pins of the function's timing path, from
# the first cell of the form, so that a cell between its drivers and its loads
# wins.
foreach fix $fixes {
  lassign $fix function name nets load_iterms references
  set points {}
  foreach reference $references {
    lappend points [centre [[pin_iterm $reference] getInst]]
  }
  set best {}
  foreach form [dict get $forms $function] {
    dict for {island cells} $spares {
      set taken [take_form $island $form]
      if { $taken == {} } {
        continue
      }
      lassign [centre [lindex $taken 0]] x y
      set distance 0
      foreach point $points {
        set distance [expr { $distance + abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y) }]
      }
      # A gate and its inverter are about as fast as the one-cell form, whose
      # output stage is the same inverter, so the one-cell form wins only a tie.
      set distance [expr { $distance + 0.5 * $dbu * ([llength $form] - 1) }]
      if { $best == {} || $distance < [lindex $best 0] } {
        set best [list $distance $island $form $taken]
      }
    }
  }
  if { $best == {} } {
    utl::error FLW 925 "no free spare cells for $name"
  }
  lassign $best distance island form taken

  set out_net [$block findNet "${prefix}$name"]
  if { $out_net == "NULL" } {
    set out_net [odb::dbNet_create $block "${prefix}$name"]
  }
  set inner_net {}
  set cells {}
  foreach part $form inst $taken {
    dict set used [$inst getName] 1
    # spares are held from repair, and stay held once joined
    $inst setDoNotTouch 0
    foreach {pin role} [lindex $part 1] {
      set iterm [$inst findITerm $pin]
      if { [$iterm getNet] != "NULL" } {
        touch [$iterm getNet]
        if { [[$iterm getNet] isDoNotTouch] } {
          [$iterm getNet] setDoNotTouch 0
          lappend held_nets [$iterm getNet]
        }
        $iterm disconnect
      }
      switch $role {
        out {
          set net $out_net
        }
        n {
          if { $inner_net == {} } {
            set inner_net [odb::dbNet_create $block "${prefix}${name}_n"]
          }
          set net $inner_net
        }
        default {
          set net [dict get $nets $role]
        }
      }
      $iterm connect $net
      touch $net
    }
    $inst setDoNotTouch 1
    lappend cells "[$inst getName] ([[$inst getMaster] getName])"
  }
  foreach iterm $load_iterms {
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect $out_net
  }
  puts $report [format "fix %s: %s on island %s, %.1f um to its %d pins" $name [join $cells ", "] $island \
    [expr { $distance / double($dbu) / [llength $references] }] [llength $references]]
}

foreach net $held_nets {
  $net setDoNotTouch 1
}

# wires of every touched net go, and the router makes them again
global_route -start_incremental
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
  puts $report "rerouted $name"
}
global_route -end_incremental
set route_args [list -output_drc [file join $::env(REPORTS_DIR) 5_eco_drc.rpt] -verbose 1]
if { [info exists ::env(DETAILED_ROUTE_END_ITERATION)] } {
  lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
detailed_route {*}$route_args

# counts against the start
set added 0
set moved 0
set resized 0
set now {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set now $name 1
  if { ![dict exists $start_places $name] } {
    incr added
    puts $report "added $name"
    continue
  }
  lassign [dict get $start_places $name] master x y orient status
  if { $master != [[$inst getMaster] getName] } {
    incr resized
    puts $report "resized $name"
  }
  lassign [$inst getLocation] now_x now_y
  if { $now_x != $x || $now_y != $y || $orient != [$inst getOrient] } {
    incr moved
    puts $report "moved $name"
  }
}
set removed 0
foreach name [dict keys $start_places] {
  if { ![dict exists $now $name] } {
    incr removed
    puts $report "removed $name"
  }
}
puts $report "spare cells used [dict size $used]"
puts $report "cells added $added"
puts $report "cells removed $removed"
puts $report "cells moved $moved"
puts $report "cells resized $resized"
puts $report "nets rerouted $rerouted"
close $report
puts "eco: [dict size $used] spares used, $added added, $removed removed, $moved moved, $resized resized, $rerouted nets rerouted"
if { $added || $removed || $moved || $resized } {
  utl::error FLW 926 "the metal-only fix changed cells, see $::env(ECO_REPORT)"
}

orfs_write_db $::env(ECO_OUT)
