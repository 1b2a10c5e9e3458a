#!/usr/bin/env python3
"""Scan shift simulation"""

import argparse
import os
import re
import shutil
import subprocess
import sys
import time
import traceback

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PLATFORM = os.path.join(FLOW_HOME, "platforms", "asap7")
CELL_GROUPS = ("AO", "INVBUF", "OA", "SIMPLE")
SEQUENTIAL_MODELS = os.path.join(PLATFORM, "verilog", "stdcell", "asap7sc7p5t_SEQ_RVT_TT_220101.v")
SUFFIX = re.compile(r"^(\w+?)_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CONSTANT = "$const"
MARGIN = 256

start_time = time.time()


class CannotRun(Exception):
    pass


def say(text):
    print(f"scan_shift [{time.time() - start_time:6.1f} s] {text}", flush=True)


# Chain table of each level
def chain_table(level, width):
    if level == "ebe_lane":
        return [(bit, "clk", f"chain {bit}") for bit in range(width)]
    lanes = (width - 5) // 4
    if width != 4 * lanes + 5 or lanes < 1:
        raise CannotRun(f"scan_in of {level} is {width} bits, not 4 * LANES + 5")
    chains = []
    for bit in range(4 * lanes):
        chains.append((bit, "clk", f"lane {bit // 4} chain {bit % 4}"))
    for chain in range(4):
        chains.append((4 * lanes + chain, "clk", f"top clk chain {chain}"))
    chains.append((4 * lanes + 4, "hclk", "top hclk chain"))
    return chains


# Netlist reader
TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)|(\d+)|(\S)")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)


class Module:
    def __init__(self, name, path):
        self.name = name
        self.path = path
        self.ports = []
        self.nets = {}
        self.instances = []
        self.assigns = []


def tokenize(text):
    tokens = []
    for match in TOKEN.finditer(COMMENT.sub(" ", text)):
        escaped, name, sized, number, mark = match.groups()
        if escaped is not None:
            tokens.append(("id", escaped))
        elif name is not None:
            tokens.append(("id", name))
        elif sized is not None:
            tokens.append(("const", sized))
        elif number is not None:
            tokens.append(("num", number))
        else:
            tokens.append(("mark", mark))
    return tokens


class Reader:
    def __init__(self, path):
        self.path = path
        with open(path) as handle:
            self.tokens = tokenize(handle.read())
        self.place = 0

    def fail(self, text):
        kind, value = self.tokens[min(self.place, len(self.tokens) - 1)]
        raise CannotRun(f"{self.path}: {text} near '{value}' (token {self.place})")

    def peek(self):
        return self.tokens[self.place] if self.place < len(self.tokens) else ("end", "")

    def take(self, value=None, kind=None):
        token = self.peek()
        if (value is not None and token[1] != value) or (kind is not None and token[0] != kind):
            self.fail(f"expected {value or kind}")
        self.place += 1
        return token[1]

    def accept(self, value):
        if self.peek() == ("mark", value):
            self.place += 1
            return True
        return False

    def number(self):
        return int(self.take(kind="num"))

    def expression(self):
        kind, value = self.peek()
        if value == "{" and kind == "mark":
            self.place += 1
            items = [self.expression()]
            while self.accept(","):
                items.append(self.expression())
            self.take("}")
            return ("cat", items)
        if kind == "const":
            self.place += 1
            return ("const", value)
        if kind == "id":
            self.place += 1
            if self.accept("["):
                high = self.number()
                if self.accept(":"):
                    low = self.number()
                    self.take("]")
                    return ("slice", value, high, low)
                self.take("]")
                return ("bit", value, high)
            return ("name", value)
        self.fail("expected an expression")

    def modules(self):
        found = {}
        while self.peek()[0] != "end":
            self.take("module")
            module = Module(self.take(kind="id"), self.path)
            if self.accept("("):
                if not self.accept(")"):
                    module.ports.append(self.take(kind="id"))
                    while self.accept(","):
                        module.ports.append(self.take(kind="id"))
                    self.take(")")
            self.take(";")
            self.body(module)
            found[module.name] = module
        return found

    def body(self, module):
        while True:
            kind, value = self.peek()
            if value == "endmodule":
                self.place += 1
                return
            if value in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.place += 1
                span = None
                if self.accept("["):
                    high = self.number()
                    self.take(":")
                    low = self.number()
                    self.take("]")
                    span = (high, low)
                while True:
                    name = self.take(kind="id")
                    old = module.nets.get(name)
                    role = value if value in ("input", "output", "inout") else (old[0] if old else "wire")
                    module.nets[name] = (role, span if span is not None or old is None else old[1])
                    if not self.accept(","):
                        break
                self.take(";")
            elif value == "assign":
                self.place += 1
                target = self.expression()
                self.take("=")
                module.assigns.append((target, self.expression()))
                self.take(";")
            elif kind == "id":
                master = self.take()
                if self.accept("#"):
                    self.skip_group()
                name = self.take(kind="id")
                pins = {}
                self.take("(")
                if not self.accept(")"):
                    while True:
                        if not self.accept("."):
                            self.fail("expected a named connection")
                        pin = self.take(kind="id")
                        self.take("(")
                        pins[pin] = None if self.accept(")") else self.expression()
                        if pins[pin] is not None:
                            self.take(")")
                        if not self.accept(","):
                            break
                    self.take(")")
                self.take(";")
                module.instances.append((master, name, pins))
            else:
                self.fail("unexpected statement")

    def skip_group(self):
        self.take("(")
        depth = 1
        while depth:
            mark = self.take()
            depth += {"(": 1, ")": -1}.get(mark, 0)


