source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/report.tcl
load_design 8_route.odb

set block [ord::get_db_block]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}
set_routing_layers -signal M2-M7 -clock M4-M7

# extracted parasitics of the routed block
foreach corner {slow fast} {
  read_spef -corner $corner $build/8_route_$corner.spef
}
set ::clock_tree_built 1
read_sdc $func_sdc
unset_case_analysis [get_ports scan_en]

# anything left to mend, setup at SS below the aim of 60 ps included
set misses 0
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  foreach side {max min} {
    set floor [expr {$corner eq "slow" && $side eq "max" ? 60 : 0}]
    if {[sta::time_sta_ui [sta::worst_slack_scene $scene $side]] < $floor} {
      incr misses
    }
  }
}
set slew_misses [sta::max_slew_violation_count]
set capacitance_misses [sta::max_capacitance_violation_count]
puts "eco: $misses slack misses, $slew_misses slew and $capacitance_misses capacitance misses"
if {$misses + $slew_misses + $capacitance_misses == 0} {
  write_db $build/9_eco.odb
  routed_report 9_eco [list "no change"]
  exit 0
}

# placement and connections before the repair
set before_cells [dict create]
foreach inst [$block getInsts] {
  dict set before_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set before_nets [dict create]
foreach net [$block getNets] {
  dict set before_nets [$net getName] [llength [$net getITerms]]
}

# repair
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 62
# the kit's delay cells, which the *xp* rule bars, serve hold repair alone
set delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 8 -setup_margin 0
set_dont_use $delay_cells
detailed_placement
connect_supplies

# nets whose pins changed or moved lose their wires
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {[dict exists $before_cells $name] && [dict get $before_cells $name] eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial]} continue
  if {![dict exists $before_nets $name] || [dict get $before_nets $name] != [llength [$net getITerms]]} {
    dict set touched $name $net
  }
}
# A moved or new cell can take the access points of its neighbours' pins
# (DRT-1231 on nets that were not touched), so the nets of every cell
# beside a moved one, in its row and the rows above and below, lose their
# wires as well.
set moved_boxes {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {[dict exists $before_cells $name] && [dict get $before_cells $name] eq $now} continue
  set box [$inst getBBox]
  lappend moved_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set reach_x [expr {round(1.0 * [$block getDbUnitsPerMicron])}]
set reach_y [expr {round(0.3 * [$block getDbUnitsPerMicron])}]
set neighbours 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set x0 [$box xMin]; set y0 [$box yMin]; set x1 [$box xMax]; set y1 [$box yMax]
  foreach moved $moved_boxes {
    lassign $moved mx0 my0 mx1 my1
    if {$x1 < $mx0 - $reach_x || $x0 > $mx1 + $reach_x} continue
    if {$y1 < $my0 - $reach_y || $y0 > $my1 + $reach_y} continue
    incr neighbours
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
    break
  }
}
puts "eco: [llength $moved_boxes] cells moved or added, $neighbours cells beside them"

# pins that an earlier attempt left without an access point
if {[info exists ::env(ECO_ACCESS_PINS)] && [file exists $::env(ECO_ACCESS_PINS)]} {
  set stream [open $::env(ECO_ACCESS_PINS)]
  foreach pin [split [read $stream] "\n"] {
    if {$pin eq ""} continue
    set cut [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$cut - 1}]]]
    if {$inst eq "NULL"} {
      error "no cell for the pin $pin"
    }
    set iterm [$inst findITerm [string range $pin [expr {$cut + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "no net on the pin $pin"
    }
    dict set touched [[$iterm getNet] getName] [$iterm getNet]
  }
  close $stream
}

# last resort: every signal net is routed again along its global route
if {[info exists ::env(ECO_REROUTE_ALL)]} {
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}

dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $touched] nets rerouted"
global_route -end_incremental

write_db $build/9_eco_placed.odb
if {[info exists ::env(ECO_STOP_BEFORE_ROUTE)]} {
  exit 0
}
detailed_route \
  -output_drc $build/reports/9_eco_drc.rpt -verbose 1
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
connect_supplies
check_placement -verbose

write_db $build/9_eco.odb

set count [drt::detailed_route_num_drvs]
routed_report 9_eco [list "rerouted nets [dict size $touched]" "router violations $count"]
if {$count > 0} {
  error "eco routing leaves $count violations"
}
