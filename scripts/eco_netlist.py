# Flat netlist model for the lane ECO

import gzip
import random
import re
from pathlib import Path

SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ICG|fakeram)")


def liberty_cells(paths):
    """Pin directions and output functions of every cell in the given Liberty files."""
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text):
            start = match.end()
            end = text.find("\n  cell (", start)
            body = text[start:end if end > 0 else len(text)]
            pins = {}
            for pin in re.finditer(r"(?<![\w])pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                head = body[pin.end():pin.end() + 4000]
                head = re.split(r"\btiming\s*\(|\binternal_power\s*\(", head)[0]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", head)
                function = re.search(r"function\s*:\s*\"([^\"]*)\"", head)
                pins[pin.group(1)] = (direction.group(1) if direction else "input",
                                      function.group(1) if function else None)
            cells[match.group(1)] = pins
    return cells


def compile_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
    return names, eval(f"lambda {', '.join(names)}: {expression}")


class Netlist:
    def __init__(self, verilog, cells):
        self.cells = cells
        self.insts = {}
        self.inputs = []
        self.outputs = []
        text = Path(verilog).read_text()
        for kind, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
            for name in names.split(","):
                name = name.strip()
                bits = [name]
                if width:
                    high, low = map(int, width[1:-1].split(":"))
                    bits = [f"{name}[{index}]" for index in range(low, high + 1)]
                (self.inputs if kind == "input" else self.outputs).extend(bits)
        for master, name, body in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
            if master in ("module", "input", "output", "wire", "assign"):
                continue
            pins = {pin: self.clean(net) for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
            self.insts[self.clean(name)] = [master, {pin: net for pin, net in pins.items() if net}]
        self.assigns = dict((self.clean(a), self.clean(b)) for a, b in
                            re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", text, re.M))
        self.functions = {}
        self.index()

    @staticmethod
    def clean(name):
        name = name.strip()
        return name[1:] if name.startswith("\\") else name

    def direction(self, master, pin):
        return self.cells.get(master, {}).get(pin, ("input", None))[0]

    def index(self):
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in self.insts.items():
            for pin, net in pins.items():
                if self.direction(master, pin) == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    # Names and kinds
    def is_sequential(self, name):
        return bool(SEQUENTIAL.match(self.insts[name][0]))

    def registers(self, prefix):
        """Scan flops whose name starts with prefix, by bit index."""
        found = {}
        for name, (master, _) in self.insts.items():
            if master.startswith("SDF") and name.startswith(prefix):
                rest = name[len(prefix):]
                match = re.match(r"\[(\d+)\]\$", rest)
                if match:
                    found[int(match.group(1))] = name
                elif rest.startswith("$"):
                    found[None] = name
        return found

    def register(self, name):
        found = self.registers(name)
        if None not in found:
            raise KeyError(f"no register {name}")
        return found[None]

    def register_bit(self, name, bit):
        return self.registers(name)[bit]

    @staticmethod
    def register_name(inst):
        return inst.split("$")[0]

    # Simulation
    def gate_function(self, master, pin):
        key = (master, pin)
        if key not in self.functions:
            self.functions[key] = compile_function(self.cells[master][pin][1])
        return self.functions[key]

    def simulate(self, values, mask, forced=None):
        """Return a net evaluator for register values (name without suffix -> int)."""
        forced = dict(forced or {})
        memo = {}
        netlist = self

        def value(net):
            if net in forced:
                return forced[net]
            if net in memo:
                return memo[net]
            if net in netlist.assigns:
                result = value(netlist.assigns[net])
            elif net not in netlist.driver:
                # Macro outputs and other undriven nets take random values,
                # shared by every evaluation that uses the same values.
                result = values.setdefault(net, random.getrandbits(mask.bit_length()))
            else:
                inst, pin = netlist.driver[net]
                master, pins = netlist.insts[inst]
                if master.startswith("SDF") or master.startswith("DFF"):
                    result = ~values[netlist.register_name(inst)] & mask
                elif master.startswith("TIEHI"):
                    result = mask
                elif master.startswith("TIELO"):
                    result = 0
                elif SEQUENTIAL.match(master):
                    result = values.setdefault(f"{inst}.{pin}", random.getrandbits(mask.bit_length()))
                else:
                    names, function = netlist.gate_function(master, pin)
                    result = function(*[value(pins[name]) for name in names]) & mask
            memo[net] = result
            return result

        stack_safe = value

        def evaluate(net):
            # Walk a long cone bottom-up first so that the recursion stays shallow.
            if net in memo or net in forced:
                return stack_safe(net)
            order = []
            pending = [net]
            seen = set()
            while pending:
                current = pending.pop()
                if current in seen or current in memo or current in forced:
                    continue
                seen.add(current)
                order.append(current)
                if current in netlist.assigns:
                    pending.append(netlist.assigns[current])
                elif current in netlist.driver:
                    inst, _ = netlist.driver[current]
                    if not netlist.is_sequential(inst):
                        master, pins = netlist.insts[inst]
                        for pin, input_net in pins.items():
                            if netlist.direction(master, pin) != "output":
                                pending.append(input_net)
            for current in reversed(order):
                stack_safe(current)
            return stack_safe(net)

        return evaluate

    def random_values(self, width, seed):
        generator = random.Random(seed)
        values = {}
        for name, (master, _) in self.insts.items():
            if master.startswith("SDF") or master.startswith("DFF"):
                values[self.register_name(name)] = generator.getrandbits(width)
        for port in self.inputs:
            values[port] = generator.getrandbits(width)
        return values

    def set_words(self, values, register, words, width, seed):
        """Give a register bus values drawn mostly from the given words."""
        generator = random.Random(seed)
        bits = self.registers(register)
        for bit in bits:
            values[self.register_name(bits[bit])] = 0
        for vector in range(width):
            if generator.random() < 0.75:
                word = generator.choice(words)
            else:
                word = generator.getrandbits(len(bits))
            for bit in bits:
                values[self.register_name(bits[bit])] |= ((word >> bit) & 1) << vector

    # Structure
    def support(self, net, limit=100000):
        """Register names and ports in a net's fan-in cone."""
        found = set()
        pending = [net]
        seen = set()
        while pending and len(seen) < limit:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in self.assigns:
                pending.append(self.assigns[current])
                continue
            if current not in self.driver:
                found.add(current)
                continue
            inst, _ = self.driver[current]
            if self.is_sequential(inst):
                found.add(self.register_name(inst))
                continue
            master, pins = self.insts[inst]
            for pin, input_net in pins.items():
                if self.direction(master, pin) != "output":
                    pending.append(input_net)
        return found

    def fanin_gates(self, net):
        gates = set()
        pending = [net]
        while pending:
            current = pending.pop()
            if current not in self.driver:
                continue
            inst, _ = self.driver[current]
            if inst in gates or self.is_sequential(inst):
                continue
            gates.add(inst)
            master, pins = self.insts[inst]
            pending.extend(n for p, n in pins.items() if self.direction(master, p) != "output")
        return gates

    def output_net(self, inst):
        master, pins = self.insts[inst]
        outputs = [net for pin, net in pins.items() if self.direction(master, pin) == "output"]
        return outputs[0] if outputs else None

    def buffered(self, net, inverters=False):
        """The net and every net that buffers (and inverters) drive from it."""
        kinds = ("BUF", "INV") if inverters else ("BUF",)
        nets = [net]
        for current in nets:
            if len(nets) > 64:
                break
            for inst, pin in self.loads.get(current, []):
                if self.insts[inst][0].startswith(kinds):
                    nets.append(self.output_net(inst))
        return nets

    def buffered_tree(self, net):
        """Every net of the buffer tree below a net."""
        if not hasattr(self, "trees"):
            self.trees = {}
        if net not in self.trees:
            nets = [net]
            for current in nets:
                for inst, pin in self.loads.get(current, []):
                    if self.insts[inst][0].startswith("BUF"):
                        nets.append(self.output_net(inst))
            self.trees[net] = set(nets)
        return self.trees[net]

    # Edits
    def add(self, name, master, pins):
        if name in self.insts:
            raise ValueError(f"instance {name} exists")
        self.insts[name] = [master, dict(pins)]
        for pin, net in pins.items():
            if self.direction(master, pin) == "output":
                self.driver[net] = (name, pin)
            else:
                self.loads.setdefault(net, []).append((name, pin))

    def rewire(self, inst, pin, net):
        master, pins = self.insts[inst]
        old = pins.get(pin)
        if old is not None:
            self.loads[old].remove((inst, pin))
        pins[pin] = net
        self.loads.setdefault(net, []).append((inst, pin))
        return old

    def remove(self, inst):
        master, pins = self.insts.pop(inst)
        for pin, net in pins.items():
            if self.direction(master, pin) == "output":
                del self.driver[net]
            else:
                self.loads[net].remove((inst, pin))


def liberty_paths(platform, corner="SS"):
    folder = Path(platform) / "lib" / "NLDM"
    paths = []
    for flavour in ("LVT", "SLVT"):
        for group in ("AO", "INVBUF", "OA", "SEQ", "SIMPLE"):
            paths.extend(sorted(folder.glob(f"asap7sc7p5t_{group}_{flavour}_{corner}_nldm_2*.lib*")))
    paths.extend(sorted(folder.glob("fakeram*_256x*.lib")))
    return paths


class Layout:
    """Placed instances of a DEF and the widths of their masters, to find room beside a cell."""

    FILL = re.compile(r"^(FILLER|DECAP)")

    def __init__(self, def_path, lef_paths):
        self.widths = {}
        self.heights = {}
        for path in lef_paths:
            master = None
            for line in Path(path).read_text().splitlines():
                words = line.split()
                if words[:1] == ["MACRO"]:
                    master = words[1]
                elif words[:1] == ["SIZE"] and master:
                    self.widths[master] = float(words[1])
                    self.heights[master] = float(words[3])
        text = Path(def_path).read_text()
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        self.row_ends = {}
        for x, y, count, step in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M):
            self.row_ends[int(y)] = (int(x), int(x) + int(count) * int(step))
        self.site = int(re.search(r"^ROW .* STEP (\d+) ", text, re.M).group(1))
        self.cells = {}
        self.rows = {}
        section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
        for match in re.finditer(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                                 section):
            name, master, x, y, orientation = match.groups()
            if self.FILL.match(master):
                continue
            name = name.replace("\\", "")
            x, y = int(x), int(y)
            self.cells[name] = (master, x, y, orientation)
            top = y + round(self.heights[master] * self.units)
            for row in self.row_ends:
                if y <= row < top:
                    self.rows.setdefault(row, []).append((x, x + self.width(master), name))
        for row in self.rows.values():
            row.sort()

    def width(self, master):
        return round(self.widths[master] * self.units)

    def room(self, name, master):
        """True when the cell can take the master at its own origin, padding of merger cells kept."""
        old_master, x, y, _ = self.cells[name]
        start, end = x, x + self.width(master)
        low, high = self.row_ends.get(y, (None, None))
        if low is None or end > high:
            return False
        for left, right, other in self.rows[y]:
            if other == name or left < x:
                continue
            pad = self.site if other.startswith("u_merger.") else 0
            if left - pad < end and right + pad > start:
                return False
        return True

    def claim(self, name, master):
        """Record a master change, so that later checks see the wider cell."""
        old_master, x, y, orientation = self.cells[name]
        self.cells[name] = (master, x, y, orientation)
        row = self.rows[y]
        row[:] = [(left, right, other) for left, right, other in row if other != name]
        row.append((x, x + self.width(master), name))
        row.sort()
