set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}
proc pass {message} {
  puts "ok   $message"
}

# SETTINGS
# The outline is sized for 62% of the L's core once placed, and a placed layout must stay within a point of that.
# The clock tree, hold buffers and repair on global routes then add about two points, so a routed layout
# (CHECK_STAGE=routed) is held to 65% only.
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "placed"}]
switch $stage {
  placed { lassign {0.61 0.63} util_min util_max }
  routed { lassign {0.0 0.65} util_min util_max }
  default {
    puts "FAIL no utilization bound for stage $stage"
    exit 1
  }
}
set region_max 0.80
set min_channel 10.0
set centroid_reach 10.0
set flow_dir [file join [file dirname [info script]] .. flow]

# DESIGN
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEF)] {
  read_lef $lef
}
read_def $::env(DEF_IN)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}
proc box {rect} {
  return [list [um [$rect xMin]] [um [$rect yMin]] [um [$rect xMax]] [um [$rect yMax]]]
}
proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {min($ax1, $bx1) - max($ax0, $bx0) > 1e-3 && min($ay1, $by1) - max($ay0, $by0) > 1e-3}]
}
# Routing level and box of each wire segment of a routed net.
proc wire_segments {wire} {
  set segments {}
  set iterator [odb::dbWirePathItr]
  $iterator begin $wire
  set path [odb::dbWirePath]
  set step [odb::dbWirePathShape]
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $step]} {
      set shape [$step cget -shape]
      if {![$shape isVia]} {
        lappend segments [list [[$shape getTechLayer] getRoutingLevel] [box [$shape getBox]]]
      }
    }
  }
  return $segments
}

# OUTLINE
# The die must be an L whose one inner corner is the notch's south-west corner.
set text [read [open $::env(DEF_IN)]]
if {![regexp {DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;} $text -> points]} {
  fail "no DIEAREA in $::env(DEF_IN)"
  exit 1
}
set vertices [lmap {x y} [regexp -all -inline {\-?\d+} $points] {list [um $x] [um $y]}]
set xs [lmap v $vertices {lindex $v 0}]
set ys [lmap v $vertices {lindex $v 1}]
set width [tcl::mathfunc::max {*}$xs]
set height [tcl::mathfunc::max {*}$ys]
set inner {}
foreach vertex $vertices {
  lassign $vertex x y
  if {$x > 0 && $x < $width && $y > 0 && $y < $height} {
    lappend inner $vertex
  }
}
if {[llength $vertices] != 6 || [llength $inner] != 1} {
  fail "die is not an L: [llength $vertices] vertices"
  exit 1
}
lassign [lindex $inner 0] notch_x notch_y
set notch [list $notch_x $notch_y $width $height]
if {abs($notch_x / $width - 0.6) > 0.02 || abs($notch_y / $height - 0.5) > 0.02} {
  fail "notch corner at ($notch_x, $notch_y), not at (0.6 W, H/2) of $width x $height"
} elseif {abs($width / $height - 2.0) > 0.25} {
  fail "die $width x $height um is not about twice as wide as tall"
} else {
  pass "L outline $width x $height um, notch from ($notch_x, $notch_y)"
}

