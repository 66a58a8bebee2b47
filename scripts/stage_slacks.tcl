# per-endpoint worst setup and hold slack of one stage database at both corners
# BUILD_DIR, STAGE_DB, PARASITICS (placement, guides, groute or spef), SPEF_STEM and OUT are read
set build $::env(BUILD_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set func_sdc [file normalize [file dirname [info script]]/../constraints/nashira_rtu_func.sdc]
set database $::env(STAGE_DB)
set mode $::env(PARASITICS)
set out_file $::env(OUT)

# libraries and database as flow/common.tcl load_design
suppress_message STA 1212
suppress_message STA 1111
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach vt {LVT RVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_${date}.lib.gz
    }
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_128x64.lib
}
read_db $build/$database
read_sdc $func_sdc
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.4e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.4e-1

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layer M5

# Clocks must be propagated before the estimate, since estimate_parasitics
# leaves the nets of an ideal clock without wires. cts.tcl and groute.tcl
# repair with the built tree's SDC read.
set ::clock_tree_built 1
read_sdc $func_sdc

# parasitics
set start [clock seconds]
switch $mode {
  placement {
    estimate_parasitics -placement
  }
  guides {
    set guided 0
    foreach net [$block getNets] {
      if {[llength [$net getGuides]] > 0} {
        incr guided
      }
    }
    puts "nets with guides in the database: $guided"
    estimate_parasitics -global_routing
  }
  groute {
    set_global_routing_layer_adjustment M2 0.5
    set_global_routing_layer_adjustment M3 0.35
    set_global_routing_layer_adjustment M4-M7 0.2
    pin_access
    global_route -allow_congestion
    estimate_parasitics -global_routing
  }
  spef {
    foreach corner {slow fast} {
      read_spef -corner $corner $::env(SPEF_STEM)_$corner.spef
    }
  }
}
puts "parasitics ($mode) took [expr {[clock seconds] - $start}] s"

# Port delays refer to the register nearest the mean clock arrival, which
# cts.tcl and final.tcl pick with parasitics in place. groute.tcl picks it
# before its global route, so the global-route modes keep the first pick.
if {$mode in {placement spef}} {
  read_sdc $func_sdc
}

set stream [open $out_file w]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    puts $stream "macro\t[$inst getName]"
  }
}

proc dump {stream case} {
  foreach corner {slow fast} {
    foreach side {min max} {
      set ends [sta::find_timing_paths -path_delay $side -scenes [list $corner] -group_path_count 100000000]
      foreach end $ends {
        set start [get_property $end startpoint]
        puts $stream [join [list slack $case $corner $side [$end check_role] \
          [format %.3f [expr {[$end slack] * 1e12}]] [sta::get_full_name [$end pin]] [sta::get_full_name $start]] \t]
      }
      puts "$case $corner $side: [llength $ends] endpoints"
    }
  }
}

# the flow's view with scan enable free, then sign-off's with it held low
if {$mode ne "spef"} {
  unset_case_analysis [get_ports scan_en]
  dump $stream free
  set_case_analysis 0 [get_ports scan_en]
}
dump $stream held

# paths to look at
if {[info exists ::env(REPORT_PINS)]} {
  foreach pin $::env(REPORT_PINS) {
    report_checks -path_delay min -to [get_pins $pin] -scenes fast -format full_clock_expanded -digits 1
  }
}

# register clock latency, midway between early and late, for each corner
if {[info exists ::env(LATENCY)]} {
  dict for {clock pins} [::clock_arrival::latencies] {
    dict for {pin corners} $pins {
      dict for {corner time} $corners {
        puts $stream [join [list latency $clock $corner [format %.3f [expr {$time * 1e12}]] [sta::get_full_name $pin]] \t]
      }
    }
  }
}
close $stream
puts "done in [expr {[clock seconds] - $start}] s"
