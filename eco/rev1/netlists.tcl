source [file dirname [info script]]/../../flow/common.tcl

# flat netlist of the new synthesis, and the places of the base layout's
# cells, for eco/rev1/patch.py
file mkdir $build/fix
read_db $build/1_synth.odb
write_verilog $build/fix/synth_flat.v

set base [odb::dbDatabase_create]
odb::read_db $base $::env(BASE_DIR)/7_final.odb
set block [[$base getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
set channel [open $build/fix/base_places.tsv w]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  puts $channel "[$inst getName]\t[[$inst getMaster] getName]\t$x\t$y"
}
close $channel
