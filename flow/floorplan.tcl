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
define_pdn_grid -name macros -macro -cells {fakeram_256x128 fakeregfile_128x64} -halo 1.08 -voltage_domains CORE
add_pdn_stripe -grid macros -layer M5 -width 0.216 -spacing 0.096 -pitch 2.16 -offset 0.5
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch 0.078 -max_rows 2
pdngen

# OUTPUT
write_db $::env(RESULTS_DIR)/2_floorplan.odb
write_def $::env(RESULTS_DIR)/2_floorplan.def
report_design_area
