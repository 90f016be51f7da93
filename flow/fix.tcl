source [file join [file dirname [info script]] setup.tcl]
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
set results $::env(RESULTS_DIR)
set stage $::env(FIX_STAGE)
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints

# PARASITICS
# Repair works on the extraction of the routed layout, one file a corner. A net that it changes is priced by its
# global route until it is routed again.
read_spef -corner slow $::env(FIX_SPEF_SLOW)
read_spef -corner fast $::env(FIX_SPEF_FAST)

proc worst_slack {delay corner} {
  return [get_property [lindex [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack] 0] slack]
}
proc report_state {when} {
  foreach {corner delay} {slow max fast min} {
    puts [format "%s: worst %s slack at the %s corner %.1f ps" $when [expr {$delay eq "max" ? "setup" : "hold"}] \
            $corner [worst_slack $delay $corner]]
  }
  puts [format "%s: %d slew, %d capacitance, %d fanout violations" $when [sta::max_slew_violation_count] \
          [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
  report_check_types -max_transition -max_capacitance -max_fanout -violators
}
report_state before

# FROZEN
# The clock tree with every cell on it, registers and macros too, and the nets of the ports stay as they are. The
# base's own untouchable cells are kept so after the stage.
set kept [lmap inst [$block getInsts] {expr {[$inst isDoNotTouch] ? $inst : [continue]}}]
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
      [$iterm getInst] setDoNotTouch 1
    }
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
    $net setDoNotTouch 1
  }
}

# BASE
remove_fillers
set base {}
foreach inst [$block getInsts] {
  dict set base [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
proc as_in_base {inst} {
  set name [$inst getName]
  return [expr {[dict exists $::base $name] &&
                [dict get $::base $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]}]
}

# REPAIR
# Extraction leaves nothing for routing to add, so the margins only cover the gap to sign-off's reading. Timing is
# repaired only where it fails, by sizes and buffers, without moving cells or rebuilding logic.
set slew_margin 5
set cap_margin 5
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
if {[worst_slack max slow] < 0} {
  repair_timing -setup -skip_pin_swap -skip_cell_moves -skip_last_gasp
}
if {[worst_slack min fast] < 0} {
  repair_timing -hold -hold_margin 5 -skip_cell_moves
}

# LEGALIZATION
# Only new and resized cells may move, so every cell that stands as in the base is locked meanwhile.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [as_in_base $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental

# CHANGES
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $base $name]} {
    lappend changed "added $name $master"
  } elseif {![as_in_base $inst]} {
    lassign [dict get $base $name] old_master old_location
    if {$old_master ne $master} {
      lappend changed "resized $name $old_master to $master"
    }
    if {$old_location ne [$inst getLocation]} {
      lappend changed "moved $name [lmap value $old_location {ord::dbu_to_microns $value}] to\
        [lmap value [$inst getLocation] {ord::dbu_to_microns $value}]"
    }
  }
}
foreach name [dict keys $base] {
  if {[$block findInst $name] eq "NULL"} {
    lappend changed "removed $name [lindex [dict get $base $name] 0]"
  }
}
puts "fix changes [llength $changed] instances"
foreach line $changed {
  puts "  $line"
}

# FILL
filler_placement $::fill_cells
global_connect
check_placement -verbose

# DETAILED ROUTE
# The wires of every net on an added, moved or resized cell are taken out and laid again from the new guides.
set touched {}
foreach inst [$block getInsts] {
  if {[as_in_base $inst] || [[$inst getMaster] getName] in $::fill_cells} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
      dict set touched [[$iterm getNet] getName] 1
    }
  }
}
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "rerouting [dict size $touched] nets"

proc violations {} {
  set file [open $::env(REPORTS_DIR)/${::stage}_drc.rpt]
  set count [regexp -all {violation type} [read $file]]
  close $file
  return $count
}
detailed_route -output_drc $reports/${stage}_drc.rpt -droute_end_iter 64 -verbose 1
if {[violations] > 0} {
  detailed_route -output_drc $reports/${stage}_drc.rpt -droute_end_iter 64 -verbose 1
}
puts "router violations: [violations]"

# OUTPUT
# Extraction drops the router's patches from the database, so the layout is written first.
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK}} {
    $net setDoNotTouch 0
  }
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach inst $kept {
  $inst setDoNotTouch 1
}
write_stage $stage

# REPORTS
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $results/$stage.spef
foreach corner {slow fast} {
  read_spef -corner $corner $results/$stage.spef
}
report_state after
report_checks -path_delay max -corner slow -group_path_count 20 -format end > $reports/${stage}_ends.txt
report_checks -path_delay min -corner fast -group_path_count 20 -format end > $reports/${stage}_hold_ends.txt
report_check_types -max_transition -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.txt
