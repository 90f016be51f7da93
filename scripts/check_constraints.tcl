# LIBRARIES
# Setup is read at the slow corner and hold at the fast one, as in the flow's final report.
define_corners slow fast
foreach lib [concat $::env(SLOW_LIB_FILES) $::env(MACRO_LIB_FILES)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(FAST_LIB_FILES) $::env(MACRO_LIB_FILES)] {
  read_liberty -corner fast $lib
}

# DESIGN
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(DESIGN)

# CONSTRAINTS
# A warning between the two marks fails the read-back, above all an object that the constraints name and the netlist
# lacks.
puts "constraints from $::env(HANDOFF_SDC)"
read_sdc $::env(HANDOFF_SDC)
puts "constraints read"

# PARASITICS
if {[info exists ::env(HANDOFF_SPEF)]} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(HANDOFF_SPEF)
  }
}

# REPORTS
puts "clocks: [join [lmap clock [all_clocks] {format "%s %.0f ps" [get_name $clock] [get_property $clock period]}] {, }]"
foreach {corner delay check} {slow max setup fast min hold} {
  set path [lindex [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack] 0]
  if {$path eq ""} {
    puts "no constrained $check path at the $corner corner"
    continue
  }
  puts [format "worst %s slack at the %s corner: %.1f ps" $check $corner [get_property $path slack]]
  puts "  from [get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
}
report_tns -max
report_tns -min
