#!/bin/bash
set -u

build=build/nashira_rtu
if [ -z "${DATABASE:-}" ]; then
  for stage in 7_final 9_eco 8_route 7_cts 6_place; do
    if [ -f $build/$stage.odb ]; then
      DATABASE=$build/$stage.odb
      break
    fi
  done
fi
database=${DATABASE:-$build/6_place.odb}
spef=${SPEF:-}
if [ -z "$spef" ] && [ -f "${database%.odb}.spef" ]; then
  spef=${database%.odb}.spef
fi
out=${OUT:-build/idle_ratio}
limit=${TIME_LIMIT:-1800}
bench=${BENCH_DIR:-tb}
threads=${THREADS:-4}
ratio_limit=15
lib=${FLOW_HOME:-/nonexistent}/platforms/asap7/lib/NLDM
start=$(date +%s)

fail() {
  echo "FAIL idle_ratio: $1"
  exit 1
}

for tool in openroad yosys verilator timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
[ -f "$database" ] || fail "database $database not found"
[ -z "$spef" ] || [ -f "$spef" ] || fail "parasitics $spef not found"
[ -d "$lib" ] || fail "liberty not found in $lib"
rm -rf "$out"
mkdir -p "$out" || fail "cannot create $out"
out=$(realpath "$out")

# netlist
echo "read_db $database
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out/netlist.v" > "$out/netlist.tcl"
timeout $limit openroad -no_init -no_splash -exit "$out/netlist.tcl" > "$out/netlist.log" 2>&1
[ $? -eq 0 ] && [ -s "$out/netlist.v" ] || fail "no netlist written from $database, see $out/netlist.log"

# cell models from the typical liberty; liberty gives the clock gate no
# function, so it takes the project model, renamed for each flavor
commands=""
for vt in LVT RVT SLVT; do
  for file in AO_${vt}_TT_nldm_211120.lib.gz INVBUF_${vt}_TT_nldm_220122.lib.gz OA_${vt}_TT_nldm_211120.lib.gz \
      SIMPLE_${vt}_TT_nldm_211120.lib.gz SEQ_${vt}_TT_nldm_220123.lib; do
    commands="$commands read_liberty -ignore_miss_func $lib/asap7sc7p5t_$file;"
  done
done
yosys -q -p "$commands write_verilog -noattr $out/cells.v" > "$out/models.log" 2>&1 || fail "yosys could not read the liberty, see $out/models.log"
for flavor in L R SL; do
  sed "s/_ASAP7_75t_L\b/_ASAP7_75t_$flavor/" models/ICGx1_ASAP7_75t_L.v
