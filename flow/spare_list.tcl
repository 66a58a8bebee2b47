source [file dirname [info script]]/common.tcl

# spare cells for the metal-only fix flow, by cluster
read_db $build/7_final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set rows {}
set used 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue

  # a spare, or a gate that a fix freed, has every input on a cluster's tie
  # net and drives nothing
  set inputs 0
  set tied 0
  set driving 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL"} {
        set driving 1
      }
    } elseif {$net ne "NULL"} {
      incr inputs
      if {[regexp {^spare_\d+_\d+_low$} [$net getName]]} {
        incr tied
      }
    }
  }
  if {[regexp {^spare_(\d+)_(\d+)_(\w+)$} $name -> column row kind]} {
    if {$kind ne "tie" && ($driving || $tied < $inputs)} {
      incr used
      continue
    }
  } elseif {!$driving && $inputs && $tied == $inputs} {
    set kind freed
  } else {
    continue
  }
  lassign [$inst getLocation] x y
  set status [expr {[$inst isDoNotTouch] ? "dont_touch" : "free"}]
  lappend rows [list $name $kind [$master getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$inst getOrient] $status]
}
if {![llength $rows]} {
  error "no spare cell in $build/7_final.odb"
}
file mkdir $build/views
set channel [open $build/views/nashira_rtu.spares w]
puts $channel "# written by flow/spare_list.tcl from the final database"
puts $channel [format "%-26s %-11s %-22s %9s %9s %-6s %s" name kind master x_um y_um orient status]
foreach entry [lsort -index 0 $rows] {
  lassign $entry name kind master x y orient status
  puts $channel [format "%-26s %-11s %-22s %9.3f %9.3f %-6s %s" $name $kind $master $x $y $orient $status]
}
close $channel
puts "spare list: [llength $rows] cells in $build/views/nashira_rtu.spares, $used spares in use left out"

# reach of the clusters over each unit
set clusters [dict create]
foreach entry $rows {
  lassign $entry name kind master x y
  if {$kind eq "tie"} {
    dict set clusters $name [list $x $y]
  }
}
set reach [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[$master isBlock] || [string match spare_* $name] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  set unit [lindex [split [string map {\\ {}} $name] /] 0]
  if {[regexp {^(clkbuf|delaybuf|clkload)_} $unit]} {
    set unit "clock tree"
  } elseif {[string first / $name] < 0} {
    set unit top
  }
  regsub {\[\d+\]} $unit {} unit
  lassign [$inst getLocation] x y
  set x [expr {$x / double($dbu)}]
  set y [expr {$y / double($dbu)}]
  set nearest 1e9
  foreach point [dict values $clusters] {
    lassign $point cx cy
    set distance [expr {hypot($x - $cx, $y - $cy)}]
    if {$distance < $nearest} {
      set nearest $distance
    }
  }
  if {![dict exists $reach $unit]} {
    dict set reach $unit [list 0 0.0]
  }
  lassign [dict get $reach $unit] cells farthest
  dict set reach $unit [list [incr cells] [expr {max($farthest, $nearest)}]]
}
puts [format "%-22s %7s %s" unit cells "farthest from a cluster (um)"]
set worst 0.0
foreach unit [lsort [dict keys $reach]] {
  lassign [dict get $reach $unit] cells farthest
  puts [format "%-22s %7d %.1f" $unit $cells $farthest]
  set worst [expr {max($worst, $farthest)}]
}
puts [format "spare clusters: %d, no standard cell farther than %.1f um from one" [dict size $clusters] $worst]
