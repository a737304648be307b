"""Counts the global router's congested gcells of the top by region: side strips, north strip, channels, partitions.

Usage: python3 congestion_regions.py CONGESTION_REPORT DIE_WIDTH PARTITIONS_TOP [SIDE_STRIP CORE_MARGIN]
Regions follow flow/hrw_top/config.mk: the side strips span SIDE_STRIP um inside the core on the west and east,
and the north strip lies above PARTITIONS_TOP.
"""
import re
import sys
from collections import Counter

report, die_width, partitions_top = sys.argv[1], float(sys.argv[2]), float(sys.argv[3])
side_strip = float(sys.argv[4]) if len(sys.argv) > 4 else 22.0
core_margin = float(sys.argv[5]) if len(sys.argv) > 5 else 2.16
west_edge = core_margin + side_strip
east_edge = die_width - core_margin - side_strip

counts = Counter()
worst = Counter()
kind = None
comment = None
for line in open(report):
    line = line.strip()
    if line.startswith("violation type:"):
        kind = line.split(":", 1)[1].strip()
    elif line.startswith("comment:"):
        comment = re.search(r"capacity:(\d+) usage:(\d+) congestion:(-?\d+)", line)
    elif line.startswith("bbox"):
        x1, y1, x2, y2 = map(float, re.findall(r"-?\d+\.?\d*", line)[:4])
        x, y = (x1 + x2) / 2, (y1 + y2) / 2
        if y > partitions_top:
            region = "north strip"
        elif x < west_edge:
            region = "west strip"
        elif x > east_edge:
            region = "east strip"
        else:
            region = "partitions and channels"
        counts[(region, kind)] += 1
        if comment:
            capacity, usage = int(comment.group(1)), int(comment.group(2))
            worst[region] = max(worst[region], usage - capacity)

if not counts:
    print("no congested gcells in", report)
for (region, kind), count in sorted(counts.items()):
    print(f"{region:26s} {kind:24s} {count:6d} gcells")
for region, over in sorted(worst.items()):
    print(f"{region:26s} most tracks over adjusted capacity in one gcell: {over}")