def read_netlists(paths):
    modules = {}
    for path in paths:
        say(f"reading {path}")
        for name, module in Reader(path).modules().items():
            if name in modules:
                raise CannotRun(f"module {name} is defined in {modules[name].path} and {path}")
            modules[name] = module
    return modules


# Netlist copy for the simulator
# The clock trunk's buffers carry the names of the nets they drive, which
# the simulator refuses in one scope, so such cells are renamed in the copy.
SIMPLE_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")


def verilog_name(name):
    return name if SIMPLE_NAME.match(name) else f"\\{name} "


def verilog_expression(expression):
    kind = expression[0]
    if kind == "cat":
        return "{" + ", ".join(verilog_expression(item) for item in expression[1]) + "}"
    if kind == "const":
        return expression[1]
    name = verilog_name(expression[1])
    if kind == "name":
        return name
    if kind == "bit":
        return f"{name}[{expression[2]}]"
    return f"{name}[{expression[2]}:{expression[3]}]"


def write_netlist(module, path):
    renamed = 0
    lines = [f"module {verilog_name(module.name)} (" + ", ".join(verilog_name(port) for port in module.ports) + ");"]
    for name, (role, span) in module.nets.items():
        width = f" [{span[0]}:{span[1]}]" if span else ""
        lines.append(f"  {role}{width} {verilog_name(name)};")
    for target, source in module.assigns:
        lines.append(f"  assign {verilog_expression(target)} = {verilog_expression(source)};")
    for master, name, pins in module.instances:
        while name in module.nets:
            name += "_cell"
            renamed += 1
        connections = ", ".join(f".{pin}({'' if expression is None else verilog_expression(expression)})"
                                for pin, expression in pins.items())
        lines.append(f"  {master} {verilog_name(name)} ({connections});")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return renamed


# Bits of a net expression, most significant first
def span_bits(name, span):
    if span is None:
        return [(name, None)]
    high, low = span
    step = -1 if high >= low else 1
    return [(name, index) for index in range(high, low + step, step)]


def constant_bits(text):
    size, value = text.split("'")
    value = value.lstrip("sS")
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[value[0].lower()]
    digits = value[1:].replace("_", "")
    if re.search(r"[xXzZ?]", digits):
        if base != 2:
            raise CannotRun(f"unsupported constant {text}")
        bits = [(CONSTANT, "x" if digit in "xXzZ?" else int(digit)) for digit in digits]
    else:
        number = int(digits, base)
        width = int(size) if size else 32
        bits = [(CONSTANT, (number >> shift) & 1) for shift in range(width - 1, -1, -1)]
    if size and len(bits) != int(size):
        bits = ([(CONSTANT, 0)] * int(size) + bits)[-int(size):]
    return bits


