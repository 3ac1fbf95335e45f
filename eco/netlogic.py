"""Flat gate netlists, Liberty functions and bit-parallel evaluation."""

import random
import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhdBHD][0-9a-fA-FxzXZ_]+|\d+|\S")


def liberty_cells(path):
    """Cell name -> {pins: {name: direction}, functions: {pin: expr}, ff, gate, area}."""
    cells = {}
    text = open(path).read()
    for match in re.finditer(r'\n    cell \("([^"]+)"\) \{', text):
        start = match.end()
        end = text.find('\n    cell ("', start)
        body = text[start:end if end > 0 else len(text)]
        cell = {"pins": {}, "functions": {}, "ff": None, "gate": None}
        ff = re.search(r'ff \("IQ","IQ_N"\) \{(.*?)\}', body, re.S)
        if ff:
            fields = dict(re.findall(r'(\w+) : "([^"]*)";', ff.group(1)))
            cell["ff"] = fields
        if "clock_gating_integrated_cell" in body:
            cell["gate"] = True
        for pin in re.finditer(r'\n        pin \("([^"]+)"\) \{(.*?)\n        \}', body, re.S):
            direction = re.search(r'direction : "(\w+)";', pin.group(2))
            if direction:
                cell["pins"][pin.group(1)] = direction.group(1)
            function = re.search(r'\n            function : "([^"]*)";', pin.group(2))
            if function:
                cell["functions"][pin.group(1)] = function.group(1)
            if "clock_gate_enable_pin" in pin.group(2):
                cell.setdefault("enables", []).append(pin.group(1))
            if "clock_gate_test_pin" in pin.group(2):
                cell.setdefault("enables", []).append(pin.group(1))
            if re.search(r'clock : "true"|clock_gate_clock_pin', pin.group(2)):
                cell.setdefault("clocks", []).append(pin.group(1))
        cells[match.group(1)] = cell
    return cells


