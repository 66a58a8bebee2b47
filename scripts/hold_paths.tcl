# Hold buffers that no input port feeds, by the cell that drives them and
# the pins that they reach, read through the buffers that the flow added and
# through inverters. A report for the run records, not a check.
set database build/nashira_rtu/7_final.odb
if {[info exists ::env(DATABASE)]} {
  set database $::env(DATABASE)
}
if {![file exists $database]} {
  error "database $database not found"
}
set db [odb::dbDatabase_create]
odb::read_db $db $database
set block [[$db getChip] getBlock]

proc added {inst} {
  return [regexp {(^|/)(hold|input|output|place|wire|load_slew|max_cap|max_length|fanout|rebuffer|split)\d+$} [$inst getName]]
}

proc pin_kind {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set pin [regsub {\[.*} [[$iterm getMTerm] getName] {}]
  if {[$master isBlock]} {
    return "register file $pin"
  } elseif {[string match SDF* [$master getName]]} {
    return "flop $pin"
  } elseif {[string match ICG* [$master getName]]} {
    return "clock gate $pin"
  }
  return logic
}

set counts [dict create]
set total 0
foreach inst [$block getInsts] {
  if {![regexp {(^|/)hold\d+$} [$inst getName]]} continue
  # the first cell in front that the flow did not add, or an input port
  set driver $inst
  set source ""
  for {set step 0} {$step < 1000} {incr step} {
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} {
      error "[$driver getName] has no input net"
    }
    if {[llength [$net getBTerms]]} {
      set source port
      break
    }
    set output [$net getFirstOutput]
    if {$output eq "NULL"} {
      error "net [$net getName] has no driver"
    }
    set driver [$output getInst]
    if {![added $driver]} {
      set source [pin_kind $output]
      if {$source eq "logic"} {
        set source "logic [regsub {_ASAP7.*} [[$driver getMaster] getName] {}]"
      }
      break
    }
  }
  if {$source eq ""} {
    error "the fan-in of [$inst getName] does not end"
  }
  if {$source eq "port"} continue
  # the pins reached
  set pending [list $inst]
  set ends {}
  while {[llength $pending]} {
    set pending [lassign $pending cell]
    set net [[$cell findITerm Y] getNet]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[added $load] || [string match INV* [[$load getMaster] getName]]} {
        lappend pending $load
      } else {
        lappend ends [pin_kind $iterm]
      }
    }
    foreach bterm [$net getBTerms] {
      lappend ends "output port"
    }
  }
  if {![llength $ends]} {
    error "[$inst getName] reaches no pin"
  }
  dict incr counts "$source -> [join [lsort -unique $ends] {, }]"
  incr total
}
puts "database $database"
puts [format "%7s  %s" cells "hold buffers with no input port in front: driver -> pins reached"]
foreach {row count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
  puts [format "%7d  %s" $count $row]
}
puts [format "%7d  total" $total]
