# hold on the global routes
# Routing takes up to 25 ps of the hold margin that the repair after the tree
# leaves on the dispatch interface's port paths, so hold alone is repaired
# again here, on the global routes' parasitics, and the nets that it changes
# are routed again before the gate reads the timing.
global_route -start_incremental
estimate_parasitics -global_routing
if { $::env(HOLD_MARGIN_SCOPE) == "ports" } {
  source [file join [file dirname [info script]] hold_repair.tcl]
  repair_hold_scoped $::env(HOLD_SHIFT_MARGIN) $::env(HOLD_CORE_MARGIN) $::env(ROUTE_HOLD_MARGIN) $::env(ROUTE_HOLD_BOUNDARY_CELLS)
} else {
  repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN) -verbose
}
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

source [file join [file dirname [info script]] route_gate.tcl]
