# scan chains by clock gate
# The flops of one clock gate follow each other in the chain, so that a shift
# link crosses between gated subtrees of the clock tree only where one gate's
# flops end. Gates are ordered along a serpentine of their flops' centres,
# the axi_clk gates first, and the one long order is cut into eight chains of
# equal length.
set db [ord::get_db]
set block [ord::get_db_block]

proc centre {instances} {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $instances {
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $instances]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

proc serpentine_groups {groups band} {
  set keyed {}
  dict for {key members} $groups {
    lassign [centre $members] x y
    set row [expr {int($y / $band)}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $key]
  }
  set sorted [lsort -integer -index 0 [lsort -real -index 1 $keyed]]
  return [lmap item $sorted {lindex $item 2}]
}

# nearest neighbour walk through one gate's flops, from the flop nearest to
# where the chain stands
proc walk {members from_x from_y} {
  set left {}
  foreach inst $members {
    lassign [$inst getLocation] x y
    lappend left [list $x $y $inst]
  }
  set path {}
  while {[llength $left]} {
    set best 0
    set best_distance Inf
    set index 0
    foreach item $left {
      lassign $item x y
      set distance [expr {abs($x - $from_x) + abs($y - $from_y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $index
      }
      incr index
    }
    lassign [lindex $left $best] from_x from_y inst
    lappend path $inst
    set left [lreplace $left $best $best]
  }
  return $path
}

proc chain_order {groups start_x start_y} {
  set band 10800
  set order {}
  set x $start_x
  set y $start_y
  foreach key [serpentine_groups $groups $band] {
    set path [walk [dict get $groups $key] $x $y]
    lassign [[lindex $path end] getLocation] x y
    lappend order {*}$path
  }
  return $order
}

# flops grouped by the clock gate (or the clock net) that drives them
set axi_names [lmap cell [all_registers -clock axi_clk -cells] {string map {\\ {}} [get_full_name $cell]}]
set axi_groups [dict create]
set core_groups [dict create]
set gate_of [dict create]
set axi_count 0
set core_count 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock_net [[$inst findITerm CLK] getNet]
  set driver [$clock_net getFirstOutput]
  if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
    set key [[$driver getInst] getName]
  } else {
    set key [$clock_net getName]
  }
  dict set gate_of $inst $key
  if {[string map {\\ {}} [$inst getName]] in $axi_names} {
    dict lappend axi_groups $key $inst
    incr axi_count
  } else {
    dict lappend core_groups $key $inst
    incr core_count
  }
}

set chains 8
set total [expr {$axi_count + $core_count}]
set length [expr {$total / $chains}]
set longer [expr {$total % $chains}]
puts "scan: $axi_count axi_clk flops under [dict size $axi_groups] gates or nets,\
  $core_count clk flops under [dict size $core_groups], chains of $length or [expr {$length + 1}]"
if {$axi_count >= $length} {
  error "axi_clk flops do not fit in one chain"
}

# the walk starts at scan_in[0]
set start [[$block findBTerm scan_in\[0\]] getFirstPinLocation]
lassign $start - start_x start_y
set axi_order [chain_order $axi_groups $start_x $start_y]
lassign [[lindex $axi_order end] getLocation] last_x last_y
set order [concat $axi_order [chain_order $core_groups $last_x $last_y]]

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_$pin]
    $iterm connect $net
  }
  return $net
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

# the tie-off that drove a scan output in the rtl (a tie cell and a buffer)
# is removed once nothing reads it, so no net keeps the port's name
proc remove_unloaded {net} {
  if {[llength [$net getBTerms]] || [llength [$net getITerms]] != 1} return
  set driver [[lindex [$net getITerms] 0] getInst]
  if {![string match {BUF*} [[$driver getMaster] getName]] && ![string match {TIE*} [[$driver getMaster] getName]]} return
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_unloaded $input
  }
}

set report [open $build/reports/scan_chains.txt w]
set crossings 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $length + min($chain, $longer)}]
  set last [expr {$first + $length - 1 + ($chain < $longer)}]
  set members [lrange $order $first $last]
  set previous [port_net scan_in\[$chain\]]
  set previous_gate ""
  puts $report "chain $chain length [llength $members] scan_in\[$chain\]"
  foreach inst $members {
    set si [$inst findITerm SI]
    $si disconnect
    # the last axi_clk flop hands over to the clk flops through a lockup
    # latch, open while axi_clk is low
    if {$chain == 0 && $inst eq [lindex $order $axi_count] && $axi_count} {
      set source [lindex $order [expr {$axi_count - 1}]]
      set latch [odb::dbInst_create $block [$db findMaster DLLx1_ASAP7_75t_L] scan_lockup]
      [$latch findITerm D] connect $previous
      [$latch findITerm CLK] connect [[$source findITerm CLK] getNet]
      set previous [odb::dbNet_create $block scan_lockup_q]
      [$latch findITerm Q] connect $previous
      $latch setLocation {*}[$source getLocation]
      $latch setPlacementStatus PLACED
      puts $report "  scan_lockup"
    }
    set gate [dict get $gate_of $inst]
    if {$previous_gate ne "" && $gate ne $previous_gate} {
      incr crossings
    }
    set previous_gate $gate
    $si connect $previous
    set previous [output_net $inst QN]
    puts $report "  [$inst getName]"
  }
  set out [$block findBTerm scan_out\[$chain\]]
  set tie [$out getNet]
  $out disconnect
  $out connect $previous
  puts $report "  scan_out\[$chain\]"
  if {$tie ne "NULL"} {
    remove_unloaded $tie
  }
}
close $report
puts "scan: $crossings links cross between clock gates"
