#!/usr/bin/env python3
"""Register fan-in cones that differ between the base and changed lane netlists"""

import argparse
import gzip
import hashlib
import os
import random
import re
import subprocess
import sys
import tempfile
from collections import defaultdict

PATTERN_BITS = 4096
CANDIDATES_PER_GATE = 4
PROVER = os.environ.get("CONES_PROVER", "yosys-abc")


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


# Liberty cells

class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.next_state = None
        self.state_names = ()
        self.clock_gate = False
        self.latch = False
        self.macro = False
        self.evaluate = {}
        self.tables = {}
        self.symmetry = []

    @property
    def sequential(self):
        return self.next_state is not None or self.clock_gate or self.latch or self.macro


def to_python(expression):
    if re.search(r"[\w)]\s+[\w!(]", expression):
        raise SystemExit(f"cones: Liberty function with an implied AND: {expression}")
    return expression.replace("!", "~").replace("*", "&").replace("+", "|")


def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = None
        pin = None
        for line in open_text(path):
            line = line.strip()
            match = re.match(r"cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                cell = Cell(match.group(1))
                cell.macro = os.path.basename(path).startswith("fakeram")
                cells[cell.name] = cell
                pin = None
                continue
            if cell is None:
                continue
            match = re.match(r"(?:pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r"direction\s*:\s*(\w+)", line)
            if match and pin:
                if match.group(1) == "input":
                    cell.inputs.append(pin)
                elif match.group(1) == "output":
                    cell.outputs[pin] = None
                continue
            match = re.match(r"function\s*:\s*\"(.*)\"", line)
            if match and pin in cell.outputs:
                cell.outputs[pin] = match.group(1)
                continue
            match = re.match(r"ff\s*\(\s*(\w+)\s*,\s*(\w+)\s*\)", line)
            if match:
                cell.state_names = (match.group(1), match.group(2))
                continue
            match = re.match(r"next_state\s*:\s*\"(.*)\"", line)
            if match:
                cell.next_state = match.group(1).strip()
                continue
            if line.startswith("clock_gating_integrated_cell"):
                cell.clock_gate = True
            elif re.match(r"(latch|statetable)\s*\(", line):
                cell.latch = True
    for cell in cells.values():
        if not cell.sequential:
            prepare(cell)
    return cells


def prepare(cell):
    """Evaluators, truth tables and swappable input groups of a gate."""
    for name, function in cell.outputs.items():
        if function is None and cell.name.startswith("TIELO"):
            function = "0"
        elif function is None and cell.name.startswith("TIEHI"):
            function = "1"
        if function is None:
            raise SystemExit(f"cones: {cell.name}/{name} has no function")
        if function in ("0", "1"):
            constant = function == "1"
            cell.evaluate[name] = lambda mask, constant=constant, **_: mask if constant else 0
        else:
            arguments = ", ".join(cell.inputs)
            cell.evaluate[name] = eval(f"lambda mask, {arguments}: ({to_python(function)}) & mask")

    count = len(cell.inputs)
    mask = (1 << (1 << count)) - 1
    columns = []
    for index in range(count):
        columns.append(sum(1 << row for row in range(1 << count) if row >> index & 1))

    def tables(order):
        values = dict(zip(cell.inputs, (columns[index] for index in order)))
        return tuple(cell.evaluate[name](mask, **values) for name in sorted(cell.outputs))

    plain = tables(range(count))
    cell.tables = dict(zip(sorted(cell.outputs), plain))
    for index, pin in enumerate(cell.inputs):
        for group in cell.symmetry:
            order = list(range(count))
            other = cell.inputs.index(group[0])
            order[index], order[other] = order[other], order[index]
            if tables(order) == plain:
                group.append(pin)
                break
        else:
            cell.symmetry.append([pin])


# Netlists

class Netlist:
    def __init__(self, path, cells):
        self.path = path
        self.cells = cells
        self.inputs = set()
        self.outputs = []
        self.instances = {}
        self.driver = {}
        self.name_of = {}
        self.read(path)
        for instance, (cell_name, pins) in self.instances.items():
            if cell_name not in cells:
                raise SystemExit(f"cones: {path}: no Liberty cell {cell_name} for {instance}")
            for pin, net in pins.items():
                if pin.split("[")[0] in cells[cell_name].outputs:
                    self.driver[net] = (instance, pin)
        self.name_registers()

    def read(self, path):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        if re.search(r"^\s*assign\b", text, re.M):
            raise SystemExit(f"cones: {path}: assign statements are not read")
        for kind, width, names in re.findall(r"\b(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text):
            for name in names.split(","):
                name = name.strip()
                bits = [name]
                if width:
                    high, low = map(int, width[1:-1].split(":"))
                    bits = [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
                if kind == "input":
                    self.inputs.update(bits)
                else:
                    self.outputs.extend(bits)
        body = re.search(r"\);(.*)endmodule", text, re.S).group(1)
        pattern = re.compile(r"(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S)
        for cell_name, instance, connections in pattern.findall(body):
            if cell_name in ("wire", "input", "output"):
                continue
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", connections, re.S):
                net = net.strip()
                if net.startswith("{"):
                    items = [item.strip() for item in net[1:-1].split(",")]
                    for bit, item in enumerate(reversed(items)):
                        pins[f"{pin}[{bit}]"] = item
                else:
                    pins[pin] = net
            self.instances[instance.lstrip("\\")] = (cell_name, pins)

    def name_registers(self):
        """Name each sequential cell after its source, without the mapping suffix."""
        seen = defaultdict(list)
        for instance, (cell_name, _) in self.instances.items():
            if self.cells[cell_name].sequential:
                seen[instance.split("$")[0]].append(instance)
        for name, instances in seen.items():
            for instance in instances:
                self.name_of[instance] = name if len(instances) == 1 else instance

    def endpoints(self):
        """Data inputs of every register, clock gate and macro, and every output port."""
        result = {}
        for instance, (cell_name, pins) in self.instances.items():
            cell = self.cells[cell_name]
            if not cell.sequential:
                continue
            for pin, net in pins.items():
                if pin.split("[")[0] not in cell.outputs:
                    result[f"{self.name_of[instance]}/{pin}"] = net
        for port in self.outputs:
            result[port] = port
        return result

    def leaf(self, net):
        """Variable and polarity of a net that cones stop at, or None for a gate output."""
        if net in ("1'b0", "1'h0", "1'b1", "1'h1"):
            return f"constant {net[-1]}", False
        if net not in self.driver:
            if net not in self.inputs:
                raise SystemExit(f"cones: {self.path}: net {net} has no driver")
            return f"port {net}", False
        instance, pin = self.driver[net]
        cell = self.cells[self.instances[instance][0]]
        name = self.name_of.get(instance)
        if cell.clock_gate:
            return f"gate clock {name}", False
        if cell.macro:
            return f"macro {name}/{pin}", False
        if cell.sequential:
            if cell.next_state not in ("D", "!D") or cell.outputs[pin] not in cell.state_names:
                raise SystemExit(f"cones: register {instance} of cell {cell.name} is not read")
            stored_inverted = cell.next_state == "!D"
            output_inverted = cell.outputs[pin] == cell.state_names[1]
            return f"register {name}", stored_inverted != output_inverted
        return None


# Values over fixed patterns, and shapes that ignore sizes, buffers and inverter pairs

def patterns(name, mask):
    """Uniform patterns in half the bits, and sparse or dense ones in the rest."""
    if name.startswith("constant "):
        return mask if name.endswith("1") else 0
    seed = int.from_bytes(hashlib.sha256(name.encode()).digest()[:8], "little")
    generator = random.Random(seed)
    quarter = PATTERN_BITS // 4

    def draw():
        return generator.getrandbits(quarter)

    uniform = draw() | draw() << quarter
    sparse = draw() & draw() & draw()
    dense = draw() | draw() | draw()
    return (uniform | sparse << 2 * quarter | dense << 3 * quarter) & mask


def digest(text):
    return hashlib.sha256(text.encode()).hexdigest()


class Evaluation:
    def __init__(self, netlist):
        self.netlist = netlist
        self.mask = (1 << PATTERN_BITS) - 1
        self.value = {}
        self.shape = {}
        self.inverse = {}

    def invert(self, shape):
        if shape in self.inverse:
            return self.inverse[shape]
        inverted = digest(f"not({shape})")
        self.inverse[inverted] = shape
        self.inverse[shape] = inverted
        return inverted

    def resolve(self, net):
        """Value and shape of a net, walking its gates without recursion."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.value:
                stack.pop()
                continue
            leaf = self.netlist.leaf(current)
            if leaf is not None:
                variable, inverted = leaf
                value = patterns(variable, self.mask)
                shape = digest(variable)
                self.value[current] = ~value & self.mask if inverted else value
                self.shape[current] = self.invert(shape) if inverted else shape
                stack.pop()
                continue
            instance, pin = self.netlist.driver[current]
            cell_name, pins = self.netlist.instances[instance]
            cell = self.netlist.cells[cell_name]
            waiting = [pins[name] for name in cell.inputs if pins[name] not in self.value]
            if waiting:
                stack.extend(waiting)
                continue
            values = {name: self.value[pins[name]] for name in cell.inputs}
            self.value[current] = cell.evaluate[pin](self.mask, **values)
            self.shape[current] = self.gate_shape(cell, pin, pins)
            stack.pop()
        return self.value[net], self.shape[net]

    def gate_shape(self, cell, pin, pins):
        table = cell.tables[pin]
        if len(cell.inputs) == 1 and table == 0b10:
            return self.shape[pins[cell.inputs[0]]]
        if len(cell.inputs) == 1 and table == 0b01:
            return self.invert(self.shape[pins[cell.inputs[0]]])
        groups = [",".join(sorted(self.shape[pins[name]] for name in group)) for group in cell.symmetry]
        return digest(f"{len(cell.inputs)}:{table:x}(" + ";".join(groups) + ")")

    def cone(self, net):
        """Gate outputs in the fan-in of a net, up to its leaves."""
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen or self.netlist.leaf(current) is not None:
                continue
            seen.add(current)
            instance, _ = self.netlist.driver[current]
            cell_name, pins = self.netlist.instances[instance]
            stack.extend(pins[name] for name in self.netlist.cells[cell_name].inputs)
        return seen


# Proof of equality between pairs of nets

def prove(pairs, changed, base, folder):
    """Indices of the pairs (changed net, base net) that are proved equal for every input."""
    if not pairs:
        return set(), 0
    lines = [".model miter"]
    inputs = {}
    names = {}
    body = []

    def emit(side, netlist, net):
        stack = [net]
        while stack:
            current = stack.pop()
            if (side, current) in names:
                continue
            name = f"{side}{len(names)}"
            names[(side, current)] = name
            leaf = netlist.leaf(current)
            if leaf is not None:
                variable, inverted = leaf
                if variable.startswith("constant "):
                    body.append(f".names {name}" + ("\n1" if variable.endswith("1") else ""))
                    continue
                source = inputs.setdefault(variable, f"i{len(inputs)}")
                body.append(f".names {source} {name}\n{'0' if inverted else '1'} 1")
                continue
            instance, pin = netlist.driver[current]
            cell_name, pins = netlist.instances[instance]
            cell = netlist.cells[cell_name]
            stack.extend(pins[input_pin] for input_pin in cell.inputs)
            pending.append((side, current, cell, pin, pins))

    pending = []
    for changed_net, base_net in pairs:
        emit("c", changed, changed_net)
        emit("b", base, base_net)
    for side, current, cell, pin, pins in pending:
        table = cell.tables[pin]
        count = len(cell.inputs)
        if count == 0:
            body.append(f".names {names[(side, current)]}" + ("\n1" if table else ""))
            continue
        fanin = " ".join(names[(side, pins[input_pin])] for input_pin in cell.inputs)
        rows = ["".join(str(row >> index & 1) for index in range(count)) + " 1"
                for row in range(1 << count) if table >> row & 1]
        body.append(f".names {fanin} {names[(side, current)]}" + "".join("\n" + row for row in rows))
    outputs = []
    for index, (changed_net, base_net) in enumerate(pairs):
        outputs.append(f"o{index}")
        body.append(f".names {names[('c', changed_net)]} {names[('b', base_net)]} o{index}\n10 1\n01 1")
    lines.append(".inputs " + " ".join(inputs.values()))
    lines.append(".outputs " + " ".join(outputs))
    lines.extend(body)
    lines.append(".end")
    miter = os.path.join(folder, "miter.blif")
    result = os.path.join(folder, "result.blif")
    with open(miter, "w") as out:
        out.write("\n".join(lines) + "\n")

    # Prove each output zero, replacing every proved one by a constant
    script = f"read_blif {miter}; strash; &get -n; &sat -a -z -C 1000000; &put; write_blif {result}"
    run = subprocess.run([PROVER, "-c", script], capture_output=True, text=True)
    if run.returncode != 0 or not os.path.exists(result):
        raise SystemExit(f"cones: the prover failed:\n{run.stdout}\n{run.stderr}")
    undecided = re.search(r"Undef calls\s+(\d+)", run.stdout)
    undecided = int(undecided.group(1)) if undecided else 0
    return constant_zero_outputs(result, len(pairs)), undecided


def constant_zero_outputs(path, count):
    covers = {}
    text = open(path).read().replace("\\\n", "")
    for block in re.split(r"\n(?=\.)", text):
        lines = block.strip().split("\n")
        if lines[0].startswith(".names"):
            signals = lines[0].split()[1:]
            covers[signals[-1]] = (signals[:-1], [line.strip() for line in lines[1:] if line.strip()])

    def value(signal, depth=0):
        if signal not in covers or depth > 100:
            return None
        fanin, rows = covers[signal]
        if not fanin:
            return 1 if "1" in rows else 0
        if len(fanin) == 1 and rows in (["1 1"], ["0 1"]):
            inner = value(fanin[0], depth + 1)
            if inner is None:
                return None
            return inner if rows == ["1 1"] else 1 - inner
        return None

    return {index for index in range(count) if value(f"o{index}") == 0}


# Comparison

def compare(base, changed, folder):
    base_evaluation = Evaluation(base)
    changed_evaluation = Evaluation(changed)
    base_endpoints = base.endpoints()
    changed_endpoints = changed.endpoints()
    print(f"cones: evaluating {len(base_endpoints)} base and {len(changed_endpoints)} changed endpoints", flush=True)
    for net in base_endpoints.values():
        base_evaluation.resolve(net)
    for net in changed_endpoints.values():
        changed_evaluation.resolve(net)

    # Sort endpoints into equal shapes, different values and those left to the prover
    differing = []
    to_prove = []
    for endpoint, net in sorted(changed_endpoints.items()):
        if endpoint not in base_endpoints:
            differing.append((endpoint, "new"))
            continue
        value, shape = changed_evaluation.resolve(net)
        base_value, base_shape = base_evaluation.resolve(base_endpoints[endpoint])
        if shape == base_shape:
            continue
        if value != base_value:
            differing.append((endpoint, "changed"))
        else:
            to_prove.append(endpoint)
    print(f"cones: {len(differing)} endpoints differ over the patterns, proving {len(to_prove)} more", flush=True)
    pairs = [(changed_endpoints[endpoint], base_endpoints[endpoint]) for endpoint in to_prove]
    proved, undecided = prove(pairs, changed, base, folder)
    for index, endpoint in enumerate(to_prove):
        if index not in proved:
            differing.append((endpoint, "changed"))
    differing.sort(key=lambda item: natural(item[0]))
    print(f"cones: {len(proved)} proved equal, {len(to_prove) - len(proved)} not ({undecided} undecided)", flush=True)

    # Find a base net for each gate of the listed cones, by shape or else by a proof
    base_by_value = defaultdict(list)
    for net, value in base_evaluation.value.items():
        base_by_value[value].append(net)
    base_shapes = set(base_evaluation.shape.values())
    cones = {endpoint: changed_evaluation.cone(changed_endpoints[endpoint]) for endpoint, _ in differing}
    gates = sorted(set().union(*cones.values())) if cones else []
    matched = {net for net in gates if changed_evaluation.shape[net] in base_shapes}
    pairs = []
    for net in gates:
        if net in matched:
            continue
        for base_net in base_by_value.get(changed_evaluation.value[net], [])[:CANDIDATES_PER_GATE]:
            pairs.append((net, base_net))
    proved_pairs, gate_undecided = prove(pairs, changed, base, folder)
    matched |= {pairs[index][0] for index in proved_pairs}
    undecided += gate_undecided

    # Show a register's clock beside its data input, and its clock input only where it changed
    rows = []
    listed = dict(differing)
    for endpoint, status in differing:
        owner, _, pin = endpoint.rpartition("/")
        if pin == "CLK" and status == "new" and f"{owner}/D" in listed:
            continue
        clock = ""
        if pin == "D" and f"{owner}/CLK" in changed_endpoints:
            clock = changed.leaf(changed_endpoints[f"{owner}/CLK"])[0].rpartition(" ")[2]
        cone = cones[endpoint]
        rows.append((endpoint, status, clock, len(cone), len(cone - matched)))
    # Sum up each register group, since neighbouring bits share gates
    groups = defaultdict(set)
    for endpoint, *_ in rows:
        groups[re.sub(r"\[\d+\]", "", endpoint).removesuffix("/D")] |= cones[endpoint]
    group_rows = [(name, len(cone), len(cone - matched)) for name, cone in sorted(groups.items())]
    union = set(gates)
    totals = (len(union), len(union - matched))
    return rows, group_rows, len(proved), undecided, totals


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def gate_count(netlist):
    return sum(1 for cell_name, _ in netlist.instances.values() if not netlist.cells[cell_name].sequential)


def file_digest(path):
    return hashlib.sha256(open(path, "rb").read()).hexdigest()[:12]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="netlist of the base revision")
    parser.add_argument("--changed", required=True, help="netlist of the changed revision")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files of every cell used")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    print(f"cones: reading {len(arguments.liberty)} Liberty files", flush=True)
    cells = read_liberty(arguments.liberty)
    print(f"cones: reading {arguments.base}", flush=True)
    base = Netlist(arguments.base, cells)
    print(f"cones: reading {arguments.changed}", flush=True)
    changed = Netlist(arguments.changed, cells)
    with tempfile.TemporaryDirectory() as folder:
        rows, group_rows, proved, undecided, totals = compare(base, changed, folder)
    if undecided:
        print(f"cones: FAILED, {undecided} proofs were left undecided", file=sys.stderr)
        return 1

    lines = [
        "# Generated by eco/cones.py, as eco/cones.sh runs it; do not edit.",
        f"# base     {arguments.base} (sha256 {file_digest(arguments.base)}, {gate_count(base)} gates)",
        f"# changed  {arguments.changed} (sha256 {file_digest(arguments.changed)}, {gate_count(changed)} gates)",
        "#",
        "# Endpoints are the data inputs of registers, clock gates and macros, and the output ports,",
        "# matched by register name. An endpoint is listed when it is new, or when its fan-in is",
        "# another function of the same registers, ports and macro outputs. cone counts the gates in",
        "# its fan-in in the changed netlist, and new those that compute a function that no net of the",
        "# base netlist computes. These are the gates that this synthesis built. A patch made at",
        "# the nets can need fewer, because it can rewire an input of an existing gate (the rule",
        "# registers' load selects, the read multiplexer) where this count takes a new gate.",
        "# clock names what drives a register's clock.",
        "#",
        f"{'endpoint':34} {'status':8} {'clock':26} {'cone':>5} {'new':>5}",
    ]
    for endpoint, status, clock, cone, new in rows:
        lines.append(f"{endpoint:34} {status:8} {clock:26} {cone:5d} {new:5d}")
    lines.append(f"{'union of the cones':34} {'':8} {'':26} {totals[0]:5d} {totals[1]:5d}")
    lines.append("")
    lines.append(f"# {len(rows)} endpoints listed. {proved} more differ in structure only and were proved equal.")
    lines.append("")
    lines.append("# By register, over all its bits (registers share some gates)")
    lines.append(f"{'register':34} {'cone':>5} {'new':>5}")
    for name, cone, new in group_rows:
        lines.append(f"{name:34} {cone:5d} {new:5d}")
    with open(arguments.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"cones: {len(rows)} endpoints differ, {totals[1]} gates to add, written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
