#!/usr/bin/env python3
# ============================================================================
# check_slack.py
# Placed or routed figures against the open-item list
# ============================================================================

import argparse
import sys

STAGE_KEYS = {
    "placed": ("setup_wns_ps", "setup_tns_ps"),
    "routed": ("setup_wns_ps", "setup_tns_ps", "hold_wns_ps", "hold_tns_ps",
               "drc_violations", "unrouted_nets"),
}


def read_report(path, stage):
    figures = {}
    with open(path) as report:
        for line in report:
            words = line.split()
            if len(words) != 2:
                raise SystemExit(f"check_slack: {path}: line not understood: {line.rstrip()}")
            figures[words[0]] = words[1]
    for key in ("level",) + STAGE_KEYS[stage]:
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
parser.add_argument("--stage", choices=sorted(STAGE_KEYS), default="placed")
args = parser.parse_args()

figures = read_report(args.report, args.stage)
listed = pending_keys(args.pending)
level = figures["level"]

# Each miss is a row of the project's own, named without a colon
misses = []
wns = float(figures["setup_wns_ps"])
tns = float(figures["setup_tns_ps"])
misses.append((f"{level}.{args.stage}_setup", wns < 0.0, f"setup WNS {wns:.1f} ps, TNS {tns:.1f} ps"))
if args.stage == "routed":
    hold = float(figures["hold_wns_ps"])
    hold_tns = float(figures["hold_tns_ps"])
    drc = int(figures["drc_violations"])
    misses.append((f"{level}.routed_hold", hold < 0.0, f"hold WNS {hold:.1f} ps, TNS {hold_tns:.1f} ps"))
    misses.append((f"{level}.routed_drc", drc > 0, f"{drc} router DRC violations"))

failed = False
for key, missed, text in misses:
    if missed and key not in listed:
        print(f"check_slack: {level}: {text}, and signoff/pending has no row {key}")
        failed = True
    else:
        state = "listed in signoff/pending" if missed else "met"
        print(f"check_slack: {level}: {text}, {state}")

# An unrouted net is never an open item
unrouted = int(figures.get("unrouted_nets", "0"))
if unrouted:
    print(f"check_slack: {level}: {unrouted} unrouted nets")
    failed = True

sys.exit(1 if failed else 0)
