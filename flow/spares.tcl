# SPARE CELLS
# Groups of spare cells for metal-only changes, placed by query from the floorplan: a line down every channel between
# a facing pair of macro columns, then a grid over the open logic, then a group wherever a row is still out of reach.
# Reach is route distance on a 1 um grid over the core with the macros as obstacles, because M2 to M5 cannot cross
# them. doc/plan.rst derives the limits.
set block [ord::get_db_block]
set db [ord::get_db]
set halo 1.08
set reach 20.0
set channel_spacing 25.0
set grid_pitch 20.0
set widest_channel 25.0

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}
proc box_of {rect} {
  return [list [microns [$rect xMin]] [microns [$rect yMin]] [microns [$rect xMax]] [microns [$rect yMax]]]
}

# GROUP CONTENTS
# One tie cell holds every gate input and the flop's D. Repair gives each load of a tie a tie cell of its own, which
# would add a dozen cells a group, so the tie net, not the cells, is dont_touch. The flop's SE is on scan_en and its
# CLK on the ungated core clock, so that the chains and the clock tree take it in like any other flop.
set group_cells {
  flop   SDFHx1
  nand2  NAND2x1
  nor2   NOR2x1
  inv_0  INVx1
  inv_1  INVx1
  aoi21  AOI21x1
  oai21  OAI21x1
  aoi22  AOI22x1
  buf    BUFx2
  tie_lo TIELOx1
}
set group_width 0.0
dict for {type cell} $group_cells {
  set master [$db findMaster ${cell}_ASAP7_75t_R]
  if {$master eq "NULL"} {
    error "no cell ${cell}_ASAP7_75t_R"
  }
  dict set masters $type $master
  set group_width [expr {$group_width + [microns [$master getWidth]]}]
}
set scan_enable [$block findNet scan_en]
set clock [$block findNet clk]
if {$scan_enable eq "NULL" || $clock eq "NULL"} {
  error "no scan_en or clk net for the spare flops"
}

# ROUTING GRID
# Bins of 1 um over the core's bounding box. A bin is open if a row covers its centre, and passable if it lies in
# the L's core and outside every macro. Halos are passable, since they only keep cells out.
lassign [box_of [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
set columns [expr {int(ceil($core_x1 - $core_x0))}]
set lines [expr {int(ceil($core_y1 - $core_y0))}]
set outline [lmap point [[$block getCoreAreaPolygon] getPoints] {lmap value $point {microns $value}}]
proc inside_outline {x y} {
  global outline
  set inside 0
  set count [llength $outline]
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $outline $index] x0 y0
    lassign [lindex $outline [expr {($index + 1) % $count}]] x1 y1
    if {($y0 > $y) != ($y1 > $y) && $x < $x0 + ($y - $y0) * ($x1 - $x0) / ($y1 - $y0)} {
      set inside [expr {!$inside}]
    }
  }
  return $inside
}
proc bin_of {x y} {
  global core_x0 core_y0 columns lines
  set column [expr {min($columns - 1, max(0, int(floor($x - $core_x0))))}]
  set line [expr {min($lines - 1, max(0, int(floor($y - $core_y0))))}]
  return [expr {$line * $columns + $column}]
}
proc bin_centre {bin} {
  global core_x0 core_y0 columns
  return [list [expr {$core_x0 + $bin % $columns + 0.5}] [expr {$core_y0 + $bin / $columns + 0.5}]]
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [list $inst {*}[box_of [$inst getBBox]]]
  }
}
for {set bin 0} {$bin < $columns * $lines} {incr bin} {
  lassign [bin_centre $bin] x y
  set passable($bin) [inside_outline $x $y]
  set open($bin) 0
}
foreach macro $macros {
  lassign $macro inst x0 y0 x1 y1
  for {set line [expr {int(ceil($y0 - $core_y0 - 0.5))}]} {$line < min($lines, int(ceil($y1 - $core_y0 - 0.5)))} {incr line} {
    for {set column [expr {int(ceil($x0 - $core_x0 - 0.5))}]} {$column < min($columns, int(ceil($x1 - $core_x0 - 0.5)))} {incr column} {
      set passable([expr {$line * $columns + $column}]) 0
    }
  }
}
foreach row [$block getRows] {
  lassign [box_of [$row getBBox]] x0 y0 x1 y1
  for {set line [expr {int(ceil($y0 - $core_y0 - 0.5))}]} {$line < min($lines, int(ceil($y1 - $core_y0 - 0.5)))} {incr line} {
    for {set column [expr {int(ceil($x0 - $core_x0 - 0.5))}]} {$column < min($columns, int(ceil($x1 - $core_x0 - 0.5)))} {incr column} {
      set open([expr {$line * $columns + $column}]) 1
    }
  }
}

