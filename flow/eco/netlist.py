# ==============================================================================
# netlist.py: flat netlists, cell functions and random simulation
# ==============================================================================

import gzip
import hashlib
import random
import re

# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------
class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.sequential = False
        self.state = None
        self.inverted = False
        self.gate = False

    @property
    def macro(self):
        return not self.sequential and not self.gate and any(f is None for f in self.outputs.values())

    @property
    def logic(self):
        return not (self.sequential or self.gate or self.macro)


def blocks(text, keyword):
    """Yield (argument, body) of every group KEYWORD (ARG) { ... } at any depth."""
    pattern = re.compile(keyword + r"\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{")
    for match in pattern.finditer(text):
        depth = 1
        index = match.end()
        while depth:
            brace = text.find("}", index)
            opening = text.find("{", index, brace)
            if opening != -1:
                depth += 1
                index = opening + 1
            else:
                depth -= 1
                index = brace + 1
        yield match.group(1), text[match.end():index - 1]


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for name, body in blocks(text, r"\bcell"):
            cell = Cell(name)
            for pin, pin_body in blocks(body, r"\bpin"):
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                if not direction:
                    continue
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                if direction.group(1) == "input":
                    cell.inputs.append(pin)
                elif direction.group(1) == "output":
                    cell.outputs[pin] = function.group(1) if function else None
            for bus, bus_body in blocks(body, r"\bbus"):
                direction = re.search(r"direction\s*:\s*\"?(\w+)", bus_body)
                if direction and direction.group(1) == "input":
                    cell.inputs.append(bus)
                elif direction and direction.group(1) == "output":
                    cell.outputs[bus] = None
            for variables, ff_body in blocks(body, r"\bff"):
                cell.sequential = True
                cell.state = [v.strip() for v in variables.split(",")]
                next_state = re.search(r"next_state\s*:\s*\"([^\"]*)\"", ff_body).group(1)
                cell.inverted = "!D" in next_state
            if "clock_gating_integrated_cell" in body:
                cell.gate = True
            cells[name] = cell
    return cells


COMPILED = {}


def expression(function):
    """Liberty function to a Python expression over names in a dict `v`."""
    if function in COMPILED:
        return COMPILED[function]
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    text = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", text)
    text = re.sub(r"\b1\b", "MASK", text)
    text = re.sub(r"(?<![\w'])0(?![\w'])", "0", text)
    COMPILED[function] = compile(text, function, "eval")
    return COMPILED[function]


def evaluate(function, inputs):
    return eval(expression(function), {"MASK": MASK}, {"v": inputs}) & MASK


# ------------------------------------------------------------------------------
# Verilog
# ------------------------------------------------------------------------------
def base(pin):
    return pin.split("[", 1)[0]


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:].strip()
    return name


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.assigns = []
        for statement in text.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            head = statement.split(None, 1)[0]
            if head in ("module", "endmodule", "wire", "reg", "supply0", "supply1"):
                if head == "module" or statement.startswith("endmodule"):
                    rest = statement[len("endmodule"):].strip() if head == "endmodule" else ""
                    if rest:
                        self.instance(rest)
                continue
            if head in ("input", "output"):
                self.ports(head, statement)
                continue
            if head == "assign":
                left, right = statement[len("assign"):].split("=", 1)
                self.assigns.append((clean(left), clean(right)))
                continue
            self.instance(statement)

    def ports(self, kind, statement):
        body = statement.split(None, 1)[1]
        width = re.match(r"\s*\[(\d+):(\d+)\]\s*", body)
        if width:
            body = body[width.end():]
        for name in body.split(","):
            name = clean(name)
            if not name:
                continue
            if width:
                high, low = int(width.group(1)), int(width.group(2))
                bits = [f"{name}[{i}]" for i in range(min(high, low), max(high, low) + 1)]
            else:
                bits = [name]
            (self.inputs if kind == "input" else self.outputs).extend(bits)

    def instance(self, statement):
        match = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise ValueError(f"netlist: unread statement '{statement[:80]}'")
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(((?:\\\S+\s|[^()])*)\)", match.group(3)):
            net = net.strip()
            if net.startswith("{"):
                bits = [clean(bit) for bit in re.findall(r"\\\S+\s|[^{},\s]+", net[1:-1])]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
            elif clean(net):
                pins[pin] = clean(net)
        self.instances[clean(match.group(2))] = (match.group(1), pins)


