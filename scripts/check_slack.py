#!/usr/bin/env python3
# ============================================================================
# check_slack.py
# Placed setup slack against the open-item list
# ============================================================================

import argparse
import sys


def read_report(path):
    figures = {}
    with open(path) as report:
        for line in report:
            words = line.split()
            if len(words) != 2:
                raise SystemExit(f"check_slack: {path}: line not understood: {line.rstrip()}")
            figures[words[0]] = words[1]
    for key in ("level", "setup_wns_ps", "setup_tns_ps"):
        if key not in figures:
            raise SystemExit(f"check_slack: {path}: no {key}")
    return figures


def pending_keys(path):
    keys = set()
    with open(path) as rows:
        for line in rows:
            line = line.strip()
            if line and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


parser = argparse.ArgumentParser()
parser.add_argument("--report", required=True)
parser.add_argument("--pending", required=True)
args = parser.parse_args()

figures = read_report(args.report)
level = figures["level"]
wns = float(figures["setup_wns_ps"])
tns = float(figures["setup_tns_ps"])
key = f"{level}.placed_setup"

# Listed rows name the level's placed setup slack without a colon, as the project's own
if wns < 0.0 and key not in pending_keys(args.pending):
    print(f"check_slack: {level}: placed setup WNS {wns:.1f} ps, TNS {tns:.1f} ps, and signoff/pending has no row {key}")
    sys.exit(1)

state = "listed in signoff/pending" if wns < 0.0 else "met"
print(f"check_slack: {level}: placed setup WNS {wns:.1f} ps, TNS {tns:.1f} ps, {state}")
