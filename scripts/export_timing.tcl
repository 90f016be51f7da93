set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

# EXPORT TIMING
# Revision B's export interface on one corner of a routed layout: the clock arrivals of the registers that exp_ready
# enables against the mean of every core register, the worst slack from exp_ready and to the export outputs, and the
# worst slack of the whole block. SS gives setup, FF hold. One corner a session, as sign-off times them.
set corner [expr {[info exists ::env(EXPORT_CORNER)] ? $::env(EXPORT_CORNER) : "SS"}]
switch $corner {
  SS { set corner_libs $::env(SLOW_LIB_FILES); set delay max; set check setup }
  FF { set corner_libs $::env(FAST_LIB_FILES); set delay min; set check hold }
  default {
    puts "FAIL no libraries for corner $corner"
    exit 1
  }
}
foreach name {DEF_IN SPEF_IN SDC_FILE} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
    puts "FAIL no file given as $name"
    exit 1
  }
}

# DESIGN
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEF)] {
  read_lef $lef
}
foreach lib [concat $corner_libs $::env(MACRO_LIB_FILES)] {
  read_liberty $lib
}
read_def $::env(DEF_IN)
read_spef $::env(SPEF_IN)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
sta::find_timing_cmd 1
puts "export timing $corner: [file tail $::env(DEF_IN)] with [file tail $::env(SPEF_IN)], [file tail $::env(SDC_FILE)]"

# CLOCK ARRIVALS
# The midpoint of the early and late arrival at each clock pin, as the clock report takes it.
proc arrival {pin} {
  set low [get_property $pin arrival_min_rise]
  set high [get_property $pin arrival_max_rise]
  if {![string is double -strict $low] || ![string is double -strict $high] || abs($low) > 1e9 || abs($high) > 1e9} {
    return ""
  }
  return [expr {($low + $high) / 2.0}]
}
proc spread {values} {
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}
set core {}
foreach pin [all_registers -clock clk -clock_pins] {
  if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
    set value [arrival $pin]
    if {$value ne ""} {
      lappend core $value
    }
  }
}
if {![llength $core]} {
  fail "no core register has a clock arrival"
  exit 1
}
lassign [spread $core] core_min core_mean core_max

# The registers that exp_ready enables are the ends of its fan-out; the output registers are those that drive the
# export outputs.
proc registers {cells} {
  return [lmap cell $cells {expr {[get_full_name $cell] ne "" && [get_property $cell is_sequential] ? $cell : [continue]}}]
}
set ready_ends [registers [get_fanout -from [get_ports exp_ready] -endpoints_only -only_cells]]
set output_ends [registers [get_fanin -to [get_ports {exp_valid exp_last exp_data[*]}] -startpoints_only -only_cells]]
proc group_arrivals {label cells} {
  global core_mean corner
  set values {}
  foreach cell $cells {
    foreach pin [get_pins -quiet -of_objects $cell -filter "is_clock==1"] {
      set value [arrival $pin]
      if {$value ne ""} {
        lappend values $value
      }
    }
  }
  if {![llength $values]} {
    fail "$label: no clock arrival"
    return
  }
  lassign [spread $values] low mean high
  puts [format "arrival %s %-16s %4d registers  %6.1f to %6.1f ps, mean %6.1f ps, %+6.1f ps against the core's mean" \
          $corner $label [llength $values] $low $high $mean [expr {$mean - $core_mean}]]
}
puts [format "arrival %s %-16s %4d registers  %6.1f to %6.1f ps, mean %6.1f ps" $corner core [llength $core] \
        $core_min $core_max $core_mean]
group_arrivals exp_ready_loads $ready_ends
group_arrivals export_outputs $output_ends

# SLACK
proc worst {label args} {
  global delay corner check
  set paths [find_timing_paths -path_delay $delay -sort_by_slack {*}$args]
  if {![llength $paths]} {
    fail "$label: no path"
    return
  }
  set path [lindex $paths 0]
  set end [get_full_name [get_property $path endpoint]]
  puts [format "worst %s %s %-16s %+7.1f ps at %s" $check $corner $label [get_property $path slack] $end]
}
worst exp_ready -from [get_ports exp_ready]
worst export_outputs -to [get_ports {exp_valid exp_last exp_data[*]}]
worst block
report_checks -path_delay $delay -from [get_ports exp_ready] -fields {slew cap} -digits 1
report_checks -path_delay $delay -to [get_ports {exp_valid exp_last exp_data[*]}] -fields {slew cap} -digits 1

if {$failures} {
  puts "export timing $corner: $failures failures"
  exit 1
}
