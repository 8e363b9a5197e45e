#!/usr/bin/env python3
# Feed points of the lane's supply for signoff's IR check, printed as the
# [power] table of signoff/ssb_lane.toml. The top's M7 straps, one pair every
# 10.8 um, cross every M6 pin of the lane and drop vias there. Their phase
# against a lane differs from lane to lane, and the top grid's own offset is
# used here.

M6_PITCH = 5.4
M6_FIRST = {"VDD": 1.437, "VSS": 1.053}   # strap centres in the routed lane
M7_PITCH = 10.8
M7_FIRST = {"VDD": 4.472, "VSS": 5.144}   # offset 4.2 plus half a strap; VSS one strap and its spacing later
LANE_WIDTH = 64.80                        # the frozen outline (config.mk)
LANE_HEIGHT = 129.60
CORE_TOP = LANE_HEIGHT - 0.54               # core margin of floorplan.py
M6_HALF = 0.144                             # half the strap width

print("[power]")
for net in ("VDD", "VSS"):
    points = []
    x = M7_FIRST[net]
    while x < LANE_WIDTH - 0.5:
        count = int((CORE_TOP - M6_HALF - M6_FIRST[net]) / M6_PITCH) + 1
        for strap in range(count):
            points.append(f'["M6", {x:.3f}, {M6_FIRST[net] + strap * M6_PITCH:.3f}]')
        x += M7_PITCH
    lines = [", ".join(points[i:i + 4]) for i in range(0, len(points), 4)]
    print(f"sources.{net} = [\n  " + ",\n  ".join(lines) + ",\n]")