def compile_function(text, mask_name="MASK"):
    """Liberty expression -> Python expression over pin names and MASK."""
    out = []
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[()!'&*|+^]|\d", text)
    previous_operand = False
    for token in tokens:
        operand = re.match(r"[A-Za-z_0-9(]", token) or token == "!"
        if previous_operand and operand and token not in "'":
            out.append("&")
        if token == "!":
            out.append("~")
        elif token == "'":
            out[-1] = f"(~{out[-1]})"
        elif token in "&*":
            out.append("&")
        elif token in "|+":
            out.append("|")
        elif token == "^":
            out.append("^")
        elif token == "1":
            out.append(mask_name)
        elif token == "0":
            out.append("0")
        else:
            out.append(f"v['{token}']" if token not in "()" else token)
        previous_operand = token not in "!&*|+^("
    return "".join(out)


class Netlist:
    """One flat module: ports, instances and which pin drives each net."""

    def __init__(self, path, cells):
        self.cells = cells
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.assigns = {}
        self.ranges = {}
        self._read(open(path).read())
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in self.instances.items():
            directions = cells.get(master, {}).get("pins", {})
            for pin, net in pins.items():
                if net is None:
                    continue
                if directions.get(pin.split("[")[0], "input") == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for net in self.inputs:
            self.driver.setdefault(net, ("<port>", net))
        for target, source in self.assigns.items():
            self.driver[target] = ("<assign>", source)
            self.loads.setdefault(source, []).append(("<assign>", target))

    def _bits(self, name):
        if name in self.ranges:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]

    def _expression(self, tokens, index):
        """Net bits of one connection expression, MSB first."""
        token = tokens[index]
        if token == "{":
            bits = []
            index += 1
            while tokens[index] != "}":
                if tokens[index] == ",":
                    index += 1
                    continue
                part, index = self._expression(tokens, index)
                bits.extend(part)
            return bits, index + 1
        if "'" in token:
            width, value = token.split("'")
            base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
            number = int(value[1:].replace("_", "").replace("x", "0").replace("z", "0"), base)
            return [f"<const{(number >> bit) & 1}>" for bit in reversed(range(int(width)))], index + 1
        name = token[1:] if token.startswith("\\") else token
        if index + 1 < len(tokens) and tokens[index + 1] == "[" and not token.startswith("\\"):
            close = tokens.index("]", index)
            inner = "".join(tokens[index + 2:close])
            if ":" in inner:
                high, low = (int(part) for part in inner.split(":"))
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)], close + 1
            return [f"{name}[{inner}]"], close + 1
        return self._bits(name), index + 1

    def _read(self, text):
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        for statement in text.split(";"):
            tokens = TOKEN.findall(statement)
            if not tokens:
                continue
            if tokens[0] == "module":
                continue
            if tokens[0] in ("input", "output", "wire", "inout"):
                kind = tokens[0]
                index = 1
                span = None
                if tokens[index] == "[":
                    close = tokens.index("]", index)
                    high, low = (int(part) for part in "".join(tokens[index + 1:close]).split(":"))
                    span = (high, low)
                    index = close + 1
                for token in tokens[index:]:
                    if token == ",":
                        continue
                    name = token[1:] if token.startswith("\\") else token
                    if span:
                        self.ranges[name] = span
                    if kind == "input":
                        self.inputs.extend(self._bits(name))
                    elif kind == "output":
                        self.outputs.extend(self._bits(name))
                continue
            if tokens[0] == "assign":
                equals = tokens.index("=")
                targets, _ = self._expression(tokens, 1)
                sources, _ = self._expression(tokens, equals + 1)
                for target, source in zip(targets, sources):
                    self.assigns[target] = source
                continue
            if tokens[0] == "endmodule" or len(tokens) < 3:
                continue
            master = tokens[0]
            name = tokens[1][1:] if tokens[1].startswith("\\") else tokens[1]
            pins = {}
            index = 3
            while index < len(tokens):
                if tokens[index] == ".":
                    pin = tokens[index + 1]
                    if tokens[index + 3] == ")":
                        pins[pin] = None
                        index += 4
                        continue
                    bits, after = self._expression(tokens, index + 3)
                    if len(bits) == 1:
                        pins[pin] = bits[0]
                    else:
                        for offset, bit in enumerate(bits):
                            pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
                    index = after + 1
                else:
                    index += 1
            self.instances[name] = (master, pins)


