source [file dirname [info script]]/../../flow/common.tcl
source [file dirname [info script]]/../../flow/report.tcl

# metal-only fix on the release 1.2 layout: the patch of eco/rev1/patch.py
# goes onto spare cells, the spare flop joins its clock leaf and scan chain 0,
# gates left without load are freed, and the changed nets alone are routed
# again
set base $::env(BASE_DIR)
set patch $build/fix/patch.txt

# the frozen layout, read through the flow's own loader from its build
set change_build $build
set build $base
load_design 7_final.odb
set build $change_build

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [escaped $name]]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst $name]
  }
  if {$inst eq "NULL"} {
    error "no cell $name in the base layout"
  }
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "no pin $pin on [$inst getName]"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc find_net {name} {
  if {[string index $name 0] eq "@"} {
    set cut [string last / $name]
    return [pin_net [find_inst [string range $name 1 [expr {$cut - 1}]]] [string range $name [expr {$cut + 1}] end]]
  }
  foreach form [list $name [escaped $name]] {
    set net [[ord::get_db_block] findNet $form]
    if {$net ne "NULL"} {
      return $net
    }
  }
  error "no net $name in the base layout"
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# every net whose pins change loses its wires later
set touched [dict create]
proc touch {net} {
  global touched
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set touched [$net getName] $net
  }
}

proc reconnect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "no pin $pin on [$inst getName]"
  }
  # spare cells and their tie nets are dont_touch, which odb enforces on
  # every edit, so the mark is lifted for the edit alone
  set old [$iterm getNet]
  set marked {}
  foreach object [list $inst $old $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend marked $object
    }
  }
  touch $old
  $iterm disconnect
  $iterm connect $net
  touch $net
  foreach object $marked {
    $object setDoNotTouch 1
  }
}

# spare cells and the clusters' tie nets
set tie_nets {}
foreach net [$block getNets] {
  if {[regexp {^spare_\d+_\d+_low$} [$net getName]]} {
    lappend tie_nets $net
  }
}
proc nearest_tie {inst} {
  global tie_nets
  set best ""
  set best_distance Inf
  foreach net $tie_nets {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set gap [distance [centre $inst] [centre [$iterm getInst]]]
        if {$gap < $best_distance} {
          set best $net
          set best_distance $gap
        }
      }
    }
  }
  return $best
}

# cells that had no load before the fix stay as they are
proc unloaded_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match spare_* [$inst getName]]} continue
    if {[regexp {^(TAPCELL|FILLER|DECAP|TIE)} [$master getName]] || [$master isSequential]} continue
    set outputs 0
    set loaded 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set net [$iterm getNet]
      incr outputs
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
        set loaded 1
      }
    }
    if {!$loaded} {
      dict set cells [$inst getName] 1
    }
  }
  return $cells
}
set unloaded_before [unloaded_cells]
puts "fix: [dict size $unloaded_before] cells had no load before the fix"

# patch
set used {}
set registers {}
set stream [open $patch]
foreach line [split [read $stream] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  set words [split $line " "]
  switch [lindex $words 0] {
    net {
      odb::dbNet_create $block [lindex $words 1]
    }
    connect {
      lassign $words - inst_name pin net_name
      set inst [find_inst $inst_name]
      if {[string match spare_* $inst_name] && [lsearch -exact $used $inst_name] < 0} {
        lappend used $inst_name
      }
      reconnect $inst $pin [find_net $net_name]
    }
    register {
      lappend registers [lrange $words 1 end]
      lappend used [lindex $words 2]
    }
    default {
      error "unknown patch line: $line"
    }
  }
}
close $stream

# each used spare had all inputs on its tie net; an input the patch leaves
# there would hold a function input at 0
foreach name $used {
  set inst [find_inst $name]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK SE SI}} continue
    if {[regexp {^spare_\d+_\d+_low$} [[$iterm getNet] getName]]} {
      error "the patch leaves [$inst getName]/[[$iterm getMTerm] getName] tied"
    }
  }
}

# the new register: clock from the leaf under its clock gate nearest the
# flop, scan enable from its chain neighbour
set order_file $base/reports/scan_chains.txt
set chains {}
set chain {}
set stream [open $order_file]
foreach line [split [read $stream] "\n"] {
  if {[regexp {^chain (\d+) length (\d+)} $line]} {
    if {[llength $chain]} {
      lappend chains $chain
    }
    set chain {}
  } elseif {[string trim $line] ne "" && ![string match scan_out* [string trim $line]]} {
    lappend chain [string trim $line]
  }
}
lappend chains $chain
close $stream
if {[llength $chains] != 8} {
  error "$order_file holds [llength $chains] chains, not 8"
}

