set views $::env(VIEWS)
set out $::env(OUT)
set step $::env(VIEW_STEP)
set platform $::env(FLOW_HOME)/platforms/asap7

# kit liberty noise: output timing groups, and arcs that differ between corners
suppress_message STA 1212
suppress_message STA 1111

# every view of the hand-off, except for the comparison, which reads only
# the figures of the steps before it
foreach name {nashira_rtu.gds nashira_rtu.lef nashira_rtu.v nashira_rtu_ss.lib nashira_rtu_ff.lib
              nashira_rtu_slow.spef nashira_rtu_fast.spef nashira_rtu_func.sdc nashira_rtu_shift.sdc nashira_rtu.pins nashira_rtu.spares} {
  if {$step ne "compare" && (![file exists $views/$name] || [file size $views/$name] == 0)} {
    puts "FAIL read_views: $views/$name is missing"
    exit 1
  }
}

proc read_cell_libraries {corner} {
  global platform
  set tag [dict get {slow SS fast FF} $corner]
  foreach vt {LVT RVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_${date}.lib.gz
    }
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
}

proc read_cell_lefs {} {
  global platform
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
}

proc ps {seconds} {
  return [format %.1f [sta::time_sta_ui $seconds]]
}

# clock arrival midway between early and late, as the port budgets count it
proc arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
  set late [sta::vertex_worst_arrival_path_rf $vertex rise max]
  return [expr {([$early arrival] + [$late arrival]) / 2}]
}

proc report_insertion {label values} {
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts "insertion $label: mean [ps $mean] min [ps [tcl::mathfunc::min {*}$values]] max [ps [tcl::mathfunc::max {*}$values]] ps, [llength $values] pins"
  return $mean
}

# Port figures against the clock edge at the block's clock pin, for rising
# and falling data: setup and hold of each input, the longest and shortest
# clock to each output. Data count from the port's external delay, so its
# driver's delay is included.
proc write_port_figures {corner file} {
  set channel [open $file w]
  foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    foreach {side check} {max setup min hold} {
      foreach edge {rise fall} {
        set worst ""
        foreach end [find_timing_paths -${edge}_from $port -path_delay $side -scenes $corner -group_path_count 1000 -endpoint_path_count 1] {
          set start [[$end path] start_path]
          set data [expr {[$end data_arrival_time] - [$start arrival]}]
          if {$side eq "max"} {
            set figure [expr {$data + [$end margin] - [$end target_clk_delay]}]
          } else {
            set figure [expr {[$end target_clk_delay] + [$end margin] - $data}]
          }
          if {$worst eq "" || $figure > $worst} {
            set worst $figure
          }
        }
        if {$worst ne ""} {
          puts $channel "$name $check $edge [ps $worst]"
        }
      }
    }
  }
  foreach port [all_outputs] {
    set name [get_full_name $port]
    foreach {side check} {max clock_to_output_max min clock_to_output_min} {
      foreach edge {rise fall} {
        set worst ""
        foreach end [find_timing_paths -${edge}_to $port -path_delay $side -scenes $corner -group_path_count 1000 -endpoint_path_count 1] {
          set figure [$end data_arrival_time]
          if {$worst eq "" || ($side eq "max" ? $figure > $worst : $figure < $worst)} {
            set worst $figure
          }
        }
        if {$worst ne ""} {
          puts $channel "$name $check $edge [ps $worst]"
        }
      }
    }
  }
  close $channel
}

proc group_of {port} {
  foreach {group pattern} {
    "stream in" {^(in_valid|in_data\[\d+\]|out_ready)$}
    "stream out" {^(in_ready|out_valid|out_data\[\d+\])$}
    "axi in" {^s_axi_(awvalid|awaddr|wvalid|wdata|wstrb|bready|arvalid|araddr|rready)}
    "axi out" {^s_axi_}
    "scan" {^scan_}
    "resets" {_n$}
  } {
    if {[regexp $pattern $port]} {
      return $group
    }
  }
  return other
}

