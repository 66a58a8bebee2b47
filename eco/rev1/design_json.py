#!/usr/bin/env python3
import json
import sys

# design.json of the patched copy: the same design, with its sources, bench,
# cases and model taken from the copy
source, copy = sys.argv[1], sys.argv[2].rstrip("/")
design = json.load(open(source))


def moved(path):
    return f"{copy}/{path}"


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["bench"]["data"] = [moved(path) for path in design["bench"]["data"]]
design["bench"]["plusargs"] = [f"{run} +cases={copy}/tests/cases" for run in design["bench"]["plusargs"]]
design["model"] = moved(design["model"])
json.dump(design, sys.stdout, indent=2)
print()
