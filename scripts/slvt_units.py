#!/usr/bin/env python3
"""SLVT cells of a routed DEF by the unit that they feed."""

import collections
import re
import sys

REGISTER = re.compile(r"^(SDF|DFF|ICG)")


def read_def(path):
    masters, sinks, drivers = {}, collections.defaultdict(list), {}
    section = None
    net = None
    text = []
    with open(path) as layout:
        for line in layout:
            if line.startswith("COMPONENTS "):
                section = "components"
                continue
            if line.startswith("END COMPONENTS") or line.startswith("END NETS"):
                section = None
                continue
            if line.startswith("NETS "):
                section = "nets"
                continue
            if section == "components":
                match = re.match(r"^\s*- (\S+) (\S+)", line)
                if match:
                    masters[match.group(1)] = match.group(2)
            elif section == "nets":
                text.append(line)
                if line.rstrip().endswith(";"):
                    body = "".join(text)
                    text = []
                    match = re.match(r"^\s*- (\S+)", body)
                    if not match:
                        continue
                    net = match.group(1)
                    for inst, pin in re.findall(r"\( (\S+) (\S+) \)", body.split("+ ROUTED")[0]):
                        if inst == "PIN":
                            sinks[net].append(("port", pin))
                        elif pin in ("Y", "YN", "QN", "Q", "CON", "SN", "GCLK"):
                            drivers[inst] = net
                        else:
                            sinks[net].append((inst, pin))
    if not masters:
        raise ValueError(f"{path}: no COMPONENTS section")
    return masters, sinks, drivers


def unit_of(name):
    if name == "port":
        return "ports"
    return name.split(".")[0].replace("\\", "") if "." in name else "lane level"


def fed_unit(cell, masters, sinks, drivers):
    """Breadth-first from a cell's output to the first register, SRAM or port."""
    seen = {cell}
    queue = collections.deque([cell])
    while queue:
        inst = queue.popleft()
        for sink, _ in sinks.get(drivers.get(inst, ""), []):
            if sink == "port":
                return "ports"
            master = masters.get(sink, "")
            if REGISTER.match(master) or master.startswith("fakeram") or master == "ebe_lane":
                return unit_of(sink) if master != "ebe_lane" else "lane pins"
            if sink not in seen:
                seen.add(sink)
                queue.append(sink)
    return "unknown"


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: slvt_units.py LAYOUT.def")
    print(f"slvt_units: reading {sys.argv[1]}")
    try:
        masters, sinks, drivers = read_def(sys.argv[1])
    except (OSError, ValueError) as error:
        sys.exit(f"slvt_units: FAIL, {error}")
    units = collections.Counter()
    total = 0
    for cell, master in masters.items():
        if not master.endswith("_SL") or re.match(r"^(TAPCELL|FILLER|DECAP)", master):
            continue
        total += 1
        units[fed_unit(cell, masters, sinks, drivers)] += 1
    for unit, count in units.most_common():
        print(f"  {unit:20s} {count:6d}  {100.0 * count / max(total, 1):5.1f}%")
    print(f"slvt_units: {total} SLVT cells")


if __name__ == "__main__":
    main()
