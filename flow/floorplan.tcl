source [file join [file dirname [info script]] setup.tcl]

# OUTLINE
# The outline is an L, the bounding box less a north-east notch 0.4 W wide and H/2 tall that belongs to the GPU top.
# H snaps to an even number of row pairs, so that the notch edge falls on a row boundary, and W to the site.
set site 0.054
set row 0.270
set height [expr {round($::env(DIE_HEIGHT) / (4 * $row)) * 4 * $row}]
set width [expr {round($::env(DIE_WIDTH) / $site) * $site}]
set notch_x [expr {round(0.6 * $width / $site) * $site}]
set notch_y [expr {$height / 2}]
set margin [expr {4 * $row}]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $width 0 $width $notch_y $notch_x $notch_y $notch_x $height 0 $height] \
  -core_area [list $margin $margin [expr {$width - $margin}] $margin [expr {$width - $margin}] [expr {$notch_y - $margin}] \
                [expr {$notch_x - $margin}] [expr {$notch_y - $margin}] [expr {$notch_x - $margin}] [expr {$height - $margin}] \
                $margin [expr {$height - $margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
puts "outline: W $width um, H $height um, notch from x $notch_x um and y $notch_y um, L area [format %.0f [expr {$width * $height - ($width - $notch_x) * ($height - $notch_y)}]] um2"

# MACRO QUERY
# Synthesis writes hierarchical names with '.' or '/' and escaped brackets, so names are compared in one plain form.
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macros [string map {/ . \\ {}} [$inst getName]] $inst
  }
}
puts "macros: [dict size $macros]"

# A macro's pins are 24 nm squares on its pin edge, 24 nm from the ends of its M4 supply bars. Where an M3 or M5
# track crosses a pin, the router lands a via on it whose M4 enclosure reaches the bar. The M3 tracks (pitch 36 nm
# from 9 nm) and M5 tracks (48 nm from 12 nm) repeat every 144 nm, and leave the widest gap from 117 to 153 nm, so
# each pin column is moved by at most 72 nm to start 123 nm into that period.
proc place_block {name x y orientation} {
  global macros
  if {![dict exists $macros $name]} {
    error "no macro named $name"
  }
  set inst [dict get $macros $name]
  set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
  set pin_edge [expr {$orientation in {R0 MX} ? $x : $x + $width - 0.024}]
  set pin_edge [expr {round(($pin_edge - 0.123) / 0.144) * 0.144 + 0.123}]
  set x [expr {$orientation in {R0 MX} ? $pin_edge : $pin_edge - $width + 0.024}]
  place_macro -macro_name [$inst getName] -location [list [format %.3f $x] $y] -orientation $orientation
  dict unset macros $name
}

# MACRO PLACEMENT
# The 84 um RAMs are taller than a leg, so all four stand in the western 60% and touch the north or south core edge.
# Register files stand two high in columns. A column turned MY has its pins on the right, so an MY column and an R0
# column face each other across one logic channel, and the two back edges of neighbouring pairs abut with a gap.
set ram_width 16.72
set ram_height 84.0
set file_width 8.36
set file_height 33.6
set back_gap 2.16
set south $margin
set north [expr {$height - $margin}]

# Macro origins sit on the M4 track pitch, so that the pins meet tracks. A macro at the north edge moves down to it.
set track 0.048
set ram_south [expr {ceil($south / $track) * $track}]
set ram_north [expr {floor(($north - $ram_height) / $track) * $track}]

# The instruction banks face one channel of the west band from either side, the north bank turned MY against the west
# core edge and the south bank across the channel. Their heights overlap by some 13 um, so they cannot share a
# column. State load, attribute input and the sequencer fill the channel and the corners beside the banks.
set bank_channel 14.04
place_block u_sequencer.u_bank_0.u_macro $margin $ram_north MY
set bank_x [expr {$margin + $ram_width + $bank_channel}]
place_block u_sequencer.u_bank_1.u_macro $bank_x $ram_south R0
set west_band [expr {$bank_x + $ram_width + $back_gap}]
puts "west band: [format %.1f $west_band] um"

# Each lane's register files in column order: input buffers, then the three copies, then output buffers.
proc lane_files {lane} {
  set names {}
  foreach column {0 1} {
    lappend names lane_gen\[$lane\].u_lane.input_gen\[$column\].u_input.u_macro
  }
  foreach copy {0 1 2} {
    foreach bank {0 1} {
      foreach column {0 1} {
        lappend names lane_gen\[$lane\].u_lane.copy_gen\[$copy\].bank_gen\[$bank\].column_gen\[$column\].u_temp.u_macro
      }
    }
  }
  foreach column {0 1} {
    lappend names lane_gen\[$lane\].u_lane.output_gen\[$column\].u_output.u_macro
  }
  return $names
}

# Stacks two register files from the south or north core edge at x.
proc place_column {names x edge orientation} {
  global file_height track ram_south north
  if {$edge eq "south"} {
    set y $ram_south
  } else {
    set y [expr {floor(($north - 2 * $file_height) / $track) * $track}]
  }
  foreach name $names {
    place_block $name $x $y $orientation
    set y [expr {$y + $file_height}]
  }
}

# Lane 0 has its constant RAM at the north edge facing east, then three channels of columns under the north edge of
# the west leg, and one pair in the strip of the south leg below the constant RAM.
set files [lane_files 0]
set const_x $west_band
place_block lane_gen\[0\].u_lane.u_const.u_macro $const_x $ram_north MY
# The east end of the leg stays free for the export corridor (see below).
set corridor 12.0
set riser 6.48
set leg_left [expr {$const_x + $ram_width}]
set leg_right [expr {$notch_x - $margin - $riser}]
set channel [expr {($leg_right - $leg_left - 6 * $file_width - 2 * $back_gap) / 4}]
set x [expr {$leg_left + $channel}]
place_column [lrange $files 0 1] $x north R0
set x [expr {$x + $file_width + $back_gap}]
foreach pair {{2 3 4 5} {6 7 8 9}} {
  place_column [lrange $files {*}[lrange $pair 0 1]] $x north MY
  set x [expr {$x + $file_width + $channel}]
  place_column [lrange $files {*}[lrange $pair 2 3]] $x north R0
  set x [expr {$x + $file_width + $back_gap}]
}
place_column [lrange $files 10 11] $x north MY
puts "lane 0 north channels: [format %.1f $channel] um"

# The strip pair ends at the west edge of lane 1's constant RAM.
set const_x [expr {round(100.0 / $site) * $site}]
set strip_channel [expr {$const_x - $back_gap - $west_band - 2 * $file_width}]
place_column [lrange $files 12 13] $west_band south MY
place_column [lrange $files 14 15] [expr {$const_x - $back_gap - $file_width}] south R0
puts "lane 0 strip channel: [format %.1f $strip_channel] um"

# Lane 1 has its constant RAM at the south edge west of the notch line facing east, then four pairs along the south
# leg. The last channel opens on the export logic in the south-east corner.
set files [lane_files 1]
place_block lane_gen\[1\].u_lane.u_const.u_macro $const_x $ram_south MY
set leg_left [expr {$const_x + $ram_width}]
set leg_right [expr {$width - $margin}]
set channel [expr {($leg_right - $leg_left - 8 * $file_width - 3 * $back_gap) / 5}]
set x [expr {$leg_left + $channel}]
place_column [lrange $files 0 1] $x south R0
set x [expr {$x + $file_width + $back_gap}]
foreach pair {{2 3 4 5} {6 7 8 9} {10 11 12 13}} {
  place_column [lrange $files {*}[lrange $pair 0 1]] $x south MY
  set x [expr {$x + $file_width + $channel}]
  place_column [lrange $files {*}[lrange $pair 2 3]] $x south R0
  set x [expr {$x + $file_width + $back_gap}]
}
place_column [lrange $files 14 15] $x south MY
puts "lane 1 channels: [format %.1f $channel] um"

if {[dict size $macros] > 0} {
  error "macros left unplaced: [dict keys $macros]"
}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# EXPORT CORRIDOR
# A later revision moves the export pins to the north edge of the west leg. Its repeaters run west under the notch,
# above lane 1's columns, and north up the east end of the west leg, so the placer keeps both bands clear of logic.
# The 132 nets need some 8.5 um of M6 or M7 tracks, which the supply grid leaves free.
create_blockage -region [list [expr {$notch_x - $margin - $riser}] [expr {$notch_y - $corridor}] [expr {$width - $margin}] [expr {$notch_y - $margin}]] -soft
create_blockage -region [list [expr {$notch_x - $margin - $riser}] [expr {$notch_y - $corridor}] [expr {$notch_x - $margin}] [expr {$height - $margin}]] -soft

# TAPS
# Row pieces too short for a tap are dropped with the cut.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R -halo_width_x 1.08 -halo_width_y 1.08

# PINS
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}

