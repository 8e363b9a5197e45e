import argparse
import sys

from session_files import Unreadable, estimate_reason, read_arrivals, read_timing, verdict

SKEW_LIMIT_PS = 100.0


def main():
    parser = argparse.ArgumentParser(description="Skew of each clock over every register of the flat design.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--session", action="append", required=True, help="folder of one session")
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--report", required=True)
    options = parser.parse_args()

    problems = []
    estimates = []
    notes = []
    rows = []
    for folder in options.session:
        try:
            timing = read_timing(folder)
            arrivals, macros, unclocked = read_arrivals(folder)
        except Unreadable as error:
            problems.append(str(error))
            continue
        where = f"{timing['mode']} {timing['corner']}"
        reason = estimate_reason(timing)
        if reason:
            estimates.append(f"{where}: {reason}")
        if timing["clocks"] != "propagated":
            continue
        if unclocked:
            problems.append(f"{where}: {len(unclocked)} registers get no clock, e.g. {unclocked[0]}")
        for clock in options.clocks:
            pins = arrivals.get(clock, {})
            if not pins:
                problems.append(f"{where}: no register on {clock}")
                continue
            earliest = min(pins, key=pins.get)
            latest = max(pins, key=pins.get)
            skew = pins[latest] - pins[earliest]
            rows.append((where, clock, len(pins), pins[earliest], pins[latest], skew, earliest, latest))
            macro_pins = macros.get(clock, {})
            if macro_pins:
                notes.append(f"{where} {clock}: {len(macro_pins)} macro clock pins at {min(macro_pins.values()):.1f} "
                             f"to {max(macro_pins.values()):.1f}, not counted")
            if skew > SKEW_LIMIT_PS:
                problems.append(f"{where}: {clock} skew {skew:.1f} ps over {len(pins)} registers")

    with open(options.report, "w") as report:
        report.write(f"Clock skew of {options.level} at every flop clock pin, late arrivals (ps), "
                     f"limit {SKEW_LIMIT_PS:.0f}\n\n")
        report.write(f"{'session':10} {'clock':9} {'pins':>7} {'earliest':>9} {'latest':>9} {'skew':>7}  earliest pin / latest pin\n")
        for where, clock, count, low, high, skew, earliest, latest in rows:
            report.write(f"{where:10} {clock:9} {count:>7} {low:>9.1f} {high:>9.1f} {skew:>7.1f}  {earliest} / {latest}\n")
        report.write("\n")
        for line in notes:
            report.write(f"{line}\n")
        for line in problems:
            report.write(f"FAIL {line}\n")
        for line in estimates:
            report.write(f"ESTIMATE {line}\n")

    worst = max(rows, key=lambda row: row[5], default=None)
    summary = (f"worst skew {worst[5]:.1f} ps ({worst[1]}, {worst[0]}), limit {SKEW_LIMIT_PS:.0f}"
               if worst else "no skew measured")
    return verdict(f"clock_skew {options.level}", problems, estimates, summary, options.report)


if __name__ == "__main__":
    sys.exit(main())
