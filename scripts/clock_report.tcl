set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}
proc pass {message} {
  puts "ok   $message"
}

# INPUTS
# One corner a session: with both corners loaded, the fast corner was timed with slow delays.
set corner [expr {[info exists ::env(CLOCK_CORNER)] ? $::env(CLOCK_CORNER) : "SS"}]
switch $corner {
  SS { set corner_libs $::env(SLOW_LIB_FILES) }
  FF { set corner_libs $::env(FAST_LIB_FILES) }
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

# CONSTRAINTS
# The port budgets refer to the mean clock arrival, which the SDC's helper measures only on a built tree.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
# Pin arrivals crash the timer until a full update has run, so one is forced here.
sta::find_timing_cmd 1

# PARASITICS
# Outputs that drive no load (unused adder carries, spare macro read bits) count as unannotated, so only drivers with
# a load fail.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
if {![regexp {Found \d+ unannotated drivers\.\n(.*?)Found \d+ partially} $text -> listed]} {
  fail "parasitic annotation report unreadable"
} else {
  set unannotated 0
  foreach name [split [string trim $listed] "\n"] {
    set net [get_nets -quiet -of_objects [get_pins [string trim $name]]]
    set ends [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]]}]
    if {[llength $net] && $ends > 1} {
      incr unannotated
    }
  }
  if {$unannotated} {
    fail "$unannotated drivers with loads but without parasitics from $::env(SPEF_IN)"
  } else {
    pass "every driver with a load has parasitics"
  }
}

# SINKS
# A register or macro clock pin belongs to each clock that reaches it. The arrivals are the SDC's derated early and
# late ones, so their spread includes the derate. Insertion delay and skew use the midpoint of each pin.
proc arrival {pin side} {
  set value [get_property $pin arrival_${side}_rise]
  if {![string is double -strict $value] || !(abs($value) < 1e9)} {
    return ""
  }
  return $value
}
proc figures {clock kind pins} {
  global corner
  set early {}
  set late {}
  set middle {}
  set unreached 0
  foreach pin $pins {
    set low [arrival $pin min]
    set high [arrival $pin max]
    if {$low eq "" || $high eq ""} {
      incr unreached
      continue
    }
    lappend early $low
    lappend late $high
    lappend middle [expr {($low + $high) / 2.0}]
  }
  if {$unreached} {
    fail "$clock $corner: $unreached $kind clock pins without an arrival"
  }
  if {![llength $middle]} {
    return
  }
  set insertion [expr {[tcl::mathop::+ {*}$middle] / [llength $middle]}]
  set skew [expr {[tcl::mathfunc::max {*}$middle] - [tcl::mathfunc::min {*}$middle]}]
  set text "clock %-8s %s %-9s %6d pins  arrival %6.1f to %6.1f ps  insertion %6.1f ps  skew %5.1f ps"
  puts [format $text $clock $corner $kind [llength $middle] [tcl::mathfunc::min {*}$early] \
          [tcl::mathfunc::max {*}$late] $insertion $skew]
  return [list $insertion $skew]
}

# PAIR SKEW
# Skew between registers that share a path, with the derates and pessimism removal of the timer. The capture helper
# runs its body in a scope of its own and hides its errors, so the command goes in as a list, and a missing clock
# section fails below.
set path_skew {}
foreach check {setup hold} {
  with_output_to_variable report [list report_clock_skew -$check -digits 1]
  set clock ""
  foreach line [split $report "\n"] {
    if {[regexp {^Clock (\S+)$} $line -> clock]} {
      dict set path_skew $clock $check none
    } elseif {[regexp "^\\s*(-?\[\\d.\]+) $check skew\$" $line -> value] && $clock ne ""} {
      dict set path_skew $clock $check $value
    } elseif {![regexp {^(\s*-?[\d.]+ .*|-+|No launch/capture paths found\.|)$} $line]} {
      fail "$check skew report unread at: $line"
    }
  }
}

# FIGURES
set reached {}
set summary {}
foreach clock [lsort [lmap clock [all_clocks] {get_property $clock full_name}]] {
  set registers {}
  set macros {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    dict set reached [get_full_name $pin] 1
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      lappend macros $pin
    } else {
      lappend registers $pin
    }
  }
  if {![llength $registers] && ![llength $macros]} {
    fail "$clock $corner: no register or macro clock pin reached"
    continue
  }
  set register_figures [figures $clock registers $registers]
  figures $clock macros $macros
  set pair_skew {}
  foreach check {setup hold} {
    if {![dict exists $path_skew $clock $check]} {
      fail "$clock $corner: no $check skew in the timer's report"
    } elseif {[dict get $path_skew $clock $check] eq "none"} {
      lappend pair_skew "$check none"
    } else {
      lappend pair_skew [format "%s %.1f ps" $check [dict get $path_skew $clock $check]]
    }
  }
  puts [format "clock %-8s %s worst pair skew of the timer, with uncertainty and clock gates: %s" $clock $corner \
          [join $pair_skew ", "]]
  if {[llength $register_figures]} {
    lappend summary [format "%s insertion %.1f ps skew %.1f ps" $clock {*}$register_figures]
  }
}

# REGISTERS WITHOUT A CLOCK
set unclocked 0
foreach pin [all_registers -clock_pins] {
  if {![dict exists $reached [get_full_name $pin]]} {
    incr unclocked
  }
}
if {$unclocked} {
  fail "$unclocked register clock pins reached by no clock"
} else {
  pass "every register clock pin reached by a clock"
}

if {$failures} {
  puts "clock report $corner: $failures failures"
  exit 1
}
puts "clock report $corner: [join $summary {, }]"
