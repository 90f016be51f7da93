source [file join [file dirname [info script]] setup.tcl]
set block [ord::get_db_block]

proc add_buffer {cell name input x y} {
  global block
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
            [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# REGISTERS ON CLK
# Flops clocked by clk directly or through a clock gate, for the mean arrival that the macros are set against.
set register_pins {}
foreach inst [$block getInsts] {
  if {[regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} {
    set net [[$inst findITerm CLK] getNet]
    set gate [driver $net]
    if {$gate ne "NULL" && [string match ICG* [[$gate getMaster] getName]]} {
      set net [[$gate findITerm CLK] getNet]
    }
    if {[$net getName] eq "clk"} {
      lappend register_pins [get_pins [[$inst findITerm CLK] getName]]
    }
  }
}

# MACRO CLOCK GATES
# The gates in front of the macros' clock pins leave the register tree while it is built, and come back on a branch
# of their own below. Each drives a 25 fF clock pin, so it is sized up from the RTL's x1.
set macro_gates {}
set macro_pins {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set found 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend macro_pins [get_pins [$iterm getName]]
      set found 1
    }
  }
  if {$found} {
    lappend macro_gates $inst
    [$inst findITerm CLK] disconnect
    $inst swapMaster [[ord::get_db] findMaster ICGx5_ASAP7_75t_R]
  }
}
puts "macro clock gates: [llength $macro_gates]"

# CLOCK ROOT
# One buffer at the L's centroid takes every sink of clk, so the tree spreads from the middle of the die and not from
# the pin on the south edge. Untouchable, it stays through the build, which drives it from the pin.
set die [$block getDieArea]
set root_x [expr {0.425 * [ord::dbu_to_microns [$die xMax]]}]
set root_y [expr {0.4375 * [ord::dbu_to_microns [$die yMax]]}]
set clock_net [$block findNet clk]
set sinks [$clock_net getITerms]
set root [add_buffer BUFx16f_ASAP7_75t_R clk_root $clock_net $root_x $root_y]
set root_net [[$root findITerm Y] getNet]
foreach iterm $sinks {
  $iterm disconnect
  $iterm connect $root_net
}
set_dont_touch [get_cells clk_root]

# CLOCK TREES
# Wires are priced on M5, as the platform's default resistance is nearly three times that of M5. ring_clk gets its
# own small tree by the ring node in the south-west.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_R -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
  -sink_clustering_enable -balance_levels
unset_dont_touch [get_cells clk_root]

# MACRO BRANCH
# The macros' 50 ps of hold comes from a typical view and does not shrink at the fast corner, while the cells'
# delays halve there. Their gates therefore hang on a short branch of their own, from the pin's side of the root,
# with one buffer for each group of about nine gates. Delay buffers at the head of the register tree then set the
# macros' clock about 35 ps ahead of the registers' at the fast corner.
proc middle {units} {
  set count [llength $units]
  return [list [expr {[::tcl::mathop::+ {*}[lmap unit $units {lindex $unit 1}]] / 1000.0 / $count}] \
            [expr {[::tcl::mathop::+ {*}[lmap unit $units {lindex $unit 2}]] / 1000.0 / $count}]]
}
set units [lmap gate $macro_gates {list $gate {*}[lmap value [centre $gate] {expr {round($value * 1000)}}]}]
set head_net [[$root findITerm A] getNet]
set trunk [add_buffer BUFx16f_ASAP7_75t_R clk_macro $head_net $root_x [expr {$root_y + 2.0}]]
set index 0
foreach group [split_units $units 8] {
  set buffer [add_buffer BUFx12f_ASAP7_75t_R clk_macro_$index [[$trunk findITerm Y] getNet] {*}[middle $group]]
  foreach unit $group {
    [[lindex $unit 0] findITerm CLK] connect [[$buffer findITerm Y] getNet]
  }
  incr index
}

# Port delays count from the mean clock arrival, which exists only now, so the constraints are read again.
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

proc worst_hold {} {
  return [get_property [lindex [find_timing_paths -path_delay min -corner fast -sort_by_slack] 0] slack]
}

proc mean_early_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_min_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}
proc macro_offset {} {
  global register_pins macro_pins
  return [expr {[mean_early_arrival $register_pins] - [mean_early_arrival $macro_pins]}]
}

