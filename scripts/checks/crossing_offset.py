import argparse
import sys

from session_files import Unreadable, estimate_reason, natural_key, read_crossings, read_timing, verdict

OFFSET_LIMIT_PS = 60.0


def main():
    parser = argparse.ArgumentParser(description="Clock arrival offset at every register pair that crosses "
                                                 "between clk_core and a divided clock.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--session", action="append", required=True, help="folder of one session")
    parser.add_argument("--groups", nargs="+", required=True, help="lanes, or the level itself, that must have pairs")
    parser.add_argument("--report", required=True)
    options = parser.parse_args()

    problems = []
    estimates = []
    table = {}
    sessions = []
    for folder in options.session:
        try:
            timing = read_timing(folder)
            clocks, directions, pairs = read_crossings(folder)
        except Unreadable as error:
            problems.append(str(error))
            continue
        where = f"{timing['mode']} {timing['corner']}"
        sessions.append(where)
        reason = estimate_reason(timing)
        if reason:
            estimates.append(f"{where}: {reason}")
        if timing["clocks"] != "propagated":
            continue
        if "clk_core" not in clocks or len(clocks) < 2:
            problems.append(f"{where}: clocks {' '.join(clocks)} give no crossing to judge")
        for group, launch, capture, start, end, offset, kind in pairs:
            entry = table.setdefault(group, {}).setdefault(where, [0, None, None])
            entry[0] += 1
            if entry[1] is None or abs(offset) > abs(entry[1][0]):
                entry[1] = (offset, launch, capture, start, end)
            if kind == "flops" and (entry[2] is None or abs(offset) > abs(entry[2])):
                entry[2] = offset
        for group in options.groups:
            if where not in table.get(group, {}):
                problems.append(f"{where}: no crossing pair found in {group}")
        for group, by_session in table.items():
            if where in by_session and abs(by_session[where][1][0]) > OFFSET_LIMIT_PS:
                offset, launch, capture, start, end = by_session[where][1]
                problems.append(f"{where}: {group} offset {offset:.1f} ps from {launch} {start} to {capture} {end}")

    groups = sorted(table, key=natural_key)
    with open(options.report, "w") as report:
        report.write(f"Crossing offset of {options.level}: capture clock arrival less launch clock arrival at every "
                     f"register pair between clk_core and a divided clock (ps), limit {OFFSET_LIMIT_PS:.0f}\n\n")
        report.write(f"{'group':12}" + "".join(f" {where:>16}" for where in sessions) + "\n")
        for group in groups:
            cells = []
            for where in sessions:
                entry = table[group].get(where)
                cells.append(f"{entry[1][0]:>+8.1f} ({entry[0]:>5})" if entry else f"{'-':>16}")
            report.write(f"{group:12}" + "".join(f" {cell:>16}" for cell in cells) + "\n")
        report.write("\nWorst offset in each group and session, with the number of pairs in parentheses. A pair "
                     "may end on a macro clock pin, which is set ahead of the flops on purpose, so the worst pair of "
                     "flops alone is given too.\n\n")
        for group in groups:
            for where in sessions:
                entry = table[group].get(where)
                if entry:
                    offset, launch, capture, start, end = entry[1]
                    flops = f"{entry[2]:+.1f}" if entry[2] is not None else "none"
                    report.write(f"{group} {where}: {offset:+.1f} ps, {launch} {start} to {capture} {end}; "
                                 f"flops alone {flops} ps\n")
        report.write("\n")
        for line in problems:
            report.write(f"FAIL {line}\n")
        for line in estimates:
            report.write(f"ESTIMATE {line}\n")

    worst = [entry[1] for by_session in table.values() for entry in by_session.values()]
    summary = (f"worst offset {max(abs(item[0]) for item in worst):.1f} ps over {len(groups)} groups, "
               f"limit {OFFSET_LIMIT_PS:.0f}" if worst else "no pair measured")
    return verdict(f"crossing_offset {options.level}", problems, estimates, summary, options.report)


if __name__ == "__main__":
    sys.exit(main())