# The export corridor is the floorplan's pair of soft blockages. Cells may stand there, spares may not. A group's
# place keeps half its width and a margin for legalization from the corridor, because the legalizer does not see a
# soft blockage.
set corridor {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    lappend corridor [box_of [$blockage getBBox]]
  }
}
set corridor_margin 1.5
proc in_corridor {x y} {
  global corridor group_width corridor_margin
  foreach area $corridor {
    lassign $area x0 y0 x1 y1
    if {$x > $x0 - $group_width / 2 - $corridor_margin && $x < $x1 + $group_width / 2 + $corridor_margin
        && $y > $y0 - $corridor_margin && $y < $y1 + $corridor_margin} {
      return 1
    }
  }
  return 0
}
proc usable {bin} {
  return [expr {$::open($bin) && ![in_corridor {*}[bin_centre $bin]]}]
}

# Route distance from the nearest group to every bin, brought up to date as each group is added.
for {set bin 0} {$bin < $columns * $lines} {incr bin} {
  set distance($bin) 1e9
}
proc spread_from {bin} {
  global distance passable columns lines
  set distance($bin) 0
  set queue [list $bin]
  for {set head 0} {$head < [llength $queue]} {incr head} {
    set here [lindex $queue $head]
    set next [expr {$distance($here) + 1}]
    set column [expr {$here % $columns}]
    set neighbours {}
    if {$column > 0} { lappend neighbours [expr {$here - 1}] }
    if {$column < $columns - 1} { lappend neighbours [expr {$here + 1}] }
    if {$here >= $columns} { lappend neighbours [expr {$here - $columns}] }
    if {$here < $columns * ($lines - 1)} { lappend neighbours [expr {$here + $columns}] }
    foreach neighbour $neighbours {
      if {$passable($neighbour) && $distance($neighbour) > $next} {
        set distance($neighbour) $next
        lappend queue $neighbour
      }
    }
  }
}

set groups {}
proc add_group {x y kind} {
  global groups
  lappend groups [list $x $y $kind]
  spread_from [bin_of $x $y]
}

# The usable bin nearest to a point, within a square of the given half side, or -1.
proc nearest_usable {x y limit} {
  set best -1
  set best_distance 1e9
  for {set dy [expr {-$limit}]} {$dy <= $limit} {incr dy} {
    for {set dx [expr {-$limit}]} {$dx <= $limit} {incr dx} {
      set bin [bin_of [expr {$x + $dx}] [expr {$y + $dy}]]
      set away [expr {hypot($dx, $dy)}]
      if {$away < $best_distance && [usable $bin]} {
        set best $bin
        set best_distance $away
      }
    }
  }
  return $best
}

# CHANNELS
# Stacked macros with the same west edge and orientation form a column. MY and R180 have their pins on the east
# side, R0 and MX on the west. Each column facing east is paired with the nearest column to its east that faces west
# and shares some height with it, if no macro stands between and the gap is a channel, not open logic. Within a
# channel of clear width w, a cell beside the halo halfway between two groups is w/2 + s/2 away, so the spacing s
# along the channel keeps that within reach and never exceeds the channel limit.
set stacks {}
foreach macro [lsort -real -index 2 $macros] {
  lassign $macro inst x0 y0 x1 y1
  set key [list [format %.3f $x0] [$inst getOrient]]
  if {[dict exists $stacks $key]} {
    lassign [dict get $stacks $key] sx0 sy0 sx1 sy1
    dict set stacks $key [list $sx0 [expr {min($sy0, $y0)}] $sx1 [expr {max($sy1, $y1)}]]
  } else {
    dict set stacks $key [list $x0 $y0 $x1 $y1]
  }
}
proc faces_east {key} {
  return [expr {[lindex $key 1] in {MY R180}}]
}
set channels {}
dict for {east_key east} $stacks {
  if {![faces_east $east_key]} {
    continue
  }
  lassign $east ex0 ey0 ex1 ey1
  set partner {}
  dict for {west_key west} $stacks {
    lassign $west wx0 wy0 wx1 wy1
    if {[faces_east $west_key] || $wx0 < $ex1 || min($ey1, $wy1) - max($ey0, $wy0) <= 0} {
      continue
    }
    if {$partner eq {} || $wx0 < [lindex $partner 0]} {
      set partner $west
    }
  }
  if {$partner eq {}} {
    continue
  }
  lassign $partner wx0 wy0 wx1 wy1
  set channel [list [expr {$ex1 + $halo}] [expr {max($ey0, $wy0)}] [expr {$wx0 - $halo}] [expr {min($ey1, $wy1)}]]
  lassign $channel cx0 cy0 cx1 cy1
  set blocked 0
  foreach macro $macros {
    lassign $macro inst x0 y0 x1 y1
    if {$x0 < $cx1 && $x1 > $cx0 && $y0 < $cy1 && $y1 > $cy0} {
      set blocked 1
    }
  }
  if {!$blocked && $cx1 - $cx0 <= $widest_channel} {
    lappend channels $channel
  }
}
foreach channel $channels {
  lassign $channel cx0 cy0 cx1 cy1
  set spacing [expr {min($channel_spacing, 2 * ($reach - ($cx1 - $cx0) / 2))}]
  set count [expr {int(ceil(($cy1 - $cy0) / $spacing))}]
  for {set index 0} {$index < $count} {incr index} {
    set y [expr {$cy0 + ($index + 0.5) * ($cy1 - $cy0) / $count}]
    set bin [nearest_usable [expr {($cx0 + $cx1) / 2}] $y 3]
    if {$bin >= 0} {
      add_group {*}[bin_centre $bin] channel
    }
  }
}
set channel_groups [llength $groups]

