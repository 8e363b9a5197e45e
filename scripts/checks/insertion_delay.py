import argparse
import sys

from session_files import Unreadable, estimate_reason, read_arrivals, read_timing, verdict

# pclk has no insertion limit and is reported only
LIMITS_PS = {"clk_core": 600.0, "clk_mem": 700.0, "clk_ckpt": 700.0}


def main():
    parser = argparse.ArgumentParser(description="Clock insertion delay at every register of the flat design.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--session", action="append", required=True, help="folder of one session")
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--report", required=True)
    options = parser.parse_args()

    problems = []
    estimates = []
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
            latest = max(pins, key=pins.get)
            limit = LIMITS_PS.get(clock)
            rows.append((where, clock, len(pins), min(pins.values()), pins[latest], limit, latest))
            if limit is not None and pins[latest] > limit:
                problems.append(f"{where}: {clock} insertion {pins[latest]:.1f} ps, limit {limit:.0f}")

    with open(options.report, "w") as report:
        report.write(f"Clock insertion delay of {options.level} from the clock's source port, late arrivals (ps)\n\n")
        report.write(f"{'session':10} {'clock':9} {'pins':>7} {'least':>8} {'most':>8} {'limit':>6}  latest pin\n")
        for where, clock, count, low, high, limit, latest in rows:
            shown = f"{limit:.0f}" if limit is not None else "none"
            report.write(f"{where:10} {clock:9} {count:>7} {low:>8.1f} {high:>8.1f} {shown:>6}  {latest}\n")
        report.write("\n")
        for line in problems:
            report.write(f"FAIL {line}\n")
        for line in estimates:
            report.write(f"ESTIMATE {line}\n")

    bound = [row for row in rows if row[5] is not None]
    worst = max(bound, key=lambda row: row[4] - row[5], default=None)
    summary = (f"{worst[1]} {worst[4]:.1f} ps of {worst[5]:.0f} ({worst[0]}) is nearest its limit"
               if worst else "no insertion measured")
    return verdict(f"insertion_delay {options.level}", problems, estimates, summary, options.report)


if __name__ == "__main__":
    sys.exit(main())
