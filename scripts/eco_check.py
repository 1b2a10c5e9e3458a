#!/usr/bin/env python3
# Late change ECO check against the base lane

import argparse
import random
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from eco_netlist import Netlist, liberty_cells, liberty_paths  # noqa: E402

WIDTH = 512
MASK = (1 << WIDTH) - 1
WORDS = [0x100, 0x101, 0x102, 0x103, 0x107, 0x10b, 0x113, 0x183, 0x303, 0x003, 0x110, 0x111]
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def say(text):
    print(f"eco_check: {text}", flush=True)


def components(path):
    """Placed instances of a DEF: name -> (master, x, y, orientation, status)."""
    found = {}
    text = Path(path).read_text()
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)(.*?);", section, re.S):
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", rest)
        location = (int(place.group(2)), int(place.group(3)), place.group(4), place.group(1)) if place else None
        found[name.replace("\\", "")] = (master, location)
    return found


def compare_layouts(base_def, eco_def):
    base = components(base_def)
    eco = components(eco_def)
    logic_base = {name for name, (master, _) in base.items() if not PHYSICAL.match(master)}
    logic_eco = {name for name, (master, _) in eco.items() if not PHYSICAL.match(master)}
    added = sorted(logic_eco - logic_base)
    removed = sorted(logic_base - logic_eco)
    kept = logic_base & logic_eco
    moved = sorted(name for name in kept if base[name][1][:3] != eco[name][1][:3])
    resized = sorted(name for name in kept if base[name][0] != eco[name][0])
    in_place = [name for name in resized if name not in moved]
    say(f"cells added {len(added)}, moved {len(moved)}, given another master in place {len(in_place)}, "
        f"removed {len(removed)}")
    say(f"counted against the budget: {len(added) + len(moved)} (added and moved); "
        f"{len(added) + len(moved) + len(in_place)} with the cells changed in place")
    groups = Counter(re.sub(r"_\d+$", "", name.split("[")[0].split("$")[0]) for name in added)
    for group, count in sorted(groups.items()):
        say(f"  added {group}: {count}")
    for name in removed:
        say(f"  removed {name} ({base[name][0]})")
    for name in moved[:20]:
        say(f"  moved {name} from {base[name][1][:2]} to {eco[name][1][:2]}")
    for name in in_place:
        say(f"  in place {name}: {base[name][0]} to {eco[name][0]}")
    masters = Counter(eco[name][0] for name in added + in_place)
    # LVT, and SLVT where timing needs it, as in the lane's flow (within the
    # specification's 32% share of SLVT cells)
    bad = [master for master in masters if "xp" in master or "x1p" in master or "DFFHQx4" in master
           or not (master.endswith("_L") or master.endswith("_SL"))]
    say("  added masters: " + ", ".join(f"{master} {count}" for master, count in sorted(masters.items())))
    say(f"  SLVT cells added: {sum(count for master, count in masters.items() if master.endswith('_SL'))}")
    failures = []
    if bad:
        failures.append(f"masters outside the flow's own set: {', '.join(bad)}")
    if moved:
        failures.append(f"{len(moved)} base cells moved")
    if len(added) + len(moved) > 150:
        failures.append(f"{len(added) + len(moved)} cells added or moved, over 150")
    return failures


def register_values(netlist, seed):
    values = netlist.random_values(WIDTH, seed)
    netlist.set_words(values, "request_address", WORDS, WIDTH, seed + 1)
    return values


def bits(netlist, values, name, count):
    return [values[f"{name}[{bit}]"] for bit in range(count)]


def vectors_to_int(columns, vector):
    return sum(((column >> vector) & 1) << bit for bit, column in enumerate(columns))


def int_to_vectors(numbers, count):
    columns = [0] * count
    for vector, number in enumerate(numbers):
        for bit in range(count):
            columns[bit] |= ((number >> bit) & 1) << vector
    return columns


