set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

# INPUTS
# One corner a session, as in the clock report: setup at SS, hold at FF.
set corner [expr {[info exists ::env(PATH_CORNER)] ? $::env(PATH_CORNER) : "SS"}]
switch $corner {
  SS { lassign [list $::env(SLOW_LIB_FILES) max setup] corner_libs delay check }
  FF { lassign [list $::env(FAST_LIB_FILES) min hold] corner_libs delay check }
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
set groups_shown 5
set near_margin 50.0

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

# CONSTRAINTS
# Read as the flow reads them after the clock tree: port budgets from the built tree, scan_en left free and timed
# for hold alone. With PATH_SCAN_EN=held the SDC's case analysis stays, as in sign-off's functional mode, so that
# the scan links between flops drop out of the hold groups.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
if {[info exists ::env(PATH_SCAN_EN)] && $::env(PATH_SCAN_EN) eq "held"} {
  puts "scan_en held by the constraints' case analysis"
} else {
  foreach port [get_ports -quiet scan_en] {
    unset_case_analysis $port
    set_false_path -setup -from $port
  }
}
set_propagated_clock [all_clocks]

# PARASITICS
# Outputs that drive no load count as unannotated, so only drivers with a load fail.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
if {![regexp {Found \d+ unannotated drivers\.\n(.*?)Found \d+ partially} $text -> listed]} {
  fail "parasitic annotation report unreadable"
} else {
  set unannotated 0
  foreach name [split [string trim $listed] "\n"] {
    set net [get_nets -quiet -of_objects [get_pins [string trim $name]]]
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
      incr unannotated
    }
  }
  if {$unannotated} {
    fail "$unannotated drivers with loads but without parasitics from $::env(SPEF_IN)"
  }
}

# UNCONSTRAINED ENDPOINTS
# An endpoint without a check would drop out of every group unseen.
with_output_to_variable text [list check_setup -verbose -unconstrained_endpoints]
if {[regexp {There are (\d+) unconstrained endpoints\.\s*\n\s*(\S+)} $text -> count first]} {
  fail "$count unconstrained endpoints, first $first"
}

