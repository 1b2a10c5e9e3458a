#!/usr/bin/env python3
"""Design files of the speed grades.

A grade's level (ebe_lane_1600, ebe_top_1600) is the base level's design,
RTL, bench and flow, with the core clock `clk` at the grade's period. This
script writes designs/LEVEL_GRADE.json from designs/LEVEL.json and the
period in constraints/grades/LEVEL_GRADE.mk, so that sign-off runs the bench and
judges the clock at that period. The files that it writes are committed;
with --check it writes nothing and fails where a committed file differs from
what it would write, or is missing.
"""

import argparse
import json
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
SETTING = re.compile(r"^\s*(?:export\s+)?([A-Z][A-Z0-9_]*)\s*:?=\s*(.*?)\s*$")


class GradeError(Exception):
    pass


def read_settings(path):
    """NAME = VALUE lines of a grade's settings file, as constraints/grade.tcl reads them."""
    if not path.is_file():
        raise GradeError(f"missing settings file {path}")
    settings = {}
    for line in path.read_text().splitlines():
        if re.fullmatch(r"\s*(#.*)?", line):
            continue
        match = SETTING.fullmatch(line)
        if not match:
            raise GradeError(f"{path}: a line is not NAME = VALUE: {line}")
        settings[match.group(1)] = match.group(2)
    return settings


def grade_design(level, grade):
    base_path = ROOT / "designs" / f"{level}.json"
    if not base_path.is_file():
        raise GradeError(f"missing design file {base_path}")
    design = json.loads(base_path.read_text())
    settings = read_settings(ROOT / "constraints" / "grades" / f"{level}_{grade}.mk")
    if "CLK_PERIOD_PS" not in settings:
        raise GradeError(f"constraints/grades/{level}_{grade}.mk sets no CLK_PERIOD_PS")
    period_ns = round(float(settings["CLK_PERIOD_PS"]) / 1000.0, 6)
    clocks = [clock for clock in design["clocks"] if clock["port"] == "clk"]
    if len(clocks) != 1:
        raise GradeError(f"{base_path} has {len(clocks)} clocks on the port clk, not one")
    clocks[0]["period_ns"] = period_ns
    clocks[0]["target_ns"] = period_ns
    return json.dumps(design, indent=2) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--grade", default="1600")
    parser.add_argument("--levels", nargs="+", default=["ebe_lane", "ebe_top"])
    parser.add_argument("--check", action="store_true", help="compare the committed files, write nothing")
    args = parser.parse_args()
    failed = False
    for level in args.levels:
        target = ROOT / "designs" / f"{level}_{args.grade}.json"
        try:
            text = grade_design(level, args.grade)
        except (GradeError, KeyError, ValueError) as error:
            print(f"grade_designs: FAIL, {level} at {args.grade}: {error}")
            failed = True
            continue
        if args.check:
            if not target.is_file():
                print(f"grade_designs: FAIL, {target.relative_to(ROOT)} is missing")
                failed = True
            elif target.read_text() != text:
                print(f"grade_designs: FAIL, {target.relative_to(ROOT)} differs from {level}.json at the grade's period")
                failed = True
            else:
                print(f"grade_designs: {target.relative_to(ROOT)} matches {level}.json at the grade's period")
        else:
            target.write_text(text)
            print(f"grade_designs: wrote {target.relative_to(ROOT)}")
    if failed:
        sys.exit(1)
    print("grade_designs: pass")


if __name__ == "__main__":
    main()
