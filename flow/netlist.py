import re

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}


def _value(text):
    try:
        return float(text) if re.search(r"[.eE]", text) else int(text)
    except ValueError:
        return text


def tcl_list(text):
    """Words of a Tcl list, braces taken off one level."""
    words = []
    index = 0
    while index < len(text):
        if text[index].isspace():
            index += 1
            continue
        if text[index] == "{":
            depth = 0
            for end in range(index, len(text)):
                if text[end] == "{" and text[end - 1] != "\\":
                    depth += 1
                elif text[end] == "}" and text[end - 1] != "\\":
                    depth -= 1
                    if depth == 0:
                        break
            words.append(text[index + 1:end])
            index = end + 1
        else:
            end = index
            while end < len(text) and not text[end].isspace():
                end += 1
            words.append(text[index:end])
            index = end
    return words


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(.*?)\s*$", line)
            if not match:
                continue
            name, text = match.groups()
            value = tcl_list(text)[0]
            words = tcl_list(value) if text.startswith("{") else [value]
            settings[name] = [_value(word) for word in words] if len(words) != 1 else _value(value)
    return settings


def read_lef(paths):
    tech = {"sites": {}, "pitches": {}, "directions": {}, "manufacturing_grid": 0.005}
    masters = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        match = re.search(r"^\s*MANUFACTURINGGRID\s+([\d.]+)", text, re.M)
        if match:
            tech["manufacturing_grid"] = float(match.group(1))
        for name, body in re.findall(r"^\s*SITE\s+(\S+)\s*\n(.*?)^\s*END\s+\1", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            tech["sites"][name] = (float(size.group(1)), float(size.group(2)))
        for name, body in re.findall(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1", text, re.M | re.S):
            if re.search(r"TYPE\s+ROUTING", body):
                pitch = re.search(r"^\s*PITCH\s+([\d.]+)", body, re.M)
                direction = re.search(r"DIRECTION\s+(\w+)", body)
                if pitch:
                    tech["pitches"][name] = float(pitch.group(1))
                if direction:
                    tech["directions"][name] = direction.group(1)
        for name, body in re.findall(r"^\s*MACRO\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+)", body)
            pins = {}
            directions = {}
            for pin, pin_body in re.findall(r"PIN\s+(\S+)(.*?)END\s+\1", body, re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
                directions[pin] = direction.group(1) if direction else "INOUT"
                rect = re.search(r"LAYER\s+(\S+)\s*;\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)",
                                 pin_body)
                if rect:
                    pins[pin] = [float(v) for v in rect.groups()[1:]] + [rect.group(1)]
            width, height = float(size.group(1)), float(size.group(2))
            masters[name] = {"width": width, "height": height, "area": width * height,
                             "class": kind.group(1) if kind else "CORE", "pins": pins, "directions": directions}
    return tech, masters


def scan_twin(master, masters):
    """Scan flip-flop of the same function and drive, or the master itself."""
    match = re.match(r"(sky130_fd_sc_\w+__)(e?df\w+)$", master)
    if match and match.group(1) + "s" + match.group(2) in masters:
        return match.group(1) + "s" + match.group(2)
    return master


def _widths(declaration):
    match = re.match(r"\s*\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*(.*)$", declaration, re.S)
    if match:
        msb, lsb, rest = int(match.group(1)), int(match.group(2)), match.group(3)
        return range(min(msb, lsb), max(msb, lsb) + 1), rest
    return None, declaration


def read_netlist(path):
    """Instances (name, master) and ports (name, direction) of the only module."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    instances = []
    ports = []
    for statement in text.split(";"):
        statement = re.sub(r"^\s*endmodule\b", "", statement).strip()
        if not statement:
            continue
        first = statement.split(None, 1)
        word = first[0]
        if word in ("input", "output", "inout"):
            bits, rest = _widths(first[1])
            for name in re.split(r"\s*,\s*", rest.strip()):
                name = name.strip()
                if bits is None:
                    ports.append({"name": name, "direction": word})
                else:
                    for bit in bits:
                        ports.append({"name": f"{name}[{bit}]", "direction": word})
            continue
        if word in KEYWORDS:
            continue
        match = re.match(r"(\S+)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(", statement, re.S)
        if match:
            instances.append({"master": match.group(1), "name": match.group(2).lstrip("\\")})
    return instances, ports
