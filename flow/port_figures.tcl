# Port figures for each clock and data transition, counted from the clock
# edge at the block's clock pin: setup and hold of each input, the longest
# and shortest clock to each output. Data count from the port's external
# delay, so the driver's delay is included.
proc port_figures {channel} {
  foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    foreach {side check} {max setup min hold} {
      foreach transition {rise fall} {
        set worst {}
        foreach end [find_timing_paths -${transition}_from $port -path_delay $side -group_path_count 1000 -endpoint_path_count 1] {
          set data [expr {[$end data_arrival_time] - [[[$end path] start_path] arrival]}]
          if {$side eq "max"} {
            set figure [expr {$data + [$end margin] - [$end target_clk_delay]}]
          } else {
            set figure [expr {[$end target_clk_delay] + [$end margin] - $data}]
          }
          set clock [get_name [$end target_clk]]
          if {![dict exists $worst $clock] || $figure > [dict get $worst $clock]} {
            dict set worst $clock $figure
          }
        }
        dict for {clock figure} $worst {
          puts $channel "$name $check $clock $transition [format %.3f [sta::time_sta_ui $figure]]"
        }
      }
    }
  }
  foreach port [all_outputs] {
    set name [get_full_name $port]
    foreach {side check} {max clock_to_output_max min clock_to_output_min} {
      foreach transition {rise fall} {
        foreach clock [all_clocks] {
          set figures [lmap end [find_timing_paths -from $clock -${transition}_to $port -path_delay $side -group_path_count 1] {$end data_arrival_time}]
          if {[llength $figures]} {
            puts $channel "$name $check [get_name $clock] $transition [format %.3f [sta::time_sta_ui [lindex $figures 0]]]"
          }
        }
      }
    }
  }
}
