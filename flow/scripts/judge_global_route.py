#!/usr/bin/env python3
"""Verdict on a global route: detailed routing starts only within the slack limits.

The lane's judge reads the step's own figures (5_1_grt_balanced.json). The top's
reads sessions of one corner each (--corner, judge_corner.tcl), because with
both corners loaded the divided clocks' latency mixes the corners; the step's
own figures are then printed beside them but decide nothing.
"""
import argparse
import json
import sys

parser = argparse.ArgumentParser()
parser.add_argument("metrics", help="slack after the clock balance that ends the global route step (5_1_grt_balanced.json)")
parser.add_argument("--setup-limit", type=float, required=True, help="worst setup slack allowed, ps")
parser.add_argument("--hold-limit", type=float, required=True, help="worst hold slack allowed, ps")
parser.add_argument("--corner", action="append", default=[],
                    help="slack of one corner alone (5_1_grt_CORNER.json); when given, these decide")
parser.add_argument("--report-only", action="store_true",
                    help="print the verdict but let detailed routing start (the release run, which takes every level to GDS)")
args = parser.parse_args()


def load(path, keys):
    try:
        with open(path) as file:
            metrics = json.load(file)
        return {key: float(metrics[key]) for key in keys}
    except (OSError, ValueError, KeyError, TypeError) as error:
        sys.exit(f"global route: no slack in {path} ({error})")


both = load(args.metrics, ["globalroute__timing__setup__ws", "globalroute__timing__setup__tns",
                           "globalroute__timing__hold__ws"])
setup = both["globalroute__timing__setup__ws"]
tns = both["globalroute__timing__setup__tns"]
hold = both["globalroute__timing__hold__ws"]
if args.corner:
    print(f"global route, both corners loaded (not judged): setup WNS {setup:.1f} ps, TNS {tns:.1f} ps, "
          f"hold WNS {hold:.1f} ps")
    corners = [load(path, ["setup_ws", "setup_tns", "hold_ws", "hold_tns"]) for path in args.corner]
    for path, figures in zip(args.corner, corners):
        print(f"global route, {path}: setup WNS {figures['setup_ws']:.1f} ps, TNS {figures['setup_tns']:.1f} ps, "
              f"hold WNS {figures['hold_ws']:.1f} ps, TNS {figures['hold_tns']:.1f} ps")
    setup = min(figures["setup_ws"] for figures in corners)
    tns = min(figures["setup_tns"] for figures in corners)
    hold = min(figures["hold_ws"] for figures in corners)

print(f"global route: setup WNS {setup:.1f} ps, TNS {tns:.1f} ps, hold WNS {hold:.1f} ps")
failed = []
if setup < args.setup_limit:
    failed.append(f"setup WNS {setup:.1f} ps is below {args.setup_limit:.1f} ps")
if hold < args.hold_limit:
    failed.append(f"hold WNS {hold:.1f} ps is below {args.hold_limit:.1f} ps")
if failed and args.report_only:
    print("global route: " + "; ".join(failed) + "; detailed routing starts all the same (--report-only)")
elif failed:
    sys.exit("global route: " + "; ".join(failed) + ", so detailed routing is not started")
