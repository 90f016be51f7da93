source [file join [file dirname [info script]] setup.tcl]
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
set results $::env(RESULTS_DIR)
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints

# TIMING BEFORE
read_spef -corner slow $::env(BASE_SPEF)
read_spef -corner fast $::env(BASE_SPEF)
foreach {corner delay} {slow max fast min} {
  set path [lindex [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack] 0]
  puts [format "before: worst %s slack at the %s corner %.1f ps" [expr {$delay eq "max" ? "setup" : "hold"}] $corner \
          [get_property $path slack]]
}

# BASE
set base {}
foreach inst [$block getInsts] {
  dict set base [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# QUERIES
# Register names keep the netlist's escapes (read_data\[1\]), which the patterns leave out.
proc register {pattern} {
  set found [lmap inst [$::block getInsts] {
    expr {[string match $pattern [string map {\\ {}} [$inst getName]]] ? $inst : [continue]}
  }]
  if {[llength $found] != 1} {
    error "register $pattern: [llength $found] matches"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  return [[$inst findITerm $pin] getNet]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "net [$net getName] has no driving cell"
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc expect_master {inst pattern} {
  if {![string match $pattern [master_of $inst]]} {
    error "[$inst getName] is a [master_of $inst], not $pattern: the base differs from the one this change was mapped on"
  }
}

# Buffers that repair put on a net are looked through, so a signal is known by the net of its first driver.
proc source_net {net} {
  while {[regexp {^(BUF|HB)} [master_of [driver $net]]]} {
    set net [pin_net [driver $net] A]
  }
  return $net
}

# The inverter that takes a net, through buffers.
proc inverted {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match INV* [master_of $inst]]} {
      return [pin_net $inst Y]
    }
  }
  error "no inverter on [$net getName]"
}

# ANCHORS
# The base nets that the change reads and the two base pins that it takes over, found from the CONTROL registers.
# RUN's next state is A1 A2 + B1 B2 + C: written data and write enable, RUN and the write enable's complement, reset.
set run [register {u_ring_node.u_registers.run$*}]
set run_n [pin_net $run QN]
set run_next [driver [pin_net $run D]]
expect_master $run_next AO221*
set run_hold_pin ""
foreach pin {B1 B2} partner {B2 B1} {
  set net [pin_net $run_next $pin]
  if {[string match INV* [master_of [driver $net]]] && [source_net [pin_net [driver $net] A]] eq $run_n} {
    set run_hold_pin $pin
    set write_control_n [pin_net $run_next $partner]
  }
}
if {$run_hold_pin eq ""} {
  error "RUN's hold term not found on [$run_next getName]"
}
set reset [pin_net $run_next C]
expect_master [driver $write_control_n] INV*
set write_control [source_net [pin_net [driver $write_control_n] A]]
if {[source_net [pin_net $run_next A1]] ne $write_control && [source_net [pin_net $run_next A2]] ne $write_control} {
  error "CONTROL's write enable does not reach [$run_next getName]"
}

# The read data register loads on every performed access: ~((Q' + perform) B), with B the complement of the value.
set read_1 [register {u_ring_node.u_registers.read_data\[1\]$*}]
set read_next [driver [pin_net $read_1 D]]
expect_master $read_next OAI21*
set perform ""
foreach pin {A1 A2} {
  if {[pin_net $read_next $pin] ne [pin_net $read_1 QN]} {
    set perform [source_net [pin_net $read_next $pin]]
  }
}
set read_value_n [pin_net $read_next B]

# The write enable is the address decode of 0x01 and a performed write.
set write_gate [driver $write_control]
expect_master $write_gate AND2*
set decode ""
foreach pin {A B} {
  set net [source_net [pin_net $write_gate $pin]]
  foreach iterm [[driver $net] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" &&
        [string match {u_ring_node.access_address_q*} [string map {\\ {}} [[driver [$iterm getNet]] getName]]]} {
      set decode $net
    }
  }
}
if {$decode eq "" || $perform eq ""} {
  error "the 0x01 decode or the perform strobe was not found"
}

set data_1 [inverted [pin_net [register {u_ring_node.access_data_q\[1\]$*}] QN]]
set overflow_n [pin_net [register {u_status_pipe.data_out\[2\]$*}] QN]
set underflow_n [pin_net [register {u_status_pipe.data_out\[3\]$*}] QN]

