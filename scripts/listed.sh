# sourced by the own check runners: judges one check's exit status against
# signoff/pending, where a known miss of the project's own checks stands as a
# row keyed own:CHECK:DESIGN. judge prints nothing for a pass and returns
# 0 for a pass, 1 for a listed miss (open) and 2 for a failure: an unlisted
# miss, a listed check that passes (its row must go) or a missing pending file.
judge() {
  local check=$1
  local status=$2
  local design=$3
  local pending=${PENDING_FILE:-signoff/pending}
  local listed=0
  if [ ! -f "$pending" ]; then
    echo "FAIL $check on $design: $pending not found"
    return 2
  fi
  grep -q "^own:$check:$design[[:space:]]" "$pending" && listed=1
  if [ "$status" -eq 0 ] && [ $listed -eq 0 ]; then
    return 0
  fi
  if [ "$status" -ne 0 ] && [ $listed -eq 1 ]; then
    echo "OPEN $check on $design: a known miss, listed in $pending"
    return 1
  fi
  if [ "$status" -eq 0 ]; then
    echo "FAIL $check on $design: passes but is listed in $pending, so its row must be removed"
  else
    echo "FAIL $check on $design"
  fi
  return 2
}
