source [file join [file dirname [info script]] setup.tcl]
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints

# OUTPUT
# Extraction drops the router's patches from the database, so the layout is written first.
write_stage 6_final
write_sdc $::env(RESULTS_DIR)/6_final.sdc

# EXTRACTION
# The platform has one set of rules, read for both corners.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# REPORTS
report_design_area
report_flavour_share
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
foreach {corner delay} {slow max fast min} {
  set path [lindex [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack] 0]
  puts [format "worst %s slack at the %s corner: %.1f ps" [expr {$delay eq "max" ? "setup" : "hold"}] $corner [get_property $path slack]]
}
report_clock_skew
report_checks -path_delay max -corner slow -group_path_count 20 -format end > $reports/6_final_ends.txt
report_checks -path_delay min -corner fast -group_path_count 20 -format end > $reports/6_final_hold_ends.txt
report_checks -path_delay max -corner slow -fields {slew cap fanout} > $reports/6_final_worst.txt
report_check_types -max_transition -max_capacitance -max_fanout -violators > $reports/6_final_electrical.txt
