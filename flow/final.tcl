source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/report.tcl
load_design [expr {[info exists ::env(FINAL_FROM)] ? $::env(FINAL_FROM) : "9_grid.odb"}]

set_routing_layers -signal M2-M7 -clock M4-M7
connect_supplies

# database, layout and netlist, ahead of extraction, which drops the
# router's patches
write_db $build/7_final.odb
write_def $build/7_final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $build/7_final.v

# extracted timing at both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner {slow fast} {
  write_spef $build/7_final_$corner.spef
}
foreach corner {slow fast} {
  read_spef -corner $corner $build/7_final_$corner.spef
}
set ::clock_tree_built 1
read_sdc $func_sdc
routed_report 7_final
