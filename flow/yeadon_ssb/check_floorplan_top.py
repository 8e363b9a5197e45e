import argparse
import os
import re
import subprocess
import sys
import tempfile

import odb

SETTINGS = [
    "MAX_ROUTING_LAYER", "DIE_AREA", "CORE_AREA", "MACRO_ROWS_HALO_X", "MACRO_ROWS_HALO_Y",
    "SCAN_CHAINS", "SCAN_MAX_LENGTH", "SCAN_EXCLUDE",
]

# TOP TARGETS
ASPECT = 2.0
TOP_LAYER = "M7"
LANES = 8
CHANNEL_MAX = 10.0
SOUTH_GAP_MAX = 10.0            # lane row to the die's south edge
RAM = "fakeram_256x128"
HALO_BANKS = 16
STAGING_COLUMNS = [4, 5, 6, 7]
FABRIC_PIN_OFFSET = 0.5         # top fabric pin to the lane pin it feeds, in x
GATE_DISTANCE = 10.0            # lane clock gates to the lane clock pins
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


def um(value, block):
    return value / block.getDbUnitsPerMicron()


def center_x(box):
    return (box.xMin() + box.xMax()) / 2


def width(box):
    return box.xMax() - box.xMin()


def net_driver(net):
    return next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None) if net else None


# SETTINGS RULES
def check_settings(settings):
    if not settings:
        return
    check("MAX_ROUTING_LAYER is M7", settings.get("MAX_ROUTING_LAYER") == TOP_LAYER,
          f"found {settings.get('MAX_ROUTING_LAYER')}")
    die = [float(value) for value in settings.get("DIE_AREA", "").split()]
    check("outline setting is 2:1", len(die) == 4 and abs((die[2] - die[0]) - ASPECT * (die[3] - die[1])) < 0.01,
          settings.get("DIE_AREA", ""))
    halo = [float(settings.get(name, "0") or 0) for name in ("MACRO_ROWS_HALO_X", "MACRO_ROWS_HALO_Y")]
    check("macro keep-out set", min(halo) >= 1.0, f"{halo[0]} x {halo[1]} um")
    length = int(settings.get("SCAN_MAX_LENGTH", "0") or 0)
    check("chain limit at most 600", 0 < length <= CHAIN_LIMIT, f"SCAN_MAX_LENGTH={length}")


# OUTLINE
def check_outline(block, settings):
    die = block.getDieArea()
    check("outline 2:1", abs(die.dx() - ASPECT * die.dy()) <= 1,
          f"{um(die.dx(), block):.3f} x {um(die.dy(), block):.3f} um")
    expected = [float(value) for value in settings.get("DIE_AREA", "").split()]
    found = [um(value, block) for value in (die.xMin(), die.yMin(), die.xMax(), die.yMax())]
    check("outline as set in the flow", len(expected) == 4 and all(abs(a - b) < 0.001 for a, b in zip(expected, found)),
          f"database {found}, settings {expected}")


# LANE ROW
def lanes_by_number(block):
    lanes = {}
    for inst in block.getInsts():
        if inst.getMaster().getName() == "ssb_lane":
            match = re.search(r"(\d+)\D*$", inst.getName())
            lanes[int(match.group(1)) if match else -1] = inst
    return lanes


def check_lane_row(block, lanes):
    check("eight lanes numbered 0 to 7", sorted(lanes) == list(range(LANES)), f"found {sorted(lanes)}")
    if sorted(lanes) != list(range(LANES)):
        return False
    boxes = [lanes[number].getBBox() for number in range(LANES)]
    die = block.getDieArea()
    same_row = len({box.yMin() for box in boxes}) == 1
    gap = um(boxes[0].yMin() - die.yMin(), block)
    check("lane row on the south edge", same_row and 0 < gap <= SOUTH_GAP_MAX,
          f"{gap:.2f} um above the edge" if same_row else "lanes not in one row")
    orients = {lanes[number].getOrient() for number in range(LANES)}
    fixed = all(lanes[number].getPlacementStatus() in ("FIRM", "LOCKED", "COVER") for number in range(LANES))
    check("lanes R0 and fixed", orients == {"R0"} and fixed, " ".join(sorted(orients)))
    channels = [um(right.xMin() - left.xMax(), block) for left, right in zip(boxes, boxes[1:])]
    check("lanes west to east in number order, channels at most 10 um",
          all(0 < channel <= CHANNEL_MAX for channel in channels),
          "channels " + " ".join(f"{channel:.3f}" for channel in channels))
    return True


