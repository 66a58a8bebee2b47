set build $::env(BUILD_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set project [file normalize [file dirname [info script]]/..]
set func_sdc $project/constraints/nashira_rtu_func.sdc

proc load_design {database} {
  global build platform func_sdc

  # kit liberty noise: output timing groups, and arcs that differ between corners
  suppress_message STA 1212
  suppress_message STA 1111
  # spare cells are dont_touch and already joined to the supplies
  suppress_message ODB 383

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
  # the platform leaves the chip grid layers without resistance
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.4e-1
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.4e-1
}

proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect

  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} continue
      if {[$iterm getNet] eq "NULL"} {
        puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        incr open
      }
    }
  }
  if {$open} {
    error "$open supply pins are unconnected"
  }
}

proc stage_report {stage} {
  global build

  set file $build/reports/$stage.rpt
  sta::redirect_file_begin $file
  report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
  report_checks -path_delay min -group_path_count 3 -digits 1
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    sta::report_line "$corner setup [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $scene max]]] ps"
    sta::report_line "$corner hold [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $scene min]]] ps"
  }
  report_tns -digits 1
  report_wns -digits 1
  report_tns -min -digits 1
  report_worst_slack -min -digits 1
  report_design_area
  sta::redirect_file_end

  sta::redirect_file_append_begin $file
  check_setup -verbose
  sta::redirect_file_end
  set channel [open $file]
  set setup_text [read $channel]
  close $channel

  if {[regexp {(\d+) unconstrained endpoints} $setup_text -> count] && $count > 0} {
    error "$stage: $count unconstrained endpoints"
  }
}
