#!/usr/bin/env python3
"""A level's design file at the revision: the same sources and bench, with the core clock's new period.

    revision_design.py DESIGN.json PERIOD_NS > REVISED.json

The sign-off command runs the bench at the first clock's period, so the bench's throughput figure and the
power workload then come at the revision's clock.
"""
import json
import sys

design = json.load(open(sys.argv[1]))
period = float(sys.argv[2])
core = [clock for clock in design["clocks"] if clock["port"] == "core_clk"]
if len(core) != 1 or design["clocks"][0] is not core[0]:
    sys.exit(f"{sys.argv[1]}: core_clk is not the first clock")
core[0]["period_ns"] = period
core[0]["target_ns"] = period
json.dump(design, sys.stdout, indent=2)
print()
