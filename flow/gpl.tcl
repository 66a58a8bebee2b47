source [file dirname [info script]]/common.tcl
load_design 4_scan.odb

set db [ord::get_db]
set block [ord::get_db_block]

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* *_ASAP7_75t_SL}
set_routing_layers -signal M2-M7 -clock M4-M7

# global placement
# the routability mode is left out because its congestion estimate peaks only
# over the register files, where it has no cell to inflate, and the global
# route of the placement has no overflow
global_placement -timing_driven -density 0.62 -pad_left 1 -pad_right 1

source [file dirname [info script]]/scan_stitch.tcl

connect_supplies
estimate_parasitics -placement
write_db $build/5_gpl.odb
stage_report 5_gpl
