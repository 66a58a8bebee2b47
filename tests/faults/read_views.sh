#!/bin/bash
set -u

work=${FAULT_DIR:-build/faults}/read_views
rm -rf $work
mkdir -p $work

# A whole read-back takes about six minutes, so each fault is planted in the
# port figures that the comparison reads: one figure of each kind made 2 ps
# optimistic in turn, with every other figure 0.5 ps pessimistic.
block="in_valid setup rise 131.7
in_valid hold fall 300.8
out_valid clock_to_output_max rise 639.9
out_valid clock_to_output_min fall 405.6"
missed=""
for check in setup hold clock_to_output_max clock_to_output_min; do
  mkdir -p $work/$check
  for corner in slow fast; do
    echo "$block" > $work/$check/block_$corner.txt
    echo "$block" | awk -v check=$check -v corner=$corner '{
      offset = $2 == "clock_to_output_min" ? -1 : 1
      if ($2 == check && corner == "fast")
        offset *= -4
      printf "%s %s %s %.1f\n", $1, $2, $3, $4 + offset * 0.5
    }' > $work/$check/model_$corner.txt
  done
  VIEWS=$work OUT=$work/$check VIEW_STEP=compare openroad -no_init -no_splash -exit scripts/read_views.tcl > $work/$check/check.log 2>&1
  status=$?
  echo "read_views $check: exit $status, $(grep '^worst optimism fast' $work/$check/check.log)"
  if [ $status -eq 0 ] || ! grep -q "FAIL read_views: the models are optimistic by more than 1.0 ps in 1 figures" $work/$check/check.log; then
    missed="$missed $check"
  fi
done

# a clock-to-output figure that the models lack
mkdir -p $work/missing
for corner in slow fast; do
  echo "$block" > $work/missing/block_$corner.txt
  echo "$block" | head -n 3 > $work/missing/model_$corner.txt
done
VIEWS=$work OUT=$work/missing VIEW_STEP=compare openroad -no_init -no_splash -exit scripts/read_views.tcl > $work/missing/check.log 2>&1
status=$?
echo "read_views missing: exit $status, $(grep '^FAIL' $work/missing/check.log)"
if [ $status -eq 0 ] || ! grep -q "FAIL read_views: 2 port figures found on one side only" $work/missing/check.log; then
  missed="$missed missing"
fi

if [ -n "$missed" ]; then
  echo "MISSED read_views:$missed"
  exit 1
fi
echo "CAUGHT read_views"
