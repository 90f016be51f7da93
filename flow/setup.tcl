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
} else {
  read_verilog $::env(NETLIST_IN)
  link_design $::env(DESIGN)
}
read_sdc $::env(SDC_FILE)
set_dont_use $::env(DONT_USE)

# PARASITICS
source $::env(PLATFORM_DIR)/setRC.tcl
# The platform leaves the supply layers without resistance, which stops the drop analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# ROUTING LAYERS
# Signals stay on M7 and below; M8 and M9 carry only the supply mesh. A netlist gets its layers once the floorplan has
# made the tracks.
if {[info exists ::env(DB_IN)]} {
  set_routing_layers -signal M2-M7 -clock M4-M7
}

# REPORTS
# The specification holds SLVT cells to 25% of the standard cells.
proc report_flavour_share {} {
  set counts {}
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> flavour]} {
      dict incr counts $flavour
      incr total
    }
  }
  foreach flavour {L R SL} {
    set count [expr {[dict exists $counts $flavour] ? [dict get $counts $flavour] : 0}]
    puts [format "flavour %-2s %7d cells %5.1f%%" $flavour $count [expr {100.0 * $count / max(1, $total)}]]
  }
}
