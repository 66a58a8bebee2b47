set synth_database build/nashira_rtu/1_synth.odb
if {[info exists ::env(SYNTH_DATABASE)]} {
  set synth_database $::env(SYNTH_DATABASE)
}
set database build/nashira_rtu/7_final.odb
if {[info exists ::env(DATABASE)]} {
  set database $::env(DATABASE)
}
set synth_report [file dirname $synth_database]/reports/1_synth_stat.txt
if {[info exists ::env(SYNTH_REPORT)]} {
  set synth_report $::env(SYNTH_REPORT)
}

# units of the frozen rtl by instance name, first match wins
set unit_rules {
  {ingress {^u_ingress/}}
  {{write butterfly} {^u_write_network/}}
  {{register files} {^g_bank\[\d+\]\.u_bank/u_sram/u_macro$}}
  {{banks and capture registers} {^g_bank\[\d+\]\.u_bank/}}
  {{read butterfly} {^u_read_network/}}
  {{transpose buffer} {^u_transpose_buffer/}}
  {{adder tree} {^u_add_tree/}}
  {packer {^u_pack/}}
  {{accumulator lanes} {^u_accumulator/lanes\[\d+\]\.u_lane/}}
  {drains {^u_accumulator/lanes\[\d+\]\.u_drain/}}
  {{accumulator staging and control} {^u_accumulator/}}
  {egress {^u_egress/}}
  {{sequencer, read and write control} {^u_seq/}}
  {{status and toggle receivers} {^u_status/}}
  {{AXI target and registers} {^u_csr/}}
  {{reset synchronizers} {^u_(core|axi)_reset/}}
  {{top-level selects and scan tie-offs} {^[^/]+$}}
}

# kinds of cells after synthesis, first match wins
# A cell is kept when its name and master are as synthesized, changed when
# only its name is, and added when its name is not in the synthesized netlist.
# Where a last field is given, it is the reach of the cell's fan-out.
set kind_rules {
  {synthesis {register files} kept {.} {^fakeregfile_}}
  {synthesis {clock gates} kept {.} {^ICG}}
  {synthesis {flops without scan (synchronizers)} kept {.} {^(DFF|ASYNC_DFF)}}
  {synthesis {other cells as synthesized} kept {.} {.}}
  {synthesis {flops swapped to scan flops} changed {.} {^SDF}}
  {synthesis {other cells resized} changed {.} {.}}
  {flow {spare cells} added {^spare_\d+_\d+_} {.}}
  {flow {scan lockup latch} added {^scan_lockup$} {^DLL}}
  {flow {clock-tree buffers} added {(^|/)(clkbuf|delaybuf)_} {^BUF}}
  {flow {clock-tree dummy loads} added {(^|/)clkload\d+$} {INV|^BUF}}
  {flow {register file clock buffers} added {^macro_clock_buffer_\d+$} {^BUF}}
  {flow {axi_clk delay buffers} added {^axi_clock_delay_\d+$} {^BUF}}
  {flow {hold buffers, shift only} added {(^|/)hold\d+$} {^(BUF|HB)} shift}
  {flow {hold buffers, shift and functional} added {(^|/)hold\d+$} {^(BUF|HB)} both}
  {flow {hold buffers, functional} added {(^|/)hold\d+$} {^(BUF|HB)} functional}
  {flow {placement repair buffers} added {(^|/)place\d+$} {^BUF}}
  {flow {design repair buffers} added {(^|/)(wire|load_slew|max_cap|max_length|fanout)\d+$} {^BUF}}
  {flow {setup repair buffers and clones} added {(^|/)(rebuffer|split|clone)\d+$} {.}}
  {flow {port buffers} added {^(input|output)\d+$} {^BUF}}
  {flow {tie cells} added {_\d+$} {^TIE}}
  {physical taps added {^(TAP_|PHY_EDGE_)} {^TAPCELL}}
  {physical {fillers and decaps} added {^FILLER_} {^(FILLER|DECAP)}}
}
set removal_rules {
  {{synthesized buffers removed} {^BUF}}
  {{synthesized tie cells removed} {^TIE}}
}

# hold buffers fed from an input port, by port name, first match wins
set port_rules {
  {{stream inputs} {^(in_|out_ready$)}}
  {{AXI inputs} {^s_axi_}}
  {{other inputs} {.}}
}

