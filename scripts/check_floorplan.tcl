set database build/nashira_rtu/6_place.odb
if {[info exists ::env(DATABASE)]} {
  set database $::env(DATABASE)
}
# utilization is judged on the database that enters global placement, where
# every flop is already its scan twin but no buffer has been added
set start_database [file dirname $database]/4_scan.odb
if {[info exists ::env(START_DATABASE)]} {
  set start_database $::env(START_DATABASE)
}
set require_chains [expr {[info exists ::env(REQUIRE_CHAINS)] && $::env(REQUIRE_CHAINS)}]

set utilization_target 53.0
set utilization_tolerance 2.0
set aspect_range {1.0 1.5}
set top_signal_layer 7
set supply_layer M9
set chain_count 8
set keepout_minimum 1.0

set failures {}
proc fail {reason} {
  global failures
  puts "  fail: $reason"
  lappend failures $reason
}

proc microns {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

proc utilization {block} {
  set scale [expr {double([$block getDbUnitsPerMicron]) ** 2}]
  set core [$block getCoreArea]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} continue
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  }
  return [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
}

# distance between two boxes, largest of the x and y gaps
proc box_gap {a b} {
  set dx [expr {max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax], 0)}]
  set dy [expr {max([$b yMin] - [$a yMax], [$a yMin] - [$b yMax], 0)}]
  return [expr {max($dx, $dy)}]
}

proc is_buffer {master} {
  return [regexp {^(BUF|HB|INV)} [$master getName]]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# scan sinks of a net, looking through buffers and inverters
proc scan_sinks {net} {
  set sinks {}
  set pending [list $net]
  set visited {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || [dict exists $visited $net]} continue
    dict set visited $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend sinks [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[is_buffer $master]} {
        set output [output_iterm $inst]
        if {$output ne "NULL"} {
          lappend pending [$output getNet]
        }
      } elseif {$pin eq "SI"} {
        lappend sinks [list flop $inst]
      } elseif {[string match DLL* [$master getName]] && $pin eq "D"} {
        lappend sinks [list latch $inst]
      }
    }
  }
  return $sinks
}

# clock port behind a clock pin, through buffers and clock gates
proc clock_root {net} {
  global clock_roots
  set path {}
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      set root none
      break
    }
    if {[info exists clock_roots($net)]} {
      set root $clock_roots($net)
      break
    }
    lappend path $net
    set root ""
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set root [$bterm getName]
      }
    }
    if {$root ne ""} break
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      set root none
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[is_buffer [$driver getMaster]]} {
      set input NULL
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} {
          set input $iterm
        }
      }
      set net [$input getNet]
    } else {
      set root "driven by $master"
      break
    }
  }
  if {$depth >= 64} {
    set root none
  }
  foreach visited $path {
    set clock_roots($visited) $root
  }
  return $root
}

