source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/report.tcl
load_design 6_place.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}
set_routing_layers -signal M2-M7 -clock M4-M7

# clock wires are estimated as M5, where the tree is routed
set_wire_rc -clock -layer M5
set_max_transition 60 -clock_path [all_clocks]

# register file clocks
# each macro's wclk and rclk come from a clock gate of their own. The clock
# pins of those 16 gates come off the tree and are hung back on after it, so
# that the tree builder does not balance the macros against the flops
set macros {}
set macro_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set gates {}
  foreach pin {wclk rclk} {
    set net [[$inst findITerm $pin] getNet]
    set driver [[$net getFirstOutput] getInst]
    if {![string match ICG* [[$driver getMaster] getName]] || [llength [$net getITerms]] != 2} {
      error "[$inst getName]/$pin is not driven by a clock gate alone"
    }
    [$driver findITerm CLK] disconnect
    lappend gates $pin $driver
  }
  lappend macro_gates $gates
}

# trees for clk and axi_clk
# Without -dont_use_dummy_load the tree builder hangs about 1,090 inverters on
# the leaf nets to even out their load, so that sibling buffers switch
# alike. They switch in every cycle, idle or not. Without them it balances
# the leaves with about 44 delay buffers instead (runs/10).
set clock_buffer BUFx12_ASAP7_75t_L
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer \
  -sink_clustering_enable -repair_clock_nets -apply_ndr none -dont_use_dummy_load

# each macro's write clock gate is clocked two stages of the tree above the
# clock gate of its write registers, so that the macro's 50 ps of input hold
# is met by skew rather than by delay cells on about 600 inputs. A macro
# clock pin loads its gate with 25 fF, which an ICGx1 drives in about 150 ps
# at SS, so a buffer beside the pin drives it and the gate sees one buffer
# input; with that buffer the gate and buffer take about 40 ps, and the
# second stage above the write registers' gate restores the lead.
# The read clock gate hangs one stage lower. Its 64 outputs are captured by
# registers of the bank's own gate, and a read clock two stages early put
# 194 hold buffers on them (runs/12), against 8 read inputs that lose
# the lead.
set tap_levels {wclk 2 rclk 1}
set macro_buffer BUFx12f_ASAP7_75t_L
set bank 0
foreach inst $macros gates $macro_gates {
  set name [$inst getName]
  set launch [get_fanin -to [get_pins $name/wdata_in*] -startpoints_only -only_cells]
  set register [sta::sta_to_db_inst [lindex $launch 0]]
  set net [[$register findITerm CLK] getNet]
  set gate NULL
  while {$gate eq "NULL"} {
    set driver [[$net getFirstOutput] getInst]
    if {[string match ICG* [[$driver getMaster] getName]]} {
      set gate $driver
    } else {
      set net [[$driver findITerm A] getNet]
    }
  }

  # gate and buffer sit beside the clock pin that they drive
  set side [expr {[$inst getOrient] eq "MY" ? 1 : -1}]
  set taps {}
  dict for {pin macro_gate} $gates {
    set tap [[$gate findITerm CLK] getNet]
    for {set level 0} {$level < [dict get $tap_levels $pin] && [$tap getFirstOutput] ne "NULL"} {incr level} {
      set tap [[[[$tap getFirstOutput] getInst] findITerm A] getNet]
    }
    lappend taps [$tap getName]
    [$macro_gate findITerm CLK] connect $tap
    set gated [[$macro_gate findITerm GCLK] getNet]
    set buffer [odb::dbInst_create $block [$db findMaster $macro_buffer] macro_clock_buffer_$bank]
    set macro_clock [odb::dbNet_create $block macro_clock_$bank]
    [$inst findITerm $pin] disconnect
    [$buffer findITerm A] connect $gated
    [$buffer findITerm Y] connect $macro_clock
    [$inst findITerm $pin] connect $macro_clock
    set pin_box [[$inst findITerm $pin] getBBox]
    $buffer setLocation [expr {[$pin_box xMin] + $side * $dbu}] [$pin_box yMin]
    $buffer setPlacementStatus PLACED
    $macro_gate setLocation [expr {[$pin_box xMin] + 3 * $side * $dbu}] [$pin_box yMin]
    $macro_gate setPlacementStatus PLACED
    incr bank
  }
  puts "$name clock gates [[dict get $gates wclk] getName] and [[dict get $gates rclk] getName] clocked from [join $taps { and }] ahead of [$gate getName]"
}
# stream input registers early
# The minimum input delay is 0 from the mean clock arrival, so an ingress
# register clocked after the mean needs hold delay on its input. The 16 clock
# gates of the ingress head and tail registers are clocked one stage of the
# tree higher, which puts those 1,024 registers about 25 ps (SS) and 10 ps
# (FF) before the mean, inside the port-register window of 58.8 ps.
# Two stages put them 60 ps before it at SS, outside the window (runs/10).
set early_gates 0
foreach inst [$block getInsts] {
  if {![regexp {^u_ingress/g_group\\\[\d\\\]\.u_(head|tail)_gate/u_icg$} [$inst getName]]} continue
  set clock_pin [$inst findITerm CLK]
  set net [$clock_pin getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    error "[$inst getName] is not clocked from a tree buffer"
  }
  $clock_pin disconnect
  $clock_pin connect [[[$driver getInst] findITerm A] getNet]
  incr early_gates
}
if {$early_gates != 16} {
  error "$early_gates ingress clock gates found, 16 expected"
}
puts "ingress clock gates clocked one tree stage early: $early_gates"

connect_supplies
detailed_placement
estimate_parasitics -placement

# axi_clk insertion
# the axi_clk tree is far smaller than the clk tree, so a chain of buffers at
# its root brings its mean register latency to within a buffer of clk's
set ::clock_tree_built 1
set clk_mean [mean_clock_arrival clk slow]
set axi_pins [all_registers -clock axi_clk -clock_pins]
set delay_buffer BUFx4_ASAP7_75t_L
set axi_port [$block findBTerm axi_clk]
lassign [$axi_port getFirstPinLocation] - port_x port_y
for {set count 0} {$count < 30} {incr count} {
  set total 0.0
  foreach pin $axi_pins {
    set total [expr {$total + [register_arrival $pin slow]}]
  }
  set lag [expr {$clk_mean - $total / [llength $axi_pins]}]
  puts [format "axi_clk lags clk by %.1f ps" $lag]
  if {$lag < 8} break
  insert_buffer -buffer_cell $delay_buffer -net axi_clk -buffer_name axi_clock_delay_$count \
    -net_name axi_clock_delay -location [list [expr {double($port_x) / $dbu}] [expr {double($port_y) / $dbu + 3.0}]]
  estimate_parasitics -placement
}
connect_supplies
detailed_placement
estimate_parasitics -placement

# port budgets move with the built tree
read_sdc $func_sdc
set_max_transition 60 -clock_path [all_clocks]
# scan enable is left free so that the chain's shift paths get hold repair
unset_case_analysis [get_ports scan_en]

# repair at both corners
# The stage's setup estimate lies about 30 ps below the extracted figure
# (runs/12), so the margin aims at the specification's 60 ps after routing.
repair_design
repair_timing -setup -setup_margin 40 -repair_tns 100
# the kit's delay cells, which the *xp* rule bars, serve hold repair alone
set delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 10 -setup_margin 0 -max_buffer_percent 20
set_dont_use $delay_cells
connect_supplies

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

write_db $build/7_cts.odb
report_cts
routed_report 7_cts
