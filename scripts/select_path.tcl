# the worst paths from the accumulator row-half select on one stage database
# BUILD_DIR, PROBE_STAGE (gpl, place, cts, groute or final) and PROBE_OUT are read
source [file dirname [info script]]/../flow/common.tcl
source [file dirname [info script]]/../flow/report.tcl

set stage $::env(PROBE_STAGE)
set databases {gpl 5_gpl.odb place 6_place.odb cts 7_cts.odb groute 8_groute.odb final 7_final.odb}
load_design [dict get $databases $stage]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# parasitics as the flow's stage sets them
set_routing_layers -signal M2-M7 -clock M4-M7
switch $stage {
  gpl - place {
    estimate_parasitics -placement
  }
  cts {
    # clocks are propagated before the estimate, which leaves ideal clock nets out
    set ::clock_tree_built 1
    read_sdc $func_sdc
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    # port budgets follow the estimated tree
    read_sdc $func_sdc
  }
  groute {
    # as the stage: port budgets from the placement estimate of the tree, timing on global-route parasitics
    set ::clock_tree_built 1
    read_sdc $func_sdc
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    read_sdc $func_sdc
    if {[catch {estimate_parasitics -global_routing} message]} {
      puts "global-routing parasitics failed ($message), placement estimate used"
      estimate_parasitics -placement
    }
  }
  final {
    read_spef -corner slow $build/7_final_slow.spef
    read_spef -corner fast $build/7_final_fast.spef
    set ::clock_tree_built 1
    read_sdc $func_sdc
  }
}

