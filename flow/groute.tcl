source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/report.tcl
load_design 7_cts.odb

set block [ord::get_db_block]
set tech [ord::get_db_tech]

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}
set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $func_sdc
# scan enable is left free so that the chain's shift paths get hold repair
unset_case_analysis [get_ports scan_en]

# double spacing on the clock trunk
# only nets that drive buffers and clock gates get it, since the leaf nets
# end on M1 pins in the rows. Wider wires break the rectangle-only rule of
# M4 and M5 where they meet vias, so the width stays the default.
set spacings {}
foreach name {M4 M5 M6 M7} {
  set layer [$tech findLayer $name]
  lappend spacings $name [expr {2.0 * [$layer getSpacing] / [$tech getDbUnitsPerMicron]}]
}
create_ndr -name clock_trunk -spacing $spacings
set trunk 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set leaf 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && ![string match BUF* [$master getName]] && ![string match ICG* [$master getName]]} {
      set leaf 1
    }
  }
  if {!$leaf} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunk
  }
}
puts "clock trunk nets with double spacing: $trunk"

# global route
# lower layers keep room for pin access, and the channel between the banks
# is judged by the overflow that remains
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.2
pin_access
set congestion $build/reports/8_groute_congestion.rpt
file delete $congestion
global_route -congestion_report_file $congestion -allow_congestion -verbose

# repair on global-route parasitics
estimate_parasitics -global_routing
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $congestion

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 35 -repair_tns 100
# the kit's delay cells, which the *xp* rule bars, serve hold repair alone
set delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 10 -setup_margin 0 -max_buffer_percent 20
set_dont_use $delay_cells
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $congestion
connect_supplies

repair_antennas -iterations 3
check_antennas -report_file $build/reports/8_groute_antennas.rpt
check_placement -verbose
estimate_parasitics -global_routing

write_db $build/8_groute.odb

# detailed routing starts only from a clean global route with timing close
# each overflowed edge is a marker in the congestion report
set overflow 0
if {[file exists $congestion]} {
  set channel [open $congestion]
  set overflow [regexp -all {violation type} [read $channel]]
  close $channel
}
routed_report 8_groute [list "global route overflow $overflow"]
set setup_floor -30
set hold_floor -5
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
  set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
  if {$setup < $setup_floor || $hold < $hold_floor} {
    error [format "%s corner: setup %.1f ps, hold %.1f ps, beyond %s and %s ps" $corner $setup $hold $setup_floor $hold_floor]
  }
}
if {$overflow > 0} {
  error "global route leaves $overflow overflowed edges"
}
