set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

# STAGE SLACK
# Setup slack at SS of every pipeline stage of both slots of both lanes, the collector, the export port and the macro
# paths, with the count of endpoints below zero. A placed layout (DEF_IN alone) is timed with ideal clocks and the
# placement's wire estimate, as the placement stage reports it; a routed one with SPEF_IN and the built tree.
# A stage's endpoints are the registers that its logic ends in: E1 to E3 in the e1_, e2_ and e3_ registers of a slot,
# E4 in its result register.
foreach name {DEF_IN SDC_FILE} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
    puts "FAIL no file given as $name"
    exit 1
  }
}
set routed [expr {[info exists ::env(SPEF_IN)] && $::env(SPEF_IN) ne ""}]

# DESIGN
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEF)] {
  read_lef $lef
}
foreach lib [concat $::env(SLOW_LIB_FILES) $::env(MACRO_LIB_FILES)] {
  read_liberty $lib
}
read_def $::env(DEF_IN)

# CONSTRAINTS
# Read as the flow reads them: scan_en left free and timed for hold alone.
if {$routed} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)
foreach port [get_ports -quiet scan_en] {
  unset_case_analysis $port
  set_false_path -setup -from $port
}
source $::env(PLATFORM_DIR)/setRC.tcl
if {$routed} {
  set_propagated_clock [all_clocks]
  read_spef $::env(SPEF_IN)
} else {
  estimate_parasitics -placement
}
set period [get_property [get_clocks clk] period]
puts "stage slack: [file tail $::env(DEF_IN)], clk [format %.0f $period] ps, [expr {$routed ? "routed" : "placed"}]"

# GROUPS
# The group of an endpoint, from its instance name, and of a start point, for paths from macros and input ports.
proc stage_group {name} {
  set lane ""
  regexp {lane_gen\[(\d)\]} $name -> lane
  foreach {unit label} {u_vec4_slot vec4 u_scalar_slot scalar} {
    if {[string first $unit $name] >= 0} {
      set register [lindex [split $name .] end]
      if {[regexp {^(e[123])_} $register -> stage]} {
        return "lane $lane $label [string toupper $stage]"
      }
      if {[regexp {^result} $register]} {
        return "lane $lane $label E4"
      }
      return "lane $lane $label other"
    }
  }
  if {[string first u_collector $name] >= 0} {
    return "lane $lane collector"
  }
  if {[regexp {u_export} $name]} {
    return "export port"
  }
  if {$lane ne ""} {
    return "lane $lane other"
  }
  return "top other"
}

set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macros [string map {\\ {}} [$inst getName]] 1
  }
}

proc endpoint_group {pin} {
  global macros
  if {[$pin is_top_level_port]} {
    set name [get_full_name $pin]
    if {[string match exp_* $name]} {
      return "export port"
    }
    return "port [regsub {\[.*} $name {}]"
  }
  set inst [string map {\\ {}} [get_full_name [$pin instance]]]
  if {[dict exists $macros $inst]} {
    return "macro inputs"
  }
  return [stage_group $inst]
}

proc start_group {pin} {
  global macros
  if {[$pin is_top_level_port]} {
    return "from port [regsub {\[.*} [get_full_name $pin] {}]"
  }
  set inst [string map {\\ {}} [get_full_name [$pin instance]]]
  if {[dict exists $macros $inst]} {
    return "from macro read"
  }
  return ""
}

# ENDPOINTS
set paths [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 -sort_by_slack]
if {[llength $paths] == 0} {
  fail "no timed endpoint"
  exit 1
}
set groups {}
set starts {}
set total 0
foreach path $paths {
  set slack [get_property $path slack]
  if {$slack eq "INF" || $slack eq ""} {
    continue
  }
  set end [get_property $path endpoint]
  set clock [get_property $path endpoint_clock]
  if {$clock ne "" && [get_full_name $clock] ne "clk"} {
    continue
  }
  incr total
  dict lappend groups [endpoint_group $end] $slack
  set from [start_group [get_property $path startpoint]]
  if {$from ne ""} {
    dict lappend starts $from $slack
  }
}
if {$total == 0} {
  fail "no endpoint on clk"
  exit 1
}

proc show {table} {
  set rows {}
  dict for {group slacks} $table {
    set failing [llength [lmap slack $slacks {expr {$slack < 0 ? 1 : [continue]}}]]
    lappend rows [list $group [tcl::mathfunc::min {*}$slacks] $failing [llength $slacks]]
  }
  foreach row [lsort -real -index 1 $rows] {
    puts [format "  %-24s %8.1f %7d %7d" {*}$row]
  }
}
puts [format "  %-24s %8s %7s %7s" group worst_ps failing ends]
show $groups
puts [format "  %-24s %8s %7s %7s" start worst_ps failing ends]
show $starts

set all [concat {*}[dict values $groups]]
set failing [llength [lmap slack $all {expr {$slack < 0 ? 1 : [continue]}}]]
puts [format "stage slack total: worst %.1f ps, %d of %d endpoints on clk below zero" \
  [tcl::mathfunc::min {*}$all] $failing $total]

# AREA
# Standard cells and macros, and the share of SLVT among the standard cells.
set micron [[ord::get_db_block] getDbUnitsPerMicron]
set cell_area 0
set macro_area 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match TAPCELL* [$master getName]] && ![string match FILLER* [$master getName]] \
              && ![string match DECAP* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "stage slack area: standard cells %.1f um2, macros %.1f um2" $cell_area $macro_area]
exit [expr {$failures > 0}]
