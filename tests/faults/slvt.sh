#!/bin/bash
set -u

database=${DATABASE:-build/nashira_rtu/6_place.odb}
work=${FAULT_DIR:-build/faults}/slvt
rm -rf $work
mkdir -p $work

# three cells in ten swapped to their slvt twins, the dont_touch spares aside
cat > $work/plant.tcl <<'TCL'
read_db $::env(DATABASE)
set db [ord::get_db]
set count 0
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} continue
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $name -> stem flavor]} continue
  if {[incr count] % 10 >= 3} continue
  set twin [$db findMaster ${stem}SL]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr swapped
  }
}
puts "swapped $swapped cells"
write_db $::env(WORK)/slvt.odb
TCL
DATABASE=$database WORK=$work openroad -no_init -no_splash -exit -threads 2 $work/plant.tcl > $work/plant.log 2>&1
if [ $? -ne 0 ]; then
  tail -n 5 $work/plant.log
  echo "MISSED slvt: the fault could not be planted"
  exit 1
fi
grep swapped $work/plant.log

DATABASE=$work/slvt.odb openroad -no_init -no_splash -exit -threads 2 scripts/check_slvt.tcl > $work/check.log 2>&1
status=$?
echo "slvt: exit $status, $(tail -n 1 $work/check.log)"
if [ $status -eq 0 ] || ! grep -q "FAIL check_slvt: slvt share" $work/check.log; then
  echo "MISSED slvt"
  exit 1
fi
echo "CAUGHT slvt"
