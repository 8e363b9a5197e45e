import argparse
import os
import re
import sys

import odb

SLVT_LIMIT_PCT = 28.0
VT_OF_SUFFIX = {"SL": "SLVT", "L": "LVT", "R": "RVT"}


# Standard cells by Vt, and the blocks placed in the level. Cells with no
# signal pin (taps, fillers, decaps) are not counted.
def count(path):
    if not os.path.isfile(path):
        raise FileNotFoundError(f"{path} not found")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock() if database.getChip() else None
    if block is None:
        raise ValueError(f"{path} holds no block")
    by_vt = {}
    blocks = {}
    unknown = set()
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        if master.isBlock():
            blocks[name] = blocks.get(name, 0) + 1
            continue
        if not any(mterm.getSigType() not in ("POWER", "GROUND") for mterm in master.getMTerms()):
            continue
        match = re.search(r"_ASAP7_75t_(SL|L|R)$", name)
        if match is None:
            unknown.add(name)
            continue
        vt = VT_OF_SUFFIX[match.group(1)]
        by_vt[vt] = by_vt.get(vt, 0) + 1
    routed = any(net.getWire() for net in block.getNets())
    return by_vt, blocks, unknown, routed


def share(by_vt):
    total = sum(by_vt.values())
    return 100.0 * by_vt.get("SLVT", 0) / total if total else None


check_name = "slvt_share"


def main():
    argv = sys.argv[sys.argv.index("--") + 1:] if "--" in sys.argv else sys.argv[1:]
    parser = argparse.ArgumentParser(prog="openroad -python -exit slvt_share.py --",
                                     description="SLVT share of the cells of each level and of the whole design.")
    parser.add_argument("--odb", action="append", required=True, metavar="LEVEL=PATH",
                        help="a level's database; a block named so and placed in another level counts once a copy")
    parser.add_argument("--name", required=True)
    parser.add_argument("--report", required=True)
    options = parser.parse_args(argv)
    global check_name
    check_name = options.name

    problems = []
    estimates = []
    levels = {}
    for entry in options.odb:
        level, _, path = entry.partition("=")
        if not path:
            parser.error(f"--odb {entry}: give LEVEL=PATH")
        by_vt, blocks, unknown, routed = count(path)
        levels[level] = (by_vt, blocks, path)
        if unknown:
            problems.append(f"{level}: cells of no known Vt, e.g. {sorted(unknown)[0]}")
        if not routed:
            estimates.append(f"{path} is not routed")
        if not by_vt:
            problems.append(f"{level}: no standard cells in {path}")

    # The whole design counts every copy of a block that is given as a level.
    copies = {level: 1 for level in levels}
    placed = {}
    for level, (by_vt, blocks, path) in levels.items():
        for name, number in blocks.items():
            if name in levels:
                placed[name] = placed.get(name, 0) + number
    copies.update(placed)
    whole = {}
    for level, (by_vt, blocks, path) in levels.items():
        for vt, number in by_vt.items():
            whole[vt] = whole.get(vt, 0) + copies[level] * number

    rows = [(level, copies[level], by_vt) for level, (by_vt, blocks, path) in levels.items()]
    if len(levels) > 1:
        rows.append(("whole design", 1, whole))
    with open(options.report, "w") as report:
        report.write(f"SLVT share of standard cells, limit {SLVT_LIMIT_PCT:.0f}%\n\n")
        report.write(f"{'level':14} {'copies':>6} {'LVT':>8} {'SLVT':>8} {'RVT':>8} {'SLVT share':>11}\n")
        for level, number, by_vt in rows:
            value = share(by_vt)
            shown = f"{value:.1f}%" if value is not None else "none"
            report.write(f"{level:14} {number:>6} {by_vt.get('LVT', 0):>8} {by_vt.get('SLVT', 0):>8} "
                         f"{by_vt.get('RVT', 0):>8} {shown:>11}\n")
            if value is not None and value > SLVT_LIMIT_PCT:
                problems.append(f"{level}: SLVT {value:.1f}% of cells")
        report.write("\n")
        for level, (by_vt, blocks, path) in levels.items():
            report.write(f"{level}: {path}\n")
        for line in problems:
            report.write(f"FAIL {line}\n")
        for line in estimates:
            report.write(f"ESTIMATE {line}\n")

    summary = ", ".join(f"{level} {share(by_vt):.1f}%" for level, number, by_vt in rows if share(by_vt) is not None)
    if problems:
        print(f"{options.name}: FAIL {summary}; {len(problems)} problems, first: {problems[0]} ({options.report})")
        return 1
    if estimates:
        print(f"{options.name}: ESTIMATE, not a pass ({estimates[0]}) SLVT {summary} ({options.report})")
        return 3
    print(f"{options.name}: PASS SLVT {summary}, limit {SLVT_LIMIT_PCT:.0f}% ({options.report})")
    return 0


try:
    sys.exit(main())
except SystemExit:
    raise
except Exception as error:
    print(f"{check_name}: FAIL check could not run: {error}")
    sys.exit(1)
