#!/usr/bin/env python3
"""The sustained workload's rules, shown to refuse a workload of short lines.

A lane case of 64 lines of 96 crossings, two of them holding a cluster that needs a repeat pass, meets
every rule of the sustained workload but the least mean line length. The case generator's workload
check must refuse it for that reason alone, and must accept the lane workload test's lines. Exit 0 only
if both hold.
"""
import os
import random
import sys
import zlib

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "model"))

import gen_cases  # noqa: E402
from ebe_model import ModelError  # noqa: E402


def short_lines():
    rng = random.Random(96)
    case = gen_cases.LaneCase("short_workload", gen_cases.PRINT_FIGURE)
    gen_cases.standard_setup(case, rng)
    for records in gen_cases.fixed_lines(rng, 0, case.model, [96] * 64, 200, repass={10, 40}):
        case.records(records)
    case.wait_lines()
    return case


def main():
    failed = False
    case = short_lines()
    lines = case.model.lines_out
    counts = [line.count for line in lines]
    classes = case.model.classes_used
    repeats = sum(1 for line in lines if line.passes > 1)
    others = (len(counts) >= 64 and 64 <= min(counts) and max(counts) <= 256 and repeats > 0
              and len({density for density, _ in classes}) == 16 and len({width for _, width in classes}) == 16)
    print("workload_check_demo: short case: %d lines of %d to %d crossings, %d with repeat passes, "
          "every other rule %s" % (len(counts), min(counts), max(counts), repeats, "met" if others else "NOT met"))
    if not others:
        failed = True
    try:
        gen_cases.check_workload(case.model, "short lines")
    except ModelError as error:
        if "average" in str(error):
            print("workload_check_demo: refused as expected: %s" % error)
        else:
            print("workload_check_demo: FAIL, refused for another rule: %s" % error)
            failed = True
    else:
        print("workload_check_demo: FAIL, 64 lines of 96 crossings passed the workload check")
        failed = True

    seed = 20261222 + zlib.crc32(b"workload")
    try:
        gen_cases.lane_workload(random.Random(seed))
        print("workload_check_demo: the lane workload test's lines pass")
    except ModelError as error:
        print("workload_check_demo: FAIL, the lane workload test's lines were refused: %s" % error)
        failed = True
    print("workload_check_demo: %s" % ("FAIL" if failed else "pass"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