class Evaluator:
    """Values of nets as integers of `width` random vectors, cut at
    registers, latches, macros and input ports."""

    def __init__(self, netlist, width, cut_values, fixed):
        self.netlist = netlist
        self.width = width
        self.mask = (1 << width) - 1
        self.cut_values = cut_values
        self.fixed = fixed
        self.values = {}
        self.compiled = {}

    def cut(self, key):
        if key not in self.cut_values:
            self.cut_values[key] = random.getrandbits(self.width)
        return self.cut_values[key]

    def is_cut(self, master):
        cell = self.netlist.cells.get(master)
        return cell is None or cell["ff"] is not None or cell["gate"] or not cell["functions"]

    def net(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            needed = self._inputs(current)
            missing = [item for item in needed if item not in self.values]
            if missing:
                stack.extend(missing)
                if len(stack) > 200000:
                    raise RuntimeError(f"combinational loop through {current}")
                continue
            self.values[current] = self._value(current)
            stack.pop()
        return self.values[net]

    def _inputs(self, net):
        if net.startswith("<const") or net in self.fixed:
            return []
        source = self.netlist.driver.get(net)
        if source is None:
            return []
        instance, pin = source
        if instance == "<port>":
            return []
        if instance == "<assign>":
            return [pin]
        master, pins = self.netlist.instances[instance]
        if self.is_cut(master):
            return []
        return [pins[name] for name in self.netlist.cells[master]["pins"]
                if self.netlist.cells[master]["pins"][name] == "input" and pins.get(name) is not None]

    def _value(self, net):
        if net == "<const0>":
            return 0
        if net == "<const1>":
            return self.mask
        if net in self.fixed:
            return self.fixed[net]
        source = self.netlist.driver.get(net)
        if source is None:
            return self.cut(("undriven", net))
        instance, pin = source
        if instance == "<port>":
            return self.cut(("port", net))
        if instance == "<assign>":
            return self.values[pin]
        master, pins = self.netlist.instances[instance]
        cell = self.netlist.cells.get(master)
        if cell is not None and cell["ff"] is not None:
            value = self.cut(("register", register_name(instance)))
            return value ^ self.mask if pin.endswith("_N") else value
        if self.is_cut(master):
            return self.cut(("output", instance, pin))
        return self.apply(master, pin, {name: self.values[pins[name]] for name in cell["pins"]
                                        if cell["pins"][name] == "input" and pins.get(name) is not None})

    def apply(self, master, pin, inputs, expression=None):
        key = (master, pin) if expression is None else ("expression", expression)
        if key not in self.compiled:
            text = expression if expression is not None else self.netlist.cells[master]["functions"][pin]
            self.compiled[key] = eval(f"lambda v, MASK: ({compile_function(text)}) & MASK")
        return self.compiled[key](inputs, self.mask)

    def pin_inputs(self, instance):
        master, pins = self.netlist.instances[instance]
        cell = self.netlist.cells[master]
        values = {}
        for name, direction in cell["pins"].items():
            if direction == "input":
                values[name] = self.net(pins[name]) if pins.get(name) is not None else 0
        return values


def register_name(instance):
    """A register's name without the cell kind that synthesis appends, which
    changes with its reset's polarity."""
    return re.sub(r"\$_[A-Z0-9]+_[A-Z0-9]*_?$", "", instance)


def compare_points(netlist):
    """Points whose function is compared: register next state, clear and
    preset, clock gate enables, macro inputs and output ports."""
    points = {}
    for name, (master, pins) in netlist.instances.items():
        cell = netlist.cells.get(master)
        if cell is None:
            continue
        if cell["ff"] is not None:
            ff = cell["ff"]
            register = register_name(name)
            points[(register, "next")] = ("expr", name, ff.get("next_state", "0"))
            points[(register, "clear")] = ("expr", name, ff.get("clear", "0"))
            points[(register, "preset")] = ("expr", name, ff.get("preset", "0"))
        elif cell["gate"]:
            points[(name, "enable")] = ("expr", name, "|".join(cell.get("enables", [])) or "0")
        elif not cell["functions"] and any(direction == "input" for direction in cell["pins"].values()):
            clocks = set(cell.get("clocks", []))
            for pin, net in pins.items():
                base = pin.split("[")[0]
                if cell["pins"].get(base) == "input" and base not in clocks and not base.startswith("clk"):
                    points[(name, pin)] = ("net", net)
    for port in netlist.outputs:
        points[("<port>", port)] = ("net", port)
    return points


def point_value(evaluator, point):
    if point[0] == "net":
        return evaluator.net(point[1]) if point[1] is not None else 0
    _, instance, expression = point
    return evaluator.apply(None, None, evaluator.pin_inputs(instance), expression)


def macro_cells(path):
    """A memory's Liberty: bus and pin directions, no functions."""
    text = open(path).read()
    name = re.search(r"\ncell *\(\s*\"?([\w]+)\"?\s*\)", text).group(1)
    pins = {}
    for match in re.finditer(r"\n    (?:bus|pin)\(\s*(\w+)\s*\)\s*\{\s*(?:\n[^\n]*){0,3}?\n\s*direction\s*:\s*(\w+)", text):
        pins[match.group(1)] = match.group(2)
    clocks = [pin for pin in pins if pin.startswith("clk")]
    return {name: {"pins": pins, "functions": {}, "ff": None, "gate": None, "clocks": clocks}}