# MACROS
def check_macros(block, lanes):
    rams = [inst for inst in block.getInsts() if inst.getMaster().getName() == RAM]
    groups = {}
    for inst in rams:
        groups.setdefault(re.sub(r"\d+", "#", inst.getName()), []).append(inst)
    sizes = sorted(len(group) for group in groups.values())
    check("16 halo and 4 staging SRAMs", sizes == [4, HALO_BANKS], f"groups of {sizes}")
    if sizes != [4, HALO_BANKS] or len(lanes) != LANES:
        return
    bank = lambda inst: int(re.findall(r"\d+", inst.getName())[-1])
    halo, staging = sorted(groups.values(), key=len, reverse=True)
    halo = sorted(halo, key=bank)
    staging = sorted(staging, key=bank)

    lane_boxes = [lanes[number].getBBox() for number in range(LANES)]
    lane_top = lane_boxes[0].yMax()
    pitch = lane_boxes[1].xMin() - lane_boxes[0].xMin()
    column = lambda k: (lane_boxes[k].xMin() - (pitch - width(lane_boxes[k])) / 2,
                        lane_boxes[k].xMax() + (pitch - width(lane_boxes[k])) / 2)

    problems = []
    for k in range(LANES):
        west, east = halo[2 * k], halo[2 * k + 1]
        low, high = column(k)
        for inst in (west, east):
            box = inst.getBBox()
            if not (low <= box.xMin() and box.xMax() <= high and box.yMin() >= lane_top):
                problems.append(f"{inst.getName()} not above lane {k}")
        if (west.getOrient(), east.getOrient()) != ("MY", "R0"):
            problems.append(f"halo pair {2 * k}, {2 * k + 1} is {west.getOrient()} {east.getOrient()}")
        elif west.getBBox().xMax() >= east.getBBox().xMin():
            problems.append(f"halo pair {2 * k}, {2 * k + 1} leaves no channel between its pin edges")
    check("halo banks 2k and 2k+1 above lane k, pin edges facing each other", not problems, "; ".join(problems[:4]))

    problems = []
    for inst, k in zip(staging, STAGING_COLUMNS):
        box = inst.getBBox()
        low, high = column(k)
        if not (low <= box.xMin() and box.xMax() <= high and box.yMin() >= lane_top):
            problems.append(f"{inst.getName()} not in column {k}")
        if inst.getOrient() != "MY":
            problems.append(f"{inst.getName()} is {inst.getOrient()}, its pins must face east")
        if box.xMin() != halo[2 * k + 1].getBBox().xMax():
            problems.append(f"{inst.getName()} not back to back with halo bank {2 * k + 1}")
    check("one staging bank east of the halo pair in columns 4 to 7", not problems, "; ".join(problems[:4]))

    boxes = [inst.getBBox() for inst in rams + list(lanes.values())]
    core = block.getCoreArea()
    inside = all(core.xMin() <= box.xMin() and box.xMax() <= core.xMax() and core.yMin() <= box.yMin()
                 and box.yMax() <= core.yMax() for box in boxes)
    overlap = any(a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax()
                  for i, a in enumerate(boxes) for b in boxes[i + 1:])
    fixed = all(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER") for inst in rams)
    check("macros inside the core, fixed, not overlapping", inside and not overlap and fixed)


# PINS
def pin_box(bterm):
    pins = bterm.getBPins()
    return pins[0].getBoxes()[0] if pins and pins[0].getBoxes() else None


def check_pins(block, lanes):
    die = block.getDieArea()
    sides = [("south", r"^fab\d_"), ("north", r"^(sten_|scan_|clk_core$|test_mode$)"),
             ("east", r"^ckpt_"), ("west", r"^(apb_|pclk$|presetn$|rst_)")]
    edge = {"south": lambda box: box.yMin() == die.yMin(), "north": lambda box: box.yMax() == die.yMax(),
            "east": lambda box: box.xMax() == die.xMax(), "west": lambda box: box.xMin() == die.xMin()}
    misplaced = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        box = pin_box(bterm)
        side = next((side for side, pattern in sides if re.match(pattern, bterm.getName())), None)
        if box is None or side is None or not edge[side](box):
            misplaced.append(bterm.getName())
    check("pin sides: fabric south, stencil and test north, checkpoint east, APB west", not misplaced,
          f"{len(misplaced)} misplaced, e.g. {', '.join(misplaced[:4])}")

    far = []
    for bterm in block.getBTerms():
        match = re.match(r"^fab(\d)_(.*)$", bterm.getName())
        if not match or int(match.group(1)) not in lanes:
            continue
        iterm = lanes[int(match.group(1))].findITerm("fab_" + match.group(2))
        box = pin_box(bterm)
        if iterm is None or box is None or abs(um(center_x(box) - center_x(iterm.getBBox()), block)) > FABRIC_PIN_OFFSET:
            far.append(bterm.getName())
    check("each fabric pin straight below its lane pin", not far, ", ".join(far[:4]))

    if len(lanes) == LANES:
        outside = []
        boxes = [lanes[number].getBBox() for number in range(LANES)]
        pitch = boxes[1].xMin() - boxes[0].xMin()
        for bterm in block.getBTerms():
            match = re.match(r"^sten_data\[(\d+)\]$", bterm.getName())
            box = pin_box(bterm)
            if not match or box is None:
                continue
            k = int(match.group(1)) // 256
            low = boxes[k].xMin() - (pitch - width(boxes[k])) / 2
            if not low <= center_x(box) <= low + pitch:
                outside.append(bterm.getName())
        check("stencil bits 256k to 256k+255 above column k", not outside, ", ".join(outside[:4]))


# CLOCK GATES
def check_clock_gates(block, lanes):
    problems = []
    for number, lane in sorted(lanes.items()):
        masters = set()
        for pin in ("clk_core", "clk_mem"):
            iterm = lane.findITerm(pin)
            driver = net_driver(iterm.getNet()) if iterm else None
            gate = driver.getInst() if driver else None
            if gate is None or not gate.getMaster().getName().startswith("ICG"):
                problems.append(f"lane {number} {pin} has no clock gate")
                continue
            masters.add(gate.getMaster().getName())
            box, pin_box_ = gate.getBBox(), iterm.getBBox()
            distance = um(abs(center_x(box) - center_x(pin_box_)) + abs(box.yMin() - pin_box_.yMax()), block)
            if distance > GATE_DISTANCE or gate.getPlacementStatus() not in ("FIRM", "LOCKED"):
                problems.append(f"lane {number} {pin} gate {distance:.1f} um away")
        if len(masters) > 1:
            problems.append(f"lane {number} gates differ: {sorted(masters)}")
    check("lane clock gates fixed at the lane clock pins, one cell kind a pair", not problems, "; ".join(problems[:4]))

    clock = block.findBTerm("clk_core")
    net = clock.getNet() if clock else None
    gates = [iterm.getInst() for iterm in net.getITerms()] if net else []
    lane_gates = {net_driver(lane.findITerm(pin).getNet()).getInst().getName()
                  for lane in lanes.values() for pin in ("clk_core", "clk_mem")
                  if net_driver(lane.findITerm(pin).getNet())}
    top = [gate for gate in gates if gate.getMaster().getName().startswith("ICG") and gate.getName() not in lane_gates]
    box = pin_box(clock) if clock else None
    if top and box is not None:
        mean = sum(center_x(gate.getBBox()) for gate in top) / len(top)
        offset = um(abs(mean - center_x(box)), block)
        check("clk_core pin above the clock unit", offset <= GATE_DISTANCE, f"{offset:.1f} um apart in x")
    else:
        check("clk_core pin above the clock unit", False, "no top clock gates on the clk_core net")


# SCAN CHAINS
# A chain's domain is the clock unit gate (or the clock port) that its flops'
# clock comes from, through buffers, inverters and functional clock gates.
def clock_root(iterm):
    net = iterm.getNet()
    root = None
    for _ in range(24):
        if net is None:
            return None
        ports = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if ports:
            return root or ports[0]
        driver = net_driver(net)
        if driver is None:
            return None
        inst = driver.getInst()
        if inst.getMaster().getName().startswith("ICG"):
            root = inst.getName()
        upstream = inst.findITerm("CLK") or inst.findITerm("A")
        net = upstream.getNet() if upstream else None
    return None


# SI pins and the chain's output port behind a net, through the buffers and
# inverters that repair puts on a flop's output.
def scan_loads(net, end):
    inputs, reaches_end, nets = [], False, [net]
    while nets:
        current = nets.pop()
        reaches_end = reaches_end or end in current.getBTerms()
        for iterm in current.getITerms():
            if iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            if iterm.getMTerm().getName() == "SI":
                inputs.append(iterm)
            elif inst.getMaster().getName().startswith(("BUF", "INV", "HB")):
                output = next((pin for pin in inst.getITerms() if pin.isOutputSignal()), None)
                if output is not None and output.getNet() is not None:
                    nets.append(output.getNet())
    return inputs, reaches_end


def check_chains(block, settings):
    chains = settings.get("SCAN_CHAINS", "").split()
    declared = {}
    for clock, first, last in zip(chains[0::3], chains[1::3], chains[2::3]):
        for index in range(int(first), int(last) + 1):
            declared[index] = clock
    check("top chains 96 to 127 declared", sorted(declared) == list(range(96, 128)), settings.get("SCAN_CHAINS", ""))

    exclude = re.compile(settings["SCAN_EXCLUDE"]) if settings.get("SCAN_EXCLUDE") else None
    flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith(("DFF", "SDF"))]
    plain = [inst.getName() for inst in flops
             if not inst.getMaster().getName().startswith("SDFH") and not (exclude and exclude.search(inst.getName()))]
    check("every flop outside the synchronizers and divider is a scan flop", not plain, ", ".join(sorted(plain)[:4]))
    scan_flops = {inst.getName() for inst in flops if inst.getMaster().getName().startswith("SDFH")}

    seen = {}
    problems = []
    limit = min(CHAIN_LIMIT, int(settings.get("SCAN_MAX_LENGTH", CHAIN_LIMIT) or CHAIN_LIMIT))
    for index in sorted(declared):
        start, end = block.findBTerm(f"scan_in[{index}]"), block.findBTerm(f"scan_out[{index}]")
        if start is None or end is None or start.getNet() is None:
            problems.append(f"chain {index} has no ports")
            continue
        net, length, roots = start.getNet(), 0, set()
        while end not in net.getBTerms():
            inputs, net_end = scan_loads(net, end)
            if net_end:
                break
            if len(inputs) != 1:
                problems.append(f"chain {index} forks or stops after {length} flops")
                break
            inst = inputs[0].getInst()
            if inst.getName() in seen:
                problems.append(f"{inst.getName()} on chains {seen[inst.getName()]} and {index}")
                break
            seen[inst.getName()] = index
            roots.add(clock_root(inst.findITerm("CLK")))
            length += 1
            net = inst.findITerm("QN").getNet()
            if net is None:
                problems.append(f"chain {index} ends open at {inst.getName()}")
                break
        if length > limit:
            problems.append(f"chain {index} has {length} flops")
        if len(roots) > 1:
            problems.append(f"chain {index} mixes clocks from {sorted(str(root) for root in roots)}")
        print(f"      chain {index:3d}  {declared[index]:9s} {length:4d} flops  {' '.join(sorted(str(r) for r in roots))}")
    unchained = scan_flops - set(seen)
    if unchained:
        problems.append(f"{len(unchained)} scan flops on no chain, e.g. {sorted(unchained)[0]}")
    check(f"top chains complete, one clock domain each, at most {limit} flops", not problems, "; ".join(problems[:4]))


def main():
    argv = sys.argv[sys.argv.index("--") + 1:] if "--" in sys.argv else sys.argv[1:]
    parser = argparse.ArgumentParser(
        prog="openroad -python -exit check_floorplan_top.py --",
        description="Floorplan, pin, layer and scan rules of the placed top and its flow settings.")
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
        lanes = lanes_by_number(block)
        check_outline(block, settings)
        check_lane_row(block, lanes)
        check_macros(block, lanes)
        check_pins(block, lanes)
        check_clock_gates(block, lanes)
        check_chains(block, settings)

    print(f"top floorplan check: {len(passes)} passed, {len(failures)} failed")
    sys.exit(1 if failures else 0)


try:
    main()
except SystemExit:
    raise
except Exception as error:
    print(f"FAIL  check could not run: {error!r}")
    print(f"top floorplan check: {len(passes)} passed, {len(failures) + 1} failed")
    sys.exit(1)
