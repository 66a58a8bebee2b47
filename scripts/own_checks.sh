#!/bin/bash
set -u
cd "$(dirname "$0")/.."

build=build/nashira_rtu
final=$build/7_final.odb
logs=$build/own
mkdir -p $logs
passed=0
failed=0

run() {
  local name=$1
  shift
  if "$@" > $logs/$name.log 2>&1; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
  tail -n 1 $logs/$name.log
}

run floorplan env DATABASE=$final START_DATABASE=$build/4_scan.odb REQUIRE_CHAINS=1 openroad -no_init -exit scripts/check_floorplan.tcl
run slvt env DATABASE=$final openroad -no_init -exit scripts/check_slvt.tcl
run paths env DATABASE=$final SPEF=$build/7_final_slow.spef openroad -no_init -exit scripts/report_paths.tcl
run channel python3 scripts/channel_crossing.py $build/7_final.def
run reset_x scripts/sim_reset_x.sh
run scan_shift scripts/scan_shift.sh
run idle_ratio env DATABASE=$final SPEF=$build/7_final_slow.spef scripts/idle_ratio.sh
run faults scripts/run_faults.sh

echo "own checks: $passed passed, $failed failed"
[ $failed -eq 0 ]
