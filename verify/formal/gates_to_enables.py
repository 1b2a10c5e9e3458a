#!/usr/bin/env python3
# Clock gates as load enables

import re
import sys

CELL = "ICGx1_ASAP7_75t_L"


def blocks(lines):
    start = None
    for index, line in enumerate(lines):
        if line.startswith("  cell "):
            start = index
        elif line == "  end" and start is not None:
            yield start, index
            start = None


def pins(lines, start, end):
    found = {}
    for line in lines[start + 1:end]:
        match = re.fullmatch(r"    connect \\(\w+) (.+)", line)
        if match:
            found[match.group(1)] = match.group(2)
    return found


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: gates_to_enables.py IN.il OUT.il")
    lines = open(sys.argv[1]).read().split("\n")

    # Find the gates, which must have their test enable tied low
    gates = {}
    for start, end in blocks(lines):
        if lines[start].split()[1] == f"\\{CELL}":
            pin = pins(lines, start, end)
            if pin.get("SE") != "1'0":
                sys.exit(f"gates: {lines[start].split()[2]} has SE {pin.get('SE')}, not 1'0")
            gates[pin["GCLK"]] = (start, end, pin["CLK"], pin["ENA"])
    if not gates:
        sys.exit(f"gates: no {CELL} in {sys.argv[1]}")

    # Load each gated flop from the free clock under the gate's enable
    # The gate's latch passes the enable of the low phase, which is the value that a flop on the
    # free clock samples at the same edge, so the two forms step alike.
    edits = {}
    converted = 0
    for start, end in blocks(lines):
        header = lines[start].split()
        pin = pins(lines, start, end)
        if pin.get("CLK") not in gates:
            continue
        if header[1] != "$dff":
            sys.exit(f"gates: {header[2]} is a {header[1]} on a gated clock")
        _, _, clock, enable = gates[pin["CLK"]]
        body = [line.replace(f"connect \\CLK {pin['CLK']}", f"connect \\CLK {clock}") for line in lines[start + 1:end]]
        parameters = [line for line in body if line.startswith("    parameter ")]
        connections = [line for line in body if not line.startswith("    parameter ")]
        edits[start] = (end, [f"  cell $dffe {header[2]}", *parameters, "    parameter \\EN_POLARITY 1'1",
                              *connections, f"    connect \\EN {enable}", "  end"])
        converted += 1
    for start, end, _, _ in gates.values():
        edits[start] = (end, [])

    output = []
    index = 0
    while index < len(lines):
        if index in edits:
            end, replacement = edits[index]
            output += replacement
            index = end + 1
        else:
            output.append(lines[index])
            index += 1

    # Refuse a gated clock that reaches anything but the converted flops
    text = "\n".join(output)
    for gated in gates:
        if re.search(rf"connect \\\w+ {re.escape(gated)}$", text, re.M):
            sys.exit(f"gates: {gated} still drives a cell")
    open(sys.argv[2], "w").write(text)
    print(f"gates: {len(gates)} clock gates, {converted} flops given load enables")


if __name__ == "__main__":
    main()
