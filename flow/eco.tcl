source [file join [file dirname [info script]] setup.tcl]
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
set results $::env(RESULTS_DIR)
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints

# SETTINGS
# The exp_ready route takes the revision's repeater and spacing, and keeps every hold buffer of the base on its way,
# unless the build names a file of its own ECO settings (ECO_SETTINGS), which the faster grade's build does; the base's
# names none, so its revision B comes out as before.
set spacing 150.0
set repeater BUFx12f_ASAP7_75t_L
set ::ready_spacing $spacing
set ::ready_repeater $repeater
set ::ready_hold_removal 0
set ::ready_kept 0
set ::export_register_flavour ""
set ::ready_clusters 1
set ::ready_cluster_inverter INVx4_ASAP7_75t_SL
if {[info exists ::env(ECO_SETTINGS)] && $::env(ECO_SETTINGS) ne ""} {
  source $::env(ECO_SETTINGS)
}

# BASE
# Every cell that still stands as in the base is locked around legalization, and kept from repair but for the cells
# that the revision opens. Fillers come out now and go in again before detailed routing.
remove_fillers
set base {}
set kept {}
foreach inst [$block getInsts] {
  dict set base [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[$inst isDoNotTouch]} {
    lappend kept $inst
  }
}
proc as_in_base {inst} {
  set name [$inst getName]
  return [expr {[dict exists $::base $name] &&
                [dict get $::base $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]}]
}
proc lock_base {} {
  set ::locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ([as_in_base $inst] || $inst in $::swapped_registers)} {
      $inst setPlacementStatus LOCKED
      lappend ::locked $inst
    }
  }
}
proc unlock_base {} {
  foreach inst $::locked {
    $inst setPlacementStatus PLACED
  }
}
global_route -start_incremental

# HOLD BUFFERS ON EXP_READY
# With the setting, the hold buffers that the base's layout put in exp_ready's fan-out, for the base's short route
# from its pin, come out; the fix stage adds hold delay back where the fast corner still needs it after the new
# route. The nets that they joined are routed again.
set ready_merged {}
set ready_removed {}
if {$::ready_hold_removal} {
  foreach cell [get_fanout -from [get_ports exp_ready] -only_cells] {
    set name [get_full_name $cell]
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [string match hold* $name]} {
      lappend ready_removed $name
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
          lappend ready_merged [[$iterm getNet] getName]
        }
      }
    }
  }
  if {[llength $ready_removed]} {
    remove_buffers {*}$ready_removed
  }
  puts "hold buffers removed from exp_ready's fan-out: [llength $ready_removed] $ready_removed"
}

# EXPORT REGISTERS
# With the setting, the registers that exp_ready enables and those that drive the export outputs take another
# threshold flavour of the same cell, in place: the same footprint and pins on the same clock net.
set swapped_registers {}
if {$::export_register_flavour ne ""} {
  set registers [concat [get_fanout -from [get_ports exp_ready] -endpoints_only -only_cells] \
                   [get_fanin -to [get_ports {exp_valid exp_last exp_data[*]}] -startpoints_only -only_cells]]
  foreach cell $registers {
    set inst [$block findInst [get_full_name $cell]]
    if {$inst eq "NULL" || ![[$inst getMaster] isSequential] || [lsearch -exact $swapped_registers $inst] >= 0} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {[regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem flavour] && $flavour ne $::export_register_flavour} {
      replace_cell [$inst getName] $stem$::export_register_flavour
      lappend swapped_registers $inst
    }
  }
  puts "export registers swapped to flavour $::export_register_flavour: [llength $swapped_registers]"
}

