source [file join [file dirname [info script]] setup.tcl]

# CLOCK TREE
# The tree is rooted at the clk pin near the L's centroid. Its wires are priced on M5, as the platform's default
# resistance is nearly three times that of M5. A bounded skew keeps the builder from spending skew on timing.
# Still to come: the macros' clock pins on an early branch of their own, sized at the fast corner (about 35 ps there),
# and a small ring_clk tree in the south-west.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_R -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
  -sink_clustering_enable -balance_levels
set_propagated_clock [all_clocks]

# Port delays count from the mean clock arrival, which exists only now, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# TIMING REPAIR
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose

# OUTPUT
write_db $::env(RESULTS_DIR)/4_cts.odb
write_def $::env(RESULTS_DIR)/4_cts.def

# REPORTS
set reports $::env(REPORTS_DIR)
estimate_parasitics -placement
report_design_area
report_flavour_share
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_clock_skew
report_checks -path_delay max -corner slow -group_path_count 20 -format end > $reports/4_cts_ends.txt
report_checks -path_delay min -corner fast -group_path_count 20 -format end > $reports/4_cts_hold_ends.txt