proc clock_leaves {net} {
  set leaves {}
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    set sinks 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        incr sinks
      } elseif {[regexp {^(BUF|CLKBUF|INV|HB)} [$master getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
    if {$sinks} {
      lappend leaves $net
    }
  }
  return $leaves
}

set scan_report {}
foreach item $registers {
  lassign $item register flop_name gate_name
  set flop [find_inst $flop_name]
  set gate [find_inst $gate_name]
  set best ""
  set best_distance Inf
  foreach leaf [clock_leaves [[$gate findITerm GCLK] getNet]] {
    foreach iterm [$leaf getITerms] {
      if {[[$iterm getMTerm] getName] ne "CLK" || [$iterm getInst] eq $flop} continue
      set gap [distance [centre $flop] [centre [$iterm getInst]]]
      if {$gap < $best_distance} {
        set best $leaf
        set best_distance $gap
      }
    }
  }
  if {$best eq ""} {
    error "no clock leaf under $gate_name"
  }
  reconnect $flop CLK $best
  puts "fix: $flop_name holds $register, clocked from [$best getName], [format %.1f [expr {$best_distance / double($dbu)}]] um from its nearest sink"

  # scan: the flop goes between the two neighbours in chain 0 on the same
  # clock leaf that are nearest to it, ahead of the lockup latch
  set chain [lindex $chains 0]
  set lockup [lsearch -exact $chain scan_lockup]
  set best_link -1
  set best_cost Inf
  for {set index 1} {$index < $lockup - 1} {incr index} {
    set before [find_inst [string map {\\ {}} [lindex $chain $index]]]
    set after [find_inst [string map {\\ {}} [lindex $chain [expr {$index + 1}]]]]
    if {[[$before findITerm CLK] getNet] ne $best || [[$after findITerm CLK] getNet] ne $best} continue
    set cost [expr {[distance [centre $before] [centre $flop]] + [distance [centre $flop] [centre $after]] \
      - [distance [centre $before] [centre $after]]}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best_link $index
    }
  }
  if {$best_link < 0} {
    error "no link in chain 0 between two flops on [$best getName]"
  }
  set before [find_inst [string map {\\ {}} [lindex $chain $best_link]]]
  set after [find_inst [string map {\\ {}} [lindex $chain [expr {$best_link + 1}]]]]
  reconnect $flop SI [[$after findITerm SI] getNet]
  reconnect $flop SE [[$after findITerm SE] getNet]
  reconnect $after SI [pin_net $flop QN]
  touch [pin_net $flop QN]
  set chain [linsert $chain [expr {$best_link + 1}] [$flop getName]]

  # the last flop of chain 0 moves to chain 1, so that both chains hold one
  # flop more than the others at most
  set last [find_inst [string map {\\ {}} [lindex $chain end]]]
  set previous_net [[$last findITerm SI] getNet]
  set last_net [[$last findITerm QN] getNet]
  set out_net [[$block findBTerm scan_out\[0\]] getNet]
  set hop $out_net
  set link ""
  for {set step 0} {$step < 8 && $link eq ""} {incr step} {
    if {$hop eq $last_net} {
      set link bterm
      break
    }
    set driver [$hop getFirstOutput]
    if {$driver eq "NULL"} break
    set buffer [$driver getInst]
    set input [lindex [lmap iterm [$buffer getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
    if {[$input getNet] eq $last_net} {
      set link $input
    }
    set hop [$input getNet]
  }
  if {$link eq ""} {
    error "scan_out\[0\] is not reached from [$last getName]"
  }
  if {$link eq "bterm"} {
    set bterm [$block findBTerm scan_out\[0\]]
    $bterm disconnect
    $bterm connect $previous_net
  } else {
    reconnect [$link getInst] [[$link getMTerm] getName] $previous_net
  }
  touch $previous_net
  touch $last_net

  # in chain 1 it goes between the neighbours nearest to it, so that only
  # short links change and the long scan_in link stays
  set chain_one [lindex $chains 1]
  set best_link -1
  set best_cost Inf
  for {set index 0} {$index < [llength $chain_one] - 1} {incr index} {
    set before_one [find_inst [string map {\\ {}} [lindex $chain_one $index]]]
    set after_one [find_inst [string map {\\ {}} [lindex $chain_one [expr {$index + 1}]]]]
    set cost [expr {[distance [centre $before_one] [centre $last]] + [distance [centre $last] [centre $after_one]] \
      - [distance [centre $before_one] [centre $after_one]]}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best_link $index
    }
  }
  set after_one [find_inst [string map {\\ {}} [lindex $chain_one [expr {$best_link + 1}]]]]
  reconnect $last SI [[$after_one findITerm SI] getNet]
  reconnect $after_one SI $last_net
  set moved [lindex $chain end]
  set chain [lrange $chain 0 end-1]
  lset chains 0 $chain
  lset chains 1 [linsert $chain_one [expr {$best_link + 1}] $moved]
  puts "fix: $flop_name joins chain 0 after [$before getName]; [$last getName] moves to chain 1 after [lindex $chain_one $best_link]"
}

# chain order for the shift test
set report [open $build/reports/scan_chains.txt w]
set index 0
foreach chain $chains {
  puts $report "chain $index length [llength [lsearch -all -inline -not -exact $chain scan_lockup]] scan_in\[$index\]"
  foreach member $chain {
    puts $report "  $member"
  }
  puts $report "  scan_out\[$index\]"
  incr index
}
close $report

# gates left without load are freed: inputs on the nearest tie net, output
# net removed, so that they join the spare cells
set freed {}
set changed 1
while {$changed} {
  set changed 0
  dict for {name -} [unloaded_cells] {
    if {[dict exists $unloaded_before $name] || $name in $freed} continue
    set inst [find_inst $name]
    set tie [nearest_tie $inst]
    set outputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend outputs [$iterm getNet]
      }
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      reconnect $inst [[$iterm getMTerm] getName] $tie
    }
    foreach net $outputs {
      dict unset touched [$net getName]
      $net setDoNotTouch 0
      odb::dbNet_destroy $net
    }
    lappend freed $name
    set changed 1
  }
}
puts "fix: [llength $used] spare cells used, [llength $freed] gates freed[expr {[llength $freed] ? ": [join $freed {, }]" : ""}]"
set channel [open $build/fix/freed.txt w]
puts $channel [join $freed "\n"]
close $channel

# nets that lost or gained a pin lose their wires, for eco/rev1/route.py
set changed_nets [dict values $touched]
puts "fix: [llength $changed_nets] nets routed again: [join [lsort [dict keys $touched]] {, }]"
set channel [open $build/fix/nets.txt w]
puts $channel [join [lsort [dict keys $touched]] "\n"]
close $channel
foreach net $changed_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
write_db $build/9_fix_edits.odb
