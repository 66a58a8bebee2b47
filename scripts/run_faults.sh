#!/bin/bash
set -u

logs=${FAULT_DIR:-build/faults}/logs
mkdir -p $logs
names=()
jobs=()

# each case plants its fault in a folder of its own, so they run side by side
for fault in tests/faults/*.sh; do
  name=$(basename $fault .sh)
  bash $fault > $logs/$name.log 2>&1 &
  names+=($name)
  jobs+=($!)
done

if [ ${#names[@]} -eq 0 ]; then
  echo "FAIL run_faults: no fault cases found"
  exit 1
fi

missed=""
for index in ${!jobs[@]}; do
  name=${names[$index]}
  wait ${jobs[$index]}
  status=$?
  echo "== $name"
  cat $logs/$name.log
  [ $status -eq 0 ] || missed="$missed $name"
done

if [ -n "$missed" ]; then
  echo "FAIL run_faults: not caught:$missed"
  exit 1
fi
echo "PASS run_faults"