# ENDPOINTS BY GROUP
# A group is the pair of modules that hold a path's start and end, as in the placement report. A port bus counts as
# one module, so that its bits form one group.
proc module_of {pin} {
  if {[$pin is_top_level_port]} {
    return "port [regsub {\[\d+\]$} [get_full_name $pin] {}]"
  }
  set name [string map {\\ {} / .} [get_full_name [$pin instance]]]
  set last [string last . $name]
  if {$last < 0} {
    return top
  }
  return [string range $name 0 [expr {$last - 1}]]
}
set paths [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
if {![llength $paths]} {
  fail "no $check paths at $corner"
  puts "path groups $corner: $failures failures"
  exit 1
}
set groups {}
foreach path $paths {
  set slack [get_property $path slack]
  if {![string is double -strict $slack] || abs($slack) > 1e9} {
    continue
  }
  set key [list [module_of [get_property $path startpoint]] [module_of [get_property $path endpoint]]]
  if {![dict exists $groups $key] || $slack < [lindex [dict get $groups $key] 0]} {
    dict set groups $key [list $slack $path]
  }
  dict lappend slacks $key $slack
}
set ranked [lsort -real -index 1 [lmap {key entry} $groups {list $key [lindex $entry 0] [lindex $entry 1]}]]
puts [format "path groups %s %s: %d endpoints with a %s check in %d groups" $corner $check [llength $paths] $check \
        [llength $ranked]]

# WORST PATH OF EACH GROUP
# Cell and wire delays come from the path's points. The clock latencies and the pessimism removal come from the
# timer's report of the same path, whose slack must agree.
proc cell_family {inst} {
  set master [[sta::sta_to_db_inst $inst] getMaster]
  if {[$master isBlock]} {
    return [$master getName]
  }
  if {[regexp {^([A-Za-z0-9]+?)x\d} [$master getName] -> family]} {
    return $family
  }
  return [$master getName]
}
set rows {}
foreach group [lrange $ranked 0 [expr {$groups_shown - 1}]] {
  lassign $group key worst path
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set near 0
  foreach slack [dict get $slacks $key] {
    if {$slack <= $worst + $near_margin} {
      incr near
    }
  }

  # DATA PATH
  set cell_delay 0.0
  set wire_delay 0.0
  set previous ""
  set cells {}
  set families {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous eq ""} {
      set first_arrival $arrival
    } else {
      lassign $previous previous_pin previous_arrival
      set step [expr {$arrival - $previous_arrival}]
      if {![$pin is_top_level_port] && ![$previous_pin is_top_level_port]
          && [get_full_name [$pin instance]] eq [get_full_name [$previous_pin instance]]} {
        set cell_delay [expr {$cell_delay + $step}]
        set name [get_full_name [$pin instance]]
        if {![dict exists $cells $name] && $pin ne $end} {
          dict set cells $name 1
          dict incr families [cell_family [$pin instance]]
        }
      } else {
        set wire_delay [expr {$wire_delay + $step}]
      }
    }
    set previous [list $pin $arrival]
  }
  set buffers 0
  dict for {family count} $families {
    if {[regexp {^(BUF|HB|INV)} $family]} {
      incr buffers $count
    }
  }
  set mix [join [lrange [lmap {family count} [lsort -stride 2 -index 1 -integer -decreasing $families] {
    string cat "$family $count"}] 0 3] ", "]

  # CLOCKS
  set from [expr {[$start is_top_level_port] ? [get_ports [get_full_name $start]] : [$start instance]}]
  set to [expr {[$end is_top_level_port] ? [get_ports [get_full_name $end]] : $end}]
  with_output_to_variable report [list report_checks -path_delay $delay -from $from -to $to \
                                    -format full_clock_expanded -digits 3]
  set start_name "[get_full_name $start] "
  set section arrival
  set edge ""
  set last ""
  set launch ""
  set capture ""
  set crpr 0.0
  set report_slack ""
  foreach line [split $report "\n"] {
    if {[regexp {^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)} $line -> value]} {
      set report_slack $value
      continue
    }
    if {[regexp {^\s*-?[\d.]+\s+data arrival time$} $line]} {
      set section required
      set edge ""
      continue
    }
    if {![regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+(.*)$} $line -> step time text]} {
      continue
    }
    set pin_text [regsub {^[v^] } $text {}]
    if {[regexp {^clock \S+ \((rise|fall) edge\)$} $text]} {
      set edge $time
    } elseif {$edge ne "" && $section eq "arrival" && $launch eq ""
              && ($text eq "input external delay" || [string first $start_name $pin_text] == 0)} {
      set launch [expr {$last - $edge}]
      set clock_arrival $last
    } elseif {$edge ne "" && $section eq "required" && $capture eq ""
              && [regexp {^(clock (uncertainty|reconvergence|gating)|library |output external delay|data required)} $text]} {
      set capture [expr {$last - $edge}]
    }
    if {$text eq "clock reconvergence pessimism"} {
      set crpr $step
    }
    set last $time
  }
  if {$launch eq "" || $capture eq "" || $report_slack eq "" || abs($report_slack - $worst) > 0.05} {
    fail "group [join $key { -> }]: the timer's report of the worst path is unreadable or disagrees on its slack"
    continue
  }

  # A register or macro start adds its clock to output, from its clock pin to the path's first point.
  if {![$start is_top_level_port]} {
    set cell_delay [expr {$cell_delay + $first_arrival - $clock_arrival}]
  }

  # The pessimism removal moves the capture clock for both checks, so it is counted against the capture latency.
  set skew [expr {$launch - $capture}]
  set skew_removed [expr {$launch - ($capture + $crpr)}]
  set access {}
  if {[$start is_top_level_port]} {
    lappend access "input budget"
  } elseif {[[[sta::sta_to_db_inst [$start instance]] getMaster] isBlock]} {
    lappend access "macro read"
  }
  if {[$end is_top_level_port]} {
    lappend access "output budget"
  } elseif {[[[sta::sta_to_db_inst [$end instance]] getMaster] isBlock]} {
    lappend access "macro write"
  }
  lappend rows [list $key $worst $near [dict size $cells] $buffers $cell_delay $wire_delay $launch $capture $skew $crpr \
                  $skew_removed [expr {[llength $access] ? [join $access ", "] : "none"}] [get_full_name $start] \
                  [get_full_name $end] $mix]
}

# REPORT
# Levels are the cells of the data path without its buffers and inverters. Cell delay includes the start's clock to
# output, and wire delay is the interconnect alone. Skew is launch minus capture latency, before and after the
# pessimism removal.
puts [format "%-5s %8s %5s %6s %7s %8s %8s %8s %8s %7s %7s %7s  %s" group worst_ps near levels buf/inv cell_ps wire_ps \
        launch capture skew crpr skew_rm "macro or port"]
set index 0
foreach row $rows {
  lassign $row key worst near cells buffers cell_delay wire_delay launch capture skew crpr skew_removed access
  puts [format "%-5d %+8.1f %5d %6d %7d %8.1f %8.1f %8.1f %8.1f %+7.1f %7.1f %+7.1f  %s" [incr index] $worst $near \
          [expr {$cells - $buffers}] $buffers $cell_delay $wire_delay $launch $capture $skew $crpr $skew_removed $access]
}
set index 0
foreach row $rows {
  lassign $row key worst near cells buffers cell_delay wire_delay launch capture skew crpr skew_removed access start end mix
  puts "group [incr index]: [lindex $key 0] -> [lindex $key 1]"
  puts "  path $start -> $end"
  puts "  cells [expr {$mix eq "" ? "none" : $mix}]"
}

if {$failures} {
  puts "path groups $corner: $failures failures"
  exit 1
}
puts "path groups $corner: [llength $rows] groups reported"
