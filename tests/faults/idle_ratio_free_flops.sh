#!/bin/bash
set -u

database=${DATABASE:-build/nashira_rtu/6_place.odb}
work=${FAULT_DIR:-build/faults}/idle_ratio_free_flops
rm -rf $work
mkdir -p $work

# 20,000 flops on the ungated core clock, each toggling through its own QN,
# as registers left outside the clock gates would: they draw the same power
# in the idle window as under load, and the outputs are untouched
cat > $work/plant.tcl <<'TCL'
read_db $::env(DATABASE)
set db [ord::get_db]
set block [ord::get_db_block]
set master [$db findMaster DFFHQNx1_ASAP7_75t_L]
set clock [[$block findBTerm clk] getNet]
if {$master eq "NULL" || $clock eq "NULL"} {
  error "no flop master or no clk net"
}
for {set i 0} {$i < 20000} {incr i} {
  set flop [odb::dbInst_create $block $master free_flop_$i]
  set loop [odb::dbNet_create $block free_flop_loop_$i]
  [$flop findITerm CLK] connect $clock
  [$flop findITerm D] connect $loop
  [$flop findITerm QN] connect $loop
}
puts "added 20000 free-running flops on [$clock getName]"
write_db $::env(WORK)/free_flops.odb
TCL
DATABASE=$database WORK=$work openroad -no_init -no_splash -exit -threads 2 $work/plant.tcl > $work/plant.log 2>&1
if [ $? -ne 0 ]; then
  tail -n 5 $work/plant.log
  echo "MISSED idle_ratio_free_flops: the fault could not be planted"
  exit 1
fi
grep added $work/plant.log

DATABASE=$work/free_flops.odb SPEF= OUT=$work/run scripts/idle_ratio.sh > $work/check.log 2>&1
status=$?
grep -E "^(idle ratio|standard-cell)" $work/check.log
echo "idle_ratio_free_flops: exit $status, $(tail -n 1 $work/check.log)"
if [ $status -eq 0 ] || ! grep -q "FAIL idle_ratio: idle ratio .* is above" $work/check.log; then
  echo "MISSED idle_ratio_free_flops"
  exit 1
fi
echo "CAUGHT idle_ratio_free_flops"