# A build's settings may name a pin place file (pin_places, written by scripts/pin_places.py from a layout), whose
# pins then stand exactly as there; otherwise the pins are placed by the rules below.
if {[info exists ::pin_places]} {
  set tech [[ord::get_db] getTech]
  set file [open $::pin_places]
  set placed 0
  while {[gets $file line] >= 0} {
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    lassign $line name layer x1 y1 x2 y2 status
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
      error "pin $name of $::pin_places is no port of the design"
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1] \
      [ord::microns_to_dbu $x2] [ord::microns_to_dbu $y2]
    # The database calls DEF's FIXED FIRM.
    $bpin setPlacementStatus [string map {FIXED FIRM} $status]
    incr placed
  }
  close $file
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
      error "port [$bterm getName] has no place in $::pin_places"
    }
  }
  puts "pins placed from $::pin_places: $placed"
} else {
  # State load takes the north half of the west edge and attribute input the south half.
  set_io_pin_constraint -pin_names [port_names {ld_*}] -region left:[expr {$notch_y + 2}]-[expr {$height - 2}]
  set_io_pin_constraint -pin_names [port_names {attr_*}] -region left:2-[expr {$notch_y - 2}]

  # Export on the east edge of the south leg, in bus order.
  set export [list exp_valid exp_ready exp_last]
  for {set bit 0} {$bit < 128} {incr bit} {
    lappend export exp_data\[$bit\]
  }
  set_io_pin_constraint -pin_names $export -region right:2-[expr {$notch_y - 2}] -group -order

  # Ring pins by the ring node in the south-west, scan pins along the rest of the south edge west of the clock.
  set_io_pin_constraint -pin_names [port_names {ring_*}] -region bottom:2-[expr {$west_band}]
  set_io_pin_constraint -pin_names [port_names {scan_*}] -region bottom:[expr {$west_band}]-120

  # Clock and reset on the south edge under the L's centroid.
  set centroid_x [expr {round(0.425 * $width / $site) * $site}]
  place_pin -pin_name clk -layer M5 -location [list $centroid_x 0] -force_to_die_boundary
  place_pin -pin_name rst_n -layer M5 -location [list [expr {$centroid_x + 2.0}] 0] -force_to_die_boundary
  place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 2 -min_distance_in_tracks
}