def expression_bits(module, expression):
    kind = expression[0]
    if kind == "cat":
        return [bit for item in expression[1] for bit in expression_bits(module, item)]
    if kind == "const":
        return constant_bits(expression[1])
    name = expression[1]
    if name not in module.nets:
        raise CannotRun(f"{module.name}: net {name} is not declared")
    if kind == "name":
        return span_bits(name, module.nets[name][1])
    if kind == "bit":
        return [(name, expression[2])]
    return span_bits(name, (expression[2], expression[3]))


# Cell library of the platform
def read_cell_pins(path):
    pins = {}
    with open(path) as handle:
        text = COMMENT.sub(" ", handle.read())
    for match in re.finditer(r"\bmodule\s+(\w+)_ASAP7_75t_R\s*\(.*?\);(.*?)\bendmodule", text, re.S):
        directions = {}
        for role, names in re.findall(r"\b(input|output)\s+([^;]*);", match.group(2)):
            for name in names.split(","):
                directions[name.strip()] = role
        pins[match.group(1)] = directions
    return pins


def read_macro_pins(path):
    pins = {}
    with open(path) as handle:
        text = handle.read()
    for name, body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s", text, re.S | re.M):
        if re.search(r"USE\s+(POWER|GROUND)", body):
            continue
        role = re.search(r"DIRECTION\s+(\w+)", body)
        if not role:
            raise CannotRun(f"{path}: pin {name} has no direction")
        match = re.match(r"^(\w+)\[(\d+)\]$", name)
        base, index = (match.group(1), int(match.group(2))) if match else (name, None)
        entry = pins.setdefault(base, [role.group(1).lower(), None])
        if index is not None:
            high, low = entry[1] or (index, index)
            entry[1] = (max(high, index), min(low, index))
    return {name: (role, span) for name, (role, span) in pins.items()}


class Library:
    def __init__(self, masters):
        self.cells = {}
        self.files = {}
        for group in CELL_GROUPS:
            path = os.path.join(PLATFORM, "verilog", "stdcell", f"asap7sc7p5t_{group}_RVT_TT_201020.v")
            if not os.path.isfile(path):
                raise CannotRun(f"missing cell models {path}")
            self.files[group] = path
            for base, directions in read_cell_pins(path).items():
                self.cells[base] = ("combinational", group, directions)
        if not os.path.isfile(SEQUENTIAL_MODELS):
            raise CannotRun(f"missing cell models {SEQUENTIAL_MODELS}")
        for base, directions in read_cell_pins(SEQUENTIAL_MODELS).items():
            self.cells[base] = ("sequential", None, directions)
        self.macros = {}
        self.missing = []
        for master in sorted(masters):
            if SUFFIX.match(master):
                continue
            lef = os.path.join(PLATFORM, "lef", f"{master}.lef")
            if os.path.isfile(lef):
                self.macros[master] = read_macro_pins(lef)
            else:
                self.missing.append(master)

    def cell(self, master):
        match = SUFFIX.match(master)
        if not match:
            return None
        return self.cells.get(match.group(1))

    def direction(self, master, pin):
        if master in self.macros:
            entry = self.macros[master].get(pin)
            return entry[0] if entry else None
        cell = self.cell(master)
        return cell[2].get(pin) if cell else None


def base_name(master):
    match = SUFFIX.match(master)
    return match.group(1) if match else master


