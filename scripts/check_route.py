#!/usr/bin/env python3
"""Routed layout check"""

import argparse
import json
import re
import sys


def read_pending(path):
    keys = set()
    try:
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if fields and not fields[0].startswith("#"):
                    keys.add(fields[0])
    except FileNotFoundError:
        pass
    return keys


def router_violations(route_json):
    with open(route_json) as handle:
        metrics = json.load(handle)
    key = "detailedroute__route__drc_errors"
    if key not in metrics:
        raise ValueError("%s has no %s" % (route_json, key))
    return int(metrics[key])


def eco_violations(fill_log):
    """Router violations left by a routing ECO ahead of the fill, or None where it changed nothing."""
    try:
        with open(fill_log) as handle:
            lines = handle.readlines()
    except FileNotFoundError:
        return None
    eco = [line for line in lines if line.startswith("route_eco:")]
    if not eco:
        return None
    if not any("after routing" in line for line in eco):
        if " 0 endpoints below" in eco[0]:
            return None
        raise ValueError("%s holds an ECO that did not finish routing" % fill_log)
    counts = [int(line.split("=")[-1].strip().rstrip(".")) for line in lines if "Number of violations =" in line]
    if not counts:
        raise ValueError("%s holds an ECO without the router's violation count" % fill_log)
    return counts[-1]


def global_overflow(grt_log):
    total = None
    in_report = False
    with open(grt_log) as handle:
        for line in handle:
            if "Final congestion report" in line:
                in_report = True
            elif in_report and line.startswith("Total"):
                fields = line.split()
                total = int(fields[-1])
                in_report = False
    if total is None:
        raise ValueError("%s has no final congestion report" % grt_log)
    return total


def unrouted_nets(def_path):
    unrouted = []
    in_nets = False
    name = None
    pins = 0
    routed = False
    with open(def_path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("NETS "):
                in_nets = True
                continue
            if not in_nets:
                continue
            if text.startswith("END NETS"):
                break
            if text.startswith("- "):
                name = text.split()[1]
                pins = 0
                routed = False
            pins += text.count("( ")
            if "+ ROUTED" in text or "+ FIXED" in text or "+ COVER" in text:
                routed = True
            if text.endswith(";") and name is not None:
                if pins >= 2 and not routed:
                    unrouted.append(name)
                name = None
    if not in_nets:
        raise ValueError("%s has no NETS section" % def_path)
    return unrouted


def slack_lines(timing_path):
    pattern = re.compile(r"^routed_timing: (\w+) (\w+) (setup|hold) worst ([-+][0-9.]+) ps")
    found = []
    with open(timing_path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                mode, corner, check, value = match.groups()
                found.append((mode, corner, check, float(value)))
    if not found:
        raise ValueError("%s has no slack lines" % timing_path)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--logs", required=True, help="the flow's log folder of the level")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--timing", required=True)
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    pending = read_pending(args.pending)
    misses = []

    # Router violations
    count = router_violations(args.logs + "/5_2_route.json")
    print("check_route: %s router violations %d" % (args.level, count))
    if count:
        misses.append(("%s_router_violations" % args.level, "%d router violations" % count))

    # Router violations after a routing ECO
    count = eco_violations(args.logs + "/5_3_fillcell.log")
    if count is not None:
        print("check_route: %s router violations after the ECO %d" % (args.level, count))
        if count:
            misses.append(("%s_eco_router_violations" % args.level, "%d router violations" % count))

    # Global routing overflow
    overflow = global_overflow(args.logs + "/5_1_grt.log")
    print("check_route: %s global routing overflow %d" % (args.level, overflow))
    if overflow:
        misses.append(("%s_overflow" % args.level, "overflow %d" % overflow))

    # Unrouted nets
    unrouted = unrouted_nets(args.def_path)
    print("check_route: %s unrouted nets %d" % (args.level, len(unrouted)))
    if unrouted:
        misses.append(("%s_unrouted" % args.level, "%d unrouted, first %s" % (len(unrouted), unrouted[0])))

    # Routed slack in every mode and corner
    for mode, corner, check, value in slack_lines(args.timing):
        print("check_route: %s %s %s %s worst %+.1f ps" % (args.level, mode, corner, check, value))
        if value < 0:
            misses.append(("%s_routed_%s_%s_%s" % (args.level, mode, corner, check), "%+.1f ps" % value))

    failed = 0
    own = re.compile(r"%s_(router_violations|eco_router_violations|overflow|unrouted|routed_\w+)$" % args.level)
    stale = sorted(key for key in pending if own.match(key) and key not in {miss[0] for miss in misses})
    for key in stale:
        print("check_route: FAIL, nothing fails under the pending row %s: remove the row" % key)
        failed += 1
    for key, text in misses:
        if key in pending:
            print("check_route: open, listed in pending: %s (%s)" % (key, text))
        else:
            print("check_route: FAIL %s (%s)" % (key, text))
            failed += 1
    if failed:
        sys.exit(1)
    print("check_route: pass")


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError, json.JSONDecodeError) as error:
        print("check_route: FAIL, cannot read: %s" % error)
        sys.exit(1)
