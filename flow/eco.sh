#!/bin/bash
# ECO stage: extraction of the routed block, then the repair in flow/eco.tcl.
# The router can stop on a pin that lost its access point (DRT-1231) on a
# net that the repair did not touch. Each such pin is written down and the
# repair runs again from the routed database with that pin's net rerouted
# as well; if the same pin stops it twice, the last attempt reroutes every
# signal net along its global route. The attempts are deterministic at a
# fixed thread count.
set -euo pipefail
: "${BUILD_DIR:?}" "${OPENROAD_CMD:?}"
pins=$BUILD_DIR/tmp/eco_access_pins.txt
mkdir -p "$BUILD_DIR/tmp" "$BUILD_DIR/logs"
rm -f "$pins"
EXTRACT_STEM=8_route $OPENROAD_CMD flow/extract.tcl
all=
for attempt in 1 2 3 4; do
  log=$BUILD_DIR/logs/eco_attempt$attempt.log
  if env ECO_ACCESS_PINS="$pins" ${all:+ECO_REROUTE_ALL=1} $OPENROAD_CMD flow/eco.tcl > "$log" 2>&1; then
    cat "$log"
    echo "eco: done on attempt $attempt${all:+, every signal net rerouted}"
    exit 0
  fi
  new=$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point$/\1/p' "$log")
  if [ -z "$new" ] || [ -n "$all" ]; then
    tail -n 30 "$log"
    echo "eco: attempt $attempt failed"
    exit 1
  fi
  echo "eco: attempt $attempt stopped on a pin without access point: $new"
  if [ -f "$pins" ] && grep -qxF "$new" "$pins"; then
    echo "eco: the same pin stopped it twice, so every signal net is rerouted"
    all=1
  fi
  echo "$new" >> "$pins"
done
echo "eco: no attempt routed"
exit 1
