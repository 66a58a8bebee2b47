#!/bin/bash
set -u
cd "$(dirname "$0")/.."
source scripts/listed.sh

threads=${THREADS:-4}
jobs=${JOBS:-3}
logs=build/ci
mkdir -p $logs
passed=0
open=0
failed=0
start=$(date +%s)

finish() {
  local name=$1
  local status=$2
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "ok      $name ($(( $(date +%s) - start )) s)"
  else
    failed=$((failed + 1))
    echo "FAILED  $name (log in $logs/$name.log)"
    tail -n 25 $logs/$name.log
  fi
}

# an own check judged against signoff/pending: a listed miss is open
judged() {
  local name=$1
  local status=$2
  local design=$3
  judge ${name%_rev1} $status $design
  case $? in
    0) finish $name 0 ;;
    1) open=$((open + 1)); echo "open    $name (log in $logs/$name.log)" ;;
    *) finish $name 1 ;;
  esac
}

# the revision 1 sources: the frozen ones with the change's patches
make --no-print-directory rev1-sources > $logs/rev1_sources.log 2>&1
finish rev1_sources $?

# model tests of both revisions
python3 -m pytest -q model > $logs/model.log 2>&1
finish model $?
python3 -m pytest -q build/rev1/src/model > $logs/rev1_model.log 2>&1
finish rev1_model $?

# bench, coverage, mutants and the four-state reset simulation need no
# layout, so they run beside the flow, for the frozen design and the change
signoff run signoff/nashira_rtu.toml --only lock,design,bench,coverage,mutants -j $jobs --out build/signoff/ci > $logs/function.log 2>&1 &
function_job=$!
signoff run signoff/nashira_rtu_rev1.toml --only lock,design,bench,coverage,mutants -j $jobs --out build/signoff/ci_rev1 > $logs/rev1_function.log 2>&1 &
rev1_function_job=$!
scripts/sim_reset_x.sh > $logs/reset_x.log 2>&1 &
reset_job=$!
RTL_DIR=build/rev1/src/rtl BENCH_DIR=build/rev1/src/tb OUT=build/reset_x_rev1 scripts/sim_reset_x.sh > $logs/reset_x_rev1.log 2>&1 &
rev1_reset_job=$!

# flow through global placement; the early constraint check runs on that
# database while detailed placement legalises it for the floorplan targets
make --no-print-directory gpl THREADS=$threads > $logs/flow.log 2>&1
finish gpl $?
signoff run signoff/nashira_rtu.toml --early build/nashira_rtu/5_gpl.odb > $logs/early.log 2>&1 &
early_job=$!
make --no-print-directory place THREADS=$threads > $logs/place.log 2>&1
finish place $?

# floorplan and scan targets on the legal placement
DATABASE=build/nashira_rtu/6_place.odb REQUIRE_CHAINS=1 openroad -no_init -exit scripts/check_floorplan.tcl > $logs/floorplan.log 2>&1
finish floorplan $?
DATABASE=build/nashira_rtu/6_place.odb openroad -no_init -exit scripts/check_slvt.tcl > $logs/slvt.log 2>&1
finish slvt $?

wait $early_job
finish early $?
wait $reset_job
judged reset_x $? nashira_rtu
wait $rev1_reset_job
judged reset_x_rev1 $? nashira_rtu_rev1
wait $function_job
finish function $?
grep -E '^(PASS|FAIL|OPEN|ERROR) |SIGNOFF|note: survivor' $logs/function.log
wait $rev1_function_job
finish rev1_function $?
grep -E '^(PASS|FAIL|OPEN|ERROR) |SIGNOFF|note: survivor' $logs/rev1_function.log

echo "ci: $passed passed, $open open, $failed failed in $(( $(date +%s) - start )) s"
[ $failed -eq 0 ]
