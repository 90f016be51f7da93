# SCAN CHAINS
# SDFH has only QN, so every stage inverts the scan data. A synchronizer's first stage is followed by its own second
# stage, which it already drives, so that the chain adds no load on the crossing and never ends on it.
set block [ord::get_db_block]

proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  error "no clock source found for [$inst getName]"
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Flops by clock, with each synchronizer's two stages as one unit at the first stage's place.
set flops {}
set second_stage {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set name [$inst getName]
    if {[regsub {first_stage(\$|$)} $name {data_out\1} partner]} {
      dict set second_stage $name [$block findInst $partner]
    }
    dict lappend flops [clock_source $inst] $inst
  }
}
set paired [lmap inst [dict values $second_stage] {$inst getName}]

# Orders a group in columns, up one column and down the next, with about as many columns as make the columns'
# pitch match the spacing of the flops along them.
proc serpentine {units} {
  set xs [lmap unit $units {lindex $unit 1}]
  set ys [lmap unit $units {lindex $unit 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + 1}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] + 1}]
  set columns [expr {max(1, round(sqrt(double([llength $units]) * $width / $height) / 2))}]
  set x0 [tcl::mathfunc::min {*}$xs]
  set order {}
  for {set column 0} {$column < $columns} {incr column} {
    set members {}
    foreach unit $units {
      if {min($columns - 1, int(double([lindex $unit 1] - $x0) * $columns / $width)) == $column} {
        lappend members $unit
      }
    }
    set members [lsort -integer -index 2 $members]
    if {$column % 2} {
      set members [lreverse $members]
    }
    lappend order {*}$members
  }
  return $order
}

proc port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  global block
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# Threads one chain from port scan_in[index] to scan_out[index]. The output port keeps the buffer that synthesis put
# on it, whose input moves from the tie cell to the last flop.
proc stitch {index insts} {
  set net [port_net scan_in\[$index\]]
  foreach inst $insts {
    set iterm [$inst findITerm SI]
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $net
    set net [output_net $inst]
  }
  set port_net [port_net scan_out\[$index\]]
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer [$iterm getInst]
    }
  }
  set input [$buffer findITerm A]
  set tie [$input getNet]
  $input disconnect
  $input connect $net
  if {[llength [$tie getITerms]] == 1} {
    foreach iterm [$tie getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $tie
  }
}

# Groups take the scan ports in the order of their centres from west to east.
proc port_order {count first} {
  global block
  set ports {}
  for {set index $first} {$index < $first + $count} {incr index} {
    set box [[$block findBTerm scan_in\[$index\]] getBBox]
    lappend ports [list $index [$box xMin]]
  }
  return [lmap port [lsort -integer -index 1 $ports] {lindex $port 0}]
}

# Chains 0 to 15 on clk and chain 16 on ring_clk, each a group of equal size by place, threaded from its south end.
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
foreach {clock count first} {clk 16 0 ring_clk 1 16} {
  set units {}
  foreach inst [dict get $flops $clock] {
    if {[$inst getName] ni $paired} {
      lappend units [list $inst {*}[location $inst]]
    }
  }
  set groups [split_units $units $count]
  set groups [lsort -real -index 0 [lmap group $groups {
    list [expr {double([::tcl::mathop::+ {*}[lmap unit $group {lindex $unit 1}]]) / [llength $group]}] $group
  }]]
  foreach index [port_order $count $first] entry $groups {
    set chain {}
    foreach unit [serpentine [lindex $entry 1]] {
      set inst [lindex $unit 0]
      lappend chain $inst
      if {[dict exists $second_stage [$inst getName]]} {
        lappend chain [dict get $second_stage [$inst getName]]
      }
    }
    stitch $index $chain
    puts "scan chain $index on $clock: [llength $chain] flops"
    puts $report "chain $index $clock [llength $chain]"
    foreach inst $chain {
      puts $report "  [$inst getName]"
    }
  }
}
close $report
