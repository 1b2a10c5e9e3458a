#!/usr/bin/env python3
# Late change patch for the routed lane

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from eco_netlist import Layout, Netlist, liberty_cells, liberty_paths  # noqa: E402

WIDTH = 1024
MASK = (1 << WIDTH) - 1
SUFFIX = "$_SDFFE_PP0P_"
FLOP = "SDFHx1_ASAP7_75t_L"
RULE_FLOP = "SDFHx4_ASAP7_75t_L"
SIZES = {"INVx1": "INVx2", "INVx2": "INVx3", "INVx3": "INVx4", "BUFx2": "BUFx3", "BUFx3": "BUFx4",
         "SDFHx1": "SDFHx2"}
WORDS = [0x100, 0x101, 0x102, 0x103, 0x107, 0x10b, 0x113, 0x183, 0x303, 0x003, 0x110, 0x111]


def say(text):
    print(f"eco_patch: {text}", flush=True)


def fail(text):
    say(f"FAIL, {text}")
    sys.exit(1)


def cell(name):
    return f"{name}_ASAP7_75t_L"


def fast_cell(name):
    """The SLVT twin, for the second gap sum: its ripple from MIN_SPACE_SOLDER
    bit 0 to the high bits of SOLDER_LIMIT misses setup at SS by 43 ps in LVT."""
    return f"{name}_ASAP7_75t_SL"


