#!/usr/bin/env python3
# Late change patch for the routed lane

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from eco_netlist import Netlist, liberty_cells, liberty_paths  # noqa: E402

WIDTH = 1024
MASK = (1 << WIDTH) - 1
SUFFIX = "$_SDFFE_PP0P_"
FLOP = "SDFHx1_ASAP7_75t_L"
WORDS = [0x100, 0x101, 0x102, 0x103, 0x107, 0x10b, 0x113, 0x183, 0x303, 0x003, 0x110, 0x111]


def say(text):
    print(f"eco_patch: {text}", flush=True)


def fail(text):
    say(f"FAIL, {text}")
    sys.exit(1)


def cell(name):
    return f"{name}_ASAP7_75t_L"


class Patch:
    def __init__(self, netlist, values):
        self.netlist = netlist
        self.values = values
        self.operations = []
        self.groups = {}
        self.flops = []
        self.evaluate = None
        self.refresh()

    def refresh(self):
        self.evaluate = self.netlist.simulate(self.values, MASK)

    def value(self, net):
        return self.evaluate(net)

    def polarity(self, net, target):
        """+1 if the net carries target, -1 if its complement, 0 otherwise."""
        value = self.value(net)
        if value == target:
            return 1
        if value == ~target & MASK:
            return -1
        return 0

    def new_net(self, name):
        self.operations.append(("net", name))
        return name

    def add(self, group, master, pins, name=None, output=None):
        count = self.groups.get(group, 0)
        self.groups[group] = count + 1
        name = name or f"eco_{group}_{count}"
        pins = dict(pins)
        for pin in pins:
            if self.netlist.direction(master, pin) == "output" and pins[pin] is None:
                pins[pin] = self.new_net(f"{name}_{pin.lower()}" if output is None else output)
        self.netlist.add(name, master, pins)
        self.operations.append(("cell", name, master, pins))
        self.refresh()
        return name

    def gate(self, group, master, inputs):
        """Add a one-output gate and return its output net."""
        pins = dict(inputs)
        outputs = [pin for pin, (direction, _) in self.netlist.cells[master].items()
                   if direction == "output" and pin not in ("VDD", "VSS")]
        for pin in outputs:
            pins[pin] = None
        name = self.add(group, master, pins)
        return self.netlist.insts[name][1][outputs[0]] if len(outputs) == 1 else \
            {pin: self.netlist.insts[name][1][pin] for pin in outputs}

    def rewire(self, inst, pin, net):
        old = self.netlist.rewire(inst, pin, net)
        self.operations.append(("rewire", inst, pin, net, old))
        self.refresh()
        return old

    def remove(self, inst):
        self.netlist.remove(inst)
        self.operations.append(("remove", inst))
        self.refresh()

    def sweep(self, inst):
        """Remove a base gate left without loads, and any gate that feeds it alone."""
        netlist = self.netlist
        pending = [inst]
        while pending:
            current = pending.pop()
            if current not in netlist.insts or netlist.is_sequential(current):
                continue
            output = netlist.output_net(current)
            if netlist.loads.get(output) or output in netlist.outputs:
                continue
            master, pins = netlist.insts[current]
            inputs = [net for pin, net in pins.items() if netlist.direction(master, pin) != "output"]
            self.remove(current)
            for net in inputs:
                if net in netlist.driver and not netlist.loads.get(net):
                    pending.append(netlist.driver[net][0])


# Existing nets by function

def register_value(patch, name):
    return patch.values[name]


def qn(netlist, inst):
    return netlist.insts[inst][1]["QN"]


def find_true(patch, inst, group):
    """A net that carries a register's value: an inverter on QN, or a new one."""
    netlist = patch.netlist
    target = register_value(patch, netlist.register_name(inst))
    for net in netlist.buffered(qn(netlist, inst)):
        for load, _ in netlist.loads.get(net, []):
            if netlist.insts[load][0].startswith("INV") and not load.startswith("eco_"):
                output = netlist.output_net(load)
                for candidate in netlist.buffered(output):
                    if patch.polarity(candidate, target) == 1:
                        return candidate
    return patch.gate(group, cell("INVx1"), {"A": qn(netlist, inst)})