set anchors [dict create run_n $run_n reset $reset write_control $write_control write_control_n $write_control_n \
  perform $perform decode $decode read_value_n $read_value_n data_1 $data_1 overflow_n $overflow_n \
  underflow_n $underflow_n]
dict for {name net} $anchors {
  puts "anchor $name: [$net getName]"
}

# TAPPED CELLS
# Every start cell that the mapping read or that the change rewires, with its cell type and the nets on its pins.
# The make rule holds them to the base's DEF, where the change was mapped, so that a cell that a later revision resized
# or buffered stops the stage by its name.
set taps {}
proc tap {inst args} {
  foreach pin $args {
    set net [pin_net $inst $pin]
    lappend ::taps [list [$inst getName] [master_of $inst] $pin [expr {$net eq "NULL" ? "-" : [$net getName]}]]
  }
}
tap $run D QN
tap $run_next A1 A2 B1 B2 C Y
tap [driver $write_control_n] A Y
tap $write_gate A B Y
tap $read_1 D QN
tap $read_next A1 A2 B Y
tap [register {u_ring_node.access_data_q\[1\]$*}] QN
tap [driver $data_1] A Y
foreach name {reset perform decode read_value_n overflow_n underflow_n} {
  set inst [driver [dict get $anchors $name]]
  tap $inst {*}[lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? [[$iterm getMTerm] getName] : [continue]}}]
}
set file [open $results/metal_taps.txt w]
puts $file [join [lmap entry [lsort -unique $taps] {join $entry " "}] \n]
close $file
puts "tapped cells: [llength [lsort -unique [lmap entry $taps {lindex $entry 0}]]]"

# CHANGED CONE
# HALT is held in a spare flop as written (QN gives its complement). RUN's hold term becomes RUN and not (HALT and a
# stack event), and bit 1 of the read value gains HALT at address 0x01. Each line: gate, cell type, inputs, output.
set cone {
  halt_select   AOI22 {A1 write_control A2 data_1 B1 write_control_n B2 halt}      halt_select_n
  halt_next     NOR2  {A reset B halt_select_n}                                    halt_next
  halt_flop     FLOP  {D halt_next}                                                halt_n
  halt_invert   INV   {A halt_n}                                                   halt
  stack_event   NAND2 {A overflow_n B underflow_n}                                 stack_event
  run_hold      AOI21 {A1 halt A2 stack_event B run_n}                             run_hold
  read_select   NAND2 {A decode B perform}                                         read_select_n
  read_halt     OAI21 {A1 read_select_n A2 halt_n B read_value_n}                  read_halt_n
  read_value    INV   {A read_halt_n}                                              read_value_n_halt
}
# The spare flop takes the register's name from the patched RTL's synthesis, which the equivalence check pairs by
# name; its cell, place and clock stay as they are.
set halt_register {u_ring_node.u_registers.halt_q$_DFFE_PP_}
set masters {AOI22 AOI22x1 NOR2 NOR2x1 INV INVx1 NAND2 NAND2x1 AOI21 AOI21x1 OAI21 OAI21x1 FLOP SDFHx1}
set outputs {AOI22 Y NOR2 Y INV Y NAND2 Y AOI21 Y OAI21 Y FLOP QN}

# SPARES
# A spare gate is free while its output is open, a spare flop while its D is on a tie cell.
proc tie_net {net} {
  return [expr {$net ne "NULL" && [string match TIE* [master_of [driver $net]]]}]
}
proc free_spare {inst type} {
  if {$type eq "FLOP"} {
    return [tie_net [pin_net $inst D]]
  }
  return [expr {[pin_net $inst [dict get $::outputs $type]] eq "NULL"}]
}
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The logic the change serves: the cells of the anchors and the two cells whose pins are taken over.
set served [list $run_next $read_next $write_gate]
dict for {name net} $anchors {
  lappend served [driver $net]
}
set xs [lmap inst $served {lindex [centre $inst] 0}]
set ys [lmap inst $served {lindex [centre $inst] 1}]
set target [list [expr {([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2}] \
              [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2}]]
puts "served logic centre: [lmap value $target {ord::dbu_to_microns $value}] um"

set spares {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    dict lappend spares [master_of $inst] $inst
  }
}
set used {}
foreach {gate type inputs output} $cone {
  set master [dict get $masters $type]
  set candidates {}
  set kinds [lsearch -glob -all -inline [dict keys $spares] ${master}_ASAP7_75t_*]
  foreach inst [concat {*}[lmap kind $kinds {dict get $spares $kind}]] {
    if {[free_spare $inst $type] && $inst ni [dict values $used]} {
      lassign [centre $inst] x y
      lappend candidates [list [expr {abs($x - [lindex $target 0]) + abs($y - [lindex $target 1])}] $inst]
    }
  }
  if {[llength $candidates] == 0} {
    error "no free spare $master left for $gate"
  }
  dict set used $gate [lindex [lsort -integer -index 0 $candidates] 0 1]
}

