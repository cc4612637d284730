source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set corner $::env(ABSTRACT_CORNER)
if { [llength $::env(CORNERS)] != 1 || $::env(CORNERS) != $corner } {
  utl::error FLW 761 "write one corner a session, not $::env(CORNERS)"
}

read_db $::env(RESULTS_DIR)/$::env(ABSTRACT_STAGE).odb

# a routed block is timed on its tree and its extracted wires, a placed one on estimates
set routed [expr { [info exists ::env(ABSTRACT_SPEF)] && $::env(ABSTRACT_SPEF) != "" }]
if { $routed } {
  set ::clock_tree_built 1
}
read_sdc $::env(ABSTRACT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if { $routed } {
  set_propagated_clock [all_clocks]
  read_spef $::env(ABSTRACT_SPEF)
} else {
  estimate_parasitics -placement
}

# the model carries the block's own latency, so the source latency is cleared
set_clock_latency -source 0 [all_clocks]

file mkdir $::env(ABSTRACT_DIR)
set name $::env(DESIGN_NAME)
write_timing_model -corner $corner -library_name ${name}_$corner -cell_name $name \
  [file join $::env(ABSTRACT_DIR) ${name}_$corner.lib]

if { $::env(ABSTRACT_LEF) } {
  set lef [file join $::env(ABSTRACT_DIR) $name.lef]
  write_abstract_lef -bloat_occupied_layers $lef

  # open layers that carry only supply straps
  # The block routes no signal above its top routing layer, so its straps there
  # are the whole content and stay in the view as supply pins. The full-die
  # obstruction that the writer puts on such a layer would close it to the top.
  set stream [open $lef]
  set lines [split [read $stream] "\n"]
  close $stream
  set kept {}
  set in_obs 0
  set drop 0
  set opened {}
  foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    if { [lindex $words 0] == "OBS" } {
      set in_obs 1
    } elseif { $in_obs && [lindex $words 0] == "END" } {
      set in_obs 0
      set drop 0
    } elseif { $in_obs && [lindex $words 0] == "LAYER" } {
      set drop [expr { [lindex $words 1] in $::env(ABSTRACT_OPEN_LAYERS) }]
      if { $drop } {
        lappend opened [lindex $words 1]
      }
    }
    if { !$drop } {
      lappend kept $line
    }
  }
  if { [lsort $opened] != [lsort $::env(ABSTRACT_OPEN_LAYERS)] } {
    utl::error FLW 762 "the view has no obstruction on $::env(ABSTRACT_OPEN_LAYERS) to open (found: $opened)"
  }
  set stream [open $lef w]
  puts -nonewline $stream [join $kept "\n"]
  close $stream
  puts "abstract: $lef, obstruction removed on $opened"
}