# GEOMETRY
# The corridor is the pair of soft blockages that the floorplan left free: a band south of the notch and a riser at
# the east end of the west leg.
proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}
set corridor {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend corridor [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  }
}
if {[llength $corridor] != 2} {
  error "expected the two corridor blockages, found [llength $corridor]"
}
foreach box $corridor {
  lassign $box x0 y0 x1 y1
  if {$x1 - $x0 > $y1 - $y0} {
    lassign $box band_west band_south band_east band_north
  } else {
    lassign $box riser_west riser_south riser_east riser_north
  }
}
set band_y [expr {($band_south + $band_north) / 2}]
set riser_x [expr {($riser_west + $riser_east) / 2}]
puts [format "corridor band at y %.2f um, riser at x %.2f um" $band_y $riser_x]

# PINS
# The export pins go on M7 along the north edge of the west leg, in the base's sequence and in the same sense round
# the die: from the notch westward exp_valid, exp_ready, exp_last, then exp_data from bit 0. This puts exp_ready beside
# the riser, nearest the export port, because its path into the register enables has the least slack of the
# revision. The pins stand only over the stretches of the top row that no macro covers, so that each port's buffer
# sits right under its pin.
set top_y 0
foreach row [$block getRows] {
  set top_y [expr {max($top_y, [[$row getBBox] yMin])}]
}
set stretches {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] == $top_y} {
    lappend stretches [list [microns [$box xMin]] [microns [$box xMax]]]
  }
}
set stretches [lsort -real -index 0 $stretches]
set row_y [microns $top_y]
set north [microns [[$block getDieArea] yMax]]

set export [list exp_valid exp_ready exp_last]
for {set bit 0} {$bit < 128} {incr bit} {
  lappend export exp_data\[$bit\]
}
set west_to_east [lreverse $export]
set inset 1.0
set span 0.0
foreach stretch $stretches {
  set span [expr {$span + [lindex $stretch 1] - [lindex $stretch 0] - 2 * $inset}]
}
set pitch [expr {$span / [llength $export]}]
set pin_x {}
set index 0
set offset [expr {$pitch / 2}]
foreach stretch $stretches {
  lassign $stretch west east
  set length [expr {$east - $west - 2 * $inset}]
  while {$offset < $length && $index < [llength $export]} {
    set name [lindex $west_to_east $index]
    set x [expr {$west + $inset + $offset}]
    place_pin -pin_name $name -layer M7 -location [list $x $north] -force_to_die_boundary
    dict set pin_x $name $x
    set offset [expr {$offset + $pitch}]
    incr index
  }
  set offset [expr {$offset - $length}]
}
if {$index != [llength $export]} {
  error "placed $index of [llength $export] export pins"
}
puts [format "export pins at a pitch of %.3f um from x %.2f to %.2f um" $pitch [dict get $pin_x exp_data\[127\]] \
        [dict get $pin_x exp_valid]]

# PORT BUFFERS
# Each export port keeps its own buffer, which moves to the row under its new pin.
proc port_buffer {name} {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      return $inst
    }
  }
  error "no buffer at port $name"
}
proc centre {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# REPEATERS
# A route from the export port runs north to the corridor band, west under the notch, north up the riser and along
# the north edge to its pin. Repeaters stand at equal steps of at most 150 um along it. Repair keeps them, and sizes
# the cells at either end of the chain around them.
proc route_points {east_x east_y pin_x pin_y} {
  global band_y riser_x
  return [list [list $east_x $east_y] [list $east_x $band_y] [list $riser_x $band_y] [list $riser_x $pin_y] \
            [list $pin_x $pin_y]]
}
proc route_length {points} {
  set length 0.0
  foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
    set length [expr {$length + abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
  }
  return $length
}
proc point_along {points distance} {
  foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
    set step [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
    if {$distance <= $step} {
      set share [expr {$step > 0 ? $distance / $step : 0}]
      return [list [expr {[lindex $a 0] + $share * ([lindex $b 0] - [lindex $a 0])}] \
                [expr {[lindex $a 1] + $share * ([lindex $b 1] - [lindex $a 1])}]]
    }
    set distance [expr {$distance - $step}]
  }
  return [lindex $points end]
}
proc step_distances {length {spacing ""}} {
  if {$spacing eq ""} {
    set spacing $::spacing
  }
  set count [expr {int(ceil($length / $spacing)) - 1}]
  set distances {}
  for {set k 1} {$k <= $count} {incr k} {
    lappend distances [expr {$k * $length / ($count + 1)}]
  }
  return $distances
}

# Inserts repeaters ahead of the load pin at the given distances along the route, the one nearest the load first.
proc add_repeaters {load points distances name {repeater ""}} {
  if {$repeater eq ""} {
    set repeater $::repeater
  }
  set added {}
  foreach distance $distances {
    set location [point_along $points $distance]
    set inst [sta::sta_to_db_inst [insert_buffer -buffer_cell $repeater -load_pins [list $load] -location $location \
                                     -buffer_name eco_$name -net_name eco_${name}_net]]
    set load [$inst getName]/A
    lappend added $inst
  }
  return $added
}
proc signal_iterm {inst output} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm isOutputSignal] == $output} {
      return $iterm
    }
  }
  error "[$inst getName] has no such pin"
}

