set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set width [expr { ([$die xMax] - [$die xMin]) / double($dbu) }]
set height [expr { ([$die yMax] - [$die yMin]) / double($dbu) }]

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

proc edge_span { edge length from to } {
  return [format "%s:%.3f-%.3f" $edge [expr { $from * $length }] [expr { $to * $length }]]
}

# north edge, west to east: configuration, update, pull and response, strap and time, clock, work
set control [ports_matching $block {
  cfg_valid cfg_ready cfg_write cfg_addr* cfg_wdata* cfg_rvalid cfg_rdata*
  upd_valid upd_ready upd_queue* upd_length*
  pull_valid pull_tenant* resp_valid resp_hit resp_queue* resp_length*
}]
set_io_pin_constraint -group -order -pin_names $control -region [edge_span top $width 0.02 0.40]

set strap [ports_matching $block {rst_n slice_id* now*}]
set_io_pin_constraint -group -order -pin_names $strap -region [edge_span top $width 0.40 0.48]

set_io_pin_constraint -pin_names [ports_matching $block clk_core] -region [edge_span top $width 0.49 0.51]

set work [ports_matching $block work*]
set_io_pin_constraint -group -order -pin_names $work -region [edge_span top $width 0.52 0.98]

# scan on the west edge, near the north corner
set scan [ports_matching $block {scan_en scan_in* scan_out*}]
set_io_pin_constraint -group -order -pin_names $scan -region [edge_span left $height 0.75 0.95]

# pins frozen at RTL freeze
# The placer would move pins within their spans as the netlist changes, so
# the positions it chose for the frozen RTL are placed and fixed here.
source [file join [file dirname [info script]] .. qsch_slice pins_frozen.tcl]
