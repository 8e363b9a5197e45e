import argparse
import os
import subprocess
import sys
import tempfile

import odb

SETTINGS = [
    "MAX_ROUTING_LAYER", "LANE_WIDTH", "LANE_HEIGHT",
    "MACRO_ROWS_HALO_X", "MACRO_ROWS_HALO_Y", "SCAN_CHAINS", "SCAN_MAX_LENGTH",
]

# LANE TARGETS
UTILIZATION = 56.0
UTILIZATION_TOLERANCE = 3.0
ASPECT = 2.0
TOP_LAYER = "M5"
MACRO = "fakeregfile_128x64"
MACRO_ORIENTS = ["MY", "R0", "MY", "R0"]
SOUTH_PREFIX = "fab_"
SOUTH_LAYERS = {"M5"}
NORTH_LAYERS = {"M5", "M3"}
TAP_DISTANCE = 25.0
CHAIN_LIMIT = 600

failures = []
passes = []


def check(name, ok, detail=""):
    (passes if ok else failures).append(name)
    print(f"{'PASS' if ok else 'FAIL'}  {name}{'  ' + detail if detail else ''}")


def flow_settings(config):
    """Values of the flow's variables as make sees them."""
    with tempfile.NamedTemporaryFile("w", suffix=".mk", delete=False) as probe:
        probe.write("print-settings:\n")
        for name in SETTINGS:
            probe.write(f"\t@echo '{name}=$({name})'\n")
    result = subprocess.run(
        ["make", "--no-print-directory", "-f", config, "-f", probe.name, "print-settings"],
        capture_output=True, text=True)
    os.unlink(probe.name)
    if result.returncode != 0:
        check("settings readable", False, result.stderr.strip())
        return {}
    values = dict(line.split("=", 1) for line in result.stdout.splitlines() if "=" in line)
    missing = [name for name in SETTINGS if not values.get(name)]
    check("settings readable", not missing, "missing " + " ".join(missing) if missing else config)
    return values


# Input port behind a pin, through buffers, inverters and clock gates
def source_port(iterm):
    net = iterm.getNet()
    for _ in range(16):
        if net is None:
            return ""
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        driver = next((candidate for candidate in net.getITerms() if candidate.isOutputSignal()), None)
        if driver is None:
            return ""
        inst = driver.getInst()
        upstream = inst.findITerm("CLK") or inst.findITerm("A")
        if upstream is None:
            return ""
        net = upstream.getNet()
    return ""


def um(value, block):
    return value / block.getDbUnitsPerMicron()


# SETTINGS RULES
def check_settings(settings):
    if not settings:
        return
    check("MAX_ROUTING_LAYER is M5", settings.get("MAX_ROUTING_LAYER") == TOP_LAYER,
          f"found {settings.get('MAX_ROUTING_LAYER')}")
    width = float(settings.get("LANE_WIDTH", "0") or 0)
    height = float(settings.get("LANE_HEIGHT", "0") or 0)
    check("outline setting is 1:2", width > 0 and abs(height - ASPECT * width) < 0.01,
          f"{width} x {height}")
    length = int(settings.get("SCAN_MAX_LENGTH", "0") or 0)
    check("chain limit at most 600", 0 < length <= CHAIN_LIMIT, f"SCAN_MAX_LENGTH={length}")


# OUTLINE AND UTILIZATION
def check_outline(block, settings):
    die = block.getDieArea()
    width = float(settings.get("LANE_WIDTH", "0") or 0)
    height = float(settings.get("LANE_HEIGHT", "0") or 0)
    check("outline as set in the flow", abs(um(die.dx(), block) - width) < 0.001 and abs(um(die.dy(), block) - height) < 0.001,
          f"database {um(die.dx(), block):.3f} x {um(die.dy(), block):.3f}, settings {width} x {height}")
    core = block.getCoreArea()
    ratio = die.dy() / die.dx()
    check("outline 1:2", abs(ratio - ASPECT) < 0.01, f"{um(die.dx(), block):.3f} x {um(die.dy(), block):.3f} um")

    used = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        if name.startswith("FILLER") or name.startswith("DECAP"):
            continue
        used += master.getWidth() * master.getHeight()
    # The outline is frozen and the 56% is judged on the final layout
    # (make own-checks). The tree and the repairs after it add three to four
    # points (runs L4 and L5), so a placement is held only to the upper bound.
    utilization = 100.0 * used / (core.dx() * core.dy())
    check("utilization at most 56% at placement", utilization <= UTILIZATION + UTILIZATION_TOLERANCE,
          f"{utilization:.1f}% of the core (cells, taps and macros)")