# Connectivity of one module
class Connectivity:
    def __init__(self, module, library, modules):
        self.module = module
        self.parent = {}
        self.driver = {}
        self.problems = []
        self.pins = []
        for target, source in module.assigns:
            left = expression_bits(module, target)
            right = expression_bits(module, source)
            if len(left) != len(right):
                raise CannotRun(f"{module.name}: assign of {len(right)} bits to {len(left)}")
            for one, other in zip(left, right):
                self.union(one, other)
        for name in module.ports:
            role, span = module.nets.get(name, (None, None))
            if role is None:
                raise CannotRun(f"{module.name}: port {name} has no direction")
            if role == "input":
                for bit in span_bits(name, span):
                    self.drive(bit, ("port", bit))
        for position, (master, name, connections) in enumerate(module.instances):
            bound = {}
            for pin, expression in connections.items():
                bits = [] if expression is None else expression_bits(module, expression)
                bound[pin] = bits
                if master in modules:
                    role, span = modules[master].nets.get(pin, (None, None))
                elif master in library.macros:
                    role, span = library.macros[master].get(pin, (None, None))
                else:
                    role, span = library.direction(master, pin), None
                if role is None:
                    raise CannotRun(f"{module.name}: {master} {name} has no pin {pin}")
                pin_bits = span_bits(pin, span)
                if bits and len(pin_bits) != len(bits):
                    raise CannotRun(f"{module.name}: {name}.{pin} joins {len(bits)} bits to {len(pin_bits)}")
                if role == "output":
                    for bit, pin_bit in zip(bits, pin_bits):
                        self.drive(bit, ("pin", position, pin_bit))
            self.pins.append(bound)

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(bit, bit) != root:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    def union(self, one, other):
        one, other = self.find(one), self.find(other)
        if one != other:
            if one[0] == CONSTANT:
                one, other = other, one
            self.parent[one] = other

    def drive(self, bit, source):
        root = self.find(bit)
        if root[0] == CONSTANT:
            self.problems.append(f"{bit_name(bit)} is driven and also tied to {root[1]}")
        elif root in self.driver:
            self.problems.append(f"{bit_name(bit)} has two drivers")
        self.driver[root] = source

    def source(self, bit):
        root = self.find(bit)
        if root[0] == CONSTANT:
            return ("tied", root[1])
        return self.driver.get(root, ("open", bit))

    def pin_bit(self, position, pin):
        bits = self.pins[position].get(pin)
        return bits[0] if bits else None

    # Trace a pin back through buffers, inverters and clock gates
    def trace(self, position, pin, through_gates):
        inversions = 0
        for _ in range(256):
            bit = self.pin_bit(position, pin)
            if bit is None:
                return None, "open", inversions
            source = self.source(bit)
            if source[0] == "port":
                return bit_name(source[1]), None, inversions
            if source[0] != "pin":
                return None, f"{source[0]} {source[1]}" if source[0] == "tied" else "undriven", inversions
            position = source[1]
            master, name, _ = self.module.instances[position]
            base = base_name(master)
            if re.match(r"^(BUF|HB)", base):
                pin = "A"
            elif re.match(r"^(INV|CKINV)", base):
                pin = "A"
                inversions += 1
            elif through_gates and base.startswith("ICG") and source[2][0] == "GCLK":
                pin = "CLK"
            else:
                return None, f"reaches {master} {name}", inversions
        return None, "loops", inversions


def bit_name(bit):
    name, index = bit
    return name if index is None else f"{name}[{index}]"


# Scan flops, clock gates and scan enables of a module and those below it
class Census:
    def __init__(self):
        self.flops = {}
        self.scopes = []
        self.gates = 0
        self.enables = 0
        self.problems = []