def find_function(patch, candidates, target, sign):
    for net in candidates:
        if patch.polarity(net, target) == sign:
            return net
    return None


def neighbourhood(netlist, nets, depth):
    """Nets within depth gates of the given nets, either way."""
    found = list(dict.fromkeys(nets))
    frontier = list(found)
    for _ in range(depth):
        following = []
        for net in frontier:
            touched = list(netlist.loads.get(net, []))
            if net in netlist.driver:
                touched.append(netlist.driver[net])
            for inst, _ in touched:
                if netlist.is_sequential(inst):
                    continue
                for pin, other in netlist.insts[inst][1].items():
                    if other not in found:
                        found.append(other)
                        following.append(other)
        frontier = following
    return found


def small_master(netlist, master):
    """An allowed master with the same pins, for a master outside the flow's own set."""
    if "xp" not in master and "x1p" not in master:
        return master
    base = master.split("_ASAP7")[0]
    stem = re.sub(r"x[p\d]+(f)?$", "", base)
    pins = set(netlist.cells[master])
    for size in ("x1", "x2", "x3", "x4"):
        candidate = cell(stem + size)
        if candidate in netlist.cells and set(netlist.cells[candidate]) == pins:
            return candidate
    raise KeyError(f"no allowed master for {master}")


def main():
    parser = argparse.ArgumentParser(description="Write the late change as a patch at the nets of the routed lane.")
    parser.add_argument("--netlist", required=True, help="base routed netlist")
    parser.add_argument("--platform", required=True, help="ASAP7 platform folder")
    parser.add_argument("--out", required=True, help="patch to write, Tcl")
    parser.add_argument("--patched", help="patched netlist to write, for the checks")
    args = parser.parse_args()

    say(f"reading {args.netlist}")
    cells = liberty_cells(liberty_paths(args.platform))
    netlist = Netlist(args.netlist, cells)
    values = netlist.random_values(WIDTH, 1)
    netlist.set_words(values, "request_address", WORDS, WIDTH, 2)
    patch = Patch(netlist, values)
    say(f"{len(netlist.insts)} instances")

    # Registers of the base
    address = netlist.registers("request_address")
    data = netlist.registers("request_data")
    reset = netlist.register("rst")
    request = netlist.register("request")
    request_write = netlist.register("request_write")
    min_space = netlist.registers("u_config.min_space")
    min_width = netlist.registers("u_config.min_width")
    config_rdata = netlist.registers("u_config.cfg_rdata")
    space_limit = netlist.registers("u_merger.space_limit")
    out_data = netlist.registers("u_resort.out_data")
    rule_gate = "u_config.u_rule_gate.u_icg"
    if len(space_limit) != 19 or len(min_space) != 10 or len(min_width) != 10 or rule_gate not in netlist.insts:
        fail("the base registers are not as the RTL names them")

    def value(inst):
        return values[netlist.register_name(inst)]

    a = {bit: value(inst) for bit, inst in address.items()}
    rst = value(reset)
    x = {bit: value(out_data[bit]) for bit in range(20)}

    # Find the reset and address nets of the rule decode
    rule_cone = netlist.fanin_gates(netlist.insts[rule_gate][1]["ENA"])
    rule_nets = sorted({net for gate in rule_cone for net in netlist.insts[gate][1].values()})
    reset_true = find_function(patch, neighbourhood(netlist, rule_nets, 1), rst, 1)
    reset_false = find_function(patch, neighbourhood(netlist, rule_nets, 1), rst, -1)
    if reset_true is None or reset_false is None:
        fail("no net of the rule decode carries the reset")
    address_true = {bit: find_true(patch, address[bit], "address") for bit in (0, 1)}
    address_false = {bit: qn(netlist, address[bit]) for bit in range(10)}
    say(f"reset {reset_true} and {reset_false}, address bit 0 {address_true[0]}, bit 1 {address_true[1]}")

    # Decode of the high address bits, as the base has it
    def high_parts(candidates):
        whole = MASK
        for bit in range(4, 10):
            whole &= a[bit] if (0x100 >> bit) & 1 else ~a[bit] & MASK
        found = find_function(patch, candidates, whole, -1)
        if found is not None:
            return [found]
        parts = []
        for part in ((4, 5, 6, 7), (8, 9)):
            target = MASK
            for bit in part:
                target &= a[bit] if (0x100 >> bit) & 1 else ~a[bit] & MASK
            found = find_function(patch, candidates, target, -1)
            if found is None:
                fail(f"no net decodes address bits {part}")
            parts.append(found)
        return parts

    hit = {word: MASK for word in (0x100, 0x101, 0x103)}
    for word in hit:
        for bit in range(10):
            hit[word] &= a[bit] if (word >> bit) & 1 else ~a[bit] & MASK

    # Open the rule gate for 0x103 too
    # Where the rule gate's own enable logic reads the decode of 0x101, it
    # reads a decode of 0x101 or 0x103 instead. The decode of 0x101 itself
    # also serves the read path and stays.
    enable_net = netlist.insts[rule_gate][1]["ENA"]
    enable_only = {gate for gate in rule_cone
                   if all(load in rule_cone or load == rule_gate
                          for load, _ in netlist.loads.get(netlist.output_net(gate), []))}
    either = {}
    changed = 0
    for gate in sorted(enable_only):
        master, pins = netlist.insts[gate]
        for pin, net in list(pins.items()):
            if netlist.direction(master, pin) == "output":
                continue
            sign = patch.polarity(net, hit[0x101])
            if sign == 0:
                continue
            if sign not in either:
                low = patch.gate("rule_decode", cell("NAND3x1"),
                                 {"A": address_true[0], "B": address_false[2], "C": address_false[3]})
                inputs = dict(zip("ABC", [low] + high_parts(rule_nets)))
                master_name = ("OR" if sign == -1 else "NOR") + f"{len(inputs)}x" + ("2" if sign == -1 else "1")
                either[sign] = patch.gate("rule_decode", cell(master_name), inputs)
            old = patch.rewire(gate, pin, either[sign])
            say(f"rule gate enable: {gate}/{pin} moves from {old} to {either[sign]}")
            changed += 1
    write = values[netlist.register_name(request)] & values[netlist.register_name(request_write)]
    expected = (rst | (write & (hit[0x100] | hit[0x101] | hit[0x103]))) & MASK
    if not changed or patch.value(enable_net) != expected:
        fail("the rule gate's enable is not rst | write & (0x100 | 0x101 | 0x103)")
    say(f"rule gate enable opens for 0x100, 0x101 and 0x103 ({changed} pins moved)")

    # Load MIN_WIDTH on word 0x101 alone
    # Inside the rule gate the words are 0x100, 0x101 and 0x103, so MIN_WIDTH
    # loads on bit 0 set and bit 1 clear. Every net of its own load logic that
    # is a function of the reset and bit 0 gets the same function of the reset
    # and (bit 0 and not bit 1).
    width_cone = set()
    for inst in min_width.values():
        width_cone |= netlist.fanin_gates(netlist.insts[inst][1]["D"])
    width_d = {netlist.insts[inst][1]["D"] for inst in min_width.values()}
    width_only = set()
    for gate in width_cone:
        loads = netlist.loads.get(netlist.output_net(gate), [])
        if all(load in width_cone or netlist.insts[load][1].get(pin) in width_d
               and load in min_width.values() for load, pin in loads):
            width_only.add(gate)
    growing = True
    while growing:
        growing = False
        for gate in list(width_only):
            loads = netlist.loads.get(netlist.output_net(gate), [])
            if not all(load in width_only or load in min_width.values() for load, _ in loads):
                width_only.discard(gate)
                growing = True
    bit0 = a[0]
    word_101 = a[0] & ~a[1] & MASK
    tables = {}
    for rst_value in (0, 1):
        for a0_value in (0, 1):
            select = (rst if rst_value else ~rst) & (bit0 if a0_value else ~bit0) & MASK
            tables[(rst_value, a0_value)] = select
    width_word = patch.gate("width_decode", cell("AND2x2"), {"A": address_true[0], "B": address_false[1]})
    replacements = {}
    moved = 0
    for gate in sorted(width_only):
        master, pins = netlist.insts[gate]
        for pin, net in list(pins.items()):
            if netlist.direction(master, pin) == "output":
                continue
            support = netlist.support(net, 64)
            if netlist.register_name(address[0]) not in support or \
                    not support <= {netlist.register_name(address[0]), netlist.register_name(reset)}:
                continue
            value_now = patch.value(net)
            table = tuple(int(value_now & tables[key] != 0) for key in sorted(tables))
            if table not in replacements:
                # rows: (rst, a0) = 00, 01, 10, 11
                builders = {
                    (0, 1, 0, 1): None,
                    (1, 0, 1, 0): ("NAND2x1", {"A": address_true[0], "B": address_false[1]}),
                    (0, 1, 1, 1): ("OR2x2", {"A": reset_true, "B": width_word}),
                    (1, 0, 0, 0): ("NOR2x1", {"A": reset_true, "B": width_word}),
                    (0, 1, 0, 0): ("AND2x2", {"A": reset_false, "B": width_word}),
                    (1, 0, 1, 1): ("NAND2x1", {"A": reset_false, "B": width_word}),
                }
                if table not in builders:
                    fail(f"no rule for {net} of {gate}, table {table}")
                if builders[table] is None:
                    replacements[table] = width_word
                else:
                    master_name, inputs = builders[table]
                    replacements[table] = patch.gate("width_decode", cell(master_name), inputs)
            patch.rewire(gate, pin, replacements[table])
            moved += 1
            if net in netlist.driver and not netlist.loads.get(net):
                patch.sweep(netlist.driver[net][0])
    say(f"MIN_WIDTH load: {moved} pins moved to {len(replacements)} new decode nets")
    for bit, inst in min_width.items():
        d = patch.value(netlist.insts[inst][1]["D"])
        want = ~rst & ((word_101 & values[netlist.register_name(data[bit])])
                       | (~word_101 & value(inst))) & MASK
        if d != want:
            fail(f"MIN_WIDTH bit {bit} does not load on 0x101 alone")

    # MIN_SPACE_SOLDER registers and their load
    # The rule gate opens for three words, and bit 1 is set in 0x103 alone.
    load_solder = patch.gate("solder_decode", cell("OR2x2"), {"A": address_false[1], "B": reset_true})
    hold_solder = patch.gate("solder_decode", cell("OR2x2"), {"A": address_true[1], "B": reset_true})
    rule_clock = netlist.insts[min_space[0]][1]["CLK"]
    solder = {}
    for bit in range(10):
        name = f"u_config.min_space_solder[{bit}]{SUFFIX}"
        twin = min_space[bit]
        q = patch.new_net(f"eco_min_space_solder_{bit}_qn")
        d = patch.new_net(f"eco_min_space_solder_{bit}_d")
        patch.add("solder", FLOP, {"CLK": rule_clock, "D": d, "QN": q,
                                   "SE": netlist.insts[twin][1]["SE"], "SI": q}, name=name)
        patch.flops.append((name, twin))
        values[netlist.register_name(name)] = netlist.random_values(WIDTH, 100 + bit)["rst"]
        patch.add("solder_load", cell("OAI22x1"), {"A1": qn(netlist, data[bit]), "A2": load_solder,
                                                  "B1": q, "B2": hold_solder, "Y": d})
        solder[bit] = name
    for bit, inst in solder.items():
        want = ~rst & ((a[1] & values[netlist.register_name(data[bit])])
                       | (~a[1] & value(inst))) & MASK
        if patch.value(netlist.insts[inst][1]["D"]) != want:
            fail(f"MIN_SPACE_SOLDER bit {bit} load is wrong")
    say("MIN_SPACE_SOLDER: 10 flops on the rule gate's clock, load on bit 1")

    # Read back word 0x103
    # The base reads 0 there, so each of the ten bits ORs in the register
    # where the read selects 0x103. A driving inverter or NOR2 is folded into
    # the new gate.
    read = values[netlist.register_name(request)] & ~values[netlist.register_name(request_write)] & MASK
    read_cone = set()
    for bit in range(10):
        read_cone |= netlist.fanin_gates(netlist.insts[config_rdata[bit]][1]["D"])
    read_nets = sorted({net for gate in read_cone for net in netlist.insts[gate][1].values()})
    read_ok = read & ~rst & MASK
    read_net = find_function(patch, read_nets, read_ok, -1)
    if read_net is None:
        fail("no net of the read path carries read and not reset")
    inputs = dict(zip("ABC", high_parts(read_nets + rule_nets) + [read_net]))
    select_high = patch.gate("readback_decode", cell(f"NOR{len(inputs)}x1"), inputs)
    low_103 = patch.gate("readback_decode", cell("AND4x1"), {"A": address_true[0], "B": address_true[1],
                                                             "C": address_false[2], "D": address_false[3]})
    not_selected = patch.gate("readback_decode", cell("NAND2x2"), {"A": select_high, "B": low_103})
    selected = read_ok & hit[0x103]
    if patch.value(not_selected) != ~selected & MASK:
        fail("the read select of 0x103 is wrong")
    for bit in range(10):
        flop = config_rdata[bit]
        d = netlist.insts[flop][1]["D"]
        base_d = patch.value(d)
        driver, _ = netlist.driver[d]
        master, pins = netlist.insts[driver]
        folded = len(netlist.loads[d]) == 1
        if folded and master.startswith("INV"):
            patch.remove(driver)
            patch.add("readback", cell("OAI21x1"), {"A1": qn(netlist, solder[bit]), "A2": not_selected,
                                                    "B": pins["A"], "Y": d})
        elif folded and master.startswith("NOR2"):
            patch.remove(driver)
            patch.add("readback", cell("OAI22x1"), {"A1": pins["A"], "A2": pins["B"],
                                                    "B1": qn(netlist, solder[bit]), "B2": not_selected, "Y": d})
        else:
            inverse = patch.gate("readback", cell("INVx1"), {"A": d})
            new_d = patch.new_net(f"eco_readback_{bit}_d")
            patch.add("readback", cell("OAI21x1"), {"A1": qn(netlist, solder[bit]), "A2": not_selected,
                                                    "B": inverse, "Y": new_d})
            patch.rewire(flop, "D", new_d)
        want = base_d | (selected & values[netlist.register_name(solder[bit])])
        if patch.value(netlist.insts[flop][1]["D"]) != want & MASK:
            fail(f"read-back of bit {bit} is wrong")
    say("read path: word 0x103 reads MIN_SPACE_SOLDER")

    # Span end plus MIN_SPACE_SOLDER
    # The sum is wanted inverted, for the load gates. Full adders alternate
    # polarity: odd bits take both operands inverted (the flops' QN) and give
    # a true carry and sum, even bits take both true and give the inverse.
    x_false = {bit: qn(netlist, out_data[bit]) for bit in range(20)}
    x_true = {}

    def x_high(bit):
        if bit not in x_true:
            x_true[bit] = find_true(patch, out_data[bit], "span_end")
        return x_true[bit]

    m_false = {bit: qn(netlist, solder[bit]) for bit in range(10)}
    sum_false = {}
    sum_false[0] = patch.gate("solder_sum", cell("XNOR2x1"), {"A": x_false[0], "B": m_false[0]})
    carry = patch.gate("solder_carry", cell("NOR2x1"), {"A": x_false[0], "B": m_false[0]})
    carry_true = True
    for bit in range(1, 10):
        if carry_true:
            inputs = {"A": x_high(bit), "B": patch.gate("solder_operand", cell("INVx1"), {"A": m_false[bit]}),
                      "CI": carry}
        else:
            inputs = {"A": x_false[bit], "B": m_false[bit], "CI": carry}
        outputs = patch.gate("solder_add", cell("FAx1"), inputs)
        carry = outputs["CON"]
        sum_net = outputs["SN"]
        if not carry_true:
            sum_net = patch.gate("solder_sum", cell("INVx1"), {"A": sum_net})
        sum_false[bit] = sum_net
        carry_true = not carry_true
    for bit in range(10, 18):
        if carry_true:
            sum_false[bit] = patch.gate("solder_sum", cell("XOR2x1"), {"A": x_false[bit], "B": carry})
            carry = patch.gate("solder_carry", cell("NAND2x1"), {"A": x_high(bit), "B": carry})
        else:
            sum_false[bit] = patch.gate("solder_sum", cell("XNOR2x1"), {"A": x_false[bit], "B": carry})
            if bit == 17:
                carry = patch.gate("solder_carry", cell("OR2x2"), {"A": x_false[bit], "B": carry})
            else:
                carry = patch.gate("solder_carry", cell("NOR2x1"), {"A": x_false[bit], "B": carry})
        carry_true = not carry_true
    if carry_true:
        carry = patch.gate("solder_sum", cell("INVx1"), {"A": carry})
    sum_false[18] = carry
    total = [patch.value(sum_false[bit]) ^ MASK for bit in range(19)]
    for vector in range(0, WIDTH, 97):
        x_value = sum(((x[bit] >> vector) & 1) << bit for bit in range(18))
        m_value = sum(((values[netlist.register_name(solder[bit])] >> vector) & 1) << bit for bit in range(10))
        got = sum(((total[bit] >> vector) & 1) << bit for bit in range(19))
        if got != x_value + m_value:
            fail(f"the adder gives {got} for {x_value} + {m_value}")
    say("span end plus MIN_SPACE_SOLDER: 19-bit sum checked")

    # SOLDER_LIMIT registers, loaded with SPACE_LIMIT
    # The load gate is an OAI22 of the inverted hold and load enables, which
    # are taken from SPACE_LIMIT's own load gate through one inverter each.
    first_d = netlist.insts[space_limit[0]][1]["D"]
    driver, _ = netlist.driver[first_d]
    master, pins = netlist.insts[driver]
    feedback = [pin for pin, net in pins.items() if netlist.direction(master, pin) != "output"
                and netlist.support(net, 8) == {netlist.register_name(space_limit[0])}]
    datapath = [pin for pin, net in pins.items() if netlist.direction(master, pin) != "output"
                and any(name.startswith("u_config.min_space") for name in netlist.support(net, 400))]
    control = [pin for pin in pins if netlist.direction(master, pin) != "output"
               and pin not in feedback and pin not in datapath]
    if len(control) != 2 or not feedback or not datapath:
        fail(f"SPACE_LIMIT[0] load gate {driver} ({master}) is not a mux of hold and load")
    enables = {}
    for pin in control:
        for fixed, forced in (("hold", {pins[p]: MASK for p in feedback} | {pins[p]: 0 for p in datapath}),
                              ("load", {pins[p]: 0 for p in feedback} | {pins[p]: MASK for p in datapath})):
            evaluate = netlist.simulate(values, MASK, forced)
            if evaluate(first_d) == patch.value(pins[pin]) and fixed not in enables:
                enables[fixed] = pins[pin]
    if set(enables) != {"hold", "load"}:
        fail("cannot tell SPACE_LIMIT's hold enable from its load enable")
    hold_false = patch.gate("solder_enable", cell("INVx3"), {"A": enables["hold"]})
    load_false = patch.gate("solder_enable", cell("INVx3"), {"A": enables["load"]})
    hold = patch.value(enables["hold"])
    load = patch.value(enables["load"])
    say(f"SPACE_LIMIT hold enable {enables['hold']}, load enable {enables['load']}")
    limit = {}
    for bit in range(19):
        name = f"u_merger.solder_limit[{bit}]{SUFFIX}"
        twin = space_limit[bit]
        q = patch.new_net(f"eco_solder_limit_{bit}_qn")
        d = patch.new_net(f"eco_solder_limit_{bit}_d")
        patch.add("limit", FLOP, {"CLK": netlist.insts[twin][1]["CLK"], "D": d, "QN": q,
                                  "SE": netlist.insts[twin][1]["SE"], "SI": q}, name=name)
        patch.flops.append((name, twin))
        values[netlist.register_name(name)] = netlist.random_values(WIDTH, 200 + bit)["rst"]
        patch.add("limit_load", cell("OAI22x1"), {"A1": hold_false, "A2": q, "B1": load_false,
                                                 "B2": sum_false[bit], "Y": d})
        limit[bit] = name
    for bit, inst in limit.items():
        want = (hold & values[netlist.register_name(inst)]) | (load & total[bit])
        if patch.value(netlist.insts[inst][1]["D"]) != want & MASK:
            fail(f"SOLDER_LIMIT bit {bit} load is wrong")
    say("SOLDER_LIMIT: 19 flops loaded with SPACE_LIMIT")

    # Second gap compare, a copy of the first on SOLDER_LIMIT
    space_names = {netlist.register_name(inst) for inst in space_limit.values()}
    span_names = {netlist.register_name(out_data[bit]) for bit in range(18)}
    region = set()
    for inst in space_limit.values():
        pending = [qn(netlist, inst)]
        while pending:
            net = pending.pop()
            for load, _ in netlist.loads.get(net, []):
                if load in region or netlist.is_sequential(load):
                    continue
                output = netlist.output_net(load)
                support = netlist.support(output, 2000)
                if support <= space_names | span_names and support & span_names and support & space_names:
                    region.add(load)
                    pending.append(output)
                elif support == {netlist.register_name(inst)}:
                    pending.append(output)
    frontier = [netlist.output_net(gate) for gate in region
                if any(load not in region for load, _ in netlist.loads[netlist.output_net(gate)])]
    space_value = [values[netlist.register_name(space_limit[bit])] for bit in range(19)]
    limit_value = [values[netlist.register_name(limit[bit])] for bit in range(19)]

    def not_below(limits):
        result = 0
        for vector in range(WIDTH):
            x_value = sum(((x[bit] >> vector) & 1) << bit for bit in range(18))
            l_value = sum(((limits[bit] >> vector) & 1) << bit for bit in range(19))
            result |= int(x_value >= l_value) << vector
        return result

    # The compare may come out either way round
    space_not_below = not_below(space_value)
    whole = [net for net in frontier if patch.polarity(net, space_not_below)]
    parts = [net for net in frontier if net not in whole]
    inverted = bool(whole) and patch.polarity(whole[0], space_not_below) == -1
    if inverted:
        space_not_below = ~space_not_below & MASK
    combined = 0
    for net in parts:
        combined |= patch.value(net)
    if len(whole) != 1 or combined != space_not_below:
        fail(f"the gap compare's outputs are not as expected: {whole} and {parts}")
    relation = "x < SPACE_LIMIT" if inverted else "x >= SPACE_LIMIT"
    say(f"gap compare: {len(region)} gates, {relation} on {whole[0]}, in parts on {', '.join(parts)}")
    copy_gates = set()
    for net in parts:
        copy_gates |= netlist.fanin_gates(net) & region
    mapped = {}
    limit_true = {}
    for gate in copy_gates:
        mapped[netlist.output_net(gate)] = None
    ordered = []
    remaining = set(copy_gates)
    while remaining:
        for gate in sorted(remaining):
            master, pins = netlist.insts[gate]
            inputs = [net for pin, net in pins.items() if netlist.direction(master, pin) != "output"]
            if all(net not in mapped or mapped[net] is not None for net in inputs):
                new_pins = {}
                for pin, net in pins.items():
                    if netlist.direction(master, pin) == "output":
                        continue
                    if net in mapped:
                        new_pins[pin] = mapped[net]
                        continue
                    support = netlist.support(net, 64)
                    if support <= span_names:
                        new_pins[pin] = net
                        continue
                    if len(support) != 1 or not support <= space_names:
                        fail(f"compare input {net} of {gate} is neither span end nor one limit bit")
                    bit = int(re.search(r"\[(\d+)\]", next(iter(support))).group(1))
                    sign = patch.polarity(net, space_value[bit])
                    if sign == -1:
                        new_pins[pin] = qn(netlist, limit[bit])
                    else:
                        if bit not in limit_true:
                            limit_true[bit] = patch.gate("limit_true", cell("INVx1"), {"A": qn(netlist, limit[bit])})
                        new_pins[pin] = limit_true[bit]
                output = patch.gate("solder_compare", small_master(netlist, master), new_pins)
                mapped[netlist.output_net(gate)] = output
                ordered.append(gate)
                remaining.discard(gate)
                break
        else:
            fail("the gap compare has a loop")
    solder_parts = [mapped[net] for net in parts]
    combined = 0
    for net in solder_parts:
        combined |= patch.value(net)
    limit_not_below = not_below(limit_value)
    if inverted:
        limit_not_below = ~limit_not_below & MASK
    if combined != limit_not_below:
        fail("the copied compare does not give x >= SOLDER_LIMIT")
    say(f"second compare: {len(copy_gates)} gates copied, {len(limit_true)} limit inverters")

    # Select by class bit 0 after the compares
    # One OA33 gives (class | space parts) & (!class | solder parts), the
    # inverse of the selected compare, and takes the place of the base parts
    # at every gate that reads them. An OR2 of the parts alone is swept.
    class_false = x_false[19]
    class_true = find_true(patch, out_data[19], "class")
    if len(parts) > 3:
        fail("more than three compare parts")
    a_pins = [class_true] + parts + [parts[-1]] * (2 - len(parts))
    b_pins = [class_false] + solder_parts + [solder_parts[-1]] * (2 - len(solder_parts))
    select = patch.gate("gap_select", cell("OA33x2"), {"A1": a_pins[0], "A2": a_pins[1], "A3": a_pins[2],
                                                      "B1": b_pins[0], "B2": b_pins[1], "B3": b_pins[2]})
    for net in parts:
        for load, pin in list(netlist.loads[net]):
            if load == netlist.driver[select][0] or load in copy_gates or load.startswith("eco_solder_compare"):
                continue
            patch.rewire(load, pin, select)
    swept = []
    for net in whole:
        driver = netlist.driver[net][0]
        master, pins = netlist.insts[driver]
        inputs = {pins[p] for p in pins if netlist.direction(master, p) != "output"}
        if inputs == {select}:
            for load, pin in list(netlist.loads[net]):
                patch.rewire(load, pin, select)
            patch.sweep(driver)
            swept.append(driver)
    selected_value = ((x[19] & limit_not_below) | (~x[19] & space_not_below)) & MASK
    if patch.value(select) != selected_value:
        fail("the gap select is wrong")
    say(f"gap select by class bit 0 on {select}, swept {', '.join(swept) or 'nothing'}")

    # Stitch each new flop after its twin in the twin's chain
    for name, twin in patch.flops:
        successor = None
        for net in netlist.buffered(qn(netlist, twin)):
            for load, pin in netlist.loads.get(net, []):
                if pin == "SI" and load != name:
                    successor = (load, net)
        if successor is None:
            fail(f"no scan successor of {twin}")
        load, net = successor
        patch.rewire(name, "SI", net)
        patch.rewire(load, "SI", qn(netlist, name))
    say(f"scan: {len(patch.flops)} flops stitched after their twins")

    # Write the patch
    lines = ["# Late change patch, written by scripts/eco_patch.py", ""]
    counts = {"added": 0, "removed": 0, "rewired": 0}
    for operation in patch.operations:
        kind = operation[0]
        if kind == "net":
            lines.append(f"eco_net {{{operation[1]}}}")
        elif kind == "cell":
            _, name, master, pins = operation
            pin_text = " ".join(f"{pin} {{{net}}}" for pin, net in pins.items())
            lines.append(f"eco_cell {{{name}}} {master} {{{pin_text}}}")
            counts["added"] += 1
        elif kind == "rewire":
            _, inst, pin, net, old = operation
            lines.append(f"eco_rewire {{{inst}}} {pin} {{{net}}}")
            counts["rewired"] += 1
        elif kind == "remove":
            lines.append(f"eco_remove {{{operation[1]}}}")
            counts["removed"] += 1
    for name, twin in patch.flops:
        lines.append(f"eco_flop {{{name}}} {{{twin}}}")
    Path(args.out).write_text("\n".join(lines) + "\n")
    added = [op for op in patch.operations if op[0] == "cell"]
    removed = [op[1] for op in patch.operations if op[0] == "remove"]
    new_names = {op[1] for op in added}
    added_count = len(new_names - set(removed))
    say(f"groups: " + ", ".join(f"{group} {count}" for group, count in sorted(patch.groups.items())))
    say(f"wrote {args.out}: {added_count} cells added, {len(removed)} base cells removed, "
        f"{counts['rewired']} pins moved")
    if args.patched:
        write_netlist(netlist, args.patched)
        say(f"wrote {args.patched}")


def write_netlist(netlist, path):
    def escape(name):
        return name if re.fullmatch(r"[A-Za-z_]\w*", name) else f"\\{name} "
    lines = ["module ebe_lane ();"]
    for name, (master, pins) in netlist.insts.items():
        pin_text = ", ".join(f".{pin}({escape(net)})" for pin, net in pins.items())
        lines.append(f" {master} {escape(name)} ({pin_text});")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