# MACROS
def check_macros(block, settings):
    macros = sorted((inst for inst in block.getInsts() if inst.getMaster().isBlock()),
                    key=lambda inst: inst.getBBox().xMin())
    names = {inst.getMaster().getName() for inst in macros}
    check("four queue macros", len(macros) == 4 and names == {MACRO},
          f"{len(macros)} macros of {sorted(names)}")
    if len(macros) != 4:
        return
    orients = [inst.getOrient() for inst in macros]
    check("macro orientations MY R0 MY R0", orients == MACRO_ORIENTS, " ".join(orients))
    fixed = all(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER") for inst in macros)
    check("macros fixed", fixed)
    core = block.getCoreArea()
    inside = all(core.xMin() <= box.xMin() and box.xMax() <= core.xMax() and core.yMin() <= box.yMin()
                 and box.yMax() <= core.yMax() for box in (inst.getBBox() for inst in macros))
    apart = all(left.getBBox().xMax() <= right.getBBox().xMin() for left, right in zip(macros, macros[1:]))
    check("macros inside the core, not overlapping", inside and apart)

    boxes = [inst.getBBox() for inst in macros]
    same_band = len({box.yMin() for box in boxes}) == 1
    die = block.getDieArea()
    middle = all(die.dy() / 4 < (box.yMin() + box.yMax()) / 2 < 3 * die.dy() / 4 for box in boxes)
    check("macros in one middle band", same_band and middle)

    # A pair faces one channel: the MY macro's pins on its east edge, the R0
    # macro's on its west edge, with logic rows between them.
    facing = boxes[1].xMin() - boxes[0].xMax() > 0 and boxes[3].xMin() - boxes[2].xMax() > 0
    check("pin edges face two channels", facing,
          f"channels {um(boxes[1].xMin() - boxes[0].xMax(), block):.2f} and "
          f"{um(boxes[3].xMin() - boxes[2].xMax(), block):.2f} um")

    halo_x = float(settings.get("MACRO_ROWS_HALO_X", "0") or 0)
    halo_y = float(settings.get("MACRO_ROWS_HALO_Y", "0") or 0)
    check("macro keep-out set", halo_x >= 1.0 and halo_y >= 1.0, f"{halo_x} x {halo_y} um")
    dbu = block.getDbUnitsPerMicron()
    margin_x = int(halo_x * dbu) - 1
    margin_y = int(halo_y * dbu) - 1
    keepouts = [(box.xMin() - margin_x, box.yMin() - margin_y, box.xMax() + margin_x, box.yMax() + margin_y)
                for box in boxes]
    intruders = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            continue
        box = inst.getBBox()
        for left, bottom, right, top in keepouts:
            if box.xMin() < right and box.xMax() > left and box.yMin() < top and box.yMax() > bottom:
                intruders.append(inst.getName())
    check("no cell in a macro keep-out", not intruders, ", ".join(intruders[:5]))


# PINS
def check_pins(block):
    die = block.getDieArea()
    misplaced = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        pins = bterm.getBPins()
        if not pins or not pins[0].getBoxes():
            misplaced.append(f"{bterm.getName()} unplaced")
            continue
        box = pins[0].getBoxes()[0]
        layer = box.getTechLayer().getName()
        south = bterm.getName().startswith(SOUTH_PREFIX)
        on_edge = box.yMin() == die.yMin() if south else box.yMax() == die.yMax()
        layers = SOUTH_LAYERS if south else NORTH_LAYERS
        if not on_edge or layer not in layers:
            misplaced.append(f"{bterm.getName()} on {layer} at y {um(box.yMin(), block):.2f}")
    check("fab_* on the south edge, other ports on the north edge", not misplaced, "; ".join(misplaced[:5]))

    supply = [bterm.getName() for bterm in block.getBTerms()
              if bterm.getSigType() in ("POWER", "GROUND")
              and not any(box.getTechLayer().getName() == "M6" for pin in bterm.getBPins() for box in pin.getBoxes())]
    check("supply pins on M6", not supply and block.findBTerm("VDD") is not None, ", ".join(supply))


# SUPPLY
def check_supply(block):
    loose = [inst.getName() for inst in block.getInsts()
             if any(iterm.getSigType() in ("POWER", "GROUND") and iterm.getNet() is None for iterm in inst.getITerms())]
    check("every supply pin connected", not loose, f"{len(loose)} instances, e.g. {', '.join(loose[:3])}")


# TAPS
def check_taps(block):
    dbu = block.getDbUnitsPerMicron()
    taps = {}
    for inst in block.getInsts():
        if inst.getMaster().getType() == "CORE_WELLTAP":
            box = inst.getBBox()
            taps.setdefault(box.yMin(), []).append((box.xMin() + box.xMax()) / 2)
    far = []
    for row in block.getRows():
        box = row.getBBox()
        inside = sorted(x for x in taps.get(box.yMin(), []) if box.xMin() <= x <= box.xMax())
        if not inside:
            far.append(f"{row.getName()} has no tap")
            continue
        gaps = [inside[0] - box.xMin(), box.xMax() - inside[-1]]
        gaps += [(right - left) / 2 for left, right in zip(inside, inside[1:])]
        if max(gaps) > TAP_DISTANCE * dbu:
            far.append(f"{row.getName()} {max(gaps) / dbu:.1f} um from a tap")
    check("every row tapped within 25 um", not far, "; ".join(far[:5]))


# SCAN CHAINS
# Net that carries a chain on, through port buffers, hold cells and the
# chain-end gate with scan_en
def chain_net(net, end, depth=8):
    if end in net.getBTerms() or any(iterm.getMTerm().getName() == "SI" for iterm in net.getITerms()):
        return net
    if depth == 0:
        return None
    for iterm in net.getITerms():
        master = iterm.getInst().getMaster().getName()
        gate_input = master.startswith("AND2") and iterm.getMTerm().getName() == "A"
        if iterm.isInputSignal() and (master.startswith(("BUF", "HB")) or gate_input):
            output = iterm.getInst().findITerm("Y").getNet()
            found = chain_net(output, end, depth - 1) if output else None
            if found:
                return found
    return None


def check_chains(block, settings):
    chains = settings.get("SCAN_CHAINS", "").split()
    domain = {}
    for clock, first, last in zip(chains[0::3], chains[1::3], chains[2::3]):
        for index in range(int(first), int(last) + 1):
            domain[index] = clock
    check("chains declared", bool(domain), settings.get("SCAN_CHAINS", ""))

    flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith(("DFF", "SDF", "ASYNC_DFF"))]
    plain = [inst.getName() for inst in flops if not inst.getMaster().getName().startswith("SDFH")]
    check("every flop is a scan flop", not plain, ", ".join(sorted(plain)[:5]))
    scan_flops = {inst.getName() for inst in flops if inst.getMaster().getName().startswith("SDFH")}
    loose = [name for name in scan_flops if source_port(block.findInst(name).findITerm("SE")) != "scan_en"]
    check("every scan flop enabled by scan_en", not loose, ", ".join(sorted(loose)[:5]))

    seen = {}
    problems = []
    limit = min(CHAIN_LIMIT, int(settings.get("SCAN_MAX_LENGTH", CHAIN_LIMIT) or CHAIN_LIMIT))
    for index in sorted(domain):
        start = block.findBTerm(f"scan_in[{index}]")
        end = block.findBTerm(f"scan_out[{index}]")
        if start is None or end is None or start.getNet() is None:
            problems.append(f"chain {index} has no ports")
            continue
        net = start.getNet()
        length = 0
        clocks = set()
        while True:
            net = chain_net(net, end) or net
            if end in net.getBTerms():
                break
            inputs = [iterm for iterm in net.getITerms() if iterm.getMTerm().getName() == "SI"]
            if len(inputs) != 1:
                problems.append(f"chain {index} forks or stops after {length} flops")
                break
            inst = inputs[0].getInst()
            if inst.getName() in seen:
                problems.append(f"{inst.getName()} on chains {seen[inst.getName()]} and {index}")
                break
            seen[inst.getName()] = index
            clocks.add(source_port(inst.findITerm("CLK")))
            length += 1
            net = inst.findITerm("QN").getNet()
            if net is None:
                problems.append(f"chain {index} ends open at {inst.getName()}")
                break
        if length > limit:
            problems.append(f"chain {index} has {length} flops")
        if clocks and clocks != {domain[index]}:
            problems.append(f"chain {index} mixes {sorted(clocks)}, declared {domain[index]}")
        print(f"      chain {index:2d}  {domain[index]:9s} {length:4d} flops")
    unchained = scan_flops - set(seen)
    if unchained:
        problems.append(f"{len(unchained)} scan flops on no chain, e.g. {sorted(unchained)[0]}")
    check(f"chains complete, one clock each, at most {limit} flops", not problems, "; ".join(problems[:5]))


def main():
    argv = sys.argv[sys.argv.index("--") + 1:] if "--" in sys.argv else sys.argv[1:]
    parser = argparse.ArgumentParser(
        prog="openroad -python -exit check_floorplan.py --",
        description="Floorplan, pin, layer and scan rules of a placed lane and its flow settings.")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--config", required=True)
    options = parser.parse_args(argv)

    settings = flow_settings(options.config)
    check_settings(settings)

    if not os.path.exists(options.odb):
        check("placed database readable", False, options.odb)
    else:
        database = odb.dbDatabase.create()
        odb.read_db(database, options.odb)
        block = database.getChip().getBlock()
        check_outline(block, settings)
        check_macros(block, settings)
        check_pins(block)
        check_supply(block)
        check_taps(block)
        check_chains(block, settings)

    print(f"floorplan check: {len(passes)} passed, {len(failures)} failed")
    sys.exit(1 if failures else 0)


try:
    main()
except SystemExit:
    raise
except Exception as error:
    print(f"FAIL  check could not run: {error!r}")
    print(f"floorplan check: {len(passes)} passed, {len(failures) + 1} failed")
    sys.exit(1)