proc read_block {path} {
  if {![file exists $path]} {
    error "database $path not found"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set chip [$db getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    error "database $path holds no block"
  }
  return [$chip getBlock]
}

proc plain {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc footprint {master dbu} {
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

proc first_match {rules name} {
  foreach rule $rules {
    if {[regexp [lindex $rule 1] $name]} {
      return [lindex $rule 0]
    }
  }
  return ""
}

proc added_buffer {inst synth_masters} {
  return [expr {![dict exists $synth_masters [$inst getName]] && [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]}]
}

# Scan inputs, the lockup latch and the scan outputs end paths that exist in
# shift alone. A hold buffer's fan-out is followed through the buffers and
# inverters that the flow added.
proc fan_out_reach {inst synth_masters} {
  set pending [list $inst]
  set visited [dict create]
  set chain 0
  set functional 0
  while {[llength $pending]} {
    set pending [lassign $pending driver]
    if {[dict exists $visited [$driver getId]]} {
      error "the fan-out of [plain $inst] loops through [plain $driver]"
    }
    dict set visited [$driver getId] 1
    set net [[$driver findITerm Y] getNet]
    set loads 0
    if {$net ne "NULL"} {
      foreach bterm [$net getBTerms] {
        incr loads
        if {[string match scan_out* [$bterm getName]]} {
          incr chain
        } else {
          incr functional
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        incr loads
        set load [$iterm getInst]
        set master [[$load getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[added_buffer $load $synth_masters]} {
          lappend pending $load
        } elseif {($pin eq "SI" && [regexp {^SDF} $master]) || ($pin eq "D" && [$load getName] eq "scan_lockup")} {
          incr chain
        } else {
          incr functional
        }
      }
    }
    if {!$loads && $driver eq $inst} {
      error "[plain $inst] drives no load"
    } elseif {!$loads} {
      error "[plain $driver] in the fan-out of [plain $inst] drives no load"
    }
  }
  if {$chain && !$functional} {
    return shift
  } elseif {$chain} {
    return both
  }
  return functional
}

# input port in front of a hold buffer, empty when a cell drives it
proc source_port {inst synth_masters} {
  set driver $inst
  set visited [dict create]
  while {![dict exists $visited [$driver getId]]} {
    dict set visited [$driver getId] 1
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL" && $driver eq $inst} {
      error "[plain $inst] has no input net"
    } elseif {$net eq "NULL"} {
      error "[plain $driver] in front of [plain $inst] has no input net"
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set output [$net getFirstOutput]
    if {$output eq "NULL"} {
      error "net [$net getName] in front of [plain $inst] has no driver"
    }
    set driver [$output getInst]
    if {![added_buffer $driver $synth_masters]} {
      return ""
    }
  }
  error "the fan-in of [plain $inst] loops through [plain $driver]"
}

proc breakdown {} {
  global synth_database database synth_report unit_rules kind_rules removal_rules port_rules

  set synth [read_block $synth_database]
  set dbu [$synth getDbUnitsPerMicron]
  puts "synthesized database $synth_database"

  # synthesized cells by unit
  foreach rule $unit_rules {
    set unit [lindex $rule 0]
    foreach field {cells flops gates area} {
      dict set units $unit $field 0
    }
  }
  set unmatched {}
  set synth_masters [dict create]
  foreach inst [$synth getInsts] {
    set name [plain $inst]
    set master [$inst getMaster]
    dict set synth_masters [$inst getName] [$master getName]
    set unit [first_match $unit_rules $name]
    if {$unit eq ""} {
      lappend unmatched $name
      continue
    }
    dict with units $unit {
      incr cells
      set area [expr {$area + [footprint $master $dbu]}]
      if {[regexp {^ICG} [$master getName]]} {
        incr gates
      } elseif {[regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} [$master getName]]} {
        incr flops
      }
    }
  }
  if {[llength $unmatched]} {
    error "[llength $unmatched] synthesized cells match no unit: [lrange $unmatched 0 9]"
  }

  set total_cells [dict size $synth_masters]
  set total_flops 0
  set total_gates 0
  set total_area 0.0
  puts [format "%-38s %7s %7s %7s %10s %7s" unit cells flops gates "area um2" share]
  dict for {unit counts} $units {
    dict with counts {
      if {$cells == 0} {
        error "no synthesized cell in the unit $unit"
      }
      puts [format "%-38s %7d %7d %7d %10.1f %6.1f%%" $unit $cells $flops $gates $area [expr {100.0 * $cells / $total_cells}]]
      incr total_flops $flops
      incr total_gates $gates
      set total_area [expr {$total_area + $area}]
    }
  }
  puts [format "%-38s %7d %7d %7d %10.1f %6.1f%%" total $total_cells $total_flops $total_gates $total_area 100.0]

  # the synthesis report counts the same netlist
  if {![file exists $synth_report]} {
    error "synthesis report $synth_report not found"
  }
  set channel [open $synth_report]
  set text [read $channel]
  close $channel
  set hierarchy [string first "=== design hierarchy ===" $text]
  if {$hierarchy < 0 || ![regexp {\n\s*(\d+)\s+\S+\s+cells\n} [string range $text $hierarchy end] -> reported_cells]} {
    error "no cell count in the design hierarchy of $synth_report"
  }
  if {![regexp {Chip area for top module '[^']*': ([\d.]+)} $text -> reported_area]} {
    error "no chip area in $synth_report"
  }
  puts [format "synthesis report: %d cells, %.1f um2 with the register files at their Liberty area" $reported_cells $reported_area]
  if {$reported_cells != $total_cells} {
    error "the synthesis report counts $reported_cells cells, the netlist $total_cells"
  }

  # cells of the database by kind
  set block [read_block $database]
  set dbu [$block getDbUnitsPerMicron]
  puts ""
  puts "database $database"
  foreach rule $kind_rules {
    dict set kinds [lindex $rule 1] [list [lindex $rule 0] 0 0.0]
  }
  set present [dict create]
  set hold_buffers {}
  set unmatched {}
  foreach inst [$block getInsts] {
    set key [$inst getName]
    set name [plain $inst]
    set master [$inst getMaster]
    if {![dict exists $synth_masters $key]} {
      set origin added
    } elseif {[dict get $synth_masters $key] eq [$master getName]} {
      set origin kept
    } else {
      set origin changed
    }
    if {$origin ne "added"} {
      dict set present $key 1
    }
    set kind ""
    foreach rule $kind_rules {
      lassign $rule group row rule_origin name_pattern master_pattern reach
      if {$origin ne $rule_origin || ![regexp $name_pattern $name] || ![regexp $master_pattern [$master getName]]} continue
      if {$reach ne "" && [fan_out_reach $inst $synth_masters] ne $reach} continue
      set kind $row
      break
    }
    if {$kind eq ""} {
      lappend unmatched "$name ([$master getName], $origin)"
      continue
    }
    if {[string match "hold buffers*" $kind]} {
      lappend hold_buffers $inst
    }
    lassign [dict get $kinds $kind] group cells area
    dict set kinds $kind [list $group [incr cells] [expr {$area + [footprint $master $dbu]}]]
  }
  if {[llength $unmatched]} {
    error "[llength $unmatched] cells match no kind: [lrange $unmatched 0 9]"
  }

  # synthesized cells that the flow removed
  foreach rule $removal_rules {
    dict set removed [lindex $rule 0] 0
  }
  set unmatched {}
  dict for {key master} $synth_masters {
    if {[dict exists $present $key]} continue
    set row [first_match $removal_rules $master]
    if {$row eq ""} {
      lappend unmatched "[string map {\\ {}} $key] ($master)"
      continue
    }
    dict incr removed $row
  }
  if {[llength $unmatched]} {
    error "[llength $unmatched] removed cells match no rule: [lrange $unmatched 0 9]"
  }

  puts [format "%-38s %7s %10s" kind cells "area um2"]
  puts [format "%-38s %7d" "synthesized cells" $total_cells]
  set running $total_cells
  dict for {row cells} $removed {
    puts [format "%-38s %7d" $row [expr {-$cells}]]
    incr running [expr {-$cells}]
  }
  set sums [dict create synthesis 0 flow 0 physical 0]
  dict for {row entry} $kinds {
    lassign $entry group cells
    dict incr sums $group $cells
  }
  set titles {synthesis "from synthesis" flow "added by the flow" physical "physical only"}
  dict for {group title} $titles {
    puts [format "%-38s %7d" $title [dict get $sums $group]]
    dict for {row entry} $kinds {
      lassign $entry row_group cells area
      if {$row_group ne $group} continue
      puts [format "  %-36s %7d %10.1f" $row $cells $area]
    }
  }
  set total [tcl::mathop::+ {*}[dict values $sums]]
  puts [format "%-38s %7d" total $total]

  # totals against the database and the synthesized netlist
  set instances [llength [$block getInsts]]
  if {$total != $instances} {
    error "rows hold $total cells, the database $instances"
  }
  if {$running != [dict get $sums synthesis]} {
    error "$running synthesized cells should remain, the rows hold [dict get $sums synthesis]"
  }

  # the usual cell counts and what each leaves out
  set left_out [dict create fillers 0 taps 0 macros 0 spares 0 ties 0]
  set spare_kinds [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^spare_\d+_\d+_(\w+)$} [plain $inst] -> spare_kind]} {
      dict incr left_out spares
      dict incr spare_kinds "$spare_kind [$master getName]"
    } elseif {[regexp {^(FILLER|DECAP)} [$master getName]]} {
      dict incr left_out fillers
    } elseif {[regexp {^TAPCELL} [$master getName]]} {
      dict incr left_out taps
    } elseif {[$master isBlock]} {
      dict incr left_out macros
    } elseif {[regexp {^TIE} [$master getName]]} {
      dict incr left_out ties
    }
  }
  set count $instances
  puts [format "%-38s %7d" "instances in the database" $count]
  puts [format "%-38s %7d" "  without fillers and decaps" [incr count -[dict get $left_out fillers]]]
  puts [format "%-38s %7d  cells of the stage reports" "  without taps" [incr count -[dict get $left_out taps]]]
  puts [format "%-38s %7d  placed standard cells" "  without register files" [incr count -[dict get $left_out macros]]]
  puts [format "%-38s %7d  placed cells other than the spares" "  without spare cells" [incr count -[dict get $left_out spares]]]
  puts [format "%-38s %7d  cells of the SLVT share" "  without tie cells" [incr count -[dict get $left_out ties]]]

  # spare cells by kind
  puts ""
  puts [format "%-38s %7s" "spare cell kind" cells]
  foreach key [lsort [dict keys $spare_kinds]] {
    puts [format "%-38s %7d" $key [dict get $spare_kinds $key]]
  }
  puts [format "%-38s %7d" total [dict get $left_out spares]]

  # hold buffers by the pins they feed and the driver in front
  set reach_rows {shift {scan chain links only} both {scan links shared with a functional path}}
  foreach row [concat [dict values $reach_rows] [lmap rule $port_rules {lindex $rule 0}] {{register to register}}] {
    dict set paths $row {0 0.0}
  }
  foreach inst $hold_buffers {
    set reach [fan_out_reach $inst $synth_masters]
    set port [source_port $inst $synth_masters]
    if {[dict exists $reach_rows $reach]} {
      set row [dict get $reach_rows $reach]
    } elseif {$port ne ""} {
      set row [first_match $port_rules $port]
    } else {
      set row {register to register}
    }
    lassign [dict get $paths $row] cells area
    dict set paths $row [list [incr cells] [expr {$area + [footprint [$inst getMaster] $dbu]}]]
  }

  puts ""
  puts [format "%-42s %7s %10s" "hold buffer path" cells "area um2"]
  set total 0
  set total_area 0.0
  dict for {row entry} $paths {
    lassign $entry cells area
    puts [format "%-42s %7d %10.1f" $row $cells $area]
    incr total $cells
    set total_area [expr {$total_area + $area}]
  }
  puts [format "%-42s %7d %10.1f" total $total $total_area]
  set hold_count 0
  dict for {row entry} $kinds {
    if {[string match "hold buffers*" $row]} {
      incr hold_count [lindex $entry 1]
    }
  }
  if {$total != $hold_count} {
    error "the paths hold $total hold buffers, the kinds $hold_count"
  }
}

if {[catch breakdown message]} {
  puts "FAIL cell_breakdown: $message"
  exit 1
}
puts "PASS cell_breakdown"
