#!/usr/bin/env python3
import argparse
import json
import sys

parser = argparse.ArgumentParser()
parser.add_argument("metrics", help="slack after the clock balance that ends the global route step (5_1_grt_balanced.json)")
parser.add_argument("--setup-limit", type=float, required=True, help="worst setup slack allowed, ps")
parser.add_argument("--hold-limit", type=float, required=True, help="worst hold slack allowed, ps")
parser.add_argument("--report-only", action="store_true",
                    help="print the verdict but let detailed routing start (the release run, which takes every level to GDS)")
args = parser.parse_args()

try:
    with open(args.metrics) as file:
        metrics = json.load(file)
    setup = float(metrics["globalroute__timing__setup__ws"])
    hold = float(metrics["globalroute__timing__hold__ws"])
    tns = float(metrics["globalroute__timing__setup__tns"])
except (OSError, ValueError, KeyError) as error:
    sys.exit(f"global route: no slack in {args.metrics} ({error})")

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
