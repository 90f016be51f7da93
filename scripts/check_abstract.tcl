set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}
proc pass {message} {
  puts "ok   $message"
}

# VIEWS
set design $::env(DESIGN)
read_lef $::env(TECH_LEF)
read_lef $::env(ABSTRACT_LEF)
foreach lib $::env(ABSTRACT_LIBS) {
  read_liberty $lib
}
puts "views read"

set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  puts "FAIL the abstract has no macro $design"
  exit 1
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}
proc box {shape} {
  return [list [um [$shape xMin]] [um [$shape yMin]] [um [$shape xMax]] [um [$shape yMax]]]
}
proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {min($ax1, $bx1) - max($ax0, $bx0) > 1e-3 && min($ay1, $by1) - max($ay0, $by0) > 1e-3}]
}

# OUTLINE
# The abstract can only give the bounding box. The notch is 0.4 W wide and H/2 tall in the north-east, its west edge
# on the site grid, and no pin or obstruction of the block may reach into it.
set width [um [$master getWidth]]
set height [um [$master getHeight]]
set site 0.054
set notch_x [expr {round(0.6 * $width / $site) * $site}]
set notch_y [expr {$height / 2}]
set notch [list $notch_x $notch_y $width $height]
puts [format "size: %.3f x %.3f um, notch from x %.3f um and y %.3f um" $width $height $notch_x $notch_y]

# Which edge of the L a shape touches.
proc edge {shape} {
  global width height notch_x notch_y
  lassign $shape x0 y0 x1 y1
  set tolerance 1e-3
  if {$x0 < $tolerance} {
    return west
  } elseif {$y0 < $tolerance} {
    return south
  } elseif {$x1 > $width - $tolerance && $y1 <= $notch_y + $tolerance} {
    return east
  } elseif {$y1 > $height - $tolerance && $x1 <= $notch_x + $tolerance} {
    return north
  } elseif {abs($x1 - $notch_x) < $tolerance && $y0 >= $notch_y - $tolerance} {
    return notch_west
  } elseif {abs($y1 - $notch_y) < $tolerance && $x0 >= $notch_x - $tolerance} {
    return notch_south
  }
  return inside
}

# LEF PINS
set lef_pins {}
set sides {}
set supplies {}
set in_notch 0
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      set layer [$shape getTechLayer]
      if {$layer ne "NULL"} {
        lappend shapes [list [$layer getName] [box $shape]]
      }
    }
  }
  if {![llength $shapes]} {
    fail "LEF pin $name has no shape"
    continue
  }
  foreach shape $shapes {
    if {[overlaps [lindex $shape 1] $notch]} {
      fail "LEF pin $name has a shape in the notch: [lindex $shape 0] [lindex $shape 1]"
      incr in_notch
    }
  }
  if {[$mterm getSigType] in {POWER GROUND}} {
    foreach shape $shapes {
      dict incr supplies "$name [lindex $shape 0]"
    }
    continue
  }
  dict set lef_pins $name [string tolower [$mterm getIoType]]
  lassign [lindex $shapes 0] layer shape
  set side [edge $shape]
  if {$side eq "inside"} {
    fail "LEF pin $name lies inside the outline: $layer $shape"
  }
  dict incr sides "$side $layer"
}
puts "LEF signal pins: [dict size $lef_pins]"
foreach key [lsort [dict keys $sides]] {
  puts "  pins on the [lindex $key 0] edge on [lindex $key 1]: [dict get $sides $key]"
}
foreach key [lsort [dict keys $supplies]] {
  puts "  supply [lindex $key 0] on [lindex $key 1]: [dict get $supplies $key] shapes"
}
if {![dict size $supplies]} {
  fail "the abstract has no supply pins"
}

# OBSTRUCTIONS
set obstructions {}
foreach shape [$master getObstructions] {
  set layer [$shape getTechLayer]
  set name [expr {$layer eq "NULL" ? "cut" : [$layer getName]}]
  dict incr obstructions $name
  if {[overlaps [box $shape] $notch]} {
    fail "obstruction on $name in the notch: [box $shape]"
    incr in_notch
  }
}
puts "obstructions: [join [lmap {layer count} $obstructions {format "%s %d" $layer $count}] {, }]"
if {!$in_notch} {
  pass "no pin or obstruction in the notch"
}

# LIBERTY PINS
# Every corner's timing view must carry exactly the abstract's signal pins, with the same directions.
set cells [get_lib_cells -quiet */$design]
if {![llength $cells] || [llength $cells] != [llength $::env(ABSTRACT_LIBS)]} {
  fail "[llength $::env(ABSTRACT_LIBS)] Liberty files give [llength $cells] cells named $design"
}
foreach cell $cells {
  set library [get_full_name $cell]
  set lib_pins {}
  foreach pin [get_lib_pins -of_objects $cell] {
    dict set lib_pins [get_property $pin full_name] [get_property $pin direction]
  }
  set missing 0
  dict for {name direction} $lef_pins {
    if {![dict exists $lib_pins $name]} {
      fail "$library: LEF pin $name has no Liberty pin"
      incr missing
    } elseif {[dict get $lib_pins $name] ne $direction} {
      fail "$library: pin $name is $direction in the LEF and [dict get $lib_pins $name] in the Liberty"
      incr missing
    }
  }
  dict for {name direction} $lib_pins {
    if {![dict exists $lef_pins $name]} {
      fail "$library: Liberty pin $name has no LEF pin"
      incr missing
    }
  }
  if {!$missing} {
    pass "$library: [dict size $lib_pins] Liberty pins match the LEF pins one to one"
  }
}

if {$failures} {
  puts "abstract check: $failures failures"
  exit 1
}
puts "abstract check passed"
