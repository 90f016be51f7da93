source [file join [file dirname [info script]] setup.tcl]
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints

# GLOBAL ROUTE
# M2 and M3 lose a quarter of their tracks to pin access, as the platform sets. The upper layers keep more, because
# the macros block M1 to M4 and leave M6 as the only east-west layer over lane 1's columns.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.10
global_route -congestion_report_file $reports/5_route_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# REPAIR ON GLOBAL ROUTES
# Repaired nets are priced by placement until they are routed again, so setup is repaired in two rounds, the second
# on the routes of the first. Sign-off read hold some 13 ps worse at the fast corner than these routes, and slews up
# to 4% over the limit, hence the margins.
global_route -start_incremental
repair_design -slew_margin 10
repair_timing -setup {*}$::setup_repair_options
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max

global_route -start_incremental
repair_timing -setup {*}$::setup_repair_options
repair_timing -hold -hold_margin 15
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# The hold buffers' routes can again lengthen nets across lane 1's columns, so a last round takes them in.
global_route -start_incremental
repair_design -slew_margin 10
repair_timing -setup {*}$::setup_repair_options
repair_timing -hold -hold_margin 15
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# That reroute can lead a net round crowded gcells after repair has seen it, where the margin does not cover the
# detour (one such net went from 215 to 322 ps of slew by the final extraction). Slew and load are therefore repaired
# once more on the final routes, which changes only the nets that it buffers.
global_route -start_incremental
repair_design -slew_margin 10
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_route_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -fields {slew cap fanout} > $reports/5_route_worst.txt
restore_spares

# FILL
# Filler and decap cells go in before detailed routing, so that the router sees their rails.
filler_placement $::fill_cells
global_connect
check_placement -verbose

# DETAILED ROUTE
# A second call goes on from the wires of the first where some violations are left.
proc violations {} {
  set file [open $::env(REPORTS_DIR)/5_route_drc.rpt]
  set count [regexp -all {violation type} [read $file]]
  close $file
  return $count
}
detailed_route -output_drc $reports/5_route_drc.rpt -droute_end_iter 64 -verbose 1
if {[violations] > 0} {
  detailed_route -output_drc $reports/5_route_drc.rpt -droute_end_iter 64 -verbose 1
}
puts "router violations: [violations]"

# OUTPUT
write_stage 5_route