# POWER GRID
# Rails on M1 and M2, straps on M5, and a mesh on M8 and M9 whose M9 straps are the supply pins. Each M5 strap
# rises to every M8 strap it crosses, so no current runs farther than half an M8 pitch on M5. doc/plan.rst derives
# the pitches and widths from the current budget.
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.312 -spacing 0.096 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# The stacks from M5 to M8 keep two rows of cuts, so that their M6 pads are 132 nm tall and block two east-west
# tracks. Wider cut pitches than the via rules give, because the default arrays break the V6 to V8 spacing rules.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 2
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# The macros' supply pins are horizontal M4 bars, crossed here by M5 straps that rise straight to the M8 mesh.
# The grid's halo is half the row halo above and below a macro, so that the core straps reach the outer rail of the
# last row there. With the full halo they stopped short of it, and that rail had no via up beside the macro.
define_pdn_grid -name macros -macro -cells {fakeram_256x128 fakeregfile_128x64} -halo {1.08 0.54} -voltage_domains CORE
add_pdn_stripe -grid macros -layer M5 -width 0.216 -spacing 0.096 -pitch 2.16 -offset 0.5
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch 0.078 -max_rows 2
pdngen

# HALO EDGE STRAPS
# A row that ends against a macro's halo is fed from one side only, by the last strap before the halo. Where that
# strap is farther from the row end than half the pitch (the longest run between two straps), a strap of the net is
# added along the halo edge, over the last sites of those rows. Its vias copy the stacks that pdngen made for the
# core straps, to the rails and to the M8 mesh, so that pdngen's own via choice holds.
set block [ord::get_db_block]
set halo [ord::microns_to_dbu 1.08]
set reach [ord::microns_to_dbu 2.7]
set strap_width [ord::microns_to_dbu 0.312]
set strap_spacing [ord::microns_to_dbu 0.096]
set track [ord::microns_to_dbu 0.048]

