# SETTINGS
set top $::env(DESIGN)
set out $::env(SYNTH_NETLIST)
set reports $::env(SYNTH_REPORTS)
set_thread_count $::env(THREADS)

# LIBRARIES
# The slow corner sets the time unit (ps), so the macros' views (ns) come last.
read_liberty -dont_use $::env(SYNTH_DONT_USE) {*}$::env(SLOW_LIB_FILES)
read_liberty {*}$::env(MACRO_LIB_FILES)
read_lef $::env(TECH_LEF) {*}$::env(SC_LEF) {*}$::env(MACRO_LEF)

# DESIGN RULES
# Registers keep their complement polarity and their names, so that the equivalence check and the scan swap pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
# Bits of unpacked arrays are named as slang names them (delay-line stages, buffer entries), because the
# sign-off RTL reader is slang and pairs registers by name.
read_rtl -top $top -arrays bits {*}$::env(RTL_FILES)

# CONSTRAINTS
read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SDC_FILE)

# BUILD
synthesize -effort $::env(SYNTH_EFFORT) -stages $reports/stages
report_results > $reports/synth_results.txt
report_estimate -path_count 4 > $reports/synth_estimate.txt
report_cell_usage -flat > $reports/synth_cells.txt
report_checks -path_count 20 > $reports/synth_paths.txt
write_netlist $out