# OPEN LOGIC
# The grid is staggered: points every pitch along lines one pitch apart, each line shifted by half the spacing, so
# that the diamonds of route distance round the points tile the area. A point takes a group if some open bin of its
# diamond is still out of reach. A point in a halo or in the corridor moves to the nearest usable bin.
proc out_of_reach {x y radius} {
  global reach
  for {set dy [expr {-$radius}]} {$dy <= $radius} {incr dy} {
    set width [expr {$radius - abs($dy)}]
    for {set dx [expr {-$width}]} {$dx <= $width} {incr dx} {
      set bin [bin_of [expr {$x + $dx}] [expr {$y + $dy}]]
      if {$::open($bin) && $::distance($bin) > $reach} {
        return 1
      }
    }
  }
  return 0
}
set radius [expr {int($grid_pitch)}]
set shift 0
for {set y [expr {$core_y0 + $grid_pitch / 2}]} {$y < $core_y1} {set y [expr {$y + $grid_pitch}]} {
  for {set x [expr {$core_x0 + $grid_pitch / 2 + $shift}]} {$x < $core_x1} {set x [expr {$x + 2 * $grid_pitch}]} {
    if {![out_of_reach $x $y $radius]} {
      continue
    }
    set bin [nearest_usable $x $y [expr {$radius / 2}]]
    if {$bin >= 0} {
      add_group {*}[bin_centre $bin] grid
    }
  }
  set shift [expr {$grid_pitch - $shift}]
}
set grid_groups [expr {[llength $groups] - $channel_groups}]

# GAPS
# Whatever the grid left out of reach gets a group at the usable bin nearest by route to its farthest open bin. In
# the corridor band over lane 1's columns that is the corner of a channel below it.
proc nearest_by_route {start} {
  global passable columns lines
  set seen($start) 1
  set queue [list $start]
  for {set head 0} {$head < [llength $queue]} {incr head} {
    set here [lindex $queue $head]
    if {[usable $here]} {
      return $here
    }
    set column [expr {$here % $columns}]
    set neighbours {}
    if {$column > 0} { lappend neighbours [expr {$here - 1}] }
    if {$column < $columns - 1} { lappend neighbours [expr {$here + 1}] }
    if {$here >= $columns} { lappend neighbours [expr {$here - $columns}] }
    if {$here < $columns * ($lines - 1)} { lappend neighbours [expr {$here + $columns}] }
    foreach neighbour $neighbours {
      if {$passable($neighbour) && ![info exists seen($neighbour)]} {
        set seen($neighbour) 1
        lappend queue $neighbour
      }
    }
  }
  return -1
}
# A bin that even a group at its nearest usable bin leaves out of reach is settled as it is.
while {1} {
  set worst -1
  for {set bin 0} {$bin < $columns * $lines} {incr bin} {
    if {$open($bin) && $distance($bin) > $reach && ![info exists settled($bin)]
        && ($worst < 0 || $distance($bin) > $distance($worst))} {
      set worst $bin
    }
  }
  if {$worst < 0} {
    break
  }
  set bin [nearest_by_route $worst]
  if {$bin < 0} {
    error "no place for a spare group near [bin_centre $worst]"
  }
  if {$distance($bin) > 0} {
    add_group {*}[bin_centre $bin] gap
  }
  if {$distance($worst) > $reach} {
    set settled($worst) 1
  }
}
set gap_groups [expr {[llength $groups] - $channel_groups - $grid_groups}]

# CELLS
# Each group stands in one line of cells centred on its place, for detailed placement to legalize with the rest.
set index 0
set cells 0
set area 0.0
set report [open $::env(REPORTS_DIR)/spares.txt w]
foreach group $groups {
  lassign $group x y kind
  puts $report [format "group %3d %-7s %7.2f %7.2f" $index $kind $x $y]
  set tie_net [odb::dbNet_create $block spare_${index}_low]
  set left [expr {$x - $group_width / 2}]
  dict for {type master} $masters {
    set inst [odb::dbInst_create $block $master spare_${index}_$type]
    odb::dbStringProperty_create $inst spare_cell [$master getName]
    $inst setLocation [ord::microns_to_dbu $left] [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
    set left [expr {$left + [microns [$master getWidth]]}]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    incr cells
    if {$type eq "tie_lo"} {
      [$inst findITerm L] connect $tie_net
    } elseif {$type eq "flop"} {
      [$inst findITerm D] connect $tie_net
      [$inst findITerm SE] connect $scan_enable
      [$inst findITerm CLK] connect $clock
    } else {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $tie_net
        }
      }
    }
  }
  $tie_net setDoNotTouch 1
  incr index
}
close $report
global_connect
puts [format "spare groups: %d (%d in channels, %d on the grid, %d in gaps), %d cells, %.1f um2" \
  [llength $groups] $channel_groups $grid_groups $gap_groups $cells $area]
