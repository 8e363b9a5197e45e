import argparse
import os
import sys

import odb

# TARGETS
LANE_UTILIZATION = 56.0
UTILIZATION_TOLERANCE = 3.0     # as in the placed floorplan check
LANE_ASPECT = 2.0               # height over width
TOP_ASPECT = 0.5
ASPECT_TOLERANCE = 0.01
CHANNEL_MAX = 10.0
LANE_MASTER = "ssb_lane"

problems = []
estimates = []
figures = []
lines = []


def check(name, ok, detail, figure):
    lines.append(f"{'pass' if ok else 'FAIL'}  {name}: {detail}")
    figures.append(figure)
    if not ok:
        problems.append(f"{name}: {detail}")


def load(path):
    if not os.path.isfile(path):
        raise FileNotFoundError(f"{path} not found")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock() if database.getChip() else None
    if block is None:
        raise ValueError(f"{path} holds no block")
    if not any(net.getWire() for net in block.getNets()):
        estimates.append(f"{path} is not routed")
    return block


def um(value, block):
    return value / block.getDbUnitsPerMicron()


def aspect(box):
    return box.dy() / box.dx()


# Cells, taps and macros over the core; fillers and decaps are left out.
def check_lane(block):
    die = block.getDieArea()
    check("lane outline 1:2", abs(aspect(die) - LANE_ASPECT) <= ASPECT_TOLERANCE,
          f"{um(die.dx(), block):.3f} x {um(die.dy(), block):.3f} um, height/width {aspect(die):.4f}",
          f"lane height/width {aspect(die):.3f}")
    core = block.getCoreArea()
    used = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName().startswith(("FILLER", "DECAP")):
            continue
        used += master.getWidth() * master.getHeight()
    utilization = 100.0 * used / (core.dx() * core.dy())
    check("lane utilization 56%", abs(utilization - LANE_UTILIZATION) <= UTILIZATION_TOLERANCE,
          f"{utilization:.1f}% of {um(core.dx(), block) * um(core.dy(), block):.0f} um2 of core, "
          f"tolerance {UTILIZATION_TOLERANCE:.0f} points", f"utilization {utilization:.1f}%")


def check_top(block, copies):
    die = block.getDieArea()
    check("top outline 2:1", abs(aspect(die) - TOP_ASPECT) <= ASPECT_TOLERANCE / 2,
          f"{um(die.dx(), block):.3f} x {um(die.dy(), block):.3f} um, height/width {aspect(die):.4f}",
          f"top height/width {aspect(die):.3f}")
    lanes = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == LANE_MASTER),
                   key=lambda inst: inst.getBBox().xMin())
    check(f"{copies} lanes placed", len(lanes) == copies and all(inst.isPlaced() for inst in lanes),
          f"{len(lanes)} instances of {LANE_MASTER}", f"{len(lanes)} lanes")
    if not lanes:
        return
    boxes = [inst.getBBox() for inst in lanes]
    shapes = sorted({(box.xMax() - box.xMin(), box.yMax() - box.yMin()) for box in boxes})
    check("lane instances 1:2", all(abs(dy / dx - LANE_ASPECT) <= ASPECT_TOLERANCE for dx, dy in shapes),
          ", ".join(f"{um(dx, block):.3f} x {um(dy, block):.3f} um" for dx, dy in shapes),
          "lanes " + ", ".join(f"{um(dx, block):.2f} x {um(dy, block):.2f} um" for dx, dy in shapes))
    channels = [um(right.xMin() - left.xMax(), block) for left, right in zip(boxes, boxes[1:])]
    row = len({box.yMin() for box in boxes}) == 1
    check("channels between lanes at most 10 um", row and all(0 < width <= CHANNEL_MAX for width in channels),
          ("" if row else "lanes not in one row, ") + "channels " + " ".join(f"{width:.3f}" for width in channels),
          f"widest channel {max(channels, default=0):.2f} um")


check_name = "floorplan_final"


def main():
    argv = sys.argv[sys.argv.index("--") + 1:] if "--" in sys.argv else sys.argv[1:]
    parser = argparse.ArgumentParser(prog="openroad -python -exit floorplan_final.py --",
                                     description="Utilization, outline ratios and lane channels of final databases.")
    parser.add_argument("--lane-odb")
    parser.add_argument("--top-odb")
    parser.add_argument("--lane-copies", type=int, default=8)
    parser.add_argument("--name", required=True)
    parser.add_argument("--report", required=True)
    options = parser.parse_args(argv)
    global check_name
    check_name = options.name
    if not options.lane_odb and not options.top_odb:
        parser.error("give --lane-odb, --top-odb or both")

    for label, path, judge in (("lane", options.lane_odb, check_lane), ("top", options.top_odb, None)):
        if not path:
            continue
        lines.append(f"{label}: {path}")
        block = load(path)
        if judge:
            judge(block)
        else:
            check_top(block, options.lane_copies)

    lines.extend(f"ESTIMATE {line}" for line in estimates)
    with open(options.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    summary = ", ".join(figures)
    if problems:
        print(f"{options.name}: FAIL {summary}; {len(problems)} problems, first: {problems[0]} ({options.report})")
        return 1
    if estimates:
        print(f"{options.name}: ESTIMATE, not a pass ({estimates[0]}) {summary} ({options.report})")
        return 3
    print(f"{options.name}: PASS {summary} ({options.report})")
    return 0


try:
    sys.exit(main())
except SystemExit:
    raise
except Exception as error:
    print(f"{check_name}: FAIL check could not run: {error}")
    sys.exit(1)
