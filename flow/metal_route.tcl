# SCRATCH SESSION
# The router moves neighbouring wires and clock trunks when it routes on a routed layout, so here every net but the
# changed ones becomes special, with its wires as fixed shapes, and only the changed nets are routed, on M2 to M5.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEF)] {
  read_lef $lef
}
read_def $::env(DEF_IN)
set block [ord::get_db_block]
set_thread_count $::env(THREADS)

set file [open $::env(CHANGED_NETS)]
set changed [split [string trim [read $file]] \n]
close $file

# HELD NETS
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set held 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getName] in $changed} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "held nets: $held"

# ROUTING
set_routing_layers -signal M2-M5
global_route -verbose
detailed_route -output_drc $::env(REPORTS_DIR)/metal_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M5 \
  -droute_end_iter 64 -verbose 1
set file [open $::env(REPORTS_DIR)/metal_route_drc.rpt]
set violations [regexp -all {violation type} [read $file]]
close $file
puts "router violations: $violations"
if {$violations > 0} {
  error "the changed nets did not route clean"
}

write_def $::env(DEF_OUT)
