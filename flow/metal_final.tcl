source [file join [file dirname [info script]] setup.tcl]
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
set results $::env(RESULTS_DIR)
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints

# OUTPUT
write_stage metal

# CHECKS
# No repair runs here: every cell stays as in the base, so a miss can only be mended with spare buffers.
check_antennas -report_file $reports/metal_antenna.rpt
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $results/metal.spef
foreach corner {slow fast} {
  read_spef -corner $corner $results/metal.spef
}
foreach {corner delay} {slow max fast min} {
  set path [lindex [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack] 0]
  puts [format "after: worst %s slack at the %s corner %.1f ps" [expr {$delay eq "max" ? "setup" : "hold"}] $corner \
          [get_property $path slack]]
}
puts [format "after: %d slew, %d capacitance, %d fanout violations" [sta::max_slew_violation_count] \
        [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]

# The changed logic's own paths, through the spare flop.
set file [open $results/metal_nets.txt]
set changed [split [string trim [read $file]] \n]
close $file
set pins [concat {*}[lmap name $changed {get_pins -quiet -of_objects [get_nets $name]}]]
foreach {corner delay} {slow max fast min} {
  set path [lindex [find_timing_paths -through $pins -path_delay $delay -corner $corner -sort_by_slack] 0]
  puts [format "after: changed nets' worst %s slack at the %s corner %.1f ps" \
          [expr {$delay eq "max" ? "setup" : "hold"}] $corner [get_property $path slack]]
}
report_checks -through $pins -path_delay max -corner slow -fields {slew cap fanout} > $reports/metal_paths.txt
report_checks -through $pins -path_delay min -corner fast >> $reports/metal_paths.txt