done > "$out/clock_gates.v"
missing=""
for master in $(grep -oE '^ [A-Za-z_][A-Za-z0-9_]* ' "$out/netlist.v" | sort -u | grep -vxE ' (assign|input|output|inout|wire) '); do
  grep -q "^module $master\b" "$out/cells.v" "$out/clock_gates.v" models/*.v || missing="$missing $master"
done
[ -z "$missing" ] || fail "no model for$missing"

# bench on the netlist; the run takes seconds, so the c++ is built without
# optimisation, which saves most of the build time
timeout $limit verilator --binary --timing --trace -Wno-fatal -Wno-lint -Wno-style --top-module idle_ratio_top \
  --build-jobs $threads -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" -Mdir "$out/obj" -o sim $bench/idle_ratio_top.sv $bench/nashira_rtu_tb.sv \
  "$out/netlist.v" "$out/cells.v" "$out/clock_gates.v" models/fakeregfile_128x64.v > "$out/build.log" 2>&1
[ $? -eq 0 ] && [ -x "$out/obj/sim" ] || fail "verilator build failed, see $out/build.log"

# workload, first for its windows
timeout $limit "$out/obj/sim" +test=workload > "$out/workload.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "workload ran past $limit s"
grep -q "^BENCH PASS" "$out/workload.log" || fail "workload does not pass on the netlist, see $out/workload.log"
figure() {
  sed -n "s/^FIGURE $1 \([0-9][0-9]*\)$/\1/p" "$out/workload.log" | tail -n 1
}
load_start=${LOAD_START_NS:-$(figure load_start_ns)}
load_end=${LOAD_END_NS:-$(figure load_end_ns)}
idle_start=${IDLE_START_NS:-$(figure idle_start_ns)}
idle_end=${IDLE_END_NS:-$(figure idle_end_ns)}
for value in "$load_start" "$load_end" "$idle_start" "$idle_end"; do
  [[ "$value" =~ ^[0-9]+$ ]] || fail "workload windows not found in $out/workload.log"
done
[ $load_end -gt $load_start ] && [ $idle_end -gt $idle_start ] || fail "empty window"
echo "load window $load_start to $load_end ns, idle window $idle_start to $idle_end ns"

# activity of each window, then power at the typical corner
run_window() {
  name=$1
  timeout $limit "$out/obj/sim" +test=workload +dump_file=$out/$name.vcd +dump_from_ns=$2 +dump_to_ns=$3 > "$out/$name.sim.log" 2>&1 &&
  grep -q "^DUMP to" "$out/$name.sim.log" &&
  # the power tool takes the identifier after a real value for a time stamp
  # (stoll), so the bench's real variables leave the dump
  sed -i -e '/\$var real /d' -e '/^r/d' "$out/$name.vcd" &&
  DATABASE=$database VCD=$out/$name.vcd SCOPE=idle_ratio_top/bench/dut SPEF=$spef \
    timeout $limit openroad -no_init -no_splash -exit -threads 2 scripts/idle_ratio.tcl > "$out/$name.power.log" 2>&1
}
run_window load $load_start $load_end &
load_job=$!
run_window idle $idle_start $idle_end &
idle_job=$!
wait $load_job
load_status=$?
wait $idle_job
idle_status=$?
for name in load idle; do
  grep -E "^(netlist|clock tree|parasitics|FAIL)" "$out/$name.power.log" 2> /dev/null | sed "s/^/$name: /"
done
[ $load_status -eq 0 ] || fail "load window did not run to a power figure, see $out/load.*.log"
[ $idle_status -eq 0 ] || fail "idle window did not run to a power figure, see $out/idle.*.log"
grep -A2 "^Annotated" "$out/load.power.log" | head -n 3

load=$(sed -n 's/^POWER .* cells \(\S*\) W$/\1/p' "$out/load.power.log")
idle=$(sed -n 's/^POWER .* cells \(\S*\) W$/\1/p' "$out/idle.power.log")
[ -n "$load" ] && [ -n "$idle" ] || fail "no standard-cell power in the power logs"
grep "^POWER" "$out/load.power.log" | sed "s/^POWER/load window:/"
grep "^POWER" "$out/idle.power.log" | sed "s/^POWER/idle window:/"
spares=$(sed -n 's/^SPARES \([0-9]*\) cells leakage \(\S*\) W$/\1 \2/p' "$out/idle.power.log")
[ -n "$spares" ] || fail "no spare-cell line in $out/idle.power.log"
echo "spare cells: ${spares% *}, leakage $(awk -v w=${spares#* } 'BEGIN { printf "%.4f", w * 1000 }') mW at TT, within the standard-cell figures"
ratio=$(awk -v idle=$idle -v load=$load 'BEGIN { if (load > 0) printf "%.2f", 100 * idle / load; else print "none" }')
[ "$ratio" != "none" ] || fail "no load power"
echo "standard-cell power: load $(awk -v w=$load 'BEGIN { printf "%.3f", w * 1000 }') mW, idle $(awk -v w=$idle 'BEGIN { printf "%.3f", w * 1000 }') mW"
echo "idle ratio $ratio% (limit $ratio_limit%)"
echo "run time $(( $(date +%s) - start )) s"
awk -v ratio=$ratio -v limit=$ratio_limit 'BEGIN { exit !(ratio <= limit) }' || fail "idle ratio $ratio% is above $ratio_limit%"
echo "PASS idle_ratio"
