source [file join [file dirname [info script]] setup.tcl]
set block [ord::get_db_block]

# The export revision on the routed base, not yet run. It will:
# - move the export pins, in bus order, to the north edge of the west leg, on M5 and M7;
# - read the revision's constraints (export at 55%, attribute input at 50%);
# - buffer the export nets along the corridor that the floorplan keeps, south of the notch and up the west leg,
#   with strong repeaters (BUFx12f class) about every 150 um, and size or move data-path cells only;
# - leave the clock tree, the macros and every other pin as they are, and stop above 2% of the instances;
# - route the changed nets incrementally and write the revision's database.

# PINS
set count [llength [$block getInsts]]
set pitch 0.768
set x [expr {[ord::dbu_to_microns [[$block getCoreArea] xMin]] + 4.0}]
set y [ord::dbu_to_microns [[$block getDieArea] yMax]]
set export [list exp_valid exp_ready exp_last]
for {set bit 0} {$bit < 128} {incr bit} {
  lappend export exp_data\[$bit\]
}
foreach name $export {
  place_pin -pin_name $name -layer M7 -location [list $x $y] -force_to_die_boundary
  set x [expr {$x + $pitch}]
}

# CONSTRAINTS
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_sdc $::env(ECO_SDC_FILE)

# REPAIR
# Only data-path cells move; the clock tree's cells stay where they are.
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    $inst setPlacementStatus LOCKED
  }
}
global_route -start_incremental
estimate_parasitics -global_routing
repair_design
repair_timing -setup
detailed_placement
global_route -end_incremental
detailed_route
puts "revision added [expr {[llength [$block getInsts]] - $count}] instances to $count"

# OUTPUT
write_db $::env(RESULTS_DIR)/6_eco.odb
write_def $::env(RESULTS_DIR)/6_eco.def
