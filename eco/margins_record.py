#!/usr/bin/env python3
"""Run record of the base layouts timed at the revision's clock, from the sign-off command's timing reports.

Usage: margins_record.py --commit HASH --base-commit HASH LEVEL=SIGNOFF_OUT:DEF ...
"""
import argparse
import csv
import hashlib
import json
import os
import sys
import time

MODES = ["func", "shift", "capture"]


def slacks(out, mode, corner, side):
    """Worst slack of each endpoint, in ps, of one side (max or min) of a mode at a corner."""
    path = os.path.join(out, "timing", mode, corner, "sta.tsv")
    found = []
    with open(path, newline="") as table:
        for row in csv.reader(table, delimiter="\t"):
            if row and row[0] == "slack" and row[1] == side:
                found.append(1000.0 * float(row[4]))
    if not found:
        sys.exit(f"{path}: no {side} slack")
    return found


def figures(values):
    failing = [value for value in values if value < 0.0]
    return min(values), sum(failing), len(failing)


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()[:16]


parser = argparse.ArgumentParser()
parser.add_argument("--commit", required=True)
parser.add_argument("--base-commit", required=True)
parser.add_argument("levels", nargs="+")
arguments = parser.parse_args()

rows = []
sources = []
for entry in arguments.levels:
    level, paths = entry.split("=", 1)
    out, layout = paths.split(":", 1)
    with open(os.path.join(out, "report.json")) as stream:
        report = json.load(stream)
    verdict = report["checks"]["slack"]["status"]
    stamp = time.strftime("%Y-%m-%d %H:%M", time.localtime(os.path.getmtime(layout)))
    sources.append((level, layout, digest(layout), stamp, out, verdict))
    for mode in MODES:
        setup = figures(slacks(out, mode, "SS", "max"))
        hold = figures(slacks(out, mode, "FF", "min"))
        rows.append((level, mode, setup, hold))


def table_row(cells):
    return "   * - " + "\n     - ".join(cells)


title = "Margins of the base at the 1.04 GHz revision"
lines = [
    "=" * len(title),
    title,
    "=" * len(title),
    "",
    "Written by eco/margins_record.py from ``make revision-margins``; run that target again on a new base.",
    "",
    "Each routed base layout was timed by the sign-off command (``--only parasitics,slack``) with the revision's",
    "configuration and constraints: ``core_clk`` at 961.5 ps, 30 ps of setup uncertainty and the port budgets as",
    "the same shares of the period. Parasitics are the sign-off command's own extraction of each layout. The top is",
    "timed with the partitions' views written from their base layouts at the revision's constraints. Setup is at",
    "SS and hold at FF, each over every endpoint of the mode, and a failing endpoint has negative slack.",
    "",
    ".. list-table::",
    "   :header-rows: 1",
    "   :widths: 14 10 14 14 10 14 14 10",
    "",
    table_row(["Level", "Mode", "Setup WNS (ps)", "Setup TNS (ps)", "Failing", "Hold WNS (ps)",
               "Hold TNS (ps)", "Failing"]),
]
for level, mode, setup, hold in rows:
    lines.append(table_row([level, mode, f"{setup[0]:+.1f}", f"{setup[1]:.1f}", str(setup[2]),
                            f"{hold[0]:+.1f}", f"{hold[1]:.1f}", str(hold[2])]))
lines += [
    "",
    f"The run was made at commit {arguments.commit} of the constraints and configurations, on layouts that the",
    f"base flow built at commit {arguments.base_commit}:",
    "",
    ".. list-table::",
    "   :header-rows: 1",
    "   :widths: 14 36 20 16 14",
    "",
    table_row(["Level", "Layout", "SHA-256 (first 16)", "Written", "Slack check"]),
]
for level, layout, sha, stamp, out, verdict in sources:
    lines.append(table_row([level, f"``{layout}``", sha, stamp, verdict]))
lines.append("")
print("\n".join(lines))