# NOTCH
set found {}
foreach row [$block getRows] {
  if {[overlaps [box [$row getBBox]] $notch]} {
    lappend found "row [$row getName]"
  }
}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && [overlaps [box [$inst getBBox]] $notch]} {
    lappend found "instance [$inst getName]"
  }
}
foreach term [$block getBTerms] {
  foreach pin [$term getBPins] {
    foreach shape [$pin getBoxes] {
      set shape_box [box $shape]
      lassign $shape_box x0 y0 x1 y1
      if {[overlaps $shape_box $notch] || ($x1 > $notch_x && $y1 > $notch_y - 1e-3 && $x0 < $width && $y0 >= $notch_y - 1e-3)
          || ($y1 > $notch_y && $x1 > $notch_x - 1e-3 && $x0 >= $notch_x - 1e-3)} {
        lappend found "pin [$term getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[overlaps [box $shape] $notch]} {
        lappend found "supply wire of [$net getName] on [[$shape getTechLayer] getName]"
        break
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach segment [wire_segments $wire] {
      if {[overlaps [lindex $segment 1] $notch]} {
        lappend found "wire of [$net getName]"
        break
      }
    }
  }
}
if {[llength $found]} {
  fail "[llength $found] objects in the notch, first [lrange $found 0 4]"
} else {
  pass "notch empty of rows, cells, pins and wires"
}

# MACROS
# Pins are on the left edge of each macro, so R0 and MX face west and MY and R180 face east.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macros [string map {\\ {} / .} [$inst getName]] $inst
  }
}
lassign [box [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
set bank_east 0
set lane1_west $width
dict for {name inst} $macros {
  lassign [box [$inst getBBox]] x0 y0 x1 y1
  if {[string match u_sequencer.* $name]} {
    set bank_east [expr {max($bank_east, $x1)}]
  }
  if {[string match {lane_gen\[1\].u_lane.u_const.*} $name]} {
    set lane1_west $x0
  }
}
set bad {}
dict for {name inst} $macros {
  set macro_box [box [$inst getBBox]]
  lassign $macro_box x0 y0 x1 y1
  set orientation [$inst getOrient]
  set tall [expr {$y1 - $y0 > $notch_y}]
  if {$orientation ni {R0 MX MY R180}} {
    lappend bad "$name turned $orientation"
    continue
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend bad "$name not fixed"
  }
  if {$x0 < $core_x0 - 1e-3 || $y0 < $core_y0 - 1e-3 || $x1 > $core_x1 + 1e-3 || $y1 > $core_y1 + 1e-3} {
    lappend bad "$name outside the core"
  }
  if {$tall && ($x1 > $notch_x || (abs($y0 - $core_y0) > 0.5 && abs($y1 - $core_y1) > 0.5))} {
    lappend bad "$name is taller than a leg but not on the north or south edge west of the notch"
  }
  if {[string match u_sequencer.* $name] && $x1 > 0.2 * $width} {
    lappend bad "$name outside the west band"
  }
  if {[string match {lane_gen\[0\].*} $name] && ($x1 > $notch_x || ($y1 < $notch_y && $x0 > $lane1_west))} {
    lappend bad "$name outside lane 0's west leg and strip"
  }
  if {[string match {lane_gen\[1\].*} $name] && ($x0 < $lane1_west - 1e-3 || ($y1 > $notch_y && $x1 > $notch_x))} {
    lappend bad "$name outside lane 1's south leg"
  }

  # The pin edge needs a channel of logic in front of it, free of other macros.
  set faces_east [expr {$orientation in {MY R180}}]
  set edge [expr {$faces_east ? $x1 : $x0}]
  set reach [expr {$faces_east ? $core_x1 - $edge : $edge - $core_x0}]
  dict for {other other_inst} $macros {
    lassign [box [$other_inst getBBox]] ox0 oy0 ox1 oy1
    if {$other eq $name || min($y1, $oy1) - max($y0, $oy0) <= 0} {
      continue
    }
    if {$faces_east && $ox0 >= $edge - 1e-3} {
      set reach [expr {min($reach, $ox0 - $edge)}]
    } elseif {!$faces_east && $ox1 <= $edge + 1e-3} {
      set reach [expr {min($reach, $edge - $ox1)}]
    }
  }
  if {$reach < $min_channel} {
    lappend bad "$name pins face only [format %.1f $reach] um of channel"
  }
}
if {[dict size $macros] != 36} {
  fail "[dict size $macros] macros, not 36"
}
if {[llength $bad]} {
  fail "[llength $bad] macro faults: [lrange $bad 0 5]"
} else {
  pass "[dict size $macros] macros fixed, upright or mirrored, in their regions, pins facing channels of $min_channel um or more"
}

# UTILIZATION
# Cells, taps and macros over the L's core, and standard cells over the free area of each region. Fill and decap
# cells do not count.
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0) - ($core_x1 - ($notch_x - $core_x0)) * ($core_y1 - ($notch_y - $core_y0))}]
set used 0.0
set regions [dict create \
  "west band" [list $core_x0 $core_y0 $bank_east $core_y1] \
  "lane 0 west leg" [list $bank_east $notch_y $notch_x $core_y1] \
  "lane 0 strip" [list $bank_east $core_y0 $lane1_west $notch_y] \
  "lane 1 south leg" [list $lane1_west $core_y0 $core_x1 $notch_y]]