# ------------------------------------------------------------------------------
# Random simulation
# ------------------------------------------------------------------------------
WIDTH = 8192
MASK = (1 << WIDTH) - 1


class Simulation:
    """Signatures of every net, with registers, macro outputs and inputs free."""

    def __init__(self, netlist, cells, held=None, seed=1):
        self.netlist = netlist
        self.cells = cells
        self.seed = seed
        self.free = {}
        self.driver = {}
        self.loads = {}
        self.value = {}
        held = held or {}
        for name, (master, pins) in netlist.instances.items():
            cell = cells.get(master)
            if cell is None and not pins:
                continue
            if cell is None:
                raise ValueError(f"netlist: no Liberty cell {master} for {name}")
            for pin, net in pins.items():
                if base(pin) in cell.outputs:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.alias = {}
        for left, right in netlist.assigns:
            self.alias[left] = right
            self.loads.setdefault(right, []).append(("assign", left))
        for port in netlist.inputs:
            if port in held:
                self.value[port] = held[port] if held[port] > 1 else (MASK if held[port] else 0)
            else:
                self.value[port] = self.variable(("port", port))
        self.value["1'b0"] = 0
        self.value["1'b1"] = MASK

    def variable(self, key):
        """The same key draws the same bits in every simulation."""
        if key not in self.free:
            digest = hashlib.sha256(repr((self.seed, key)).encode()).digest()
            self.free[key] = random.Random(digest).getrandbits(WIDTH)
        return self.free[key]

    def register_key(self, instance):
        return ("register", instance)

    def net(self, name):
        if name in self.value:
            return self.value[name]
        stack = [name]
        while stack:
            current = stack[-1]
            if current in self.value:
                stack.pop()
                continue
            if current in self.alias:
                source = self.alias[current]
                if source in self.value:
                    self.value[current] = self.value[source]
                    stack.pop()
                else:
                    stack.append(source)
                continue
            if current not in self.driver:
                # undriven nets read 0
                self.value[current] = 0
                stack.pop()
                continue
            instance, pin = self.driver[current]
            master, pins = self.netlist.instances[instance]
            cell = self.cells[master]
            if cell.macro:
                self.value[current] = self.variable(("macro", instance, pin))
                stack.pop()
                continue
            if cell.sequential:
                data = self.variable(self.register_key(instance))
                state = {cell.state[0]: (~data & MASK) if cell.inverted else data}
                state[cell.state[1]] = ~state[cell.state[0]] & MASK
                self.value[current] = eval(expression(cell.outputs[pin]), {"MASK": MASK}, {"v": state}) & MASK
                stack.pop()
                continue
            if cell.gate:
                self.value[current] = self.variable(("gate", instance))
                stack.pop()
                continue
            missing = [pins[p] for p in cell.inputs if p in pins and pins[p] not in self.value]
            if missing:
                stack.extend(missing)
                continue
            inputs = {p: self.value.get(pins.get(p), 0) for p in cell.inputs}
            self.value[current] = eval(expression(cell.outputs[pin]), {"MASK": MASK}, {"v": inputs}) & MASK
            stack.pop()
        return self.value[name]

    def compare_points(self, skip_pins=()):
        """Inputs of registers, clock gates and macros, and the outputs."""
        points = {}
        for name, (master, pins) in self.netlist.instances.items():
            cell = self.cells.get(master)
            if cell is None or cell.logic:
                continue
            for pin, net in pins.items():
                if base(pin) not in cell.inputs:
                    continue
                if any(re.fullmatch(pattern, f"{name}/{pin}") for pattern in skip_pins):
                    continue
                points[(name, pin)] = net
        for port in self.netlist.outputs:
            if not any(re.fullmatch(pattern, port) for pattern in skip_pins):
                points[("port", port)] = port
        return points