# REWIRING
# New nets take the cone's names. A net that gains or loses a pin is routed again, and so is each tie net that lets
# a pin go.
set changed {}
set renamed {}
set nets $anchors
foreach {gate type inputs output} $cone {
  set inst [dict get $used $gate]
  if {$type eq "FLOP"} {
    dict set nets $output [pin_net $inst QN]
    puts "spare $gate [$inst getName] becomes the register $halt_register"
    dict set renamed $halt_register [$inst getName]
    $inst rename $halt_register
  } else {
    set net [odb::dbNet_create $block $output]
    [$inst findITerm [dict get $outputs $type]] connect $net
    dict set nets $output $net
  }
  dict set changed [[dict get $nets $output] getName] 1
}
foreach {gate type inputs output} $cone {
  set inst [dict get $used $gate]
  foreach {pin signal} $inputs {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
      dict set changed [[$iterm getNet] getName] 1
      # The spares' tie nets are kept from repair by dont_touch, which also bars this edit.
      [$iterm getNet] setDoNotTouch 0
      $iterm disconnect
    }
    $iterm connect [dict get $nets $signal]
    dict set changed [[dict get $nets $signal] getName] 1
  }
}
foreach {inst pin signal} [list $run_next $run_hold_pin run_hold $read_next B read_value_n_halt] {
  set iterm [$inst findITerm $pin]
  dict set changed [[$iterm getNet] getName] 1
  $iterm disconnect
  $iterm connect [dict get $nets $signal]
}

foreach {gate type inputs output} $cone {
  set inst [dict get $used $gate]
  lassign [centre $inst] x y
  puts [format "spare %-12s %-22s %-24s at %7.2f %7.2f um, %5.1f um from the served logic" $gate [master_of $inst] \
          [$inst getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] \
          [ord::dbu_to_microns [expr {abs($x - [lindex $target 0]) + abs($y - [lindex $target 1])}]]]
}
set left {}
dict for {master insts} $spares {
  if {[string match TIE* $master]} {
    continue
  }
  dict set left $master [llength [lmap inst $insts {expr {$inst in [dict values $used] ? [continue] : $inst}}]]
}
dict for {master count} $left {
  puts "spares left: $master $count"
}

# WIRING
# Only nets whose base wiring stays on M5 or below are taken up, so that the masks above M5 are kept.
proc top_level {net} {
  set wire [$net getWire]
  set top 0
  if {$wire eq "NULL"} {
    return $top
  }
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      set layer [expr {$via ne "NULL" ? [$via getTopLayer] : [[$shape getVia] getTopLayer]}]
    } else {
      set layer [$shape getTechLayer]
    }
    set top [expr {max($top, [$layer getRoutingLevel])}]
  }
  return $top
}
set high {}
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {[top_level $net] > 5} {
    lappend high "$name (M[top_level $net])"
  }
}
if {[llength $high] > 0} {
  error "changed nets with wiring above M5: $high"
}
foreach name [dict keys $changed] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "changed nets: [dict size $changed]"
set file [open $results/metal_nets.txt w]
puts $file [join [lsort [dict keys $changed]] \n]
close $file

# NOTHING MOVED
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $renamed $name]} {
    set name [dict get $renamed $name]
  }
  if {![dict exists $base $name] ||
      [dict get $base $name] ne [list [master_of $inst] [$inst getLocation] [$inst getOrient]]} {
    error "instance $name was added, moved or resized"
  }
}
if {[llength [$block getInsts]] != [dict size $base]} {
  error "instances removed"
}

write_def $results/metal_edit.def
