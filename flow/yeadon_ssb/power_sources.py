# Prints the [power] feed points of the top for signoff/yeadon_ssb.toml.
# openroad -python -exit flow/yeadon_ssb/power_sources.py -- DB
#
# The chip feeds the block from a staggered bump array: VDD bumps on a square
# grid of BUMP_PITCH, VSS bumps on the same grid shifted by half a pitch in x
# and y. Each bump lands on the nearest M7 strap of its net, at its height.
import sys

import odb

BUMP_PITCH = 54.0               # um, five M7 strap pitches
LAYER = "M7"

args = sys.argv[sys.argv.index("--") + 1:]
database = odb.dbDatabase.create()
odb.read_db(database, args[0])
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()


def straps(net_name):
    found = []
    net = block.findNet(net_name)
    for swire in net.getSWires():
        for box in swire.getWires():
            layer = box.getTechLayer()
            if layer is not None and layer.getName() == LAYER and box.getDY() > box.getDX():
                found.append(((box.xMin() + box.xMax()) / 2 / dbu, box.yMin() / dbu, box.yMax() / dbu))
    if not found:
        sys.exit(f"power_sources.py: no {LAYER} straps on {net_name}")
    return found


for shift, net_name in ((0.0, "VDD"), (BUMP_PITCH / 2, "VSS")):
    net_straps = straps(net_name)
    columns = int((die.dx() / dbu - shift) // BUMP_PITCH)
    rows = int((die.dy() / dbu - shift) // BUMP_PITCH)
    points = []
    for row in range(rows):
        for column in range(columns):
            x = BUMP_PITCH / 2 + shift + column * BUMP_PITCH
            y = BUMP_PITCH / 2 + shift + row * BUMP_PITCH
            if x > die.dx() / dbu or y > die.dy() / dbu:
                continue
            strap = min((s for s in net_straps if s[1] <= y <= s[2]), key=lambda s: abs(s[0] - x))
            points.append(f'["{LAYER}", {strap[0]:.3f}, {y:.3f}]')
    print(f"sources.{net_name} = [{', '.join(points)}]")
