#!/bin/bash
set -u

out=${OUT:-build/reset_x}
rtl=${RTL_DIR:-rtl}
bench=${BENCH_DIR:-tb}
limit=${TIME_LIMIT:-600}

fail() {
  echo "FAIL sim_reset_x: $1"
  exit 1
}

for tool in iverilog vvp timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
sources=$(ls $rtl/*.sv 2> /dev/null)
[ -n "$sources" ] || fail "no sources in $rtl"
mkdir -p "$out" || fail "cannot create $out"

# compile
iverilog -g2012 -o "$out/reset_x.vvp" -s reset_x_tb $bench/reset_x_tb.sv $sources models/*.v > "$out/compile.log" 2>&1
status=$?
# icarus notes that some always_comb selects widen the sensitivity, which is harmless
grep -iE "error:|syntax error|sorry:|unsupported" "$out/compile.log" | grep -v "constant selects in always_\* processes" | head -n 20
if [ $status -ne 0 ]; then
  fail "iverilog stopped with status $status, see $out/compile.log"
fi

# simulate
timeout $limit vvp -n "$out/reset_x.vvp" > "$out/sim.log" 2>&1
status=$?
grep -E "^(unknown|checked|RESULT)" "$out/sim.log"
if [ $status -eq 124 ]; then
  fail "simulation ran past $limit s"
fi
if [ $status -ne 0 ]; then
  fail "vvp stopped with status $status, see $out/sim.log"
fi
grep -q "^RESULT PASS$" "$out/sim.log" && ! grep -q "^RESULT FAIL$" "$out/sim.log" || fail "a control output is unknown or the run is incomplete, see $out/sim.log"
echo "PASS sim_reset_x"