def check_logic(base_netlist, eco_netlist, cells, seed):
    """Compare every register's next state in the ECO netlist with the base and the change."""
    base = Netlist(base_netlist, cells)
    eco = Netlist(eco_netlist, cells)
    values = register_values(eco, seed)
    generator = random.Random(seed + 2)
    for net in sorted(eco.loads):
        if net not in eco.driver and net not in eco.assigns and net not in values:
            values[net] = generator.getrandbits(WIDTH)
    failures = []

    # Values under the changed RTL
    span = bits(eco, values, "u_resort.out_data", 20)
    space = bits(eco, values, "u_merger.space_limit", 19)
    solder = bits(eco, values, "u_merger.solder_limit", 19)
    class_bit = span[19]
    selected = [(class_bit & solder[bit]) | (~class_bit & space[bit]) & MASK for bit in range(19)]

    # Base with the selected limit in place of SPACE_LIMIT: every register
    # that reads the gap compare must agree with this.
    looped = dict(values)
    for bit in range(19):
        looped[f"u_merger.space_limit[{bit}]"] = selected[bit]
    # Base with MIN_SPACE_SOLDER in MIN_SPACE and SOLDER_LIMIT in SPACE_LIMIT
    # gives SOLDER_LIMIT's next state from SPACE_LIMIT's.
    summed = dict(values)
    for bit in range(10):
        summed[f"u_config.min_space[{bit}]"] = values[f"u_config.min_space_solder[{bit}]"]
    for bit in range(19):
        summed[f"u_merger.space_limit[{bit}]"] = solder[bit]
    # Base with bit 0 of the address cleared where bit 1 is set gives
    # MIN_WIDTH's load on 0x101 alone.
    narrowed = dict(values)
    narrowed["request_address[0]"] = values["request_address[0]"] & ~values["request_address[1]"] & MASK

    base_plain = base.simulate(values, MASK)
    base_looped = base.simulate(looped, MASK)
    base_summed = base.simulate(summed, MASK)
    base_narrowed = base.simulate(narrowed, MASK)
    eco_eval = eco.simulate(values, MASK)

    address = bits(eco, values, "request_address", 10)
    data = bits(eco, values, "request_data", 10)
    reset = values["rst"]
    read = values["request"] & ~values["request_write"] & MASK
    write = values["request"] & values["request_write"]
    hit = {}
    for word in (0x100, 0x101, 0x103):
        hit[word] = MASK
        for bit in range(10):
            hit[word] &= address[bit] if (word >> bit) & 1 else ~address[bit] & MASK

    checked = Counter()
    for name, (master, pins) in eco.insts.items():
        if master.startswith("SDF") or master.startswith("ICG"):
            register = eco.register_name(name)
            endpoint = "ENA" if master.startswith("ICG") else "D"
            if endpoint not in pins:
                continue
            got = eco_eval(pins[endpoint])
            kind = re.sub(r"\[\d+\]", "", register)
            if kind == "u_config.min_space_solder":
                bit = int(re.search(r"\[(\d+)\]", register).group(1))
                want = ~reset & ((address[1] & data[bit]) | (~address[1] & values[register])) & MASK
            elif kind == "u_merger.solder_limit":
                twin = base.register_bit("u_merger.space_limit", int(re.search(r"\[(\d+)\]", register).group(1)))
                want = base_summed(base.insts[twin][1]["D"])
            elif name == "u_config.u_rule_gate.u_icg":
                want = (reset | (write & (hit[0x100] | hit[0x101] | hit[0x103]))) & MASK
            elif name not in base.insts:
                failures.append(f"{name} is new and not part of the change")
                continue
            elif kind == "u_merger.space_limit":
                want = base_plain(base.insts[name][1][endpoint])
            elif kind == "u_config.min_width":
                want = base_narrowed(base.insts[name][1][endpoint])
            elif kind == "u_config.cfg_rdata" and int(re.search(r"\[(\d+)\]", register).group(1)) < 10:
                bit = int(re.search(r"\[(\d+)\]", register).group(1))
                stored = values[f"u_config.min_space_solder[{bit}]"]
                want = base_plain(base.insts[name][1][endpoint]) | (read & ~reset & hit[0x103] & stored)
            else:
                want = base_looped(base.insts[name][1][endpoint])
            checked[kind] += 1
            if got != want & MASK:
                failures.append(f"{name}/{endpoint} differs from the changed RTL's next state")
    for port in eco.outputs:
        driver = eco.assigns.get(port, port)
        if port in base.outputs and eco_eval(driver) != base_looped(base.assigns.get(port, port)):
            failures.append(f"output {port} differs")
    say(f"logic: {sum(checked.values())} register and clock gate inputs compared over {WIDTH} random states")
    for kind in ("u_config.min_space_solder", "u_merger.solder_limit", "u_config.min_width",
                 "u_config.cfg_rdata", "u_config.u_rule_gate.u_icg"):
        say(f"  {kind}: {checked.get(kind, 0)}")
    return failures, base, eco


