# Prints the [power] feed points of the top for signoff/yeadon_ssb.toml.
# openroad -python -exit flow/yeadon_ssb/power_sources.py -- DB
#
# The chip feeds the block from a bump array in rows BUMP_PITCH apart, with
# VDD and VSS bumps alternating along each row, so that each net stands on a
# square grid of BUMP_PITCH and the VSS grid is shifted by half a pitch in x.
# Every bump whose pad lies inside the die is used. A pad covers two or three
# M9 straps of its net, and each of them gets a feed point every POINT_STEP
# along the pad.
import sys

import odb

BUMP_PITCH = 54.0               # um, ten M9 strap pitches
PAD_SIZE = 16.0                 # um, square
POINT_STEP = 2.7                # um
LAYER = "M9"

args = sys.argv[sys.argv.index("--") + 1:]
database = odb.dbDatabase.create()
odb.read_db(database, args[0])
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die_width = block.getDieArea().dx() / dbu
die_height = block.getDieArea().dy() / dbu


def straps(net_name):
    found = []
    for swire in block.findNet(net_name).getSWires():
        for box in swire.getWires():
            layer = box.getTechLayer()
            if layer is not None and layer.getName() == LAYER and box.getDY() > box.getDX():
                found.append(((box.xMin() + box.xMax()) / 2 / dbu, box.getDX() / dbu, box.yMin() / dbu, box.yMax() / dbu))
    if not found:
        sys.exit(f"power_sources.py: no {LAYER} straps on {net_name}")
    return found


def bump_centres(shift, size):
    first = BUMP_PITCH / 2 + shift
    count = int((size - PAD_SIZE / 2 - first) // BUMP_PITCH) + 1
    return [first + index * BUMP_PITCH for index in range(count)]


# BUMPS AND POINTS
half = PAD_SIZE / 2
steps = int(half // POINT_STEP)
for shift, net_name in ((0.0, "VDD"), (BUMP_PITCH / 2, "VSS")):
    net_straps = straps(net_name)
    points = []
    for y in bump_centres(0.0, die_height):
        for x in bump_centres(shift, die_width):
            under = [s for s in net_straps if abs(s[0] - x) + s[1] / 2 <= half and s[2] <= y - half and y + half <= s[3]]
            if not under:
                sys.exit(f"power_sources.py: no {LAYER} strap of {net_name} under the bump at ({x}, {y})")
            for strap in sorted(under):
                for step in range(-steps, steps + 1):
                    points.append(f'["{LAYER}", {strap[0]:.3f}, {y + step * POINT_STEP:.3f}]')
    print(f"sources.{net_name} = [{', '.join(points)}]")
