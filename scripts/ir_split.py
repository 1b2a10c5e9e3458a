#!/usr/bin/env python3
"""IR drop split between the lane and the top"""

import argparse
import json
import re
import sys

RAILS = ("VDD", "VSS")
LANE_SHARE = 0.5
TOP_SHARE = 2.5
TOTAL = 3.0


def say(text):
    print("ir_split: %s" % text, flush=True)


def rail_drops(report_path):
    """Static drop of each rail in percent, from a sign-off report's ir check."""
    with open(report_path) as handle:
        report = json.load(handle)
    checks = report.get("checks", {})
    if "ir" not in checks:
        raise ValueError("%s has no ir check" % report_path)
    ir = checks["ir"]
    drops = {}
    for item in ir.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = re.match(r"\s*([0-9.]+)\s*%", item.get("text", ""))
        if not match:
            raise ValueError("%s: cannot read the drop of %s from '%s'" % (report_path, name, item.get("text")))
        drops[name.split("/", 1)[1]] = float(match.group(1))
    lost = [rail for rail in RAILS if rail not in drops]
    if lost:
        raise ValueError("%s has no drop for %s" % (report_path, ", ".join(lost)))
    return drops, ir.get("status", "unknown")


def main():
    parser = argparse.ArgumentParser(description="Add the lane's own drop to the top's and check each share.")
    parser.add_argument("--lane", default="build/signoff/ebe_lane/report.json")
    parser.add_argument("--top", default="build/signoff/ebe_top/report.json")
    args = parser.parse_args()

    # Read both levels' drops
    lane, lane_status = rail_drops(args.lane)
    top, top_status = rail_drops(args.top)
    say("lane from %s (ir %s), top from %s (ir %s)" % (args.lane, lane_status, args.top, top_status))

    # Check each rail's shares and their sum
    failed = 0
    print("%-5s %9s %9s %9s" % ("Rail", "Lane %", "Top %", "Total %"))
    for rail in RAILS:
        total = lane[rail] + top[rail]
        print("%-5s %9.3f %9.3f %9.3f" % (rail, lane[rail], top[rail], total))
        for what, value, limit in (("lane", lane[rail], LANE_SHARE), ("top", top[rail], TOP_SHARE),
                                   ("total", total, TOTAL)):
            if value > limit:
                say("FAIL, %s %s drop %.3f%% is over %.1f%%" % (rail, what, value, limit))
                failed += 1
    if failed:
        sys.exit(1)
    say("pass")


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError, KeyError, json.JSONDecodeError) as error:
        say("FAIL, cannot read: %s" % error)
        sys.exit(1)