switch $step {
  sdc {
    # the hand-off constraints alone on the netlist
    set mode $::env(VIEW_MODE)
    read_cell_lefs
    read_lef $platform/lef/fakeregfile_128x64.lef
    define_corners slow
    read_cell_libraries slow
    read_liberty -corner slow $platform/lib/NLDM/fakeregfile_128x64.lib
    read_verilog $views/nashira_rtu.v
    link_design nashira_rtu
    puts "reading $views/nashira_rtu_$mode.sdc"
    read_sdc $views/nashira_rtu_$mode.sdc
    puts "read $views/nashira_rtu_$mode.sdc"
    puts "clocks [llength [all_clocks]], propagated [llength [lsearch -all [lmap clock [all_clocks] {get_property $clock is_propagated}] 1]]"
    check_setup -verbose
  }

  block {
    # the block's own timing on the final database with the hand-off constraints
    set corner $::env(VIEW_CORNER)
    define_corners $corner
    read_cell_libraries $corner
    read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_128x64.lib
    read_db $::env(DATABASE)
    read_spef -corner $corner $views/nashira_rtu_$corner.spef
    read_sdc $views/nashira_rtu_func.sdc
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    write_port_figures $corner $out/block_$corner.txt
    report_checks -path_delay max -from [get_ports in_valid] -format full_clock_expanded -digits 1
    report_checks -path_delay min -to [get_ports out_valid] -format full_clock_expanded -digits 1

    # insertion delay, midway between early and late arrival at each clock pin
    set macros [get_cells -hierarchical -filter "ref_name == fakeregfile_128x64"]
    foreach clock {clk axi_clk} {
      set values {}
      foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] ref_name] ne "fakeregfile_128x64"} {
          lappend values [arrival $pin]
        }
      }
      set mean($clock) [report_insertion "$corner $clock registers" $values]
      set first [lmap pin [get_pins -of_objects [get_nets $clock] -filter "direction == input"] {arrival $pin}]
      puts "insertion $corner $clock at the first buffers, the port's driver and wire: [ps [tcl::mathfunc::min {*}$first]] to [ps [tcl::mathfunc::max {*}$first]] ps"
    }
    foreach name {wclk rclk} {
      report_insertion "$corner clk register files $name" [lmap macro $macros {arrival [get_pins [get_full_name $macro]/$name]}]
    }

    # reference registers of the port delays against the mean of their clock
    set channel [open $views/nashira_rtu_func.sdc]
    set references [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]*\}\]} [read $channel]]]
    close $channel
    foreach reference $references {
      regexp {\{([^\}]*)\}} $reference -> name
      set pin [get_pins $name]
      set clock [get_name [lindex [get_property $pin clocks] 0]]
      set offset [expr {[arrival $pin] - $mean($clock)}]
      puts "reference $corner $name: [ps [arrival $pin]] ps, [ps $offset] ps from the mean of $clock"
    }

    # crossings, which any skew between the two clock pins adds to
    foreach {from to} {clk axi_clk axi_clk clk} {
      foreach side {max min} {
        set end [lindex [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $side -scenes $corner] 0]
        puts "crossing $corner $from to $to [dict get {max setup min hold} $side] slack [ps [$end slack]] ps at [get_full_name [$end pin]]"
      }
    }

    set lockup [get_cells -quiet scan_lockup]
    if {[llength $lockup]} {
      puts "lockup latch scan_lockup [get_property $lockup ref_name] clocked by [get_full_name [get_property [get_pins scan_lockup/CLK] clocks]]"
    }
  }

  model {
    # a one-instance top on the abstract and both timing models
    read_cell_lefs
    read_lef $views/nashira_rtu.lef
    define_corners slow fast
    foreach {corner tag} {slow ss fast ff} {
      read_cell_libraries $corner
      read_liberty -corner $corner $views/nashira_rtu_$tag.lib
    }

    set buses {}
    set directions {}
    set master [[ord::get_db] findMaster nashira_rtu]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} continue
      set name [$mterm getName]
      set base $name
      set index ""
      regexp {^(.*)\[(\d+)\]$} $name -> base index
      dict set directions $base [string tolower [$mterm getIoType]]
      dict lappend buses $base $index
    }
    set ports {}
    set declarations {}
    set connections {}
    dict for {base indices} $buses {
      set range ""
      if {[lindex $indices 0] ne ""} {
        set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
      }
      lappend ports $base
      lappend declarations "  [dict get $directions $base] $range$base;"
      lappend connections "    .$base\($base\)"
    }
    set channel [open $out/wrapper.v w]
    puts $channel "module nashira_rtu_wrapper ([join $ports {, }]);"
    puts $channel [join $declarations \n]
    puts $channel "  nashira_rtu u_block (\n[join $connections ,\n]\n  );"
    puts $channel "endmodule"
    close $channel
    read_verilog $out/wrapper.v
    link_design nashira_rtu_wrapper

    # insertion delay that each model gives its clock pins
    foreach {corner tag} {slow ss fast ff} {
      set channel [open $views/nashira_rtu_$tag.lib]
      set text [read $channel]
      close $channel
      foreach clock {clk axi_clk} {
        regexp "pin\\(\"$clock\"\\) \\{.*?\n    \\}" $text group
        lassign [lmap {match value} [regexp -all -inline {values\("([-0-9.]+)"\)} $group] {format %.1f $value}] min_rise min_fall max_rise max_fall
        puts "model $corner $clock clock tree path: min rise $min_rise fall $min_fall, max rise $max_rise fall $max_fall ps"
      }
    }

    # The same budgets, counted from the clock pin, since the reference
    # registers are inside the model. The register files' derate has no
    # cell to act on, and the models carry the block's own derate, so the
    # chip's derate is kept off their arcs.
    set channel [open $views/nashira_rtu_func.sdc]
    set constraints [read $channel]
    close $channel
    regsub -all {\s-reference_pin \[get_pins \{[^\}]*\}\]} $constraints {} constraints
    regsub -all -line {^(current_design .*|.*fakeregfile_128x64.*)$} $constraints {} constraints
    append constraints "set_timing_derate -cell_delay -early 1.0 \[get_lib_cells */nashira_rtu\]\n"
    append constraints "set_timing_derate -cell_delay -late 1.0 \[get_lib_cells */nashira_rtu\]\n"
    set channel [open $out/wrapper_func.sdc w]
    puts $channel $constraints
    close $channel
    read_sdc $out/wrapper_func.sdc

    foreach corner {slow fast} {
      write_port_figures $corner $out/model_$corner.txt
      report_checks -path_delay max -scenes $corner -from [get_ports in_valid] -digits 1
      report_checks -path_delay min -scenes $corner -to [get_ports out_valid] -digits 1
    }
  }

  compare {
    # Model against block, the worst port and edge of each group. A model is
    # pessimistic where it asks more setup or hold of an input or gives a
    # longer longest or a shorter shortest clock to output than the block.
    set missing 0
    set allowed 1.0
    set optimistic 0
    puts [format "%-10s %-6s %-20s %9s %9s %9s %19s %14s" group corner figure block model "model-block" "figures, range" pessimism]
    foreach corner {slow fast} {
      foreach side {block model} {
        set file $out/${side}_$corner.txt
        if {![file exists $file]} {
          puts "FAIL read_views: $file not written"
          exit 1
        }
        set figures($side) {}
        set channel [open $file]
        while {[gets $channel line] >= 0} {
          lassign $line port check edge value
          dict set figures($side) $port [list $check $edge] $value
        }
        close $channel
      }
      set rows {}
      set ports {}
      dict for {port checks} $figures(block) {
        dict for {key value} $checks {
          lassign $key check edge
          if {![dict exists $figures(model) $port $key]} {
            puts "no model figure: $corner $port $check $edge"
            incr missing
            continue
          }
          set model [dict get $figures(model) $port $key]
          set pessimism [expr {$check eq "clock_to_output_min" ? $value - $model : $model - $value}]
          dict lappend rows [list [group_of $port] $check] [list $port $value $model $pessimism]
          lappend ports [list $port $check $edge $value $model $pessimism]
        }
      }
      dict for {port checks} $figures(model) {
        dict for {key value} $checks {
          if {![dict exists $figures(block) $port $key]} {
            puts "no block figure: $corner $port $key"
            incr missing
          }
        }
      }
      foreach key [lsort [dict keys $rows]] {
        lassign $key group check
        set entries [dict get $rows $key]
        set worst_block ""
        set worst_model ""
        set differences {}
        set margins {}
        foreach entry $entries {
          lassign $entry port block model pessimism
          if {$check eq "clock_to_output_min"} {
            if {$worst_block eq "" || $block < $worst_block} { set worst_block $block }
            if {$worst_model eq "" || $model < $worst_model} { set worst_model $model }
          } else {
            if {$worst_block eq "" || $block > $worst_block} { set worst_block $block }
            if {$worst_model eq "" || $model > $worst_model} { set worst_model $model }
          }
          lappend differences [expr {$model - $block}]
          lappend margins $pessimism
        }
        puts [format "%-10s %-6s %-20s %9.1f %9.1f %9.1f %5d, %5.1f to %5.1f %5.1f to %4.1f" $group $corner $check \
          $worst_block $worst_model [expr {$worst_model - $worst_block}] [llength $entries] \
          [tcl::mathfunc::min {*}$differences] [tcl::mathfunc::max {*}$differences] \
          [tcl::mathfunc::min {*}$margins] [tcl::mathfunc::max {*}$margins]]
      }

      # every port and data edge, the most optimistic first
      set ports [lsort -real -index 5 $ports]
      set channel [open $out/ports_$corner.txt w]
      puts $channel [format "%-20s %-20s %-4s %9s %9s %9s" port check edge block model pessimism]
      foreach entry $ports {
        puts $channel [format "%-20s %-20s %-4s %9.1f %9.1f %9.1f" {*}$entry]
        if {[lindex $entry 5] < -$allowed} {
          incr optimistic
        }
      }
      close $channel
      if {[llength $ports]} {
        lassign [lindex $ports 0] port check edge block model pessimism
        if {$pessimism < 0} {
          puts "worst optimism $corner: [format %.1f [expr {-$pessimism}]] ps at $port $check $edge (block $block, model $model)"
        } else {
          puts "worst optimism $corner: none, least pessimism [format %.1f $pessimism] ps at $port $check $edge (block $block, model $model)"
        }
        lassign [lindex $ports end] port check edge block model pessimism
        if {$pessimism > 0} {
          puts "worst pessimism $corner: [format %.1f $pessimism] ps at $port $check $edge (block $block, model $model)"
        } else {
          puts "worst pessimism $corner: none, least optimism [format %.1f [expr {-$pessimism}]] ps at $port $check $edge (block $block, model $model)"
        }
      }
    }
    if {$missing} {
      puts "FAIL read_views: $missing port figures found on one side only"
      exit 1
    }
    if {$optimistic} {
      puts "FAIL read_views: the models are optimistic by more than $allowed ps in $optimistic figures, see $out/ports_slow.txt and $out/ports_fast.txt"
      exit 1
    }
  }

  default {
    puts "FAIL read_views: unknown step $step"
    exit 1
  }
}
