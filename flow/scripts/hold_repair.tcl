# Each pass hides the paths that it must not pad behind false paths of its own,
# which are taken off again, so that the written constraints stay the level's.
proc repair_hold_scoped { shift core boundary partition_cells } {
  if { $shift > $core } {
    utl::error FLW 811 "shift hold margin $shift is above the core margin $core"
  }
  set scan_inputs [get_pins -of_objects [all_registers -edge_triggered] -filter "lib_pin_name == SI"]

  # A partition's view counts as a register, so the pins of the partitions
  # given are taken out of the level's own starts and ends.
  set partitions {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [lsearch -exact $partition_cells [[$inst getMaster] getName]] >= 0 } {
      lappend partitions "[$inst getName]/*"
    }
  }
  set data_pins {}
  set clock_pins {}
  foreach {kind pins} [list data_pins [all_registers -data_pins] clock_pins [all_registers -clock_pins]] {
    foreach pin $pins {
      set name [get_full_name $pin]
      set inside 1
      foreach pattern $partitions {
        if { [string match $pattern $name] } {
          set inside 0
          break
        }
      }
      if { $inside } {
        lappend $kind $pin
      }
    }
  }

  # clock gate enables
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match ICG* [[$inst getMaster] getName]] } {
      foreach pin {ENA SE} {
        lappend data_pins [get_pins [$inst getName]/$pin]
      }
    }
  }

  if { $shift < $core } {
    repair_timing -hold -hold_margin $shift -verbose
    set_false_path -hold -to $scan_inputs
  }
  repair_timing -hold -hold_margin $core -verbose
  if { $shift < $core } {
    unset_path_exceptions -hold -to $scan_inputs
  }

  if { $boundary > $core } {
    set_false_path -hold -from $clock_pins -to $data_pins
    repair_timing -hold -hold_margin $boundary -verbose
    unset_path_exceptions -hold -from $clock_pins -to $data_pins
  }
}
