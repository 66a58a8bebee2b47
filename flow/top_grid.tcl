# Chip-grid straps on M8 and M9 of the routed block.
#
# Signals stop at M7, so the two top layers carry only the supplies and can
# be redrawn after routing without touching a signal wire. The power-grid
# stage draws them at a 25 um pair pitch; this stage replaces them with a
# denser mesh whose straps pass under the bump pads of the chip (see the
# Nashira-RTU integration notes, section Power):
#   M9, vertical: VDD at x = 16.66 + k * M9_PITCH, VSS half a pitch east,
#     so that both rails' bump columns (16.66 + 50 i and 29.16 + 50 i) sit
#     on straps of their own rail;
#   M8, horizontal: VDD at y = 25 + k * M8_PITCH, VSS half a pitch north,
#     so that each bump row (VDD 25 + 50 j, VSS 50 + 50 j) has an M8 strap
#     of its rail through the pad's centre.
# The M7 to M8 and M8 to M9 via arrays are the ones that the power-grid
# stage generated, at every crossing of straps of one net. The block's
# supply pins become the new M9 straps.
set build $::env(BUILD_DIR)
set input [expr {[info exists ::env(TOP_GRID_INPUT)] ? $::env(TOP_GRID_INPUT) : "$build/9_eco.odb"}]
set output [expr {[info exists ::env(TOP_GRID_OUTPUT)] ? $::env(TOP_GRID_OUTPUT) : "$build/9_grid.odb"}]
set m9_pitch [expr {[info exists ::env(TOP_GRID_M9_PITCH)] ? $::env(TOP_GRID_M9_PITCH) : 5.0}]
set m8_pitch [expr {[info exists ::env(TOP_GRID_M8_PITCH)] ? $::env(TOP_GRID_M8_PITCH) : 10.0}]
set width 1.6

read_db $input
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  global dbu
  return [expr {round($value * $dbu)}]
}

set m7 [$tech findLayer M7]
set m8 [$tech findLayer M8]
set m9 [$tech findLayer M9]
set via78 [$block findVia via7_8_544_1600_21_7_78_78]
set via89 [$block findVia via8_9_1600_1600_14_14_114_114]
if {$via78 eq "NULL" || $via89 eq "NULL"} {
  error "the power-grid stage's M7-M8 or M8-M9 via is missing"
}
set half [expr {[um $width] / 2}]

# extent of the old straps, and the M7 straps that the new M8 lands on
set m9_bottom 1e12
set m9_top -1e12
set m8_west 1e12
set m8_east -1e12
set removed 0
foreach name {VDD VSS} {
  set net [$block findNet $name]
  dict set m7_straps $name {}
  foreach wire [$net getSWires] {
    set doomed {}
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set bottom [[$box getTechVia] getBottomLayer]
        } else {
          set bottom [$via getBottomLayer]
        }
        if {[$bottom getName] in {M7 M8}} {
          lappend doomed $box
        }
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$layer eq "M9"} {
        set m9_bottom [expr {min($m9_bottom, [$box yMin])}]
        set m9_top [expr {max($m9_top, [$box yMax])}]
        lappend doomed $box
      } elseif {$layer eq "M8"} {
        set m8_west [expr {min($m8_west, [$box xMin])}]
        set m8_east [expr {max($m8_east, [$box xMax])}]
        lappend doomed $box
      } elseif {$layer eq "M7" && [$box getDY] > [$box getDX]} {
        dict lappend m7_straps $name [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
      }
    }
    foreach box $doomed {
      odb::dbSBox_destroy $box
      incr removed
    }
  }
}
if {$m9_bottom > $m9_top || $m8_west > $m8_east} {
  error "no M8 or M9 straps found to replace"
}
puts "top grid: removed $removed M8 and M9 shapes and vias"

# new strap centres
set core [$block getCoreArea]
set die [$block getDieArea]
set west_limit [expr {[$die xMin] + $half}]
set east_limit [expr {[$die xMax] - $half}]
proc centres {first pitch low high} {
  set found {}
  set k [expr {int(floor(($low - $first) / double($pitch)))}]
  while {1} {
    set centre [expr {round($first + $k * $pitch)}]
    if {$centre > $high} break
    if {$centre >= $low} {
      lappend found $centre
    }
    incr k
  }
  return $found
}
set m9_low [expr {max($west_limit, [$core xMin] + $half)}]
set m9_high [expr {min($east_limit, [$core xMax] - $half)}]
dict set m9_x VDD [centres [um 16.66] [um $m9_pitch] $m9_low $m9_high]
dict set m9_x VSS [centres [um [expr {16.66 + $m9_pitch / 2}]] [um $m9_pitch] $m9_low $m9_high]
set m8_low [expr {$m9_bottom + $half}]
set m8_high [expr {$m9_top - $half}]
dict set m8_y VDD [centres [um 25.0] [um $m8_pitch] $m8_low $m8_high]
dict set m8_y VSS [centres [um [expr {25.0 + $m8_pitch / 2}]] [um $m8_pitch] $m8_low $m8_high]

set all_x [concat [dict get $m9_x VDD] [dict get $m9_x VSS]]
set m8_from [expr {[tcl::mathfunc::min {*}$all_x] - $half}]
set m8_to [expr {[tcl::mathfunc::max {*}$all_x] + $half}]

foreach name {VDD VSS} {
  set net [$block findNet $name]
  set wire [odb::dbSWire_create $net ROUTED]
  set straps 0
  set vias 0
  foreach x [dict get $m9_x $name] {
    odb::dbSBox_create $wire $m9 [expr {$x - $half}] $m9_bottom [expr {$x + $half}] $m9_top STRIPE
    incr straps
  }
  foreach y [dict get $m8_y $name] {
    odb::dbSBox_create $wire $m8 $m8_from [expr {$y - $half}] $m8_to [expr {$y + $half}] STRIPE
    incr straps
    foreach x [dict get $m9_x $name] {
      odb::dbSBox_create $wire $via89 $x $y STRIPE
      incr vias
    }
    foreach strap [dict get $m7_straps $name] {
      lassign $strap x bottom top
      if {$x - 272 < $m8_from || $x + 272 > $m8_to} continue
      if {$y - $half < $bottom || $y + $half > $top} continue
      odb::dbSBox_create $wire $via78 $x $y STRIPE
      incr vias
    }
  }

  # the block's supply pins are the M9 straps
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      odb::dbBPin_destroy $pin
    }
  }
  set port [lindex [$net getBTerms] 0]
  if {$port eq ""} {
    error "net $name has no supply port"
  }
  foreach x [dict get $m9_x $name] {
    set pin [odb::dbBPin_create $port]
    odb::dbBox_create $pin $m9 [expr {$x - $half}] $m9_bottom [expr {$x + $half}] $m9_top
    $pin setPlacementStatus FIRM
  }
  puts "top grid: $name [llength [dict get $m9_x $name]] M9 and [llength [dict get $m8_y $name]] M8 straps, $vias via arrays"
}

write_db $output
