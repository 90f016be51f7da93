source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_constraints

# GLOBAL ROUTE
# The lower layers lose a quarter of their tracks to pin access, as the platform sets.
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_report_file $::env(REPORTS_DIR)/5_route_congestion.rpt
estimate_parasitics -global_routing
repair_timing -setup
repair_timing -hold -hold_margin 5
detailed_placement
global_route -start_incremental
global_route -end_incremental

# DETAILED ROUTE
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -droute_end_iter 64
filler_placement {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R DECAPx1_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx10_ASAP7_75t_R}
global_connect
check_placement -verbose

# OUTPUT
write_stage 5_route

# REPORTS
set reports $::env(REPORTS_DIR)
estimate_parasitics -global_routing
report_flavour_share
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -corner slow -group_path_count 20 -format end > $reports/5_route_ends.txt