# Each delay buffer goes in front of the register tree's root while the macros lead by too little, or in front of
# the macro branch while they lead by too much. A build's settings may set another lead (macro_offset_target).
set offset_target [expr {[info exists ::macro_offset_target] ? $::macro_offset_target : 35.0}]
set offset [macro_offset]
set step 12.0
set delays 0
puts [format "macro clock offset at the fast corner: %.1f ps before delay buffers" $offset]
while {abs($offset - $offset_target) > $step / 2 && $delays < 16} {
  set late [expr {$offset < $offset_target ? $root : $trunk}]
  set delay [add_buffer BUFx4_ASAP7_75t_R clk_delay_$delays [[$late findITerm A] getNet] $root_x [expr {$root_y - 2.0}]]
  [$late findITerm A] disconnect
  [$late findITerm A] connect [[$delay findITerm Y] getNet]
  estimate_parasitics -placement
  set last $offset
  set offset [macro_offset]
  set step [expr {max(4.0, abs($last - $offset))}]
  incr delays
}
set_dont_touch [get_cells {clk_root clk_macro* clk_delay*}]
puts [format "macro clock offset at the fast corner: %.1f ps with %d delay buffers" $offset $delays]
detailed_placement

# TIMING REPAIR
estimate_parasitics -placement
repair_timing -setup {*}$::setup_repair_options
set before_hold {}
foreach inst [$block getInsts] {
  dict set before_hold [$inst getName] 1
}
set reports $::env(REPORTS_DIR)
set hold_report [open $reports/4_cts_hold.txt w]
puts $hold_report [format "macro clock offset at the fast corner: %.1f ps (%d delay buffers)" $offset $delays]
puts $hold_report [format "worst hold slack at the fast corner before repair: %.1f ps" [worst_hold]]
set macro_inputs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend macro_inputs [get_pins [$iterm getName]]
      }
    }
  }
}
set failing 0
foreach pin $macro_inputs {
  set slack [get_property $pin slack_min]
  if {$slack ne "" && $slack < 0} {
    incr failing
  }
}
puts $hold_report "macro inputs: [llength $macro_inputs], missing hold before repair: $failing"
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose

# HOLD BUFFERS AT MACRO INPUTS
# A hold buffer counts for the macros if a chain of hold buffers leads from it to a macro's data, address or enable pin.
set hold_buffers 0
set macro_buffers {}
foreach inst [$block getInsts] {
  if {![dict exists $before_hold [$inst getName]]} {
    incr hold_buffers
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set net [$iterm getNet]
    while {$net ne "NULL"} {
      set buffer [driver $net]
      if {$buffer eq "NULL" || [dict exists $before_hold [$buffer getName]] || [dict exists $macro_buffers [$buffer getName]]} {
        break
      }
      dict set macro_buffers [$buffer getName] 1
      set net [[$buffer findITerm A] getNet]
    }
  }
}
puts $hold_report "hold buffers: $hold_buffers, of them at macro inputs: [dict size $macro_buffers]"
puts $hold_report [format "worst hold slack at the fast corner after repair: %.1f ps" [worst_hold]]
close $hold_report

# OUTPUT
write_stage 4_cts

# REPORTS
estimate_parasitics -placement
report_design_area
report_flavour_share
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_clock_skew
report_clock_latency
report_checks -path_delay max -corner slow -group_path_count 20 -format end > $reports/4_cts_ends.txt
report_checks -path_delay min -corner fast -group_path_count 20 -format end >> $reports/4_cts_hold.txt
report_checks -path_delay max -corner slow -fields {slew cap fanout} > $reports/4_cts_worst.txt
report_check_types -max_transition -max_capacitance -max_fanout -violators > $reports/4_cts_electrical.txt