dict for {region area} $regions {
  dict set cells $region 0.0
  lassign $area x0 y0 x1 y1
  dict set free $region [expr {($x1 - $x0) * ($y1 - $y0)}]
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set used [expr {$used + $area}]
  if {![$inst isPlaced]} {
    continue
  }
  set inst_box [box [$inst getBBox]]
  lassign $inst_box x0 y0 x1 y1
  dict for {region region_box} $regions {
    lassign $region_box rx0 ry0 rx1 ry1
    set overlap [expr {max(0.0, min($x1, $rx1) - max($x0, $rx0)) * max(0.0, min($y1, $ry1) - max($y0, $ry0))}]
    if {[$master isBlock]} {
      dict set free $region [expr {[dict get $free $region] - $overlap}]
    } else {
      dict set cells $region [expr {[dict get $cells $region] + $overlap}]
    }
  }
}
set utilization [expr {$used / $core_area}]
set percent [format %.1f [expr {100 * $utilization}]]
if {$utilization > $util_max} {
  fail "utilization $percent% over the L, above [format %.0f [expr {100 * $util_max}]]% for a $stage layout"
} elseif {$utilization < $util_min} {
  fail "utilization $percent% over the L, below [format %.0f [expr {100 * $util_min}]]% for a $stage layout"
} else {
  pass "utilization $percent% over the L's core of [format %.0f $core_area] um2, $stage"
}
dict for {region area} $regions {
  set density [expr {[dict get $cells $region] / max(1.0, [dict get $free $region])}]
  if {$density > $region_max} {
    fail "$region: cells fill [format %.1f [expr {100 * $density}]]% of its free area"
  } else {
    pass "$region: cells fill [format %.1f [expr {100 * $density}]]% of its free area"
  }
}

# PINS
# Interfaces by prefix: edge, layers and, for the export bus, bit order along the edge. With EXPORT_PINS=north the
# export pins are held to revision B's places, on M7 along the north edge of the west leg.
set export_edge [expr {[info exists ::env(EXPORT_PINS)] ? $::env(EXPORT_PINS) : "east"}]
switch $export_edge {
  east { set export_rule {east {M4 M6}} }
  north { set export_rule {north {M7}} }
  default {
    puts "FAIL no export pin rule $export_edge"
    exit 1
  }
}
set sides [dict create]
dict set sides attr_ {west {M4 M6}}
dict set sides ld_ {west {M4 M6}}
dict set sides exp_ $export_rule
dict set sides ring_ {south {M5 M7}}
dict set sides scan_ {south {M5 M7}}
dict set sides clk {south {M5 M7}}
dict set sides rst_n {south {M5 M7}}
dict set sides VDD {top {M8 M9}}
dict set sides VSS {top {M8 M9}}
set bad {}
set export {}
foreach term [$block getBTerms] {
  set name [$term getName]
  set rule {}
  dict for {prefix entry} $sides {
    if {[string match $prefix* $name]} {
      set rule $entry
      break
    }
  }
  if {$rule eq {}} {
    lappend bad "$name belongs to no interface"
    continue
  }
  lassign $rule side layers
  foreach pin [$term getBPins] {
    foreach shape [$pin getBoxes] {
      set layer [[$shape getTechLayer] getName]
      lassign [box $shape] x0 y0 x1 y1
      if {$layer ni $layers} {
        lappend bad "$name on $layer"
      }
      switch $side {
        west { set on_side [expr {$x0 < 0.5}] }
        east { set on_side [expr {$x1 > $width - 0.5 && $y1 <= $notch_y}] }
        north { set on_side [expr {$y1 > $height - 0.5 && $x1 <= $notch_x}] }
        south { set on_side [expr {$y0 < 0.5}] }
        top { set on_side 1 }
      }
      if {!$on_side} {
        lappend bad "$name off the $side edge"
      }
      if {$name in {clk rst_n} && abs(($x0 + $x1) / 2 - 0.425 * $width) > $centroid_reach} {
        lappend bad "$name [format %.1f [expr {($x0 + $x1) / 2}]] um from the west edge, not under the L's centroid"
      }
      if {[regexp {^exp_data\[(\d+)\]$} $name -> bit]} {
        lappend export [list $bit [expr {$side eq "north" ? ($x0 + $x1) / 2 : ($y0 + $y1) / 2}]]
      }
    }
  }
}
set places [lmap entry [lsort -integer -index 0 $export] {lindex $entry 1}]
if {[llength $places] == 128 && $places ne [lsort -real -increasing $places] && $places ne [lsort -real -decreasing $places]} {
  lappend bad "exp_data not in bus order"
}
if {[llength $bad]} {
  fail "[llength $bad] pin faults: [lrange $bad 0 5]"
} else {
  pass "[llength [$block getBTerms]] pins on their interface's edge and layers, export on the $export_edge edge in bus order"
}