proc supply_wires {net_name layer_name} {
  set wires {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer_name} {
        lappend wires [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $wires
}

# Vias of the net from the given bottom layers, and its patches on the layers between, that lie in the box. Each is
# kept with its offset from the box's centre.
proc via_stack {net_name box bottom_layers} {
  lassign $box x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  set stack {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        lassign [$shape getViaXY] via_x via_y
        set via [$shape getBlockVia]
        if {$via eq "NULL"} {
          set via [$shape getTechVia]
        }
        if {$via_x >= $x0 && $via_x <= $x1 && $via_y >= $y0 && $via_y <= $y1
            && [[$via getBottomLayer] getName] in $bottom_layers} {
          lappend stack [list via $via [expr {$via_x - $x}] [expr {$via_y - $y}]]
        }
      } elseif {[[$shape getTechLayer] getName] in [lrange $bottom_layers 1 end]
                && [$shape xMin] >= $x0 && [$shape xMax] <= $x1 && [$shape yMin] >= $y0 && [$shape yMax] <= $y1} {
        lappend stack [list patch [$shape getTechLayer] [expr {[$shape xMin] - $x}] [expr {[$shape yMin] - $y}] \
                         [expr {[$shape xMax] - $x}] [expr {[$shape yMax] - $y}] [$shape getWireShapeType]]
      }
    }
  }
  return $stack
}

# Reference stacks, from a crossing of a core strap with a rail and with an M8 strap of each net
proc copied_stack {net_name straps wires bottom_layers} {
  foreach strap $straps {
    lassign $strap sx0 sy0 sx1 sy1
    foreach wire $wires {
      lassign $wire wx0 wy0 wx1 wy1
      if {$wx0 <= $sx0 && $wx1 >= $sx1 && $wy0 >= $sy0 && $wy1 <= $sy1} {
        set stack [via_stack $net_name [list $sx0 $wy0 $sx1 $wy1] $bottom_layers]
        if {[llength [lsearch -all -index 0 $stack via]] == [llength $bottom_layers]} {
          return $stack
        }
      }
    }
  }
  error "no via stack of $net_name from [lindex $bottom_layers 0] to copy"
}

foreach net_name {VSS VDD} {
  set straps {}
  foreach wire [supply_wires $net_name M5] {
    if {[lindex $wire 2] - [lindex $wire 0] == $strap_width} {
      lappend straps $wire
    }
  }
  dict set core_straps $net_name $straps
  dict set rails $net_name [supply_wires $net_name M2]
  dict set mesh $net_name [supply_wires $net_name M8]
  dict set m5_shapes $net_name [supply_wires $net_name M5]
  dict set stacks $net_name rails [copied_stack $net_name $straps [dict get $rails $net_name] {M2 M3 M4}]
  dict set stacks $net_name mesh [copied_stack $net_name $straps [dict get $mesh $net_name] {M5 M6 M7}]
}

# Edges of the macro halos, those of a column of macros joined into one
set edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend edges [list west [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box yMax] + $halo}]]
    lappend edges [list east [expr {[$box xMax] + $halo}] [expr {[$box yMin] - $halo}] [expr {[$box yMax] + $halo}]]
  }
}
set columns {}
foreach edge [lsort -index 2 -integer $edges] {
  lassign $edge side x bottom top
  set joined 0
  for {set index 0} {$index < [llength $columns]} {incr index} {
    lassign [lindex $columns $index] column_side column_x column_bottom column_top
    if {$column_side eq $side && $column_x == $x && $bottom <= $column_top} {
      lset columns $index 3 [expr {max($column_top, $top)}]
      set joined 1
      break
    }
  }
  if {!$joined} {
    lappend columns $edge
  }
}

