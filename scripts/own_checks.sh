#!/bin/bash
set -u
cd "$(dirname "$0")/.."
source scripts/listed.sh

# the frozen design by default; the change gives its build folder and the
# patched copy of its sources, and takes the frozen build as its start
build=${BUILD:-build/nashira_rtu}
design=${DESIGN_NAME:-nashira_rtu}
sources=${REV1_SOURCES:-.}
base=${BASE_BUILD:-build/nashira_rtu}
final=$build/7_final.odb
logs=$build/own
mkdir -p $logs
names=()
jobs=()

# the checks are independent, so they run side by side
start() {
  local name=$1
  shift
  "$@" > $logs/$name.log 2>&1 &
  names+=($name)
  jobs+=($!)
}

start floorplan env DATABASE=$final START_DATABASE=$base/4_scan.odb REQUIRE_CHAINS=1 openroad -no_init -exit scripts/check_floorplan.tcl
start slvt env DATABASE=$final openroad -no_init -exit scripts/check_slvt.tcl
start paths env DATABASE=$final SPEF=$build/7_final_slow.spef openroad -no_init -exit scripts/report_paths.tcl
start channel python3 scripts/channel_crossing.py $build/7_final.def
start reset_x env RTL_DIR=$sources/rtl BENCH_DIR=$sources/tb OUT=$logs/reset_x scripts/sim_reset_x.sh
start scan_shift env DATABASE=$final OUT=$logs/scan_shift scripts/scan_shift.sh
start idle_ratio env DATABASE=$final SPEF=$build/7_final_slow.spef BENCH_DIR=$sources/tb OUT=$logs/idle_ratio scripts/idle_ratio.sh
start faults env DATABASE=$base/6_place.odb RTL_DIR=$sources/rtl FAULT_DIR=$logs/faults scripts/run_faults.sh

# a miss listed in signoff/pending is open; every other miss fails
passed=0
open=0
failed=0
for index in ${!jobs[@]}; do
  wait ${jobs[$index]}
  status=$?
  tail -n 1 $logs/${names[$index]}.log
  judge ${names[$index]} $status $design
  case $? in
    0) passed=$((passed + 1)) ;;
    1) open=$((open + 1)) ;;
    *) failed=$((failed + 1)) ;;
  esac
done

echo "own checks on $design: $passed passed, $open open, $failed failed"
[ $failed -eq 0 ]