def check_scan(netlist, label, enables):
    """Follow every chain from scan_in to scan_out and count its flops."""
    failures = []
    flops = {name for name, (master, _) in netlist.insts.items() if master.startswith("SDF")}
    seen = set()
    lengths = []
    for chain in range(4):
        net = f"scan_in[{chain}]"
        nets = netlist.buffered(net, inverters=True)
        length = 0
        while True:
            following = [(inst, pin) for current in nets for inst, pin in netlist.loads.get(current, [])
                         if pin == "SI"]
            if len(following) != 1:
                ends = [current for current in nets if current.startswith("scan_out")
                        or any(port == f"scan_out[{chain}]" for port, source in netlist.assigns.items()
                               if source == current)]
                if not following and ends:
                    break
                failures.append(f"{label} chain {chain} forks or stops after {length} flops")
                break
            inst = following[0][0]
            if inst in seen:
                failures.append(f"{label} chain {chain} meets {inst} twice")
                break
            seen.add(inst)
            length += 1
            if netlist.insts[inst][1].get("SE") not in enables:
                failures.append(f"{inst} has SE on a net that drives no base scan enable")
            nets = netlist.buffered(netlist.insts[inst][1]["QN"], inverters=True)
        lengths.append(length)
    missing = flops - seen
    if missing:
        failures.append(f"{label}: {len(missing)} scan flops in no chain, such as {sorted(missing)[0]}")
    say(f"scan {label}: chains of {', '.join(str(length) for length in lengths)} flops, "
        f"{len(flops)} scan flops")
    return failures, lengths


def main():
    parser = argparse.ArgumentParser(description="Check the lane ECO against the base lane.")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--base-def")
    parser.add_argument("--eco-def")
    parser.add_argument("--base-netlist", required=True)
    parser.add_argument("--eco-netlist", required=True)
    parser.add_argument("--seed", type=int, default=7)
    args = parser.parse_args()

    failures = []
    if args.base_def and args.eco_def:
        say(f"layouts: {args.base_def} against {args.eco_def}")
        failures += compare_layouts(args.base_def, args.eco_def)
    cells = liberty_cells(liberty_paths(args.platform))
    say(f"netlists: {args.base_netlist} against {args.eco_netlist}")
    logic_failures, base, eco = check_logic(args.base_netlist, args.eco_netlist, cells, args.seed)
    failures += logic_failures
    enables = {pins["SE"] for master, pins in base.insts.values() if master.startswith("SDF")}
    base_failures, base_lengths = check_scan(base, "base", enables)
    eco_failures, eco_lengths = check_scan(eco, "ECO", enables)
    failures += base_failures + eco_failures
    if sum(eco_lengths) - sum(base_lengths) != 29:
        failures.append(f"the chains grew by {sum(eco_lengths) - sum(base_lengths)} flops, not 29")
    for failure in failures[:30]:
        say(f"  {failure}")
    if failures:
        say(f"FAIL, {len(failures)} findings")
        sys.exit(1)
    say("pass")


if __name__ == "__main__":
    main()