# SUPPLY
# Every supply shape and every macro and cell supply pin must reach the net's pins on M9, which feed the block.
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    fail "supply: no net $net_name"
    continue
  }
  set top_pins 0
  foreach term [$net getBTerms] {
    foreach pin [$term getBPins] {
      foreach shape [$pin getBoxes] {
        if {[[$shape getTechLayer] getName] eq "M9"} {
          incr top_pins
        }
      }
    }
  }
  set report [file join [expr {[info exists ::env(REPORTS_DIR)] ? $::env(REPORTS_DIR) : "/tmp"}] supply_$net_name.rpt]
  if {$top_pins == 0} {
    fail "supply: $net_name has no pins on M9"
  } elseif {[catch {check_power_grid -net $net_name -error_file $report} message]} {
    set text [read [open $report]]
    set shapes [regexp -all {Unconnected shape} $text]
    set pins [regexp -all {Unconnected instance} $text]
    set first [lindex [regexp -inline {inst:(\S+)} $text] 1]
    fail "supply: $net_name has $shapes shapes and $pins instance pins without a path to its M9 pins, first $first ($message)"
  } else {
    pass "supply: every shape and instance pin of $net_name reaches its $top_pins M9 pin shapes"
  }
}

# ROUTING LAYERS
# Signals on M1 to M7 by the flow's settings and by the wires; supply pins and the mesh on M8 and M9.
set settings [read [open [file join $flow_dir setup.tcl]]][read [open [file join $flow_dir floorplan.tcl]]]
set layers [regexp -all -inline {set_routing_layers -signal (M\d)-(M\d)} $settings]
if {![llength $layers]} {
  fail "the flow sets no signal routing layers"
}
foreach {match low high} $layers {
  if {[string range $high 1 end] > 7} {
    fail "the flow routes signals up to $high"
  }
}
set mesh {}
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  if {$supply} {
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {![$shape isVia]} {
          dict incr mesh [[$shape getTechLayer] getName]
        }
      }
    }
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  foreach segment [wire_segments $wire] {
    if {[lindex $segment 0] > 7} {
      fail "signal net [$net getName] wired on M[lindex $segment 0]"
      break
    }
  }
}
if {![dict exists $mesh M8] || ![dict exists $mesh M9]} {
  fail "no supply mesh on M8 and M9: [dict keys $mesh]"
} elseif {[dict exists $mesh M7]} {
  fail "supply straps on M7, which is kept for signals"
} else {
  pass "signals up to M7, supply straps on [lsort [dict keys $mesh]]"
}