set moved {}
set added {}
foreach name $export {
  set buffer [port_buffer $name]
  $buffer setPlacementStatus PLACED
  $buffer setLocation [ord::microns_to_dbu [dict get $pin_x $name]] [ord::microns_to_dbu $row_y]
  lappend moved $buffer
  if {$name eq "exp_ready"} {
    continue
  }
  set input [signal_iterm $buffer 0]
  foreach iterm [[$input getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [centre [$iterm getInst]] east_x east_y
    }
  }
  set points [route_points $east_x $east_y [dict get $pin_x $name] $row_y]
  set distances [lsort -real -decreasing [step_distances [route_length $points]]]
  lappend added {*}[add_repeaters [$buffer getName]/[[$input getMTerm] getName] $points $distances export]
}

# READY
# The exp_ready port buffer becomes a repeater, kept out of repair so that the port keeps a buffer. Its chain ends in
# one repeater beside the cells that the port buffer drove in the base.
set ready_buffer [port_buffer exp_ready]
replace_cell [$ready_buffer getName] $::ready_repeater
set output [signal_iterm $ready_buffer 1]
set loads [lmap iterm [[$output getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
set east_x 0.0
set east_y 0.0
foreach iterm $loads {
  lassign [centre [$iterm getInst]] x y
  set east_x [expr {$east_x + $x / [llength $loads]}]
  set east_y [expr {$east_y + $y / [llength $loads]}]
}
set points [route_points $east_x $east_y [dict get $pin_x exp_ready] $row_y]
set last [sta::sta_to_db_inst [insert_buffer -buffer_cell $::ready_repeater -net [[$output getNet] getName] \
                                 -location [list $east_x $east_y] -buffer_name eco_ready -net_name eco_ready_net]]
set ready_chain [concat [list $last] [add_repeaters [$last getName]/A $points \
                                        [step_distances [route_length $points] $::ready_spacing] ready $::ready_repeater]]
lappend added {*}$ready_chain
puts [format "exp_ready route %.1f um, %d repeaters of %s" [route_length $points] [llength $ready_chain] $::ready_repeater]
puts "revision adds [llength $added] repeaters and moves [llength $moved] port buffers"

# ENABLE CLUSTERS
# With the setting, the enable gate at the end of exp_ready's route and the tree of buffers and inverters behind it
# give way to clones of the gate, one for each cluster of the tree's loads split by place, each clone beside its
# cluster and fed from the end of the route. Loads that the tree reached through an odd number of inversions take
# an inverter after their cluster's clone. Every load sees the same function of the same inputs as before.
proc single_input {inst} {
  return [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]
}
proc inverting {inst} {
  return [regexp {^(INV|CKINV)} [[$inst getMaster] getName]]
}
# The loads that a cell's output reaches through buffers and inverters, each with its parity, and the cells passed.
proc tree_leaves {gate} {
  set leaves {}
  set cells {}
  set frontier [list [list $gate 0]]
  while {[llength $frontier]} {
    set next {}
    foreach entry $frontier {
      lassign $entry inst parity
      foreach iterm [[[signal_iterm $inst 1] getNet] getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        if {![[$load getMaster] isSequential] && [single_input $load]} {
          lappend cells $load
          lappend next [list $load [expr {$parity ^ [inverting $load]}]]
        } else {
          lappend leaves [list $iterm $parity]
        }
      }
    }
    set frontier $next
  }
  return [list $leaves $cells]
}
set clones {}
if {$::ready_clusters > 1} {
  set end_net [[signal_iterm $last 1] getNet]
  set gate ""
  set best 0
  foreach iterm [$end_net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [[$inst getMaster] isSequential] || [single_input $inst]} {
      continue
    }
    set count [llength [lindex [tree_leaves $inst] 0]]
    if {$count > $best} {
      set gate $inst
      set best $count
    }
  }
  if {$gate eq ""} {
    error "no enable gate at the end of exp_ready's route"
  }
  lassign [tree_leaves $gate] leaves tree
  # Places in database units, as the split takes them.
  set units {}
  foreach leaf $leaves {
    set box [[[lindex $leaf 0] getInst] getBBox]
    lappend units [list $leaf [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set gate_master [[$gate getMaster] getName]
  set master [$gate getMaster]
  set inverter [[ord::get_db] findMaster $::ready_cluster_inverter]
  set index 0
  foreach group [split_units $units $::ready_clusters] {
    set x [expr {[tcl::mathop::+ {*}[lmap unit $group {lindex $unit 1}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap unit $group {lindex $unit 2}]] / [llength $group]}]
    set clone [odb::dbInst_create $block $master eco_enable_$index]
    foreach iterm [$gate getITerms] {
      if {[$iterm getSigType] eq "SIGNAL" && [$iterm isInputSignal]} {
        [$clone findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
      }
    }
    set net [odb::dbNet_create $block eco_enable_net_$index]
    [signal_iterm $clone 1] connect $net
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    lappend clones $clone
    set inverted_net ""
    foreach unit $group {
      lassign [lindex $unit 0] iterm parity
      if {$parity && $inverted_net eq ""} {
        set inv [odb::dbInst_create $block $inverter eco_enable_inv_$index]
        [signal_iterm $inv 0] connect $net
        set inverted_net [odb::dbNet_create $block eco_enable_inv_net_$index]
        [signal_iterm $inv 1] connect $inverted_net
        $inv setLocation $x $y
        $inv setPlacementStatus PLACED
        lappend clones $inv
      }
      $iterm disconnect
      $iterm connect [expr {$parity ? $inverted_net : $net}]
    }
    incr index
  }
  # The gate and its tree now drive nothing.
  set removed_cells [concat [list $gate] $tree]
  set removed_nets {}
  foreach inst $removed_cells {
    set net [[signal_iterm $inst 1] getNet]
    if {$net ne "NULL"} {
      lappend removed_nets $net
    }
  }
  foreach inst $removed_cells {
    odb::dbInst_destroy $inst
  }
  foreach net $removed_nets {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  puts "enable gate $gate_master and its tree of [llength $tree] cells give way to\
    [llength $clones] clones and inverters for [llength $leaves] loads in $::ready_clusters clusters"
}

# LEGALIZATION
lock_base
detailed_placement
unlock_base
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max

# SIZING
# Repair may size and buffer the cells between the export registers and the output pins, and those from exp_ready
# to the register inputs that it enables. The registers stay as they are, since they sit on the frozen clock tree,
# and so does every other cell. No logic is rebuilt, so the netlist stays the base's apart from buffers and sizes.
set open_cells [concat [get_fanin -to [get_ports {exp_valid exp_last exp_data[*]}] -only_cells] \
                  [get_fanout -from [get_ports exp_ready] -only_cells]]
set open {}
foreach cell $open_cells {
  set inst [$block findInst [get_full_name $cell]]
  if {$inst ne "NULL" && ![[$inst getMaster] isSequential] && $inst ni $added && $inst ne $ready_buffer} {
    dict set open [$inst getName] 1
  }
}
puts "repair may change [dict size $open] cells"
foreach inst [$block getInsts] {
  $inst setDoNotTouch [expr {![dict exists $open [$inst getName]]}]
}
# With the setting, repair leaves exp_ready's route as laid: no buffer goes onto the nets between its repeaters, and
# the fix stage keeps the repeaters too.
set ready_nets {}
if {$::ready_kept} {
  foreach inst [concat [list $ready_buffer] $ready_chain] {
    set net [[signal_iterm $inst 1] getNet]
    if {$inst ne $last} {
      $net setDoNotTouch 1
      lappend ready_nets $net
    }
  }
}

# Wires that repair changes are priced by placement until they are routed again, so it runs in two rounds, the
# second on the routes of the first.
# Repair would move the swapped registers off their places in the tree, so they stay locked meanwhile.
foreach inst $swapped_registers {
  $inst setPlacementStatus LOCKED
}
foreach round {1 2} {
  global_route -start_incremental
  repair_timing -setup -skip_pin_swap -skip_last_gasp -skip_size_down
  lock_base
  detailed_placement
  unlock_base
  global_route -end_incremental
  estimate_parasitics -global_routing
  report_worst_slack -max
}
foreach inst $swapped_registers {
  $inst setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach inst $kept {
  $inst setDoNotTouch 1
}
if {$::ready_kept} {
  foreach inst [concat [list $ready_buffer] $ready_chain] {
    $inst setDoNotTouch 1
  }
}

# FILL
filler_placement $::fill_cells
global_connect
check_placement -verbose

# DETAILED ROUTE
# The wires of every net whose cells were added, moved or resized, or whose pin moved, are taken out, so that the
# router lays them again from the new guides. Every other wire stays as routed.
set touched {}
foreach name $export {
  dict set touched [[[$block findBTerm $name] getNet] getName] 1
}
foreach name $ready_merged {
  if {[$block findNet $name] ne "NULL"} {
    dict set touched $name 1
  }
}
foreach inst [$block getInsts] {
  if {[as_in_base $inst]} {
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
  set file [open $::env(REPORTS_DIR)/eco_route_drc.rpt]
  set count [regexp -all {violation type} [read $file]]
  close $file
  return $count
}
detailed_route -output_drc $reports/eco_route_drc.rpt -droute_end_iter 64 -verbose 1
if {[violations] > 0} {
  detailed_route -output_drc $reports/eco_route_drc.rpt -droute_end_iter 64 -verbose 1
}
puts "router violations: [violations]"

# OUTPUT
write_stage eco_route

# TIMING
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $results/eco_route.spef
foreach corner {slow fast} {
  read_spef -corner $corner $results/eco_route.spef
}
report_tns -max
report_tns -min
foreach {corner delay} {slow max fast min} {
  set path [lindex [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack] 0]
  puts [format "worst %s slack at the %s corner: %.1f ps" [expr {$delay eq "max" ? "setup" : "hold"}] $corner \
          [get_property $path slack]]
}
set outputs [get_ports {exp_valid exp_last exp_data[*]}]
report_checks -path_delay max -corner slow -to $outputs -fields {slew cap fanout} > $reports/eco_route_export.txt
report_checks -path_delay max -corner slow -from [get_ports exp_ready] -fields {slew cap} > $reports/eco_route_ready.txt
report_checks -path_delay max -corner slow -group_path_count 20 -format end > $reports/eco_route_ends.txt
report_checks -path_delay min -corner fast -group_path_count 20 -format end > $reports/eco_route_hold_ends.txt
report_check_types -max_transition -max_capacitance -max_fanout -violators > $reports/eco_route_electrical.txt
