source [file dirname [info script]]/common.tcl
load_design 5_gpl.odb

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* *_ASAP7_75t_SL}
set_routing_layers -signal M2-M7 -clock M4-M7

# ports and repair at both corners
buffer_ports -inputs -outputs
connect_supplies
estimate_parasitics -placement
repair_design
repair_tie_fanout TIELOx1_ASAP7_75t_L/L
repair_tie_fanout TIEHIx1_ASAP7_75t_L/H
unset_dont_use *_ASAP7_75t_SL
set_dont_use {*x1p*_ASAP7_75t_SL *xp*_ASAP7_75t_SL}
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer"
source [file dirname [info script]]/spares.tcl
connect_supplies

# legal placement
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

write_db $build/6_place.odb

# accumulator loop and stall path
sta::redirect_file_begin $build/reports/6_place_paths.rpt
set accumulators [get_cells -hierarchical *acc_value*]
report_checks -from $accumulators -to $accumulators -group_path_count 3 -format end
report_checks -from $accumulators -to $accumulators -digits 1
set stall_flops [get_cells -hierarchical *stall_copy*]
set gate_enables [get_pins -hierarchical */ENA]
report_checks -from $stall_flops -to $gate_enables -group_path_count 3 -format end
report_checks -from $stall_flops -to $gate_enables -digits 1
sta::redirect_file_end

stage_report 6_place
