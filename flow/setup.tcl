# LIBRARIES
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEF)] {
  read_lef $lef
}

# Setup is judged at the slow corner and hold at the fast one. The standard cells come first, so times stay in ps.
define_corners slow fast
foreach lib [concat $::env(SLOW_LIB_FILES) $::env(MACRO_LIB_FILES)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(FAST_LIB_FILES) $::env(MACRO_LIB_FILES)] {
  read_liberty -corner fast $lib
}
set_thread_count $::env(THREADS)

# DESIGN
if {[info exists ::env(DB_IN)]} {
  read_db $::env(DB_IN)
} elseif {[info exists ::env(DEF_IN)]} {
  read_def $::env(DEF_IN)
} else {
  read_verilog $::env(NETLIST_IN)
  link_design $::env(DESIGN)
}

# CONSTRAINTS
# The flow leaves scan_en free, so that the shift paths between the chains' flops get hold repair as well. Shift runs
# at 10 ns, so scan_en itself is timed for hold alone.
proc read_constraints {} {
  read_sdc $::env(SDC_FILE)
  unset_case_analysis [get_ports scan_en]
  set_false_path -setup -from [get_ports scan_en]
}
read_constraints
set_dont_use $::env(DONT_USE)

# PARASITICS
source $::env(PLATFORM_DIR)/setRC.tcl
# The platform leaves the supply layers without resistance, which stops the drop analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# ROUTING LAYERS
# Signals stay on M7 and below; M8 and M9 carry only the supply mesh. A netlist gets its layers once the floorplan has
# made the tracks.
if {[info exists ::env(DB_IN)] || [info exists ::env(DEF_IN)]} {
  set_routing_layers -signal M2-M7 -clock M4-M7
}

# OUTPUT
# Each stage writes its database, a DEF for the open tools and sign-off, and a netlist for the equivalence check
# without the cells that have no logic.
# Every threshold flavour needs fill cells of its own implant.
set fill_cells {}
foreach flavour {R L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}
set physical_cells [concat TAPCELL_ASAP7_75t_R $fill_cells]
proc write_stage {name} {
  write_db $::env(RESULTS_DIR)/$name.odb
  write_def $::env(RESULTS_DIR)/$name.def
  write_verilog -remove_cells $::physical_cells $::env(RESULTS_DIR)/$name.v
}

# GROUPS BY PLACE
# Each unit is {object x y}. Splits units into count groups of equal size, cutting the longer side of each part in turn.
proc split_units {units count} {
  if {$count == 1} {
    return [list $units]
  }
  set xs [lmap unit $units {lindex $unit 1}]
  set ys [lmap unit $units {lindex $unit 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $units]
  set low [expr {$count / 2}]
  set cut [expr {round(double([llength $units]) * $low / $count)}]
  return [concat [split_units [lrange $sorted 0 [expr {$cut - 1}]] $low] \
            [split_units [lrange $sorted $cut end] [expr {$count - $low}]]]
}

# REPORTS
# The specification holds SLVT cells to 25% of the standard cells, taps and fill aside.
proc report_flavour_share {} {
  set counts {}
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $::physical_cells && [regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
      dict incr counts $flavour
      incr total
    }
  }
  foreach flavour {L R SL} {
    set count [expr {[dict exists $counts $flavour] ? [dict get $counts $flavour] : 0}]
    puts [format "flavour %-2s %7d cells %5.1f%%" $flavour $count [expr {100.0 * $count / max(1, $total)}]]
  }
}

# SPARE CELLS
# Repair may swap the threshold of a spare flop that drives a long net, as the last flop of a chain does to its
# scan_out port. Every spare keeps the cell that it was made with, so any that changed goes back.
proc restore_spares {} {
  set restored {}
  foreach inst [[ord::get_db_block] getInsts] {
    set cell [odb::dbStringProperty_find $inst spare_cell]
    if {$cell ne "NULL" && [[$inst getMaster] getName] ne [$cell getValue]} {
      lappend restored "[$inst getName] [[$inst getMaster] getName]"
      $inst swapMaster [[ord::get_db] findMaster [$cell getValue]]
    }
  }
  puts "spare cells restored: [llength $restored] [lrange $restored 0 4]"
}

# BUILD SETTINGS
# A speed grade's build names a file of its own settings (FLOW_SETTINGS), which every stage reads here; the base's
# build names none. setup_repair_options go to every setup repair of placement, clock tree and routing.
set ::setup_repair_options {}
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
  source $::env(FLOW_SETTINGS)
}