proc check {} {
  global database start_database require_chains failures dbu
  global utilization_target utilization_tolerance aspect_range top_signal_layer
  global supply_layer chain_count keepout_minimum

  if {[ord::get_db_block] eq "NULL"} {
    if {![file exists $database]} {
      error "database $database not found"
    }
    read_db $database
  }
  set db [ord::get_db]
  set tech [$db getTech]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  puts "database $database"

  # utilization
  set placed 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE" && [$inst isPlaced]} {
      set placed 1
      break
    }
  }
  if {![file exists $start_database]} {
    error "starting database $start_database not found"
  }
  set start_db [odb::dbDatabase_create]
  odb::read_db $start_db $start_database
  set start_block [[$start_db getChip] getBlock]
  set start [utilization $start_block]
  puts [format "utilization at the start of placement: %.2f%% (%s)" $start $start_database]
  if {abs($start - $utilization_target) > $utilization_tolerance} {
    fail [format "starting utilization %.2f%% is not within %.1f +/- %.1f" $start $utilization_target $utilization_tolerance]
  }
  if {$placed} {
    puts [format "utilization placed: %.2f%%" [utilization $block]]
  }
  odb::dbDatabase_destroy $start_db

  # outline
  set width [microns [$core dx]]
  set height [microns [$core dy]]
  set aspect [expr {$height / $width}]
  puts [format "core %.2f x %.2f um, height/width %.3f" $width $height $aspect]
  lassign $aspect_range low high
  if {$aspect < $low || $aspect > $high} {
    fail [format "core height/width %.3f is outside %.1f to %.1f" $aspect $low $high]
  }

  # pin sides and layers
  set counts [dict create west 0 east 0 south 0]
  set pin_y [dict create]
  set top_pin_layer 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    if {[string match in_* $name]} {
      set side west
    } elseif {[string match out_* $name]} {
      set side east
    } else {
      set side south
    }
    set boxes {}
    foreach bpin [$bterm getBPins] {
      lappend boxes {*}[$bpin getBoxes]
    }
    if {![llength $boxes]} {
      fail "pin $name has no shape"
      continue
    }
    foreach box $boxes {
      set level [[$box getTechLayer] getRoutingLevel]
      set top_pin_layer [expr {max($top_pin_layer, $level)}]
      if {$level > $top_signal_layer} {
        fail "pin $name is on [[$box getTechLayer] getName]"
      }
      switch $side {
        west {set edge [expr {[$box xMin] == [$die xMin]}]}
        east {set edge [expr {[$box xMax] == [$die xMax]}]}
        south {set edge [expr {[$box yMin] == [$die yMin]}]}
      }
      if {!$edge} {
        fail "pin $name is not on the $side edge"
      }
    }
    dict incr counts $side
    set box [lindex $boxes 0]
    dict set pin_y $name [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  puts "pins west [dict get $counts west], east [dict get $counts east], south [dict get $counts south], highest signal pin layer M$top_pin_layer"

  # lane order on the stream edges
  set lanes 0
  set offset 0
  for {set bit 0} {[dict exists $pin_y in_data\[$bit\]] || [dict exists $pin_y out_data\[$bit\]]} {incr bit} {
    foreach port {in_data out_data} {
      if {![dict exists $pin_y $port\[$bit\]]} {
        fail "$port\[$bit\] is missing"
        continue
      }
      if {$bit > 0 && [dict exists $pin_y $port\[[expr {$bit - 1}]\]]
          && [dict get $pin_y $port\[$bit\]] <= [dict get $pin_y $port\[[expr {$bit - 1}]\]]} {
        fail "$port\[$bit\] is not north of bit [expr {$bit - 1}]"
      }
    }
    if {[dict exists $pin_y in_data\[$bit\]] && [dict exists $pin_y out_data\[$bit\]]} {
      set offset [expr {max($offset, abs([dict get $pin_y in_data\[$bit\]] - [dict get $pin_y out_data\[$bit\]]))}]
    }
    incr lanes
  }
  puts [format "stream data bits %d, largest y offset between in_data and out_data twins %.3f um" $lanes [microns $offset]]
  if {$lanes == 0} {
    fail "no in_data or out_data pins"
  }

  # macros
  set banks [dict create]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {![regexp {bank\D*(\d+)} [$inst getName] -> index]} {
      fail "macro [$inst getName] has no bank number"
      continue
    }
    dict set banks $index $inst
  }
  if {[lsort -integer [dict keys $banks]] ne {0 1 2 3 4 5 6 7}} {
    fail "banks found: [lsort -integer [dict keys $banks]]"
  } else {
    set west_x [lsort -unique [lmap index {0 1 2 3} {[[dict get $banks $index] getBBox] xMin}]]
    set east_x [lsort -unique [lmap index {4 5 6 7} {[[dict get $banks $index] getBBox] xMin}]]
    if {[llength $west_x] != 1 || [llength $east_x] != 1} {
      fail "banks 0 to 3 or 4 to 7 do not form one column each"
    } elseif {[[[dict get $banks 0] getBBox] xMax] > [lindex $east_x 0]} {
      fail "bank column 0 to 3 is not west of column 4 to 7"
    }
    dict for {index inst} $banks {
      set box [$inst getBBox]
      set west [expr {$index < 4}]
      set orient [$inst getOrient]
      puts [format "bank %d at %.3f %.3f %s" $index [microns [$box xMin]] [microns [$box yMin]] $orient]
      if {$west && $orient ne "MY"} {
        fail "bank $index in the west column is $orient, not MY"
      }
      if {!$west && $orient ni {R0 MX}} {
        fail "bank $index in the east column is $orient"
      }
      if {!$west && [$box yMin] != [[[dict get $banks [expr {$index - 4}]] getBBox] yMin]} {
        fail "bank $index is not level with bank [expr {$index - 4}]"
      }
      # signal pins face the other column
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set pin [$iterm getBBox]
        if {($west && [$pin xMax] != [$box xMax]) || (!$west && [$pin xMin] != [$box xMin])} {
          fail "bank $index pin [[$iterm getMTerm] getName] does not face the channel"
          break
        }
      }
    }
  }

  # keep-out around each macro
  set rows [lmap row [$block getRows] {$row getBBox}]
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$inst isPlaced] && [$master getType] ni {CORE_SPACER}} {
      lappend cells [$inst getBBox]
    }
  }
  dict for {index inst} $banks {
    set box [$inst getBBox]
    set halo [$inst getHalo]
    set keepout 0
    if {$halo ne "NULL"} {
      set keepout [expr {min([$halo xMin], [$halo yMin], [$halo xMax], [$halo yMax])}]
    }
    foreach blockage [$block getBlockages] {
      set area [$blockage getBBox]
      set margin [expr {min([$box xMin] - [$area xMin], [$box yMin] - [$area yMin], [$area xMax] - [$box xMax], [$area yMax] - [$box yMax])}]
      set keepout [expr {max($keepout, $margin)}]
    }
    set row_gap [expr {[$die dx] + [$die dy]}]
    foreach row $rows {
      set row_gap [expr {min($row_gap, [box_gap $row $box])}]
    }
    set keepout [expr {max($keepout, $row_gap)}]
    set cell_gap [expr {[$die dx] + [$die dy]}]
    foreach cell $cells {
      set cell_gap [expr {min($cell_gap, [box_gap $cell $box])}]
    }
    set line [format "bank %d keep-out %.3f um" $index [microns $keepout]]
    if {[llength $cells]} {
      append line [format ", nearest cell %.3f um" [microns $cell_gap]]
    }
    puts $line
    if {[microns $keepout] < $keepout_minimum} {
      fail [format "bank %d keep-out %.3f um is under %.1f um" $index [microns $keepout] $keepout_minimum]
    }
    if {[llength $cells] && [microns $cell_gap] < $keepout_minimum} {
      fail [format "a cell lies %.3f um from bank %d" [microns $cell_gap] $index]
    }
  }

  # routing layers, as the database records them and as the flow sets them
  set limits {}
  if {[$block getMaxRoutingLayer] > 0} {
    lappend limits [list database [$block getMaxRoutingLayer]]
  }
  if {[$block getMaxLayerForClock] > 0} {
    lappend limits [list "database clock" [$block getMaxLayerForClock]]
  }
  set flow_dir [file normalize [file dirname [info script]]/../flow]
  foreach file [glob -nocomplain $flow_dir/*.tcl $flow_dir/*.mk] {
    set channel [open $file]
    set text [read $channel]
    close $channel
    foreach {match range} [regexp -all -inline {set_routing_layers[^\n]*-(?:signal|clock)\s+(\S+)} $text] {
      set top [lindex [split $range -] end]
      set layer [$tech findLayer $top]
      if {$layer eq "NULL"} {
        fail "[file tail $file] sets routing layers $range"
        continue
      }
      lappend limits [list [file tail $file] [$layer getRoutingLevel]]
    }
    foreach {match top} [regexp -all -inline {MAX_ROUTING_LAYER\s*\??=\s*(\S+)} $text] {
      set layer [$tech findLayer $top]
      lappend limits [list [file tail $file] [expr {$layer eq "NULL" ? 99 : [$layer getRoutingLevel]}]]
    }
  }
  if {![llength $limits]} {
    fail "no routing layer setting found in the database or the flow"
  }
  foreach limit $limits {
    lassign $limit source level
    puts "top routing layer M$level ($source)"
    if {$level > $top_signal_layer} {
      fail "routing reaches M$level ($source)"
    }
  }

  # supply pins
  set supplies 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} continue
    set layers {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
    set layers [lsort -unique $layers]
    puts "supply pin [$bterm getName] on [join $layers {, }]"
    if {$layers ne $supply_layer} {
      fail "supply pin [$bterm getName] is not on $supply_layer alone"
    }
    incr supplies
  }
  if {$supplies < 2} {
    fail "found $supplies supply pins"
  }

  # scan chains
  set sync_prefixes {}
  foreach modinst [$block getModInsts] {
    if {[regexp {^rtu_sync(\$|$)} [[$modinst getMaster] getName]]} {
      lappend sync_prefixes [$modinst getHierarchicalName]/
    }
  }
  if {![llength $sync_prefixes]} {
    fail "no rtu_sync instance in the database hierarchy"
  }
  # spare flops wait on their cluster's tie net for a metal-only fix, and one
  # that a fix has wired up holds state and must be in a chain
  set flops {}
  set spare_flops 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {![regexp {^(SDF|DFF|ASYNC_DFF)} [$master getName]]} continue
    if {[regexp {^spare_\d+_\d+_flop$} [$inst getName]]} {
      set unused 1
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm getSigType] ni {POWER GROUND} && $net ne "NULL" && ![regexp {^spare_\d+_\d+_low$} [$net getName]]} {
          set unused 0
        }
      }
      if {$unused} {
        incr spare_flops
        continue
      }
    }
    dict set flops $inst 0
  }
  puts "spare flops left out of the chains: $spare_flops"
  set stitched 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set port [$block findBTerm scan_in\[$chain\]]
    if {$port ne "NULL" && [llength [scan_sinks [$port getNet]]]} {
      set stitched 1
    }
  }
  if {!$stitched} {
    puts "chains: not stitched"
    if {$require_chains} {
      fail "scan chains are required and not stitched"
    }
  } else {
    set lengths {}
    for {set chain 0} {$chain < $chain_count} {incr chain} {
      set port [$block findBTerm scan_in\[$chain\]]
      if {$port eq "NULL" || [$block findBTerm scan_out\[$chain\]] eq "NULL"} {
        fail "chain $chain has no scan ports"
        continue
      }
      set net [$port getNet]
      set length 0
      set latches 0
      set crossings 0
      set previous_clock ""
      set latch_pending 0
      set end ""
      while {1} {
        set sinks [scan_sinks $net]
        if {[llength $sinks] != 1} {
          set end "[llength $sinks] scan sinks after element $length"
          break
        }
        lassign [lindex $sinks 0] kind item
        if {$kind eq "port"} {
          set end $item
          break
        }
        set clock [clock_root [[$item findITerm CLK] getNet]]
        if {$kind eq "latch"} {
          incr latches
          if {$latch_pending || $previous_clock ne "axi_clk" || $clock ne "axi_clk"} {
            fail "chain $chain has a lockup latch [$item getName] that is not between axi_clk and clk flops"
          }
          set latch_pending 1
          set net [[$item findITerm Q] getNet]
          continue
        }
        if {![dict exists $flops $item]} {
          set end "non-flop [$item getName]"
          break
        }
        if {[dict get $flops $item]} {
          set end "a loop at [$item getName]"
          break
        }
        dict set flops $item 1
        incr length
        if {$clock ni {clk axi_clk}} {
          fail "chain $chain flop [$item getName] is clocked from $clock"
        }
        if {$previous_clock eq "axi_clk" && $clock eq "clk"} {
          incr crossings
          if {!$latch_pending} {
            fail "chain $chain passes from axi_clk to clk without a lockup latch at [$item getName]"
          }
        } elseif {$previous_clock ne "" && $previous_clock ne $clock} {
          fail "chain $chain passes from $previous_clock to $clock at [$item getName]"
        } elseif {$latch_pending} {
          fail "chain $chain has a lockup latch before [$item getName] with no change of clock"
        }
        set latch_pending 0
        set previous_clock $clock
        foreach prefix $sync_prefixes {
          if {[string first $prefix [$item getName]] == 0} {
            fail "chain $chain holds synchronizer flop [$item getName]"
          }
        }
        set output [$item findITerm QN]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
          set output [$item findITerm Q]
        }
        set net [$output getNet]
      }
      puts "chain $chain: $length flops, $latches lockup latches, $crossings axi_clk to clk, ends at $end"
      if {$end ne "scan_out\[$chain\]"} {
        fail "chain $chain from scan_in\[$chain\] ends at $end"
      }
      lappend lengths $length
    }
    if {[llength $lengths]} {
      set longest [tcl::mathfunc::max {*}$lengths]
      set shortest [tcl::mathfunc::min {*}$lengths]
      puts "chain lengths $shortest to $longest"
      if {$longest - $shortest > max(1, 0.01 * $longest)} {
        fail "chain lengths differ by [expr {$longest - $shortest}] flops"
      }
    }
    set outside {}
    set synchronizers 0
    dict for {inst chained} $flops {
      set synchronizer 0
      foreach prefix $sync_prefixes {
        if {[string first $prefix [$inst getName]] == 0} {
          set synchronizer 1
        }
      }
      incr synchronizers $synchronizer
      if {!$chained && !$synchronizer} {
        lappend outside [$inst getName]
      }
    }
    puts "synchronizer flops: $synchronizers, in [llength $sync_prefixes] rtu_sync instances"
    puts "flops outside the chains, synchronizers aside: [llength $outside]"
    if {[llength $outside]} {
      fail "[llength $outside] flops are in no chain, first [lindex $outside 0]"
    }
  }
}

if {[catch check message]} {
  puts "FAIL check_floorplan: $message"
  exit 1
}
if {[llength $failures]} {
  puts "FAIL check_floorplan: [lindex $failures 0] ([llength $failures] failures)"
  exit 1
}
puts "PASS check_floorplan"