def take_census(module, library, modules, scope, census, cache):
    if module.name not in cache:
        cache[module.name] = Connectivity(module, library, modules)
    wiring = cache[module.name]
    census.problems.extend(f"{scope}: {problem}" for problem in wiring.problems)
    own = {}

    def need_scan_enable(position, pin):
        port, fault, inversions = wiring.trace(position, pin, False)
        master, name, _ = module.instances[position]
        census.enables += 1
        if port != "scan_en" or inversions % 2:
            seen = fault or f"{port} through {inversions} inverters"
            census.problems.append(f"{scope}: {name} ({master}) {pin} is not scan_en ({seen})")

    def clock_of(position, pin):
        port, fault, _ = wiring.trace(position, pin, True)
        if port is None:
            master, name, _ = module.instances[position]
            census.problems.append(f"{scope}: clock of {name} ({master}) {fault}")
            return "no clock port"
        return port

    for position, (master, name, connections) in enumerate(module.instances):
        if master in modules:
            inner = Census()
            take_census(modules[master], library, modules, f"{scope}/{name}", inner, cache)
            census.problems.extend(inner.problems)
            census.gates += inner.gates
            census.enables += inner.enables
            if "scan_en" in connections:
                need_scan_enable(position, "scan_en")
            outside = {}
            for port in inner.flops:
                if port == "no clock port":
                    outside[port] = port
                elif port not in connections:
                    census.problems.append(f"{scope}: {name} leaves its clock {port} open")
                    outside[port] = "no clock port"
                else:
                    outside[port] = clock_of(position, port)
            for port, count in inner.flops.items():
                census.flops[outside[port]] = census.flops.get(outside[port], 0) + count
            for inner_scope, counts in inner.scopes:
                mapped = {}
                for port, count in counts.items():
                    mapped[outside[port]] = mapped.get(outside[port], 0) + count
                census.scopes.append((inner_scope, mapped))
            continue
        base = base_name(master)
        if master in library.macros or PHYSICAL.match(base):
            continue
        if library.cell(master) is None:
            census.problems.append(f"{scope}: {name} is an unknown cell {master}")
            continue
        if re.match(r"^SDF[HL]x", base):
            need_scan_enable(position, "SE")
            clock = clock_of(position, "CLK")
            own[clock] = own.get(clock, 0) + 1
        elif base.startswith("ICG"):
            census.gates += 1
            need_scan_enable(position, "SE")
        elif library.cell(master)[0] == "sequential":
            census.problems.append(f"{scope}: {name} ({master}) is a sequential cell without scan")
    for clock, count in own.items():
        census.flops[clock] = census.flops.get(clock, 0) + count
    census.scopes.append((scope, own))


# Simulation models in the build folder
SCAN_FLOP = """module {name} (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;
  always @({edge} CLK) QN <= ~(SE ? SI : D);
endmodule
"""
CLOCK_GATE = """module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg open;
  always @(CLK or ENA or SE) if (!CLK) open <= ENA | SE;
  assign GCLK = CLK & open;
endmodule
"""


