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
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)

# CONSTRAINTS
# Port budgets count from the clock tree's mean arrival, so the tree is taken as built before the SDC is read.
set ::clock_tree_built 1
# A mode's constraints are constraints/MODE.sdc, unless the build names another file for it (HANDOFF_SDC_MODE), as
# the faster grade does for func.
proc mode_constraints {mode} {
  if {[info exists ::env(HANDOFF_SDC_$mode)]} {
    return $::env(HANDOFF_SDC_$mode)
  }
  return constraints/$mode.sdc
}
proc read_mode {sdc} {
  read_sdc $sdc
  set_propagated_clock [all_clocks]
}

# VIEWS
switch $view {
  lef {
    # The abstract writer blocks every layer in use over the whole bounding box, notch included, where the top places
    # and routes its own cells. Each obstruction is cut back to the L.
    set box_lef $handoff/$design.box.lef
    write_abstract_lef -bloat_occupied_layers $box_lef
    set points [lmap point [[[ord::get_db_block] getDieAreaPolygon] getPoints] {
      lmap value $point {ord::dbu_to_microns $value}
    }]
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set east [tcl::mathfunc::max {*}$xs]
    set north [tcl::mathfunc::max {*}$ys]
    set notch {}
    foreach point $points {
      lassign $point x y
      if {$x > 0 && $x < $east && $y > 0 && $y < $north} {
        set notch [list $x $y $east $north]
      }
    }
    if {![llength $notch] || [list $east $north] in $points} {
      error "the outline $points has no north-east notch"
    }
    lassign $notch notch_x notch_y
    set file [open $box_lef]
    set lines [split [read $file] \n]
    close $file
    set file [open $handoff/$design.lef w]
    set obstructions 0
    foreach line $lines {
      if {[regexp {^\s*OBS\s*$} $line]} {
        set obstructions 1
      } elseif {[regexp {^\s*END\s*$} $line]} {
        set obstructions 0
      }
      if {!$obstructions || ![regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$} $line -> indent x0 y0 x1 y1] ||
          $x1 <= $notch_x || $y1 <= $notch_y} {
        puts $file $line
        continue
      }
      if {$y0 < $notch_y} {
        puts $file "${indent}RECT  $x0 $y0 $x1 $notch_y ;"
      }
      if {$x0 < $notch_x} {
        puts $file "${indent}RECT  $x0 [expr {max($y0, $notch_y)}] $notch_x $y1 ;"
      }
    }
    close $file
    file delete $box_lef
    puts "obstructions cut back to the L, notch from x $notch_x um and y $notch_y um"
  }
  sdc {
    set mode $::env(HANDOFF_MODE)
    read_mode [mode_constraints $mode]
    write_sdc $handoff/${design}_$mode.sdc
  }
  lib {
    # The timing view is written without the ports' driving cell, since the top's own drivers take its place. The
    # command is emptied before the mode is read, so that a file that the mode sources loses it too.
    rename set_driving_cell {}
    proc set_driving_cell {args} {}
    set corner $::env(HANDOFF_CORNER)
    read_mode [mode_constraints $::env(HANDOFF_MODE)]
    report_worst_slack -max
    report_worst_slack -min
    write_timing_model -library_name ${design}_$corner -cell_name $design $handoff/${design}_$corner.lib
  }
}