# Rails that end against each edge, and the distance from their ends to the nearest strap of the net
set edge_straps {}
set rail_ends 0
set far_ends 0
set longest 0
foreach column $columns {
  lassign $column side edge bottom top
  set needed {}
  set ends {}
  dict for {net_name net_rails} $rails {
    set farthest 0
    foreach rail $net_rails {
      lassign $rail rx0 ry0 rx1 ry1
      set end [expr {$side eq "west" ? $rx1 : $rx0}]
      if {abs($end - $edge) > $track || $ry0 < $bottom || $ry1 > $top} {
        continue
      }
      lappend ends $ry0 $ry1
      set nearest [expr {$rx1 - $rx0}]
      foreach strap [dict get $core_straps $net_name] {
        lassign $strap sx0 sy0 sx1 sy1
        set centre [expr {($sx0 + $sx1) / 2}]
        if {$sy0 <= $ry0 && $sy1 >= $ry1 && $centre >= $rx0 && $centre <= $rx1} {
          set nearest [expr {min($nearest, abs($centre - $edge))}]
        }
      }
      set farthest [expr {max($farthest, $nearest)}]
      incr rail_ends
      if {$nearest > $reach} {
        incr far_ends
      }
    }
    set longest [expr {max($longest, $farthest)}]
    if {$farthest > $reach} {
      lappend needed $net_name
    }
  }
  if {[llength $needed] == 0} {
    continue
  }
  set low [tcl::mathfunc::min {*}$ends]
  set high [tcl::mathfunc::max {*}$ends]

  # Nearest place to the edge that keeps the strap spacing to every M5 supply shape
  set direction [expr {$side eq "west" ? -1 : 1}]
  foreach net_name $needed {
    set placed 0
    for {set offset $strap_spacing} {$offset < $reach && !$placed} {incr offset $track} {
      set near [expr {$edge + $direction * $offset}]
      set far [expr {$near + $direction * $strap_width}]
      set x0 [expr {min($near, $far)}]
      set x1 [expr {max($near, $far)}]
      set placed 1
      foreach shape [concat {*}[dict values $m5_shapes]] {
        lassign $shape ox0 oy0 ox1 oy1
        if {$oy1 > $low && $oy0 < $high && $ox1 + $strap_spacing > $x0 && $ox0 - $strap_spacing < $x1} {
          set placed 0
          break
        }
      }
    }
    if {!$placed} {
      error "no room for a $net_name strap at the $side halo edge at x [ord::dbu_to_microns $edge] um"
    }
    dict lappend m5_shapes $net_name [list $x0 $low $x1 $high]
    lappend edge_straps [list $net_name $x0 $low $x1 $high]
  }
}

# Straps and their via stacks
set stack_count 0
foreach strap $edge_straps {
  lassign $strap net_name x0 low x1 high
  set net [$block findNet $net_name]
  set swire [odb::dbSWire_create $net ROUTED]
  set x [expr {($x0 + $x1) / 2}]
  set y0 $low
  set y1 $high
  set crossings {}
  foreach rail [dict get $rails $net_name] {
    lassign $rail rx0 ry0 rx1 ry1
    if {$rx0 <= $x0 && $rx1 >= $x1 && $ry0 >= $low && $ry1 <= $high} {
      lappend crossings rails [expr {($ry0 + $ry1) / 2}]
    }
  }
  foreach wire [dict get $mesh $net_name] {
    lassign $wire wx0 wy0 wx1 wy1
    if {$wx0 <= $x0 && $wx1 >= $x1 && $wy0 >= $low && $wy1 <= $high} {
      lappend crossings mesh [expr {($wy0 + $wy1) / 2}]
    }
  }
  foreach {kind y} $crossings {
    foreach shape [dict get $stacks $net_name $kind] {
      if {[lindex $shape 0] eq "via"} {
        lassign $shape - block_via dx dy
        set box [odb::dbSBox_create $swire $block_via [expr {$x + $dx}] [expr {$y + $dy}] STRIPE]
      } else {
        lassign $shape - layer dx0 dy0 dx1 dy1 type
        set box [odb::dbSBox_create $swire $layer [expr {$x + $dx0}] [expr {$y + $dy0}] [expr {$x + $dx1}] \
                   [expr {$y + $dy1}] $type]
      }
      set y0 [expr {min($y0, [$box yMin])}]
      set y1 [expr {max($y1, [$box yMax])}]
    }
    incr stack_count
  }
  odb::dbSBox_create $swire [[ord::get_db_tech] findLayer M5] $x0 $y0 $x1 $y1 STRIPE
}
puts "halo edges: $far_ends of $rail_ends rail ends farther than [ord::dbu_to_microns $reach] um from a strap,\
  at most [ord::dbu_to_microns $longest] um"
puts "halo edge straps: [llength $edge_straps], with $stack_count via stacks"

# OUTPUT
write_db $::env(RESULTS_DIR)/2_floorplan.odb
write_def $::env(RESULTS_DIR)/2_floorplan.def
report_design_area
