source [file dirname [info script]]/common.tcl

# One mode a session, because a port delay with a reference pin can't be
# replaced. Both corners are loaded, so each port delay counts from the
# register nearest the mean clock arrival at both, as in the final report.
set mode $::env(VIEW_MODE)
set views $build/views
file mkdir $views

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
read_db $build/7_final.odb
foreach corner {slow fast} {
  read_spef -corner $corner $build/7_final_$corner.spef
}

# the written constraints name the reference registers and propagate the
# clocks, so they stand without the helper that chose them
set ::clock_tree_built 1
read_sdc $project/constraints/nashira_rtu_$mode.sdc
write_sdc -no_timestamp $views/nashira_rtu_$mode.sdc