def write_models(folder, masters, library, modules):
    os.makedirs(folder, exist_ok=True)
    files = []

    # Rename the platform's logic cells to each threshold used
    flavours = sorted({SUFFIX.match(master).group(2) for master in masters if SUFFIX.match(master)})
    for flavour in flavours:
        for group, path in library.files.items():
            target = os.path.join(folder, f"asap7_{group}_{flavour}.v")
            with open(path) as handle:
                text = handle.read()
            with open(target, "w") as handle:
                handle.write(re.sub(r"\b(\w+)_ASAP7_75t_R\b", rf"\1_ASAP7_75t_{flavour}", text))
            files.append(target)

    # Write the flops, clock gates, SRAMs and physical cells
    # The platform's sequential models are built on primitives with edge
    # tables, which the simulator turns into transparent gates, so every
    # register cell used is modelled here from its function instead.
    lines = ["`timescale 1ns/1ps"]
    missing = []
    for master in sorted(masters):
        if master in modules:
            continue
        base = base_name(master)
        cell = library.cell(master)
        if master in library.macros:
            lines.append(f"module {master} (")
            ports = sorted(library.macros[master].items())
            lines.append(",\n".join(f"  {name}" for name, _ in ports) + ");")
            for name, (role, span) in ports:
                width = f" [{span[0]}:{span[1]}]" if span else ""
                lines.append(f"  {role}{width} {name};")
                if role == "output":
                    lines.append(f"  assign {name} = '0;")
            lines.append("endmodule")
        elif PHYSICAL.match(base):
            lines.append(f"module {master};\nendmodule")
        elif cell and re.match(r"^SDF[HL]x", base):
            edge = "posedge" if base.startswith("SDFH") else "negedge"
            lines.append(SCAN_FLOP.format(name=master, edge=edge))
        elif cell and base.startswith("ICG"):
            lines.append(CLOCK_GATE.format(name=master))
        elif cell is None or cell[0] != "combinational":
            missing.append(master)
    if missing:
        raise CannotRun(f"no simulation model for {', '.join(missing)}")
    target = os.path.join(folder, "registers_and_macros.v")
    with open(target, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    files.append(target)
    return files


# Testbench
def write_bench(path, top, clocks, cycles):
    span = top.nets["scan_in"][1]
    words = (abs(span[0] - span[1]) + 32) // 32 if span else 1
    lines = ["// Scan shift bench", "`timescale 1ns/1ps", "module scan_bench;"]
    connections = []
    for name in top.ports:
        role, span = top.nets[name]
        width = f" [{span[0]}:{span[1]}]" if span else ""
        if role == "input":
            lines.append(f"  logic{width} {name} = '0;")
        else:
            lines.append(f"  wire{width} {name};")
        connections.append(f"    .{name}({name})")
    lines.append(f"  {top.name} dut (\n" + ",\n".join(connections) + "\n  );")
    lines.append("  integer trace;")
    lines.append("  initial begin")
    lines.append("    scan_en = 1'b1;")
    lines.append("    #10;")
    for clock in clocks:
        lines += [
            f"    // shift with {clock} alone",
            f'    trace = $fopen("shift_{clock}.txt", "w");',
            f"    repeat ({cycles[clock]}) begin",
            "      scan_in = {" + ", ".join(["$urandom"] * words) + "};",
            "      #4;",
            '      $fwrite(trace, "%h %h\\n", scan_in, scan_out);',
            f"      #1 {clock} = 1'b1;",
            f"      #5 {clock} = 1'b0;",
            "    end",
            "    $fclose(trace);",
        ]
    lines += ["    $finish;", "  end", "endmodule"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def run(command, log, timeout, folder):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=folder, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CannotRun(f"{command[0]} timed out after {timeout} s, log {log}")
    if result.returncode != 0:
        with open(log) as handle:
            tail = handle.readlines()[-15:]
        sys.stdout.write("".join(tail))
        raise CannotRun(f"{command[0]} exited {result.returncode}, log {log}")


# Delay and polarity of one chain
def find_shift(applied, seen, cycles, longest):
    for delay in range(1, longest + 1):
        mask = (1 << (cycles - delay)) - 1
        difference = (seen >> delay) ^ (applied & mask)
        if difference == 0:
            return delay, "non-inverting"
        if difference == mask:
            return delay, "inverting"
    return None, None


def read_trace(path, bits):
    applied = {bit: 0 for bit in bits}
    seen = {bit: 0 for bit in bits}
    cycles = 0
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 2 or re.search(r"[^0-9a-fA-F]", fields[0] + fields[1]):
                raise CannotRun(f"{path}: unreadable line {cycles + 1}: {line.strip()}")
            inputs, outputs = int(fields[0], 16), int(fields[1], 16)
            for bit in bits:
                applied[bit] |= ((inputs >> bit) & 1) << cycles
                seen[bit] |= ((outputs >> bit) & 1) << cycles
            cycles += 1
    return applied, seen, cycles


def main():
    parser = argparse.ArgumentParser(description="Shift every scan chain of a gate-level netlist in Verilator.")
    parser.add_argument("level", choices=("ebe_lane", "ebe_top"))
    parser.add_argument("netlists", nargs="+", help="the level's netlist first, then those of its partitions")
    parser.add_argument("--build", required=True, help="build folder")
    parser.add_argument("--report", required=True, help="report file")
    parser.add_argument("--threads", type=int, default=4, help="compile jobs (the simulation runs on one thread)")
    parser.add_argument("--seed", type=int, default=1, help="seed of the random start state and pattern")
    parser.add_argument("--compile-timeout", type=int, default=3600, help="seconds")
    parser.add_argument("--run-timeout", type=int, default=1800, help="seconds")
    options = parser.parse_args()

    lines = [f"Scan shift of {options.level}", f"netlists: {' '.join(options.netlists)}", ""]
    try:
        verdict = shift(options, lines)
    except Exception as error:
        if not isinstance(error, (CannotRun, OSError)):
            traceback.print_exc()
        say(f"FAIL: {error}")
        lines += ["", f"FAIL (cannot run): {error}"]
        verdict = 2
    os.makedirs(os.path.dirname(os.path.abspath(options.report)), exist_ok=True)
    with open(options.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    say(f"report {options.report}")
    return verdict


def shift(options, lines):
    for path in options.netlists:
        if not os.path.isfile(path):
            raise CannotRun(f"missing netlist {path}")
    verilator = shutil.which("verilator")
    if verilator is None:
        raise CannotRun("verilator is not on PATH")
    version = subprocess.run([verilator, "--version"], capture_output=True, text=True).stdout.split()[1]
    build = os.path.abspath(options.build)
    os.makedirs(build, exist_ok=True)

    # Read the netlists and the cell library
    modules = read_netlists(options.netlists)
    if options.level not in modules:
        raise CannotRun(f"no module {options.level} in {options.netlists[0]}")
    top = modules[options.level]
    masters = {master for module in modules.values() for master, _, _ in module.instances}
    library = Library(masters - set(modules))
    if library.missing:
        raise CannotRun(f"no cell or macro named {', '.join(library.missing)}")
    for name in ("scan_en", "scan_in", "scan_out"):
        if name not in top.nets or name not in top.ports:
            raise CannotRun(f"{options.level} has no port {name}")
    span = top.nets["scan_in"][1]
    width = abs(span[0] - span[1]) + 1 if span else 1
    chains = chain_table(options.level, width)
    clocks = sorted({clock for _, clock, _ in chains})
    for clock in clocks:
        if top.nets.get(clock, (None,))[0] != "input":
            raise CannotRun(f"{options.level} has no clock input {clock}")

    # Count the scan flops by clock port
    say("counting scan flops by clock")
    census = Census()
    take_census(top, library, modules, options.level, census, {})
    for scope, own in census.scopes:
        counts = ", ".join(f"{clock} {count}" for clock, count in sorted(own.items())) or "none"
        say(f"  {scope}: {counts}")
    for problem in census.problems[:20]:
        say(f"  problem: {problem}")
    longest = {clock: max([own.get(clock, 0) for _, own in census.scopes] + [1]) for clock in clocks}

    # Build the models, the bench and the simulator
    cycles = {clock: 2 * longest[clock] + MARGIN for clock in clocks}
    files = write_models(os.path.join(build, "models"), masters, library, modules)
    bench = os.path.join(build, "scan_bench.sv")
    write_bench(bench, top, clocks, cycles)
    binary = os.path.join(build, "obj", "scan_bench")
    # Run the model on one thread: its scheduler for several threads tripled
    # the compile memory and halved nothing at this size.
    command = [verilator, "--binary", "--timing", "--x-initial", "unique", "--x-assign", "unique",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-TIMESCALEMOD", "-Wno-MULTIDRIVEN",
               "-Wno-UNOPTFLAT", "-Wno-SPECIFYIGN", "--timescale", "1ns/1ps",
               "--top-module", "scan_bench", "-j", str(options.threads), "--threads", "1",
               "--Mdir", os.path.join(build, "obj"), "-o", "scan_bench", bench]
    # Keep each partition a module of its own, so that it is compiled once
    # and not once for every instance, which took seven times the memory.
    partitions = [name for name in modules if name != options.level]
    if partitions:
        rules = os.path.join(build, "partitions.vlt")
        with open(rules, "w") as handle:
            handle.write("`verilator_config\n")
            handle.writelines(f'no_inline -module "{name}"\n' for name in partitions)
        command.append(rules)
    for module in modules.values():
        path = os.path.join(build, "netlists", f"{module.name}.v")
        os.makedirs(os.path.dirname(path), exist_ok=True)
        renamed = write_netlist(module, path)
        if renamed:
            say(f"renamed {renamed} cells of {module.name} that share a net's name")
        command.append(path)
    command += files
    say(f"compiling {len(modules)} netlists and {len(files)} model files with {options.threads} jobs")
    began = time.time()
    run(command, os.path.join(build, "compile.log"), options.compile_timeout, build)
    compile_seconds = time.time() - began
    say(f"compiled in {compile_seconds:.0f} s")

    # Shift each clock's chains with only that clock running
    for clock in clocks:
        trace = os.path.join(build, f"shift_{clock}.txt")
        if os.path.exists(trace):
            os.remove(trace)
    say(f"shifting {', '.join(f'{cycles[clock]} cycles of {clock}' for clock in clocks)}")
    began = time.time()
    run([binary, "+verilator+rand+reset+2", f"+verilator+seed+{options.seed}"],
        os.path.join(build, "run.log"), options.run_timeout, build)
    run_seconds = time.time() - began
    say(f"ran in {run_seconds:.0f} s")

    # Find each chain's length and polarity
    failed = 0
    lengths = {}
    rows = []
    for clock in clocks:
        bits = [bit for bit, chain_clock, _ in chains if chain_clock == clock]
        applied, seen, count = read_trace(os.path.join(build, f"shift_{clock}.txt"), bits)
        if count != cycles[clock]:
            raise CannotRun(f"shift_{clock}.txt holds {count} cycles, not {cycles[clock]}")
        for bit, chain_clock, label in chains:
            if chain_clock != clock:
                continue
            delay, polarity = find_shift(applied[bit], seen[bit], count, longest[clock])
            if delay is None:
                tail = (seen[bit] >> (count - MARGIN)) & ((1 << MARGIN) - 1)
                held = ", output held" if tail in (0, (1 << MARGIN) - 1) else ""
                rows.append((label, bit, clock, "-", f"no shift up to {longest[clock]}{held}", "FAIL"))
                failed += 1
            else:
                lengths[bit] = delay
                rows.append((label, bit, clock, str(delay), polarity, "PASS"))
            say(f"  {label}: scan_in[{bit}] to scan_out[{bit}], {clock}, {rows[-1][3]}, {rows[-1][4]}, {rows[-1][5]}")

    # Report the chains
    header = ("Chain", "Ports", "Clock", "Length", "Polarity", "Result")
    table = [header] + [(label, f"scan_in[{bit}] > scan_out[{bit}]", clock, length, polarity, result)
                        for label, bit, clock, length, polarity, result in rows]
    widths = [max(len(row[column]) for row in table) for column in range(len(header))]
    for row in table:
        lines.append("  ".join(cell.ljust(size) for cell, size in zip(row, widths)).rstrip())
    lines.append("")

    # Compare the chain lengths with the flop count of each clock
    lines.append("Scan flops by clock, against the chains")
    for clock in sorted(set(census.flops) | set(clocks)):
        flops = census.flops.get(clock, 0)
        bits = [bit for bit, chain_clock, _ in chains if chain_clock == clock]
        if any(bit not in lengths for bit in bits):
            total, result = "not all chains shifted", "FAIL"
        else:
            total = sum(lengths[bit] for bit in bits)
            result = "PASS" if total == flops and flops > 0 else "FAIL"
        if result == "FAIL":
            failed += 1
        lines.append(f"  {clock}: {flops} scan flops, chains {total}, {result}")
        say(f"{clock}: {flops} scan flops, chains {total}, {result}")
    for scope, own in census.scopes:
        counts = ", ".join(f"{clock} {count}" for clock, count in sorted(own.items())) or "none"
        lines.append(f"  {scope}: {counts}")
    lines.append(f"Clock gates: {census.gates}; scan enable pins traced: {census.enables}")
    if census.problems:
        failed += len(census.problems)
        lines.append(f"Wiring problems: {len(census.problems)}, FAIL")
        lines += [f"  {problem}" for problem in census.problems]
    else:
        lines.append("Wiring problems: none (every SE pin is scan_en, every scan flop has a clock port)")
    lines.append("")
    lines.append(f"Verilator {version}, two-state: every register started from a random value (seed "
                 f"{options.seed}), so a bit that a four-state run would show as X breaks the pattern.")
    lines.append(f"Compile {compile_seconds:.0f} s ({options.threads} jobs), run {run_seconds:.0f} s (one thread)")
    lines.append("Result: " + ("PASS" if failed == 0 else f"FAIL ({failed} items)"))
    say("PASS" if failed == 0 else f"FAIL, {failed} items")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
