# clock wires are estimated on M5, where the tree is routed
set_wire_rc -clock -layer M5

# memory clock pins leave the tree builder
# The builder would put the memories on a macro tree of their own, clocked well
# before the registers, so their pins are taken off here and hung on the
# register tree once it is built.
set block [ord::get_db_block]
set ::detached_clock_pins {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if { $net == "NULL" } {
      continue
    }
    foreach pattern $::env(MACRO_CLOCK_PINS) {
      if { [string match $pattern $master/$pin] } {
        lappend ::detached_clock_pins [list [$inst getName] $pin [$net getName]]
        $iterm disconnect
        break
      }
    }
  }
}
if { $::detached_clock_pins == {} } {
  utl::error FLW 801 "no macro clock pin matches $::env(MACRO_CLOCK_PINS)"
}
puts "clock tree: [llength $::detached_clock_pins] macro clock pins detached"
