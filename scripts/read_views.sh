#!/bin/bash
set -u
cd "$(dirname "$0")/.."

build=${BUILD_DIR:-build/nashira_rtu}
views=${VIEWS:-$build/views}
database=${DATABASE:-$build/7_final.odb}
out=${OUT:-$build/read_views}
limit=${TIME_LIMIT:-3600}
start=$(date +%s)

fail() {
  echo "FAIL read_views: $1"
  exit 1
}

command -v openroad > /dev/null || fail "openroad not found"
for name in nashira_rtu.gds nashira_rtu.lef nashira_rtu.v nashira_rtu_ss.lib nashira_rtu_ff.lib \
    nashira_rtu_slow.spef nashira_rtu_fast.spef nashira_rtu_func.sdc nashira_rtu_shift.sdc nashira_rtu.pins nashira_rtu.spares; do
  [ -s "$views/$name" ] || fail "$views/$name is missing"
done
[ -f "$database" ] || fail "database $database not found"
rm -rf "$out"
mkdir -p "$out" || fail "cannot create $out"

run() {
  local name=$1
  shift
  env VIEWS=$views OUT=$out DATABASE=$database "$@" \
    timeout $limit openroad -no_init -no_splash -exit -threads 1 scripts/read_views.tcl > "$out/$name.log" 2>&1
}

# the constraints name nothing outside themselves, and every object they name
# is found on the netlist
for mode in func shift; do
  sdc=$views/nashira_rtu_$mode.sdc
  if grep -nE '\b(source|read_sdc|include|exec|open|at_mean_arrival|mean_clock_arrival)\b|\.(tcl|sdc)\b' "$sdc"; then
    fail "$sdc names something outside itself"
  fi
done
run sdc_func VIEW_STEP=sdc VIEW_MODE=func &
func_job=$!
run sdc_shift VIEW_STEP=sdc VIEW_MODE=shift &
shift_job=$!
wait $func_job
func_status=$?
wait $shift_job
shift_status=$?
for mode in func shift; do
  status=${mode}_status
  [ ${!status} -eq 0 ] || fail "$mode constraints were not read, see $out/sdc_$mode.log"
  if sed -n '/^reading /,/^read /p' "$out/sdc_$mode.log" | grep -E "WARNING|ERROR|Warning|Error|not found"; then
    fail "$mode constraints left something unmatched, see $out/sdc_$mode.log"
  fi
  clocks=$(grep "^clocks " "$out/sdc_$mode.log")
  [ "$clocks" = "clocks 2, propagated 2" ] || fail "$mode constraints: $clocks"
  # in shift every clock gate has its test enable at 1, through which OpenSTA
  # passes no clock edge, so the registers behind the gates read as unconstrained
  unconstrained=$(grep -oE "[0-9]+ unconstrained endpoints" "$out/sdc_$mode.log")
  echo "sdc $mode: read alone on the netlist, nothing unmatched, $clocks, ${unconstrained:-no unconstrained endpoint}"
done

# the block's own timing at each corner, one corner a session
run block_slow VIEW_STEP=block VIEW_CORNER=slow &
slow_job=$!
run block_fast VIEW_STEP=block VIEW_CORNER=fast &
fast_job=$!
wait $slow_job
slow_status=$?
wait $fast_job
fast_status=$?
for corner in slow fast; do
  status=${corner}_status
  [ ${!status} -eq 0 ] || fail "block timing at $corner stopped, see $out/block_$corner.log"
  grep -E "^(worst slack|insertion|reference|crossing|lockup)" "$out/block_$corner.log" | sed "s/^worst slack/block $corner worst slack/"
done

# the abstract and both models in a one-instance top, then the comparison
run model VIEW_STEP=model || fail "model timing stopped, see $out/model.log"
grep "^model " "$out/model.log"
if ! run compare VIEW_STEP=compare; then
  cat "$out/compare.log"
  grep -q "^FAIL read_views" "$out/compare.log" && exit 1
  fail "comparison stopped, see $out/compare.log"
fi
cat "$out/compare.log"
echo "run time $(( $(date +%s) - start )) s"
echo "PASS read_views"
