#!/bin/bash
set -u
cd "$(dirname "$0")/../.."

work=${FAULT_DIR:-build/faults}/gds_digest
rm -rf $work
mkdir -p $work

# four small streams: one layout at two dates, a moved corner, and a cut end
python3 - $work <<'PYTHON' || { echo "FAIL gds_digest fault: cannot write the streams"; exit 1; }
import struct
import sys

work = sys.argv[1]


def record(kind, data_type, payload=b""):
    return struct.pack(">HBB", 4 + len(payload), kind, data_type) + payload


def stream(year, corner):
    dates = struct.pack(">12h", year, 1, 2, 3, 4, 5, year, 1, 2, 3, 4, 5)
    points = [0, 0, corner, 0, corner, 100, 0, 100, 0, 0]
    return b"".join([
        record(0x00, 0x02, struct.pack(">h", 600)),
        record(0x01, 0x02, dates),
        record(0x02, 0x06, b"LIB\0"),
        record(0x03, 0x05, bytes.fromhex("3e4189374bc6a7f0 3944b82fa09b5a50")),
        record(0x05, 0x02, dates),
        record(0x06, 0x06, b"TOP\0"),
        record(0x08, 0x00),
        record(0x0D, 0x02, struct.pack(">h", 1)),
        record(0x0E, 0x02, struct.pack(">h", 0)),
        record(0x10, 0x03, struct.pack(">10i", *points)),
        record(0x11, 0x00),
        record(0x07, 0x00),
        record(0x04, 0x00),
    ])


open(f"{work}/first.gds", "wb").write(stream(2025, 200))
open(f"{work}/later.gds", "wb").write(stream(2026, 200))
open(f"{work}/moved.gds", "wb").write(stream(2025, 201))
open(f"{work}/cut.gds", "wb").write(stream(2025, 200)[:-4])
PYTHON

digest() {
  python3 scripts/gds_digest.py $work/$1.gds | cut -d' ' -f1
}
first=$(digest first)
[ -n "$first" ] || { echo "FAIL gds_digest fault: no digest of the clean stream"; exit 1; }
[ "$first" = "$(digest later)" ] || { echo "FAIL gds_digest fault: dates alone change the digest"; exit 1; }
[ "$first" != "$(digest moved)" ] || { echo "FAIL gds_digest fault: a moved corner was not seen"; exit 1; }
if python3 scripts/gds_digest.py $work/cut.gds > $work/cut.log 2>&1; then
  echo "FAIL gds_digest fault: a stream without its end passed"
  exit 1
fi
grep -q "no end-of-library record" $work/cut.log || { echo "FAIL gds_digest fault: the cut stream failed for another reason"; cat $work/cut.log; exit 1; }
echo "PASS gds_digest fault: dates ignored, a moved corner and a cut stream caught"
