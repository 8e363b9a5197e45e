import argparse
import sys

from session_files import Unreadable, estimate_reason, read_timing, session_name, verdict


def main():
    parser = argparse.ArgumentParser(description="Setup and hold of a level's flat timing sessions.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--session", action="append", required=True, help="folder of one session")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["ss", "ff"])
    parser.add_argument("--report", required=True)
    options = parser.parse_args()

    problems = []
    estimates = []
    rows = []
    seen = set()
    for folder in options.session:
        try:
            timing = read_timing(folder)
        except Unreadable as error:
            problems.append(str(error))
            continue
        where = f"{timing['mode']} {timing['corner']}"
        seen.add((timing["mode"], timing["corner"]))
        if timing["level"] != options.level:
            problems.append(f"{session_name(folder)} times {timing['level']}, not {options.level}")
        for check in ("setup", "hold"):
            worst = timing[f"{check}_wns_ps"]
            if worst == "none":
                problems.append(f"{where}: no constrained {check} path")
            elif worst < 0 or timing[f"{check}_violations"] > 0:
                problems.append(f"{where}: {check} WNS {worst:.1f} ps over {timing[f'{check}_violations']} endpoints")
        if timing["unannotated_drivers"] or timing["partially_annotated_drivers"]:
            problems.append(f"{where}: {timing['unannotated_drivers']} unannotated and "
                            f"{timing['partially_annotated_drivers']} partly annotated drivers")
        if not timing["references"]:
            problems.append(f"{where}: no port delay counts from a reference pin")
        reason = estimate_reason(timing)
        if reason:
            estimates.append(f"{where}: {reason}")
        rows.append(timing)
    for mode in options.modes:
        for corner in options.corners:
            if (mode, corner) not in seen:
                problems.append(f"no session for {mode} {corner}")

    def number(value):
        return "none" if value == "none" else f"{value:.1f}"

    with open(options.report, "w") as report:
        report.write(f"Flat timing of {options.level}, one corner a session (ps)\n\n")
        report.write(f"{'mode':6} {'corner':6} {'setup WNS':>10} {'TNS':>12} {'ends':>6} "
                     f"{'hold WNS':>10} {'TNS':>12} {'ends':>6}  parasitics, clocks, copies\n")
        for row in rows:
            report.write(f"{row['mode']:6} {row['corner']:6} {number(row['setup_wns_ps']):>10} "
                         f"{row['setup_tns_ps']:>12.1f} {row['setup_violations']:>6} "
                         f"{number(row['hold_wns_ps']):>10} {row['hold_tns_ps']:>12.1f} {row['hold_violations']:>6}  "
                         f"{row['parasitics']}, {row['clocks']}, {row['block_copies']}\n")
        report.write("\nPort delays count from the register nearest each clock's mean arrival in sign-off's own\n"
                     "session (the level's database, blocks by their Liberty), as port_reference.tcl resolved them.\n\n")
        report.write(f"{'mode':6} {'corner':6} {'clock':9} {'mean':>7} {'flat':>7} {'delays':>6}  reference pin\n")
        for row in rows:
            for reference in row["references"]:
                report.write(f"{row['mode']:6} {row['corner']:6} {reference['clock']:9} {reference['mean_ps']:>7.1f} "
                             f"{reference['arrival_ps']:>7.1f} {reference['delays']:>6}  {reference['pin']}\n")
        report.write("\n")
        for line in problems:
            report.write(f"FAIL {line}\n")
        for line in estimates:
            report.write(f"ESTIMATE {line}\n")

    setups = [row["setup_wns_ps"] for row in rows if row["setup_wns_ps"] != "none"]
    holds = [row["hold_wns_ps"] for row in rows if row["hold_wns_ps"] != "none"]
    summary = (f"setup WNS {min(setups):.1f} ps, hold WNS {min(holds):.1f} ps over {len(rows)} sessions"
               if setups and holds else f"{len(rows)} sessions read")
    return verdict(f"flat_timing {options.level}", problems, estimates, summary, options.report)


if __name__ == "__main__":
    sys.exit(main())
