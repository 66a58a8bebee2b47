source [file dirname [info script]]/common.tcl
load_design 1_synth.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macro_master fakeregfile_128x64

# measured area, flops counted as their scan twins
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
    continue
  }
  if {[regexp {^DFFHQN?x(\d)_ASAP7_75t_(.*)$} [$master getName] -> drive flavor]} {
    set twin [[ord::get_db] findMaster SDFHx[expr {min($drive, 4)}]_ASAP7_75t_$flavor]
    set area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
  }
  set cell_area [expr {$cell_area + $area}]
}
puts [format "cell area %.1f um2, macro area %.1f um2" $cell_area $macro_area]

# outline
set site 0.054
set bank_height 33.6
set bank_width 8.36
set west_strip 10.0
set channel 24.0
set halo 1.08
# the outline is frozen at RTL freeze: 53% of the frozen netlist's area with
# scan flops gave 2,437 sites by 81 double rows, and later netlists keep it
set core_width [expr {2437 * $site}]
set core_height [expr {81 * 2.16}]
set stack_height [expr {4 * ($bank_height + 2 * $halo)}]
if {$core_height < $stack_height} {
  error "core height $core_height is below the bank stack's $stack_height"
}
puts [format "starting utilization %.1f%% of the frozen core" [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
set ratio [expr {$core_height / $core_width}]
puts [format "core %.2f x %.2f um, height/width %.3f" $core_width $core_height $ratio]
if {$ratio < 1.0 || $ratio > 1.5} {
  error "core height/width $ratio is outside 1 to 1.5"
}
if {$core_width < $west_strip + 2 * $bank_width + $channel + 40.0} {
  error "core width $core_width leaves no east region"
}

set margin 2.16
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# register file banks
# banks 0 to 3 form the west column, mirrored so that their pins face the
# channel, and bank b+4 sits level with bank b in the east column
if {[llength $macros] != 8} {
  error "expected 8 $macro_master macros, found [llength $macros]"
}
set banks {}
foreach inst $macros {
  if {[[$inst getMaster] getName] ne $macro_master
      || ![regexp {bank\D*(\d+)} [$inst getName] -> index]} {
    error "macro [$inst getName] has no bank number"
  }
  lappend banks [list $index $inst]
}
set banks [lsort -integer -index 0 $banks]
if {[lmap bank $banks {lindex $bank 0}] ne {0 1 2 3 4 5 6 7}} {
  error "bank numbers are [lmap bank $banks {lindex $bank 0}]"
}

# each level is a quarter of the core height, and macro origins sit on a
# multiple of 2.16 um so that their M4 pins meet the M4 tracks
set level_pitch [expr {$core_height / 4}]
set west_x [expr {$margin + round($west_strip / $site) * $site}]
set east_x [expr {$west_x + round(($bank_width + $channel) / $site) * $site}]
foreach bank $banks {
  lassign $bank index inst
  set level [expr {$index % 4}]
  set y [expr {$margin + $level * $level_pitch + ($level_pitch - $bank_height) / 2}]
  set y [expr {round($y / 2.16) * 2.16}]
  if {$index < 4} {
    place_macro -macro_name [$inst getName] -location [list $west_x $y] -orientation MY
  } else {
    place_macro -macro_name [$inst getName] -location [list $east_x $y] -orientation R0
  }
  $inst setPlacementStatus FIRM
}

# macro legality
set core [$block getCoreArea]
set boxes {}
foreach bank $banks {
  set inst [lindex $bank 1]
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro $name lies outside the core"
  }
  foreach other $boxes {
    lassign $other other_name other_box
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "macro $name overlaps $other_name"
    }
  }
  lappend boxes [list $name $box]
  set wanted [expr {[lindex $bank 0] < 4 ? "MY" : "R0"}]
  if {[$inst getOrient] ne $wanted} {
    error "macro $name is [$inst getOrient], not $wanted"
  }
  lassign [$inst getLocation] x y
  puts [format "bank %d %s at %.3f %.3f %s" [lindex $bank 0] $name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$inst getOrient]]
}

# taps, rows cut around the macros
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo \
  -halo_width_y $halo

# pins
# lane 0 at the south, and each ingress pin level with its egress twin
set pins_west [concat in_valid in_ready [lmap bit [lsort -dictionary [lmap port [get_ports in_data*] {get_name $port}]] {set bit}]]
set pins_east [concat out_valid out_ready [lmap bit [lsort -dictionary [lmap port [get_ports out_data*] {get_name $port}]] {set bit}]]
if {[llength $pins_west] != [llength $pins_east]} {
  error "ingress and egress have different pin counts"
}
set track 0.048
set span [expr {$core_height - 2 * $halo}]
set pitch [expr {floor($span / [llength $pins_west] / $track) * $track}]
if {$pitch < 4 * $track} {
  error "side pins need a pitch of 4 M4 tracks, got $pitch um"
}
set y [expr {0.012 + round(($die_height - $pitch * [llength $pins_west]) / 2 / $track) * $track}]
foreach west $pins_west east $pins_east {
  place_pin -pin_name $west -layer M4 -location [list 0.072 $y] -pin_size {0.144 0.024}
  place_pin -pin_name $east -layer M4 -location [list [expr {$die_width - 0.072}] $y] -pin_size {0.144 0.024}
  set y [expr {$y + $pitch}]
}

# south edge, west to east: scan, clocks and resets, axi4-lite
proc port_names {pattern} {
  return [lsort -dictionary [lmap port [get_ports -quiet $pattern] {get_name $port}]]
}
set pins_scan [concat scan_en [port_names scan_in*] [port_names scan_out*]]
set pins_clock {rst_n clk axi_clk axi_rst_n}
set pins_axi {}
foreach channel_name {aw w b ar r} {
  set pins_axi [concat $pins_axi [port_names s_axi_${channel_name}valid] [port_names s_axi_${channel_name}ready]]
  foreach field {addr data strb resp} {
    set pins_axi [concat $pins_axi [port_names s_axi_${channel_name}${field}*]]
  }
}
# clocks and resets under the middle of the bank channel, where the trees start
set middle [expr {($west_x + $bank_width + $east_x) / 2}]
set south_pitch 0.48
set x [expr {0.012 + round(($margin + $west_strip) / $track) * $track}]
foreach pin $pins_scan {
  place_pin -pin_name $pin -layer M5 -location [list $x 0.072] -pin_size {0.024 0.144}
  set x [expr {$x + $south_pitch}]
}
set x [expr {0.012 + round(($middle - 1.5 * $south_pitch) / $track) * $track}]
foreach pin $pins_clock {
  place_pin -pin_name $pin -layer M5 -location [list $x 0.072] -pin_size {0.024 0.144}
  set x [expr {$x + $south_pitch}]
}
set x [expr {0.012 + round(($east_x + $bank_width + 2 * $halo) / $track) * $track}]
if {$x < $middle + 2 * $south_pitch} {
  error "axi4-lite pins would overlap the clock pins"
}
set axi_pitch [expr {floor(($die_width - $margin - $x) / [llength $pins_axi] / $track) * $track}]
foreach pin $pins_axi {
  place_pin -pin_name $pin -layer M5 -location [list $x 0.072] -pin_size {0.024 0.144}
  set x [expr {$x + $axi_pitch}]
}
set placed [llength [concat $pins_west $pins_east $pins_scan $pins_clock $pins_axi]]
if {$placed != [llength [all_inputs]] + [llength [all_outputs]]} {
  error "placed $placed pins of [expr {[llength [all_inputs]] + [llength [all_outputs]]}]"
}

write_db $build/2_floorplan.odb
stage_report 2_floorplan