# SCAN
# Every flop but the asynchronous-clear ones of the reset synchronizers is a scan flop with SE on scan_en or its tree.
set scan 0
set plain {}
set loose 0
# Walks back through the buffer tree to the port; an even number of inverters keeps the polarity.
proc scan_enable_root {net} {
  set inverted 0
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach term [$net getBTerms] {
      if {[$term getName] eq "scan_en"} {
        return [expr {$inverted % 2 == 0}]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return 0
    }
    set master [[$driver getMaster] getName]
    if {[string match INV* $master]} {
      incr inverted
    } elseif {![string match BUF* $master]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr scan
    set net [[$inst findITerm SE] getNet]
    if {$net eq "NULL" || ![scan_enable_root $net]} {
      incr loose
    }
  } elseif {[regexp {^(DFF|SDF)} $master] && ![string match DFFASRHQN* $master]} {
    lappend plain "[$inst getName] ($master)"
  }
}
if {[llength $plain]} {
  fail "[llength $plain] flops without scan, first [lrange $plain 0 2]"
}
if {$scan == 0} {
  fail "no scan flops"
} elseif {$loose} {
  fail "$loose of $scan scan flops have SE off the scan_en tree"
} else {
  pass "$scan scan flops, every SE on scan_en"
}

# CHAINS
# Each chain runs from scan_in[i] to scan_out[i] through buffers and SI pins alone: 16 balanced chains on clk and one
# on ring_clk, every scan flop in exactly one, and none ending on a synchronizer's first stage.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach term [$net getBTerms] {
      return [$term getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set master [[$driver getMaster] getName]
    set net [[$driver findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]] getNet]
  }
  return ""
}
# The next scan flop or scan port behind a net, through buffers and inverters only (repair also uses the clock
# inverters CKINVDC as buffers on scan links).
proc scan_successors {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach term [$net getBTerms] {
      if {[string match scan_out* [$term getName]]} {
        lappend found [$term getName]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        lappend found $inst
      } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master] && [$iterm isInputSignal]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend nets $out
        }
      }
    }
  }
  return $found
}
set chained {}
set lengths {}
set bad {}
for {set index 0} {$index <= 16} {incr index} {
  set port [$block findBTerm scan_in\[$index\]]
  if {$port eq "NULL"} {
    lappend bad "no port scan_in\[$index\]"
    lappend lengths 0
    continue
  }
  set net [$port getNet]
  set length 0
  set last ""
  while {1} {
    set next [scan_successors $net]
    if {[llength $next] != 1} {
      lappend bad "chain $index branches or breaks after [expr {$last eq "" ? "scan_in" : [$last getName]}]"
      break
    }
    set next [lindex $next 0]
    if {[string match scan_out* $next]} {
      if {$next ne "scan_out\[$index\]"} {
        lappend bad "chain $index ends on $next"
      }
      break
    }
    if {[dict exists $chained [$next getName]]} {
      lappend bad "chain $index meets [$next getName] again"
      break
    }
    dict set chained [$next getName] $index
    if {[clock_port $next] ne [expr {$index < 16 ? "clk" : "ring_clk"}]} {
      lappend bad "chain $index holds [$next getName] on [clock_port $next]"
    }
    incr length
    set last $next
    set net [[$next findITerm QN] getNet]
  }
  if {$last ne "" && [string match *first_stage* [$last getName]]} {
    lappend bad "chain $index ends on synchronizer stage [$last getName]"
  }
  lappend lengths $length
}
set core_lengths [lrange $lengths 0 15]
if {[dict size $chained] != $scan} {
  lappend bad "[dict size $chained] of $scan scan flops in chains"
}
if {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] > 0.01 * [tcl::mathfunc::max {*}$core_lengths] + 2} {
  lappend bad "clk chains unbalanced: $core_lengths"
}
if {[llength $bad]} {
  fail "[llength $bad] chain faults: [lrange $bad 0 3]"
} else {
  pass "17 scan chains, [tcl::mathfunc::min {*}$core_lengths] to [tcl::mathfunc::max {*}$core_lengths] flops on clk and [lindex $lengths 16] on ring_clk"
}

# SPARES
# Spare cells are named spare_<group>_<type>. A spare flop must have SE on the scan_en tree, CLK on clk, D on a tie
# cell and a place in a chain; a spare gate has every input on a tie cell and its output open. No spare may stand in
# the export corridor, the soft blockages of the floorplan.
set spare_reach 25.0
set spares {}
set spare_groups {}
set spare_cells {}
set bad {}
set corridor {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    lappend corridor [box [$blockage getBBox]]
  }
}
proc tie_driven {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set driver [driver_of $net]
  return [expr {$driver ne "NULL" && [string match TIE* [[$driver getMaster] getName]]}]
}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_} [$inst getName] -> group]} {
    continue
  }
  lappend spares $inst
  dict set spare_groups $group 1
  set name [$inst getName]
  set cell [regsub {_ASAP7_75t_\w+$} [[$inst getMaster] getName] {}]
  dict incr spare_cells $cell
  foreach area $corridor {
    if {[overlaps [box [$inst getBBox]] $area]} {
      lappend bad "$name in the corridor"
      break
    }
  }
  if {[string match SDFH* $cell]} {
    set enable [[$inst findITerm SE] getNet]
    if {$enable eq "NULL" || ![scan_enable_root $enable]} {
      lappend bad "$name SE off scan_en"
    }
    if {[clock_port $inst] ne "clk"} {
      lappend bad "$name CLK off clk"
    }
    if {![tie_driven [$inst findITerm D]]} {
      lappend bad "$name D not on a tie cell"
    }
    if {![dict exists $chained $name]} {
      lappend bad "$name in no chain"
    }
  } elseif {![string match TIE* $cell]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isInputSignal] && ![tie_driven $iterm]} {
        lappend bad "$name/[[$iterm getMTerm] getName] not on a tie cell"
      } elseif {[$iterm isOutputSignal] && $net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
        lappend bad "$name/[[$iterm getMTerm] getName] drives [$net getName]"
      }
    }
  }
}
set contents [lmap {cell count} [lsort -stride 2 -index 0 $spare_cells] {format "%d %s" $count $cell}]
if {![llength $spares]} {
  fail "spares: no spare cells"
} elseif {[llength $bad]} {
  fail "spares: [llength $bad] faults: [lrange $bad 0 3]"
} else {
  pass "spares: [dict size $spare_groups] groups, [llength $spares] cells ([join $contents {, }]), inputs tied, outputs open, flops chained, none in the corridor"
}

