set view $::env(HANDOFF_VIEW)
set handoff $::env(HANDOFF_DIR)
set design $::env(DESIGN)

# LIBRARIES
# A session loads one corner only. With several loaded, every timing view gets the slow corner's clock-to-output.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEF)] {
  read_lef $lef
}
foreach lib [concat $::env(CORNER_LIB_FILES) $::env(MACRO_LIB_FILES)] {
  read_liberty $lib
}
set_thread_count $::env(THREADS)

# DESIGN
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# CONSTRAINTS
# Port budgets count from the clock tree's mean arrival, so the tree is taken as built before the SDC is read.
set ::clock_tree_built 1
proc read_mode {sdc} {
  read_sdc $sdc
  set_propagated_clock [all_clocks]
}

# VIEWS
switch $view {
  lef {
    write_abstract_lef -bloat_occupied_layers $handoff/$design.lef
  }
  sdc {
    set mode $::env(HANDOFF_MODE)
    read_mode constraints/$mode.sdc
    write_sdc $handoff/${design}_$mode.sdc
  }
  lib {
    # The timing view is written without the ports' driving cell, which would otherwise count into every arc and
    # again at the top.
    set corner $::env(HANDOFF_CORNER)
    set text [read [open constraints/func.sdc]]
    set sdc $::env(REPORTS_DIR)/handoff_func_$corner.sdc
    set file [open $sdc w]
    puts $file [join [lsearch -all -inline -not -regexp [split $text \n] {^\s*set_driving_cell\s}] \n]
    close $file
    read_mode $sdc
    report_worst_slack -max
    report_worst_slack -min
    write_timing_model -library_name ${design}_$corner -cell_name $design $handoff/${design}_$corner.lib
  }
}
