#!/bin/bash
set -u

database=${DATABASE:-build/nashira_rtu/6_place.odb}
work=${FAULT_DIR:-build/faults}/idle_ratio
rm -rf $work
mkdir -p $work

# every clock gate enabled for good, so no branch of the tree stops when idle
# the gates are the registers' only load enables, so this netlist no longer
# does its job, and the script must refuse it before it computes a ratio
# rather than report one. tests/faults/idle_ratio_free_flops.sh plants the
# damage that must fail on the ratio itself.
cat > $work/plant.tcl <<'TCL'
read_db $::env(DATABASE)
set db [ord::get_db]
set block [ord::get_db_block]
set tie [odb::dbInst_create $block [$db findMaster TIEHIx1_ASAP7_75t_L] gate_enable_tie]
set high [odb::dbNet_create $block gate_enable_high]
[$tie findITerm H] connect $high
set tied 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set enable [$inst findITerm ENA]
  $enable disconnect
  $enable connect $high
  incr tied
}
if {!$tied} {
  error "no clock gate found"
}
puts "tied $tied clock gate enables high"
write_db $::env(WORK)/gates_on.odb
TCL
DATABASE=$database WORK=$work openroad -no_init -no_splash -exit $work/plant.tcl > $work/plant.log 2>&1
if [ $? -ne 0 ]; then
  tail -n 5 $work/plant.log
  echo "MISSED idle_ratio: the fault could not be planted"
  exit 1
fi
grep tied $work/plant.log

DATABASE=$work/gates_on.odb SPEF= OUT=$work/run scripts/idle_ratio.sh > $work/check.log 2>&1
status=$?
grep -E "^(idle ratio|standard-cell)" $work/check.log
echo "idle_ratio: exit $status, $(tail -n 1 $work/check.log)"
if [ $status -eq 0 ] || ! grep -q "FAIL idle_ratio: workload does not pass on the netlist" $work/check.log; then
  echo "MISSED idle_ratio"
  exit 1
fi
echo "CAUGHT idle_ratio"
