#!/bin/bash
set -u

python=${PYTHON_EXE:-python3}
work=${FAULT_DIR:-build/faults}/drc_windows
rm -rf $work
mkdir -p $work/empty $work/no_report $work/damaged $work/off_grid

# windows drawn as the drc check writes them, on the die of the macro, with
# wires that reach the 0.6 um border of tile 3,4
cat > $work/plant.py <<'PYTHON'
import sys
import klayout.db as db

width = 135.918
height = 179.28
column_width = width / 14
row_height = height / 18


def window(path, shift):
    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("nashira_rtu")
    top.shapes(layout.layer(235, 0)).insert(db.DBox(0, 0, width, height))
    left = 3 * column_width - 0.6 + shift
    bottom = 4 * row_height - 0.6
    right = 4 * column_width + 0.6 + shift
    upper = 5 * row_height + 0.6
    top.shapes(layout.layer(20, 0)).insert(db.DBox(left, bottom, right, bottom + 0.018))
    top.shapes(layout.layer(20, 0)).insert(db.DBox(left, upper - 0.018, right, upper))
    top.shapes(layout.layer(30, 0)).insert(db.DBox(left, bottom, left + 0.018, upper))
    top.shapes(layout.layer(30, 0)).insert(db.DBox(right - 0.018, bottom, right, upper))
    layout.write(path)


work = sys.argv[1]
window(f"{work}/no_report/window0.gds", 0)
window(f"{work}/damaged/window0.gds", 0)
window(f"{work}/off_grid/window0.gds", column_width / 2)
PYTHON
$python $work/plant.py $work > $work/plant.log 2>&1
if [ $? -ne 0 ]; then
  tail -n 5 $work/plant.log
  echo "MISSED drc_windows: the faults could not be planted"
  exit 1
fi

# the damaged window loses its second half, and it and the shifted one get
# a report, so that each fails for its planted fault alone
size=$(stat -c %s $work/damaged/window0.gds)
head -c $((size / 2)) $work/damaged/window0.gds > $work/damaged/cut.gds
mv $work/damaged/cut.gds $work/damaged/window0.gds
touch $work/damaged/window0.lyrdb $work/off_grid/window0.lyrdb

missed=0
run() {
  name=$1
  reason=$2
  $python scripts/drc_windows.py $work/$name > $work/$name.log 2>&1
  status=$?
  echo "$name: exit $status, $(tail -n 1 $work/$name.log)"
  if [ $status -eq 0 ] || ! grep -qE "$reason" $work/$name.log; then
    echo "  expected: $reason"
    missed=1
  fi
}
run missing "FAIL drc_windows: no folder"
run empty "FAIL drc_windows: no window in"
run no_report "FAIL drc_windows: .*window0.gds has no report"
run damaged "FAIL drc_windows: cannot read .*window0.gds"
run off_grid "FAIL drc_windows: .*window0.gds lies off the grid"

if [ $missed -ne 0 ]; then
  echo "MISSED drc_windows"
  exit 1
fi
echo "CAUGHT drc_windows"