class Patch:
    def __init__(self, netlist, values):
        self.netlist = netlist
        self.values = values
        self.operations = []
        self.groups = {}
        self.flops = []
        self.swapped = []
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

    def swap(self, inst, master, pins):
        """Give a base cell another master at its own place, with new connections."""
        self.netlist.remove(inst)
        self.netlist.add(inst, master, pins)
        self.operations.append(("swap", inst, master, dict(pins)))
        self.swapped.append(inst)
        self.refresh()

    def near(self, inst, base):
        self.operations.append(("near", inst, base))

    def at(self, inst, x, y):
        self.operations.append(("at", inst, x, y))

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
    parser.add_argument("--def", dest="def_path", help="base DEF, to find room for a wider master in place")
    args = parser.parse_args()

    say(f"reading {args.netlist}")
    cells = liberty_cells(liberty_paths(args.platform))
    netlist = Netlist(args.netlist, cells)
    values = netlist.random_values(WIDTH, 1)
    netlist.set_words(values, "request_address", WORDS, WIDTH, 2)
    patch = Patch(netlist, values)
    base_loads = {net: len(loads) for net, loads in netlist.loads.items()}
    layout = None
    if args.def_path:
        lef = Path(args.platform) / "lef"
        layout = Layout(args.def_path, sorted(lef.glob("asap7sc7p5t_28_*_1x_220121a.lef")) +
                        sorted(lef.glob("fakeram*_256x*.lef")))
        say(f"layout: {len(layout.cells)} placed cells from {args.def_path}")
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

    # Read the address from buffered nets
    # A flop's own QN drives one buffer in the base, and a load on it slows
    # every read path behind that buffer. Bit 1's buffered net leads the
    # lane's slowest read path, so bit 1 gets an inverter of its own, placed
    # on the flop to keep the QN wire short.
    def buffered_false(bit):
        target = ~a[bit] & MASK
        for net in netlist.buffered(address_false[bit], inverters=True)[1:]:
            if patch.polarity(net, target) == 1:
                return net
        return address_false[bit]

    low_false = {bit: buffered_false(bit) for bit in (0, 1, 2, 3)}
    bit_1 = patch.gate("address", cell("INVx1"), {"A": address_false[1]})
    patch.near(netlist.driver[bit_1][0], address[1])
    say(f"reset {reset_true} and {reset_false}, address bit 0 {address_true[0]}, bit 1 {bit_1}, "
        f"inverted bits 0, 2 and 3 on {', '.join(low_false.values())}")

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
    low_word = patch.gate("rule_decode", cell("NAND3x1"), {"A": address_true[0], "B": low_false[2], "C": low_false[3]})
    for gate in sorted(enable_only):
        master, pins = netlist.insts[gate]
        for pin, net in list(pins.items()):
            if netlist.direction(master, pin) == "output":
                continue
            sign = patch.polarity(net, hit[0x101])
            if sign == 0:
                continue
            if sign not in either:
                inputs = dict(zip("ABC", [low_word] + high_parts(rule_nets)))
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
    for gate in sorted(width_cone):
        loads = netlist.loads.get(netlist.output_net(gate), [])
        if all(load in width_cone or netlist.insts[load][1].get(pin) in width_d
               and load in min_width.values() for load, pin in loads):
            width_only.add(gate)
    growing = True
    while growing:
        growing = False
        for gate in sorted(width_only):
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
    width_word = patch.gate("width_decode", cell("NOR2x1"), {"A": low_false[0], "B": bit_1})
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
                    (1, 0, 1, 0): ("OR2x2", {"A": low_false[0], "B": bit_1}),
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
    load_solder = patch.gate("solder_decode", cell("NAND2x1"), {"A": bit_1, "B": reset_false})
    hold_solder = patch.gate("solder_decode", cell("OR2x2"), {"A": bit_1, "B": reset_true})
    rule_clock = netlist.insts[min_space[0]][1]["CLK"]
    solder = {}
    for bit in range(10):
        name = f"u_config.min_space_solder\\[{bit}\\]{SUFFIX}"
        twin = min_space[bit]
        q = patch.new_net(f"eco_min_space_solder_{bit}_qn")
        d = patch.new_net(f"eco_min_space_solder_{bit}_d")
        patch.add("solder", RULE_FLOP, {"CLK": rule_clock, "D": d, "QN": q,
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
    # where the read selects 0x103. The term goes into the gate that drives
    # the bit's D pin, given a wider master at its own place where the row
    # has room, and otherwise into a new gate placed where that one stood.
    read = values[netlist.register_name(request)] & ~values[netlist.register_name(request_write)] & MASK
    read_cone = set()
    for bit in range(10):
        read_cone |= netlist.fanin_gates(netlist.insts[config_rdata[bit]][1]["D"])
    read_nets = sorted({net for gate in read_cone for net in netlist.insts[gate][1].values()})
    read_ok = read & ~rst & MASK
    read_net = find_function(patch, read_nets, read_ok, -1)
    if read_net is None:
        fail("no net of the read path carries read and not reset")
    # Not selected is an OR of the rule decode's low word, bit 1 low, the
    # high parts and no read.
    terms = high_parts(read_nets + rule_nets) + [low_word, low_false[1], read_net]
    not_selected = patch.gate("readback_decode", cell(f"OR{len(terms)}x2"), dict(zip("ABCDE", terms)))
    selected = read_ok & hit[0x103]
    if patch.value(not_selected) != ~selected & MASK:
        fail("the read select of 0x103 is wrong")

    def levels(net, memo={}):
        """Gates on the longest path from a register to the net."""
        if net not in memo:
            driver = netlist.driver.get(net)
            if driver is None or netlist.is_sequential(driver[0]):
                memo[net] = 0
            else:
                master, pins = netlist.insts[driver[0]]
                memo[net] = 1 + max([levels(other) for pin, other in pins.items()
                                     if netlist.direction(master, pin) != "output"] or [0])
        return memo[net]

    def into_oai21(gate, pins):
        """OR the term into an OAI21, on the inputs with the shallower cone."""
        output = netlist.output_net(gate)
        if max(levels(pins["A1"]), levels(pins["A2"])) >= levels(pins["B"]):
            both = patch.gate("readback", cell("OA21x2"), {"A1": not_selected, "A2": stored_false,
                                                           "B": pins["B"]})
            patch.rewire(gate, "B", both)
            return "on its B pin"
        pair = patch.gate("readback", cell("OA22x2"), {"A1": pins["A1"], "A2": pins["A2"],
                                                       "B1": not_selected, "B2": stored_false})
        return fold(gate, "NAND2x1", {"A": pair, "B": pins["B"]}, output)

    def fold(driver, master, pins, output):
        """Swap the driver in place where there is room, else replace it by a new gate."""
        if layout is not None and layout.room(driver, cell(master)):
            layout.claim(driver, cell(master))
            patch.swap(driver, cell(master), {**pins, "Y": output})
            return "in place"
        patch.remove(driver)
        name = patch.add("readback", cell(master), {**pins, "Y": output})
        if layout is not None:
            patch.at(name, *layout.cells[driver][1:3])
        return "new gate"

    for bit in range(10):
        flop = config_rdata[bit]
        d = netlist.insts[flop][1]["D"]
        base_d = patch.value(d)
        driver, _ = netlist.driver[d]
        master, pins = netlist.insts[driver]
        stored_false = qn(netlist, solder[bit])
        single = len(netlist.loads[d]) == 1
        kind = master.split("_")[0]
        if single and kind.startswith("INV"):
            how = fold(driver, "OAI21x1", {"A1": stored_false, "A2": not_selected, "B": pins["A"]}, d)
        elif single and kind.startswith("NOR2"):
            how = fold(driver, "OAI22x1", {"A1": pins["A"], "A2": pins["B"], "B1": stored_false,
                                           "B2": not_selected}, d)
        elif single and kind.startswith("NAND2"):
            if layout is not None and layout.room(driver, cell("NAND3x1")):
                either = patch.gate("readback", cell("OR2x2"), {"A": not_selected, "B": stored_false})
                how = fold(driver, "NAND3x1", {"A": pins["A"], "B": pins["B"], "C": either}, d)
            else:
                # No room for a NAND3: the term joins the shallower input.
                pin = "A" if levels(pins["A"]) <= levels(pins["B"]) else "B"
                both = patch.gate("readback", cell("OA21x2"), {"A1": not_selected, "A2": stored_false,
                                                               "B": pins[pin]})
                patch.rewire(driver, pin, both)
                how = f"on its {pin} pin"
        elif single and kind.startswith("OAI21"):
            how = into_oai21(driver, pins)
        elif single and kind.startswith("AO21") and pins["B"] in netlist.driver \
                and netlist.insts[netlist.driver[pins["B"]][0]][0].startswith("OAI21") \
                and len(netlist.loads[pins["B"]]) == 1:
            # An OAI21 feeds the OR term alone, so the term goes in there.
            inner = netlist.driver[pins["B"]][0]
            how = f"in {inner}, which feeds its B pin, " + into_oai21(inner, netlist.insts[inner][1])
        else:
            inverse = patch.gate("readback", cell("INVx1"), {"A": d})
            new_d = patch.new_net(f"eco_readback_{bit}_d")
            patch.add("readback", cell("OAI21x1"), {"A1": stored_false, "A2": not_selected,
                                                    "B": inverse, "Y": new_d})
            patch.rewire(flop, "D", new_d)
            how = "new gate after the driver"
        say(f"read-back bit {bit}: {driver} ({kind}), {how}")
        want = base_d | (selected & values[netlist.register_name(solder[bit])])
        if patch.value(netlist.insts[flop][1]["D"]) != want & MASK:
            fail(f"read-back of bit {bit} is wrong")
    say("read path: word 0x103 reads MIN_SPACE_SOLDER")

    # Span end plus MIN_SPACE_SOLDER
    # The load gates want the sum inverted. The low ten bits take their
    # carries inverted from a ripple of MAJ cells (MAJ of inverted inputs is
    # the inverted carry), with a lookahead over bits 5 to 9 that gives carry
    # 7 and carry 10 early. Bits 1 to 8 sum in a full adder whose carry output
    # is left open, bit 9 in two XNORs. Bits 10 to 18 add carry 10 to the span
    # end through wide ORs of the inverted bits, bits 15 to 18 behind the OR
    # of bit 14, so that carry 10 passes at most two ORs and an XNOR.
    x_false = {bit: qn(netlist, out_data[bit]) for bit in range(20)}
    x_true = {}

    # Bits 0 and 1 start the carry ripple and the lookahead starts at bit 5,
    # so these read the flops' QN. The ripple's other bits and the high sums
    # arrive well ahead of their carry, so they read a buffered inverted net
    # where the base has one, which keeps the QN nets of the loop short.
    span = {bit: x_false[bit] for bit in range(18)}
    for bit in range(2, 18):
        for net in netlist.buffered(x_false[bit], inverters=True)[1:]:
            if patch.polarity(net, ~x[bit] & MASK) == 1:
                span[bit] = net
                break
    say("span end read on buffered nets for bits " +
        ", ".join(str(bit) for bit in range(18) if span[bit] != x_false[bit]))

    def x_high(bit):
        if bit not in x_true:
            x_true[bit] = find_true(patch, out_data[bit], "span_end")
        return x_true[bit]

    m_false = {bit: qn(netlist, solder[bit]) for bit in range(10)}

    def majority(a, b, c):
        return patch.gate("solder_carry", fast_cell("MAJx3"), {"A": a, "B": b, "C": c})

    sum_false = {}
    carry_false = {}
    sum_false[0] = patch.gate("solder_sum", fast_cell("XNOR2x2"), {"A": span[0], "B": m_false[0]})
    carry_false[1] = patch.gate("solder_carry", fast_cell("OR2x2"), {"A": span[0], "B": m_false[0]})
    for bit in range(1, 6):
        carry_false[bit + 1] = majority(span[bit], m_false[bit], carry_false[bit])

    # Lookahead over bits 5 to 9: group carries from a zero carry in, and
    # the inverted group propagates as OR of (!x & !m) terms
    group = patch.gate("solder_lookahead", fast_cell("OR2x2"), {"A": x_false[5], "B": m_false[5]})
    groups = {}
    for bit in range(6, 10):
        group = majority(x_false[bit], m_false[bit], group)
        groups[bit] = group
    kill_56 = patch.gate("solder_lookahead", fast_cell("AO22x1"), {"A1": x_false[5], "A2": m_false[5],
                                                             "B1": x_false[6], "B2": m_false[6]})
    kill_79 = patch.gate("solder_lookahead", fast_cell("AO222x2"), {"A1": x_false[7], "A2": m_false[7],
                                                              "B1": x_false[8], "B2": m_false[8],
                                                              "C1": x_false[9], "C2": m_false[9]})
    carry_false[7] = patch.gate("solder_lookahead", fast_cell("OA21x2"), {"A1": kill_56, "A2": carry_false[5],
                                                                    "B": groups[6]})
    carry_false[8] = majority(span[7], m_false[7], carry_false[7])
    carry_false[9] = majority(span[8], m_false[8], carry_false[8])
    carry_10 = patch.gate("solder_lookahead", fast_cell("OA31x2"), {"A1": kill_56, "A2": kill_79,
                                                              "A3": carry_false[5], "B1": groups[9]})

    # Low sums
    for bit in range(1, 9):
        outputs = patch.gate("solder_sum", fast_cell("FAx1"), {"A": x_high(bit), "B": m_false[bit],
                                                          "CI": carry_false[bit]})
        sum_false[bit] = outputs["SN"]
    half = patch.gate("solder_sum", fast_cell("XNOR2x2"), {"A": span[9], "B": m_false[9]})
    sum_false[9] = patch.gate("solder_sum", fast_cell("XNOR2x2"), {"A": half, "B": carry_false[9]})

    # High sums: the inverted carry into bit i is !c10 | !x10 | ... | !x(i-1)
    sum_false[10] = patch.gate("solder_sum", fast_cell("XNOR2x2"), {"A": span[10], "B": carry_10})
    into = {}
    for bit in range(11, 15):
        terms = [carry_10] + [span[low] for low in range(10, bit)]
        into[bit] = patch.gate("solder_increment", fast_cell(f"OR{len(terms)}x2"), dict(zip("ABCDE", terms)))
    for bit in range(15, 19):
        terms = [into[14]] + [span[low] for low in range(14, bit)]
        into[bit] = patch.gate("solder_increment", fast_cell(f"OR{len(terms)}x2"), dict(zip("ABCDE", terms)))
    for bit in range(11, 18):
        sum_false[bit] = patch.gate("solder_sum", fast_cell("XNOR2x2"), {"A": span[bit], "B": into[bit]})
    sum_false[18] = into[18]
    total = [patch.value(sum_false[bit]) ^ MASK for bit in range(19)]
    for vector in range(WIDTH):
        x_value = sum(((x[bit] >> vector) & 1) << bit for bit in range(18))
        m_value = sum(((values[netlist.register_name(solder[bit])] >> vector) & 1) << bit for bit in range(10))
        got = sum(((total[bit] >> vector) & 1) << bit for bit in range(19))
        if got != x_value + m_value:
            fail(f"the adder gives {got} for {x_value} + {m_value}")
    adder = sum(patch.groups.get(group, 0) for group in
                ("solder_carry", "solder_lookahead", "solder_sum", "solder_increment", "span_end"))
    say(f"span end plus MIN_SPACE_SOLDER: 19-bit sum checked, {adder} cells")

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
    # Take the inverted enables from the base's own inverters where they
    # exist, one size up where the row has room. Both have over 140 ps to
    # spare at SS, so 19 more loads on each cost nothing that matters.
    inverted = {}
    for kind in ("hold", "load"):
        target = ~patch.value(enables[kind]) & MASK
        for net in netlist.buffered(enables[kind], inverters=True)[1:]:
            if patch.polarity(net, target) == 1 and net in netlist.driver:
                inverted[kind] = net
                driver = netlist.driver[net][0]
                master, pins = netlist.insts[driver]
                stem = master.split("_")[0]
                if stem in SIZES and layout is not None and layout.room(driver, cell(SIZES[stem])):
                    layout.claim(driver, cell(SIZES[stem]))
                    patch.swap(driver, cell(SIZES[stem]), pins)
                    say(f"{kind} enable inverter {driver} {stem} to {SIZES[stem]}")
                break
        else:
            inverted[kind] = patch.gate("solder_enable", cell("INVx3"), {"A": enables[kind]})
    hold_false, load_false = inverted["hold"], inverted["load"]
    hold = patch.value(enables["hold"])
    load = patch.value(enables["load"])
    say(f"SPACE_LIMIT hold enable {enables['hold']}, load enable {enables['load']}")
    limit = {}
    for bit in range(19):
        name = f"u_merger.solder_limit\\[{bit}\\]{SUFFIX}"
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
    frontier = [netlist.output_net(gate) for gate in sorted(region)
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
    for gate in sorted(copy_gates):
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
                patch.near(netlist.driver[output][0], gate)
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
    # A base OR gate that takes every compare part and up to three other
    # terms R becomes an OA33 at its own place: (parts | class | R) &
    # (solder parts | !class | R). The class bit then meets the parts in the
    # gate that already followed them, with the terms ORed in ahead. Other
    # readers of the parts take one OA33 select, and an OR2 of the parts
    # alone is swept.
    class_false = x_false[19]
    class_true = find_true(patch, out_data[19], "class")
    if len(parts) > 2:
        fail("more than two compare parts")
    padded = parts + [parts[-1]] * (2 - len(parts))
    padded_solder = solder_parts + [solder_parts[-1]] * (2 - len(solder_parts))
    selected_value = ((x[19] & limit_not_below) | (~x[19] & space_not_below)) & MASK
    merged = []
    for gate in sorted({load for net in parts for load, _ in netlist.loads[net]}):
        master, pins = netlist.insts[gate]
        inputs = [pins[pin] for pin in sorted(pins) if netlist.direction(master, pin) != "output"]
        others = [net for net in inputs if net not in parts]
        if not master.startswith("OR") or not set(parts) <= set(inputs) or not 1 <= len(others) <= 3:
            continue
        if layout is None or not layout.room(gate, cell("OA33x2")):
            say(f"gap select: no room to make {gate} ({master}) an OA33")
            continue
        width = len(others) + 1
        either = {}
        for polarity, class_net in (("true", class_true), ("false", class_false)):
            either[polarity] = patch.gate("gap_terms", cell(f"OR{width}x1" if width > 2 else "OR2x2"),
                                          dict(zip("ABCD", [class_net] + others)))
        output = netlist.output_net(gate)
        base_value = patch.value(output)
        rest = 0
        for net in others:
            rest |= patch.value(net)
        layout.claim(gate, cell("OA33x2"))
        patch.swap(gate, cell("OA33x2"), {"A1": padded[0], "A2": padded[1], "A3": either["true"],
                                          "B1": padded_solder[0], "B2": padded_solder[1], "B3": either["false"],
                                          "Y": output})
        if patch.value(output) != (selected_value | rest) & MASK:
            fail(f"the merged select on {gate} is wrong")
        merged.append(gate)
        say(f"gap select merged into {gate} ({master} to OA33x2 in place), its {len(others)} other terms "
            f"ORed with the class bit")
    remaining = [(load, pin) for net in parts for load, pin in netlist.loads[net]
                 if load not in merged and load not in copy_gates and not load.startswith("eco_solder_compare")]
    select = None
    swept = []
    if remaining:
        select = patch.gate("gap_select", cell("OA33x2"), {"A1": class_true, "A2": padded[0], "A3": padded[1],
                                                          "B1": class_false, "B2": padded_solder[0],
                                                          "B3": padded_solder[1]})
        for load, pin in remaining:
            patch.rewire(load, pin, select)
        for net in whole:
            driver = netlist.driver[net][0]
            master, pins = netlist.insts[driver]
            inputs = {pins[p] for p in pins if netlist.direction(master, p) != "output"}
            if inputs == {select}:
                for load, pin in list(netlist.loads[net]):
                    patch.rewire(load, pin, select)
                patch.sweep(driver)
                swept.append(driver)
        if patch.value(select) != selected_value:
            fail("the gap select is wrong")
    say(f"gap select by class bit 0: {len(merged)} gates merged, select {select or 'none'} for "
        f"{len(remaining)} pins, swept {', '.join(swept) or 'nothing'}")

    # Strengthen the span end's drivers where the patch loads them
    # Bits 0 to 9 lead the loop and the base adders, so each of their buffer
    # nets that gained loads gets its driver one size up, and their flops
    # SDFHx2, where the row has room at the cell's own origin.
    upsized = []
    for bit in range(10):
        flop = out_data[bit]
        for net in netlist.buffered(qn(netlist, flop), inverters=True):
            if len(netlist.loads.get(net, [])) <= base_loads.get(net, 0):
                continue
            driver = netlist.driver[net][0]
            master, pins = netlist.insts[driver]
            stem = master.split("_")[0]
            if driver.startswith("eco_") or stem not in SIZES or layout is None:
                continue
            if layout.room(driver, cell(SIZES[stem])):
                layout.claim(driver, cell(SIZES[stem]))
                patch.swap(driver, cell(SIZES[stem]), pins)
                upsized.append(f"{driver} {stem} to {SIZES[stem]}")
    say(f"span end drivers one size up: {', '.join(upsized) or 'none'}")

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
        elif kind == "swap":
            _, name, master, pins = operation
            pin_text = " ".join(f"{pin} {{{net}}}" for pin, net in pins.items())
            lines.append(f"eco_swap {{{name}}} {master} {{{pin_text}}}")
        elif kind == "near":
            lines.append(f"eco_near {{{operation[1]}}} {{{operation[2]}}}")
        elif kind == "at":
            lines.append(f"eco_at {{{operation[1]}}} {operation[2]} {operation[3]}")
    for name, twin in patch.flops:
        lines.append(f"eco_flop {{{name}}} {{{twin}}}")
    Path(args.out).write_text("\n".join(lines) + "\n")
    added = [op for op in patch.operations if op[0] == "cell"]
    removed = [op[1] for op in patch.operations if op[0] == "remove"]
    new_names = {op[1] for op in added}
    added_count = len(new_names - set(removed))
    say(f"groups: " + ", ".join(f"{group} {count}" for group, count in sorted(patch.groups.items())))
    say(f"wrote {args.out}: {added_count} cells added, {len(removed)} base cells removed, "
        f"{len(patch.swapped)} base cells given another master in place, {counts['rewired']} pins moved")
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
