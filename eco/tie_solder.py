#!/usr/bin/env python3
# Solder threshold tied to MIN_SPACE

import argparse
import re
import sys
from pathlib import Path

BITS = 10


def flop(text, register, bit):
    pattern = re.compile(rf"^ (\w+) \\u_config\.{register}\[{bit}\]\$\w+\s*\((.*?)\);", re.M | re.S)
    found = pattern.findall(text)
    if len(found) != 1:
        sys.exit(f"tie: expected one flop u_config.{register}[{bit}], found {len(found)}")
    match = pattern.search(text)
    data = re.search(r"\.D\(([^)]*)\)", match.group(2))
    if data is None:
        sys.exit(f"tie: u_config.{register}[{bit}] has no D pin")
    return match, data.group(1).strip()


def main():
    parser = argparse.ArgumentParser(description="Load MIN_SPACE_SOLDER from MIN_SPACE's data in a copy of the ECO lane netlist.")
    parser.add_argument("netlist")
    parser.add_argument("copy")
    args = parser.parse_args()

    text = Path(args.netlist).read_text()

    # Give each solder flop the D net of its MIN_SPACE twin
    # Both sit on the rule gate's clock, so the two registers hold the same value from the first
    # rule clock on, which the reset opens.
    for bit in range(BITS):
        space, space_data = flop(text, "min_space", bit)
        solder, solder_data = flop(text, "min_space_solder", bit)
        if re.match(r"[A-Z]+", solder.group(1)).group() != re.match(r"[A-Z]+", space.group(1)).group():
            sys.exit(f"tie: bit {bit}: {solder.group(1)} and {space.group(1)} are not flops of one kind")
        body = solder.group(2).replace(f".D({solder_data})", f".D({space_data})", 1)
        text = text[:solder.start(2)] + body + text[solder.end(2):]
        print(f"tie: min_space_solder[{bit}].D from {solder_data} to {space_data}")

    Path(args.copy).write_text(text)
    print(f"tie: wrote {args.copy}")


if __name__ == "__main__":
    main()
