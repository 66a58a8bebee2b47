#!/bin/bash
set -u

work=${FAULT_DIR:-build/faults}/reset_x
rm -rf $work
mkdir -p $work/rtl
cp ${RTL_DIR:-rtl}/*.sv $work/rtl/

# out_valid loses its reset
sed -i 's/out_valid <= 1'"'"'b0;/out_valid <= out_valid;/' $work/rtl/rtu_egress.sv
if ! grep -q "out_valid <= out_valid;" $work/rtl/rtu_egress.sv; then
  echo "MISSED reset_x: the fault could not be planted"
  exit 1
fi

RTL_DIR=$work/rtl OUT=$work/sim scripts/sim_reset_x.sh > $work/check.log 2>&1
status=$?
head -n 3 $work/check.log
echo "reset_x: exit $status, $(tail -n 1 $work/check.log)"
if [ $status -eq 0 ] || ! grep -q "FAIL sim_reset_x: a control output is unknown" $work/check.log; then
  echo "MISSED reset_x"
  exit 1
fi
echo "CAUGHT reset_x"
