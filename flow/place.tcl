source [file join [file dirname [info script]] setup.tcl]
set block [ord::get_db_block]
set db [ord::get_db]

# SCAN FLOPS
# Every flop but the asynchronous-clear ones of the reset synchronizers becomes a scan flop of the same drive and
# threshold, with its enable on scan_en. SDFH has only QN, like the DFFHQN that synthesis maps to, so data and output
# stay on the same nets. The chains are stitched by location after global placement.
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [$master getName] -> drive flavour]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}
global_connect
puts "scan flops: $swapped swapped"

# GLOBAL PLACEMENT
# Cells sit at about 40% of the free core once the macros are out, so the density target leaves the placer room to
# cluster each lane round its register files.
global_placement -timing_driven -density $::env(PLACE_DENSITY)
source [file join [file dirname [info script]] spares.tcl]
source [file join [file dirname [info script]] scan_chains.tcl]

# DRIVE
# A build's settings may give scan flops of its choosing another drive (scan_drive: pattern, drive, ...). This comes
# after global placement, whose timing-driven repair sizes cells again.
if {[info exists ::scan_drive]} {
  set resized 0
  foreach inst [$block getInsts] {
    if {![regexp {^SDFHx[1-4]_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> flavour]} {
      continue
    }
    foreach {pattern drive} $::scan_drive {
      if {[string match $pattern [$inst getName]]} {
        $inst swapMaster [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
        incr resized
      }
    }
  }
  puts "scan flops given their set drive: $resized"
}

# REPAIR
# Every port gets a buffer, scan_en too, although case analysis holds it in this mode, because it switches in shift.
# Setup is repaired once here under ideal clocks, so that the placed slack shows what the RTL leaves, not a weak
# scan flop left at its mapped size.
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design -case_ports
repair_timing -setup {*}$::setup_repair_options

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# OUTPUT
write_stage 3_place

# REPORTS
estimate_parasitics -placement
set reports $::env(REPORTS_DIR)
report_design_area
report_flavour_share
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_checks -path_delay max -corner slow -group_path_count 20 -format end > $reports/3_place_ends.txt
report_checks -path_delay max -corner slow -fields {slew cap fanout} > $reports/3_place_worst.txt
report_check_types -max_transition -max_capacitance -max_fanout -violators > $reports/3_place_electrical.txt

# The 20 worst setup paths by the modules they start and end in, then every failing endpoint counted by module pair.
proc module_of {pin} {
  if {[$pin is_top_level_port]} {
    return "port [get_full_name $pin]"
  }
  set name [string map {\\ {} / .} [get_full_name [$pin instance]]]
  set last [string last . $name]
  if {$last < 0} {
    return top
  }
  return [string range $name 0 [expr {$last - 1}]]
}
set ends {}
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack] {
  lappend ends [list [get_property $path slack] [module_of [get_property $path startpoint]] [module_of [get_property $path endpoint]]]
}
set ends [lsort -real -index 0 $ends]
set out [open $reports/3_place_modules.txt w]
puts $out [format "%10s  %-56s %s" slack_ps start end]
foreach end [lrange $ends 0 19] {
  puts $out [format "%10.1f  %-56s %s" {*}$end]
}
set pairs {}
foreach end $ends {
  lassign $end slack from to
  if {$slack < 0} {
    dict lappend pairs [list $from $to] $slack
  }
}
puts $out "\n[format "%10s %6s  %-56s %s" worst_ps ends start end]"
foreach pair [lsort -real -index 1 [lmap {key slacks} $pairs {list $key [tcl::mathfunc::min {*}$slacks] [llength $slacks]}]] {
  lassign $pair key worst count
  puts $out [format "%10.1f %6d  %-56s %s" $worst $count {*}$key]
}
close $out

# Congestion from a quick global route, which is not kept.
global_route -allow_congestion -verbose -congestion_report_file $reports/3_place_congestion.rpt
