import os
import re

TIMING_KEYS = {
    "level": str, "mode": str, "corner": str, "parasitics": str, "clocks": str,
    "block_copies": int, "open_gates": int, "unannotated_drivers": int, "partially_annotated_drivers": int,
    "constraint_lines": int,
    "setup_wns_ps": str, "setup_tns_ps": float, "setup_violations": int,
    "hold_wns_ps": str, "hold_tns_ps": float, "hold_violations": int,
}


class Unreadable(Exception):
    pass


def lines_of(path):
    if not os.path.isfile(path):
        raise Unreadable(f"{path} not found")
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[-1] != "end":
        raise Unreadable(f"{path} does not end in 'end'")
    return lines[:-1]


def read_timing(folder):
    path = os.path.join(folder, "timing.txt")
    values = {"references": []}
    for line in lines_of(path):
        fields = line.split()
        if fields[:1] == ["reference"] and len(fields) == 6:
            try:
                values["references"].append({"clock": fields[1], "pin": fields[2], "mean_ps": float(fields[3]),
                                             "delays": int(fields[4]), "arrival_ps": float(fields[5])})
            except ValueError:
                raise Unreadable(f"{path}: reference is not a number: {line!r}")
            continue
        if len(fields) != 2 or fields[0] not in TIMING_KEYS:
            raise Unreadable(f"{path}: line not understood: {line!r}")
        key, text = fields
        try:
            values[key] = TIMING_KEYS[key](text)
        except ValueError:
            raise Unreadable(f"{path}: {key} is not a number: {text!r}")
    missing = sorted(set(TIMING_KEYS) - set(values))
    if missing:
        raise Unreadable(f"{path} lacks {', '.join(missing)}")
    for key in ("setup_wns_ps", "hold_wns_ps"):
        if values[key] != "none":
            try:
                values[key] = float(values[key])
            except ValueError:
                raise Unreadable(f"{path}: {key} is not a number: {values[key]!r}")
    return values


# {clock: {pin: late_ps}} of the flops, the same of the macros, and the
# unclocked register pins
def read_arrivals(folder):
    path = os.path.join(folder, "arrivals.txt")
    flops = {}
    macros = {}
    unclocked = []
    for line in lines_of(path):
        fields = line.split()
        if fields[:1] == ["unclocked"] and len(fields) == 2:
            unclocked.append(fields[1])
            continue
        if fields[:1] != ["arrival"] or len(fields) != 6 or fields[5] not in ("flop", "macro"):
            raise Unreadable(f"{path}: line not understood: {line!r}")
        try:
            (flops if fields[5] == "flop" else macros).setdefault(fields[1], {})[fields[2]] = float(fields[3])
        except ValueError:
            raise Unreadable(f"{path}: arrival is not a number: {line!r}")
    return flops, macros, unclocked


# The clocks looked at, each direction's counts and every pair
def read_crossings(folder):
    path = os.path.join(folder, "crossings.txt")
    clocks = None
    directions = []
    pairs = []
    for line in lines_of(path):
        fields = line.split()
        if fields[:1] == ["clocks"]:
            clocks = fields[1:]
        elif fields[:1] == ["direction"] and len(fields) == 7:
            directions.append((fields[1], fields[2], int(fields[4]), int(fields[6])))
        elif fields[:1] == ["pair"] and len(fields) == 8 and fields[7] in ("flops", "macro"):
            try:
                pairs.append((fields[1], fields[2], fields[3], fields[4], fields[5], float(fields[6]), fields[7]))
            except ValueError:
                raise Unreadable(f"{path}: offset is not a number: {line!r}")
        else:
            raise Unreadable(f"{path}: line not understood: {line!r}")
    if clocks is None:
        raise Unreadable(f"{path} has no clocks line")
    return clocks, directions, pairs


def session_name(folder):
    return os.path.basename(os.path.normpath(folder))


# A session that does not measure the built design, with the reason
def estimate_reason(timing):
    reasons = []
    if timing["parasitics"] != "extracted":
        reasons.append(f"parasitics {timing['parasitics']}")
    if timing["clocks"] != "propagated":
        reasons.append(f"clocks {timing['clocks']}")
    return ", ".join(reasons)


def verdict(name, problems, estimates, summary, report):
    if problems:
        print(f"{name}: FAIL {summary}; {len(problems)} problems, first: {problems[0]} ({report})")
        return 1
    if estimates:
        print(f"{name}: ESTIMATE, not a pass ({estimates[0]}) {summary} ({report})")
        return 3
    print(f"{name}: PASS {summary} ({report})")
    return 0


def natural_key(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]