proc um {value} {
  global dbu
  return [format %.2f [expr {double($value) / $dbu}]]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc lane_of {name} {
  if {[regexp {lanes\\?\[(\d+)\\?\]} $name -> lane]} {
    return $lane
  }
  return ""
}

proc box_text {points} {
  if {![llength $points]} {
    return "none"
  }
  set xs {}
  set ys {}
  foreach point $points {
    lappend xs [lindex $point 0]
    lappend ys [lindex $point 1]
  }
  set x0 [tcl::mathfunc::min {*}$xs]
  set x1 [tcl::mathfunc::max {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set y1 [tcl::mathfunc::max {*}$ys]
  set mx [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set my [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  return "x [um $x0] to [um $x1], y [um $y0] to [um $y1], centre ([um $mx], [um $my]), [llength $points] points"
}

proc net_length {net} {
  set length ""
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    catch {set length [um [$wire getLength]]}
  }
  return $length
}

proc net_cap {name} {
  sta::redirect_string_begin
  catch {report_net -digits 2 $name}
  set text [sta::redirect_string_end]
  set found ""
  foreach line [split $text "\n"] {
    if {[regexp -nocase {(pin|wire|total) cap\S*\s*(.*)$} [string trim $line] -> kind value]} {
      append found "[string tolower $kind] [string trim $value]; "
    }
  }
  return $found
}

proc report {args} {
  global channel
  sta::redirect_string_begin
  {*}$args
  puts $channel [sta::redirect_string_end]
}

set channel [open $::env(PROBE_OUT) w]
rename puts tcl_puts
proc puts {args} {
  global channel
  if {[llength $args] == 1} {
    tcl_puts $channel [lindex $args 0]
    flush $channel
  } else {
    tcl_puts {*}$args
  }
}

puts "stage $stage database $build/[dict get $databases $stage]"
set core [$block getCoreArea]
puts "core x [um [$core xMin]] to [um [$core xMax]], y [um [$core yMin]] to [um [$core yMax]]"

# whole design
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts [format "%s setup %.1f ps hold %.1f ps" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}
report report_checks -path_delay max -corner slow -group_path_count 12 -endpoint_path_count 1 -format end -digits 1

# worst path from the flop
set flop [get_cells u_accumulator/upper_pending*]
puts "flop [get_full_name $flop] [get_property $flop ref_name]"
report report_checks -path_delay max -corner slow -from $flop -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1
report report_checks -path_delay max -corner slow -from $flop -group_path_count 10 -endpoint_path_count 1 -format end -digits 1

# the sign-off endpoint, and the worst of each lane
report report_checks -path_delay max -corner slow -from $flop \
  -to [get_pins {u_accumulator/lanes[2].u_lane/addend[29]$_DFF_P_/D}] \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1
# the sign-off path of release 1.1, through its select
report report_checks -path_delay max -corner slow -from $flop \
  -through [get_pins u_accumulator/_0960_/Y] \
  -to [get_pins {u_accumulator/lanes[2].u_lane/addend[29]$_DFF_P_/D}] \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1
for {set lane 0} {$lane < 8} {incr lane} {
  set path [lindex [find_timing_paths -path_delay max -corner slow -from $flop \
    -to [get_cells u_accumulator/lanes\[$lane\].u_lane/addend*]] 0]
  if {$path eq ""} continue
  set through {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set cell [get_cells -of_objects $pin]
    if {[string match *place* [get_full_name $cell]] && [get_property $pin direction] eq "output"} {
      lappend through [get_full_name $cell]
    }
  }
  puts [format "lane %d worst from flop: slack %.1f ps at %s through %s" $lane \
    [get_property $path slack] [get_full_name [get_property $path endpoint]] $through]
}

# repeater tree behind the flop
set flop_inst [sta::sta_to_db_inst $flop]
set output [$flop_inst findITerm QN]
if {$output eq "NULL"} {
  set output [$flop_inst findITerm Q]
}
puts "flop at ([join [lmap value [centre $flop_inst] {um $value}] {, }])"
set pending [list [list [$output getNet] 0 [$flop_inst getName]]]
set terminals {}
while {[llength $pending]} {
  set pending [lassign $pending entry]
  lassign $entry net depth driver
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lappend sinks $iterm
  }
  set box [$net getTermBBox]
  set hpwl [expr {[$box dx] + [$box dy]}]
  puts [format "net depth %d %s driver %s fanout %d cap fF (slow-fast) {%s} hpwl %s um routed %s um bbox x %s-%s y %s-%s" \
    $depth [$net getName] $driver [llength $sinks] [net_cap [$net getName]] [um $hpwl] [net_length $net] \
    [um [$box xMin]] [um [$box xMax]] [um [$box yMin]] [um [$box yMax]]]
  foreach iterm $sinks {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
      set next [[$inst findITerm Y] getNet]
      puts [format "  repeater %s %s at (%s) drives %s" [$inst getName] $master \
        [join [lmap value [centre $inst] {um $value}] {, }] [$next getName]]
      lappend pending [list $next [expr {$depth + 1}] [$inst getName]]
    } else {
      lappend terminals [list $inst [[$iterm getMTerm] getName] $depth [$net getName]]
      if {[$inst getName] eq "u_accumulator/_0960_"} {
        puts [format "  select u_accumulator/_0960_ %s at (%s) on net %s, driver %s" $master \
          [join [lmap value [centre $inst] {um $value}] {, }] [$net getName] $driver]
      }
    }
  }
}

# terminal loads, sorted by the lane that their logic feeds
proc feeds_lane {inst levels} {
  set lane [lane_of [$inst getName]]
  if {$lane ne "" || $levels == 0} {
    return $lane
  }
  foreach output_iterm [$inst getITerms] {
    if {![$output_iterm isOutputSignal]} continue
    set output_net [$output_iterm getNet]
    if {$output_net eq "NULL"} continue
    foreach load [$output_net getITerms] {
      if {![$load isInputSignal]} continue
      set lane [feeds_lane [$load getInst] [expr {$levels - 1}]]
      if {$lane ne ""} {
        return $lane
      }
    }
  }
  return ""
}

set by_lane {}
set other {}
set per_net {}
foreach entry $terminals {
  lassign $entry inst pin depth net
  set lane [feeds_lane $inst 2]
  if {$lane eq ""} {
    lappend other "[$inst getName]/$pin [[$inst getMaster] getName] depth $depth"
    dict incr per_net [list $net other]
  } else {
    dict lappend by_lane $lane [centre $inst]
    dict incr per_net [list $net lane$lane]
  }
}
puts "terminal loads [llength $terminals], feeding lanes [expr {[llength $terminals] - [llength $other]}]"
set all_points {}
foreach lane [lsort -integer [dict keys $by_lane]] {
  puts "  lane $lane loads: [box_text [dict get $by_lane $lane]]"
  lappend all_points {*}[dict get $by_lane $lane]
}
puts "  all lane loads: [box_text $all_points]"
foreach line $other {
  puts "  other load $line"
}
foreach key [lsort [dict keys $per_net]] {
  puts "  net [lindex $key 0] terminal loads [lindex $key 1]: [dict get $per_net $key]"
}

# lane placement and addend register clocks
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^u_accumulator/lanes\\?\[(\d+)\\?\]\.u_lane/} $name -> lane]} continue
  dict lappend lane_cells $lane [centre $inst]
  if {[string match *addend* $name] && [[$inst getMaster] isSequential]} {
    dict lappend lane_addend $lane [centre $inst]
  }
}
foreach lane [lsort -integer [dict keys $lane_cells]] {
  puts "lane $lane cells: [box_text [dict get $lane_cells $lane]]"
  puts "lane $lane addend registers: [box_text [dict get $lane_addend $lane]]"
}

foreach pin [get_pins -of_objects $flop] {
  if {[get_property $pin lib_pin_name] eq "CLK"} {
    puts "launch clock arrival slow [register_arrival $pin slow] fast [register_arrival $pin fast]"
  }
}
for {set lane 0} {$lane < 8} {incr lane} {
  set values {}
  foreach pin [get_pins -quiet u_accumulator/lanes\[$lane\].u_lane/addend*/CLK] {
    set value [register_arrival $pin slow]
    if {$value ne ""} {
      lappend values $value
    }
  }
  if {[llength $values]} {
    puts [format "lane %d addend clock arrival slow: min %.1f mean %.1f max %.1f ps, %d registers" $lane \
      [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
      [tcl::mathfunc::max {*}$values] [llength $values]]
  }
}

# ingress gate enables
report report_checks -path_delay max -corner slow -from [get_ports in_valid] -to [get_pins -hierarchical */ENA] \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1

close $channel
