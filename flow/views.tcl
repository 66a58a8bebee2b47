source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/port_figures.tcl

# one corner a session, so that each timing view holds only its own delays
set corner $::env(VIEW_CORNER)
set tag [dict get {slow SS fast FF} $corner]
set views $build/views
file mkdir $views

suppress_message STA 1212
suppress_message STA 1111
define_corners $corner
foreach vt {LVT RVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_${date}.lib.gz
  }
  read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}
read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_128x64.lib
read_db $build/7_final.odb
read_spef -corner $corner $build/7_final_$corner.spef

# The block's port figures and clock insertion are taken before the model is
# written, because after write_timing_model the clock-to-output figures read
# about 1 ps short of a fresh session's. flow/views_bound.tcl moves every arc
# of the model to these figures, so the constraints are read whole.
read_sdc $views/nashira_rtu_func.sdc
file mkdir $build/tmp
set channel [open $build/tmp/views_block_$corner.txt w]
port_figures $channel

# earliest and latest clock arrival, a falling edge counted from its own time
foreach clock {clk axi_clk} {
  set pins [all_registers -clock $clock -clock_pins]
  foreach transition {rise fall} edge [list 0 [expr {[get_property [get_clocks $clock] period] / 2}]] {
    set early [lmap pin $pins {[sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] $transition min] arrival}]
    set late [lmap pin $pins {[sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] $transition max] arrival}]
    puts $channel "$clock insertion_min - $transition [format %.3f [expr {[sta::time_sta_ui [tcl::mathfunc::min {*}$early]] - $edge}]]"
    puts $channel "$clock insertion_max - $transition [format %.3f [expr {[sta::time_sta_ui [tcl::mathfunc::max {*}$late]] - $edge}]]"
  }
}
close $channel

write_timing_model -library_name nashira_rtu_$tag $build/tmp/nashira_rtu_[string tolower $tag]_raw.lib
file copy -force $build/7_final_$corner.spef $views/nashira_rtu_$corner.spef

if {$corner ne "slow"} {
  exit 0
}

# abstract and netlist
write_abstract_lef -bloat_occupied_layers $views/nashira_rtu.lef
file copy -force $build/7_final.v $views/nashira_rtu.v

# pin order, edge by edge, south to north and west to east along each
# The supply straps touch no edge and are listed on the top face.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set pins {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
      if {[$box xMin] <= [$die xMin]} {
        set side west
      } elseif {[$box xMax] >= [$die xMax]} {
        set side east
      } elseif {[$box yMin] <= [$die yMin]} {
        set side south
      } elseif {[$box yMax] >= [$die yMax]} {
        set side north
      } else {
        set side top
      }
      set along [expr {$side in {west east} ? $y : $x}]
      lappend pins [list $side $along [[$box getTechLayer] getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$bterm getName]]
    }
  }
}
set channel [open $views/nashira_rtu.pins w]
puts $channel [format "%-6s %-4s %10s %10s  %s" side layer x_um y_um pin]
foreach side {west east south north top} {
  foreach pin [lsort -real -index 1 [lsort -index 5 [lsearch -all -inline -index 0 $pins $side]]] {
    lassign $pin side along layer x y name
    puts $channel [format "%-6s %-4s %10.3f %10.3f  %s" $side $layer $x $y $name]
  }
}
close $channel
