set database $::env(DATABASE)
set activity $::env(VCD)
set scope $::env(SCOPE)
set platform $::env(FLOW_HOME)/platforms/asap7
set project [file normalize [file dirname [info script]]/..]

proc is_buffer {master} {
  return [regexp {^(BUF|HB|INV)} [$master getName]]
}

# buffers and inverters between a clock port and its gates and registers
proc clock_buffers {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL"} {
    error "no port $port"
  }
  set count 0
  set pending [list [$bterm getNet]]
  set visited {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || [dict exists $visited $net]} continue
    dict set visited $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || ![is_buffer [[$iterm getInst] getMaster]]} continue
      incr count
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal]} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $count
}

proc check {} {
  global database activity scope platform project

  foreach file [list $database $activity] {
    if {![file exists $file]} {
      error "$file not found"
    }
  }

  # typical corner, all three flavors
  suppress_message STA 1212
  suppress_message STA 1111
  foreach vt {LVT RVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_${date}.lib.gz
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
  }
  read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
  read_db $database
  read_sdc $project/constraints/nashira_rtu_func.sdc
  source $platform/setRC.tcl
  puts "netlist $database"

  set buffers [expr {[clock_buffers clk] + [clock_buffers axi_clk]}]
  if {$buffers > 2} {
    puts "clock tree: present, $buffers buffers and inverters"
  } else {
    puts "clock tree: absent, the clocks are ideal nets"
  }

  if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
    puts "parasitics $::env(SPEF)"
  } else {
    estimate_parasitics -placement
    puts "parasitics estimated from placement"
  }

  read_vcd -scope $scope $activity
  report_activity_annotation

  set report [file rootname $activity].power.rpt
  report_power -digits 6 > $report
  set channel [open $report]
  set text [read $channel]
  close $channel
  puts $text
  set total ""
  set macro ""
  foreach line [split $text \n] {
    if {[regexp {^\s*Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> value]} {
      set total $value
    }
    if {[regexp {^\s*Macro\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> value]} {
      set macro $value
    }
  }
  if {![string is double -strict $total] || ![string is double -strict $macro]} {
    error "no Total or Macro line in $report"
  }
  puts [format "POWER total %.6e macro %.6e cells %.6e W" $total $macro [expr {$total - $macro}]]

  # leakage of the spare cells, which the standard-cell figure includes
  set spares [get_cells -quiet spare_*]
  set leakage 0.0
  if {[llength $spares]} {
    set report [file rootname $activity].spares.rpt
    report_power -instances $spares -digits 9 > $report
    set channel [open $report]
    set lines [split [read $channel] \n]
    close $channel
    set counted 0
    foreach line $lines {
      if {[regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(spare_\S+)\s*$} $line -> internal switching cell_leakage cell_total name]} {
        if {![string is double -strict $cell_leakage]} {
          error "unparsed line in $report: $line"
        }
        set leakage [expr {$leakage + $cell_leakage}]
        incr counted
      }
    }
    if {$counted != [llength $spares]} {
      error "$report gives $counted of [llength $spares] spare cells"
    }
  }
  puts [format "SPARES %d cells leakage %.6e W" [llength $spares] $leakage]
}

if {[catch check message]} {
  puts "FAIL idle_ratio: $message"
  exit 1
}