# Reach is the route distance from each standard cell to the nearest spare cell, by a breadth-first search on bins of
# 1 um over the core with the macros as obstacles, since M2 to M5 cannot cross them. Halos only keep out cells, so
# wires pass over them. The notch is outside.
set columns [expr {int(ceil($core_x1 - $core_x0))}]
set lines [expr {int(ceil($core_y1 - $core_y0))}]
proc reach_bin {x y} {
  global core_x0 core_y0 columns lines
  set column [expr {min($columns - 1, max(0, int(floor($x - $core_x0))))}]
  set line [expr {min($lines - 1, max(0, int(floor($y - $core_y0))))}]
  return [expr {$line * $columns + $column}]
}
for {set line 0} {$line < $lines} {incr line} {
  for {set column 0} {$column < $columns} {incr column} {
    set bin [expr {$line * $columns + $column}]
    set passable($bin) [expr {$core_x0 + $column + 0.5 < $notch_x || $core_y0 + $line + 0.5 < $notch_y}]
    set distance($bin) -1
  }
}
dict for {name inst} $macros {
  lassign [box [$inst getBBox]] x0 y0 x1 y1
  for {set y [expr {floor($y0 - $core_y0) + 0.5}]} {$y < $y1 - $core_y0} {set y [expr {$y + 1}]} {
    for {set x [expr {floor($x0 - $core_x0) + 0.5}]} {$x < $x1 - $core_x0} {set x [expr {$x + 1}]} {
      if {$y > $y0 - $core_y0 && $x > $x0 - $core_x0} {
        set passable([reach_bin [expr {$core_x0 + $x}] [expr {$core_y0 + $y}]]) 0
      }
    }
  }
}
proc centre_of {inst} {
  lassign [box [$inst getBBox]] x0 y0 x1 y1
  return [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}
set queue {}
foreach inst $spares {
  set bin [reach_bin {*}[centre_of $inst]]
  if {$distance($bin) < 0} {
    set distance($bin) 0
    lappend queue $bin
  }
}
for {set head 0} {$head < [llength $queue]} {incr head} {
  set here [lindex $queue $head]
  set column [expr {$here % $columns}]
  set neighbours {}
  if {$column > 0} { lappend neighbours [expr {$here - 1}] }
  if {$column < $columns - 1} { lappend neighbours [expr {$here + 1}] }
  if {$here >= $columns} { lappend neighbours [expr {$here - $columns}] }
  if {$here < $columns * ($lines - 1)} { lappend neighbours [expr {$here + $columns}] }
  foreach neighbour $neighbours {
    if {$passable($neighbour) && $distance($neighbour) < 0} {
      set distance($neighbour) [expr {$distance($here) + 1}]
      lappend queue $neighbour
    }
  }
}
set worst {}
set worst_distance -1
set measured 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![$inst isPlaced] || [[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]
      || [string match spare_* [$inst getName]]} {
    continue
  }
  incr measured
  set away $distance([reach_bin {*}[centre_of $inst]])
  if {$away < 0} {
    set away inf
  }
  if {$worst eq {} || $away > $worst_distance} {
    set worst $inst
    set worst_distance $away
  }
}
if {![llength $spares] || $worst eq {}} {
  fail "spare reach: nothing to measure, [llength $spares] spare cells and $measured standard cells"
} else {
  set place [join [lmap value [centre_of $worst] {format %.1f $value}] {, }]
  if {$worst_distance > $spare_reach} {
    fail "spare reach: [$worst getName] at ($place) is [format %g $worst_distance] um of route from the nearest spare group, above [format %g $spare_reach] um"
  } else {
    pass "spare reach: $measured standard cells within [format %g $worst_distance] um of route of a spare group, farthest [$worst getName] at ($place)"
  }
}

if {$failures} {
  puts "floorplan check: $failures failures"
  exit 1
}
puts "floorplan check: passed"
