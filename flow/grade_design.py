#!/usr/bin/env python3
import json
import sys

path, folder, settings, sdc = sys.argv[1:5]
periods = dict(item.split("=") for item in sys.argv[5:])
design = json.load(open(path))
design["files"] = [f"{folder}/{name}" for name in design["files"]]
design["bench"]["files"] = [f"{folder}/{name}" for name in design["bench"]["files"]]
design["model"] = f"{folder}/{design['model']}"
design["flow"] = {"config": settings, "sdc": [sdc]}
for clock in design["clocks"]:
    period = float(periods.pop(clock["port"]))
    clock["period_ns"] = period
    clock["target_ns"] = period
if periods:
    sys.exit(f"no clock port {' '.join(periods)} in {path}")
json.dump(design, open(path, "w"), indent=2)
