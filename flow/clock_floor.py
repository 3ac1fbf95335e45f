#!/usr/bin/env python3

import argparse
import collections
import math
import os
import re
import sys

import numpy as np

INSERTION_LIMIT = 3.5
BALANCE_MARGIN = 0.3
SLEW_AIM = 0.40
SLEW_LIMIT = 0.5
KIT = "sky130_fd_sc_hd__"
FLOP = re.compile(r"__s?e?df[a-z]+_\d+$")
GATE = re.compile(r"__sdlclkp_\d+$")

# release 1.0 core tree
RELEASE_ROOT = "mux2_8"
RELEASE_TRUNK = "clkbuf_16"
RELEASE_STAGE = 1200.0
RELEASE_TAPS = 8
RELEASE_GATE = "sdlclkp_4"
RELEASE_BRANCH = "clkbuf_8"
RELEASE_GATE_SPAN = 600.0
RELEASE_LEAF_GROUP = 30
TREE_BUFFER = "clkbuf_16"
PORT_DRIVER = "buf_8"

# met3 and met4 as the extraction rules number them (li1 is 1)
RULE_LEVELS = {"met3": 4, "met4": 5}
DEFAULT_PITCH = {"met3": 0.68, "met4": 0.92}
DEFAULT_WIDTH = 0.3
TRUNK_SPACING = 0.6

TRUNK_LENGTHS = [600.0 + 100.0 * step for step in range(15)]
JOINT_LENGTHS = [600.0 + 200.0 * step for step in range(8)]
TAP_COUNTS = [8, 16, 32, 48, 64]
FARTHEST_SINKS = 400
ROOT_CELLS = ["mux2_8", "mux2i_4", "mux2i_8"]
GATE_SIZES = ["sdlclkp_1", "sdlclkp_2", "sdlclkp_4"]
BRANCH_SIZES = ["clkbuf_8", "clkbuf_16"]
LIB_CELLS = ["buf_8", "mux2_8", "mux2i_4", "mux2i_8", "clkbuf_8", "clkbuf_16", "clkinv_16"] + GATE_SIZES
SLEW_STEP = math.log(4.0)


class Failed(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def numbers(text):
    return [float(value) for value in re.split(r"[\s,\\]+", text.strip()) if value]


# liberty

BRACE = re.compile(r"[{}]")


def closing(text, start):
    depth = 0
    for match in BRACE.finditer(text, start):
        depth += 1 if match.group() == "{" else -1
        if depth == 0:
            return match.end()
    raise Failed("unbalanced braces in the Liberty file")


def groups(text, keyword):
    pattern = re.compile(r"(?<![\w])" + keyword + r'\s*\(\s*"?([^")]*?)"?\s*\)\s*\{')
    found = []
    position = 0
    while True:
        match = pattern.search(text, position)
        if not match:
            return found
        end = closing(text, match.end() - 1)
        found.append((match.group(1), text[match.end():end - 1]))
        position = end


def attribute(text, name):
    match = re.search(r"(?m)^\s*" + name + r'\s*:\s*"?([^";]+)"?\s*;', text)
    return match.group(1).strip() if match else None


def read_table(body):
    index_1 = re.search(r'index_1\s*\(\s*"([^"]*)"', body)
    index_2 = re.search(r'index_2\s*\(\s*"([^"]*)"', body)
    values = re.search(r"values\s*\((.*?)\)\s*;", body, re.S)
    if not (index_1 and index_2 and values):
        raise Failed("a delay table without two indices")
    rows = numbers(index_1.group(1))
    columns = numbers(index_2.group(1))
    grid = np.array(numbers(values.group(1).replace('"', " ")))
    if grid.size != len(rows) * len(columns):
        raise Failed("a delay table whose size does not match its indices")
    return np.array(rows), np.array(columns), grid.reshape(len(rows), len(columns))


def read_liberty(path, wanted):
    if not os.path.exists(path):
        raise Failed(f"{path} is missing")
    text = open(path).read()
    if not re.search(r'time_unit\s*:\s*"1ns"', text) or not re.search(r'capacitive_load_unit\s*\(\s*1(\.0*)?\s*,\s*"?pf', text):
        raise Failed(f"{path} is not in ns and pF")
    cells = {}
    for name in sorted(wanted):
        start = text.find(f'cell ("{name}")')
        if start < 0:
            continue
        brace = text.index("{", start)
        body = text[brace + 1:closing(text, brace) - 1]
        cell = {"pins": {}, "arcs": {}, "area": float(attribute(body, "area") or 0)}
        for pin, pin_body in groups(body, "pin"):
            rise = attribute(pin_body, "rise_capacitance")
            fall = attribute(pin_body, "fall_capacitance")
            plain_cap = attribute(pin_body, "capacitance")
            if plain_cap is not None or rise is not None:
                cell["pins"][pin] = (float(rise or plain_cap), float(fall or plain_cap))
            limit = attribute(pin_body, "max_capacitance")
            if limit is not None:
                cell["max_cap"] = float(limit)
            for _, timing in groups(pin_body, "timing"):
                if attribute(timing, "timing_type") not in (None, "combinational"):
                    continue
                arc = {"sense": attribute(timing, "timing_sense")}
                for kind in ("cell_rise", "cell_fall", "rise_transition", "fall_transition"):
                    tables = groups(timing, kind)
                    if tables:
                        arc[kind] = read_table(tables[0][1])
                if len(arc) == 5:
                    cell["arcs"][(attribute(timing, "related_pin"), pin)] = arc
        cells[name] = cell
    return cells


def read_macro_clock_caps(paths):
    caps = {}
    for path in paths:
        if not os.path.exists(path):
            raise Failed(f"{path} is missing")
        text = open(path).read()
        cell = re.search(r'\bcell\s*\(\s*"?(\w+)"?\s*\)', text)
        pin = re.search(r'\bpin\s*\(\s*"?clk0"?\s*\)\s*\{[^}]*?\bcapacitance\s*:\s*([\d.eE+-]+)', text)
        if not (cell and pin):
            raise Failed(f"{path} gives no clk0 capacitance")
        caps[cell.group(1)] = float(pin.group(1))
    return caps


def interpolate(axis, value):
    index = int(np.clip(np.searchsorted(axis, value) - 1, 0, len(axis) - 2))
    return index, (value - axis[index]) / (axis[index + 1] - axis[index])


def lookup(table, slew, load):
    rows, columns, grid = table
    i, t = interpolate(rows, slew)
    j, u = interpolate(columns, load)
    return float((1 - t) * (1 - u) * grid[i, j] + t * (1 - u) * grid[i + 1, j]
                 + (1 - t) * u * grid[i, j + 1] + t * u * grid[i + 1, j + 1])


class Library:
    def __init__(self, cells, macro_caps):
        self.cells = cells
        self.macro_caps = macro_caps

    def has(self, cell):
        return KIT + cell in self.cells

    def cell(self, cell):
        if not self.has(cell):
            raise Failed(f"the Liberty file has no {KIT}{cell}")
        return self.cells[KIT + cell]

    def arc(self, cell, output=None):
        arcs = self.cell(cell)["arcs"]
        for (related, pin), arc in arcs.items():
            if related in ("A", "A0", "CLK") and (output is None or pin == output):
                return arc
        raise Failed(f"{cell} has no arc from its clock input")

    def input_cap(self, cell, edge):
        pins = self.cell(cell)["pins"]
        for pin in ("A", "A0", "CLK"):
            if pin in pins:
                return pins[pin][0 if edge == "rise" else 1]
        raise Failed(f"{cell} has no clock input")

    def sink_cap(self, master, edge):
        if master in self.macro_caps:
            return self.macro_caps[master]
        pins = self.cells.get(master, {}).get("pins", {})
        if "CLK" not in pins:
            raise Failed(f"no clock pin capacitance for {master}")
        return pins["CLK"][0 if edge == "rise" else 1]

    def inverting(self, cell):
        return self.arc(cell)["sense"] == "negative_unate"

    def max_cap(self, cell):
        return self.cell(cell).get("max_cap", float("inf"))

    def port_drive(self, cell, load):
        # A driving cell adds only its load-dependent delay at the port, as
        # the timer counts it.
        arc = self.arc(cell)
        delay = lookup(arc["cell_rise"], 0.0, load) - lookup(arc["cell_rise"], 0.0, 0.0)
        return delay, lookup(arc["rise_transition"], 0.0, load)

    def drive(self, cell, slew, edge, load):
        arc = self.arc(cell)
        out = edge if arc["sense"] != "negative_unate" else ("fall" if edge == "rise" else "rise")
        delay = lookup(arc["cell_" + out], slew, load)
        transition = lookup(arc[out + "_transition"], slew, load)
        return delay, transition, out


# wires

def rule_tables(path):
    if not os.path.exists(path):
        raise Failed(f"{path} is missing")
    tables = {}
    key = None
    rows = []
    for line in open(path):
        words = line.split()
        if words[:1] == ["Metal"] and len(words) == 4 and words[2] in ("OVER", "RESOVER"):
            key = (int(words[1]), words[2], int(words[3]))
            rows = []
        elif words[:2] == ["END", "DIST"]:
            if key is not None and rows:
                tables[key] = np.array(rows)
            key = None
        elif key is not None and len(words) == 4 and words[0] != "DIST":
            rows.append([float(word) for word in words])
    if not tables:
        raise Failed(f"{path} holds no OVER or RESOVER table")
    return tables


def layer_rc(tables, layer, spacing):
    """R (ohm/um) and C (pF/um) of a wire over the layer below it, with a
    neighbour at the given spacing on both sides."""
    level = RULE_LEVELS[layer]
    over = tables.get((level, "OVER", level - 1))
    resistance = tables.get((level, "RESOVER", 0))
    if over is None or resistance is None:
        raise Failed(f"the extraction rules have no OVER {level - 1} or RESOVER table for {layer}")
    coupled = over[over[:, 1] > 0]
    coupling = float(np.interp(spacing, coupled[:, 0], coupled[:, 1]))
    fringe = float(np.interp(spacing, coupled[:, 0], coupled[:, 2]))
    # the rules give ohm per nm
    return {"r": float(resistance[0, 3]) * 1000.0, "c": 2 * coupling + fringe, "coupling": coupling,
            "fringe": fringe, "spacing": spacing}


class Wire:
    """R (ohm/um) and C (pF/um) of horizontal wire on met3 and vertical wire
    on met4."""

    def __init__(self, name, met3, met4):
        self.name = name
        self.r_h, self.c_h = met3
        self.r_v, self.c_v = met4

    def mixed(self):
        return (self.r_h + self.r_v) / 2, (self.c_h + self.c_v) / 2


def rule_wires(tables):
    layers = {}
    for layer in ("met3", "met4"):
        layers[("trunk", layer)] = layer_rc(tables, layer, TRUNK_SPACING)
        layers[("default", layer)] = layer_rc(tables, layer, DEFAULT_PITCH[layer] - DEFAULT_WIDTH)
    wires = {kind: Wire(kind, *[(layers[(kind, layer)]["r"], layers[(kind, layer)]["c"]) for layer in ("met3", "met4")])
             for kind in ("trunk", "default")}
    return wires, layers


def read_set_rc(path):
    if not os.path.exists(path):
        raise Failed(f"{path} is missing")
    values = {}
    for match in re.finditer(r"set_layer_rc -layer (met[34]) -capacitance (\S+) -resistance (\S+)", open(path).read()):
        values[match.group(1)] = (float(match.group(3)) * 1000.0, float(match.group(2)))
    if set(values) != {"met3", "met4"}:
        raise Failed(f"{path} gives no met3 and met4 values")
    return values


def measured_wires(routes, path, rules):
    """Average C per um of the routed clock nets, trunk and default, from
    their routed length and the extracted net. R stays that of the rules,
    since the vias of short nets would set the average."""
    if not os.path.exists(path):
        raise Failed(f"{path} is missing")
    names = {}
    totals = {}
    current = None
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*D_NET"):
                words = line.split()
                current = names.get(words[1], words[1])
                current = current if current in routes else None
                if current:
                    totals[current] = [float(words[2]), 0.0]
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith(("*CAP", "*CONN", "*END")):
                section = None
            elif section == "res" and current:
                words = line.split()
                if len(words) == 4:
                    totals[current][1] += float(words[3])
            elif current is None and re.match(r"^\*\d+ \S+$", line.strip()):
                key, name = line.split()
                names[key] = plain(name)
    found = {}
    for kind in ("trunk", "default"):
        nets = [net for net, (lengths, ndr) in routes.items() if ndr == (kind == "trunk") and net in totals]
        length = sum(sum(routes[net][0].values()) for net in nets)
        if not nets or length <= 0:
            raise Failed(f"{path}: no extracted {kind} clock net of the routed DEF")
        capacitance = sum(totals[net][0] for net in nets) / length
        resistance = sum(totals[net][1] for net in nets) / length
        found[kind] = {"nets": len(nets), "length": length, "r": resistance, "c": capacitance}
    wires = {kind: Wire(f"{kind} as routed", (rules[kind].r_h, found[kind]["c"]), (rules[kind].r_v, found[kind]["c"]))
             for kind in found}
    return wires, found


# layout views

def read_lefs(paths):
    macros = {}
    sites = {}
    for path in paths:
        if not os.path.exists(path):
            raise Failed(f"{path} is missing")
        macro = pin = site = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "SITE" and len(words) == 2:
                site = words[1]
            elif site and words[0] == "SIZE":
                sites[site] = (float(words[1]), float(words[3]))
            elif site and words[0] == "END" and words[1:2] == [site]:
                site = None
            elif words[0] == "MACRO":
                macro = words[1]
                macros[macro] = {"size": (0.0, 0.0), "block": False, "pins": {}, "outputs": set()}
            elif macro and words[0] == "CLASS" and pin is None:
                macros[macro]["block"] = words[1] == "BLOCK"
            elif macro and words[0] == "SIZE" and pin is None:
                macros[macro]["size"] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "PIN":
                pin = words[1]
                macros[macro]["pins"][pin] = None
            elif macro and pin and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                macros[macro]["outputs"].add(pin)
            elif macro and pin and words[0] == "RECT" and macros[macro]["pins"][pin] is None:
                x0, y0, x1, y1 = (float(word) for word in words[1:5])
                macros[macro]["pins"][pin] = ((x0 + x1) / 2, (y0 + y1) / 2)
            elif macro and words[0] == "END" and words[1:2] == [pin]:
                pin = None
            elif macro and words[0] == "END" and words[1:2] == [macro]:
                macro = None
    if not macros:
        raise Failed("no cells in the LEF files")
    return macros, sites


def orient_point(orient, size, point):
    width, height = size
    x, y = point
    if orient == "N":
        return x, y
    if orient == "S":
        return width - x, height - y
    if orient == "FN":
        return width - x, y
    if orient == "FS":
        return x, height - y
    raise Failed(f"orientation {orient} is not handled")


POINT = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+([-\d*]+))?(?:\s+([-\d*]+))?\s*\)")


def route_lengths(text, units):
    lengths = collections.Counter()
    for element in re.split(r"\b(?:ROUTED|NEW|FIXED|COVER)\s+", text)[1:]:
        layer = element.split(None, 1)[0]
        previous = None
        for match in POINT.finditer(element):
            if match.group(4) is not None:
                continue
            x = previous[0] if match.group(1) == "*" else int(match.group(1))
            y = previous[1] if match.group(2) == "*" else int(match.group(2))
            if previous is not None:
                lengths[layer] += (abs(x - previous[0]) + abs(y - previous[1])) / units
            previous = (x, y)
    return lengths


def read_def(path, keep_component, keep_route):
    if not os.path.exists(path):
        raise Failed(f"{path} is missing")
    design = {"units": None, "die": None, "rows": [], "components": {}, "pins": {}, "nets": {}, "routes": {}}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            if section is None:
                words = line.split()
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    design["units"] = float(words[3])
                elif words[:1] == ["DIEAREA"]:
                    design["die"] = [float(word) for word in words if re.match(r"^-?\d+$", word)]
                elif words[:1] == ["ROW"]:
                    design["rows"].append((words[2], int(words[3]), int(words[4]), int(words[7]), int(words[9]),
                                           int(words[11]), int(words[12])))
                elif words[:1] in (["COMPONENTS"], ["PINS"], ["NETS"]):
                    section = words[0]
                continue
            if line.startswith("END "):
                section = None
                continue
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            words = text.split()
            if words[:1] != ["-"]:
                continue
            name = plain(words[1])
            if section == "COMPONENTS":
                match = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
                if match and keep_component(name, words[2]):
                    design["components"][name] = (words[2], int(match.group(1)), int(match.group(2)), match.group(3))
            elif section == "PINS":
                match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
                if match:
                    design["pins"][name] = (int(match.group(1)), int(match.group(2)))
            elif section == "NETS":
                head = text.split(" + ", 1)[0]
                design["nets"][name] = [(plain(instance), pin) for instance, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
                if keep_route(name, text):
                    design["routes"][name] = (route_lengths(text, design["units"]), "NONDEFAULTRULE" in text)
    if not design["units"] or not design["die"] or not design["components"] or not design["nets"]:
        raise Failed(f"{path} has no units, die, components or nets")
    return design


class Layout:
    def __init__(self, design, lefs, sites):
        self.design = design
        self.lefs = lefs
        units = design["units"]
        self.units = units
        self.die = [value / units for value in design["die"]]
        boxes = []
        for site, x, y, count_x, _, step_x, _ in design["rows"]:
            width, height = sites.get(site, (step_x / units, 0.0))
            boxes.append((x / units, y / units, x / units + count_x * step_x / units, y / units + height))
        if not boxes:
            raise Failed("the DEF has no rows")
        self.core = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
        self.pin_of = {}
        for net, connections in design["nets"].items():
            for instance, pin in connections:
                self.pin_of[(instance, pin)] = net

    def master(self, instance):
        return self.design["components"][instance][0]

    def centre(self, instance):
        master, x, y, orient = self.design["components"][instance]
        width, height = self.lefs[master]["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return x / self.units + width / 2, y / self.units + height / 2

    def pin_point(self, instance, pin):
        master, x, y, orient = self.design["components"][instance]
        view = self.lefs[master]
        if not view["block"]:
            return self.centre(instance)
        offset = view["pins"].get(pin)
        if offset is None:
            raise Failed(f"{master} has no pin {pin} in its LEF")
        dx, dy = orient_point(orient, view["size"], offset)
        return x / self.units + dx, y / self.units + dy

    def output_net(self, instance):
        master = self.master(instance)
        for pin in self.lefs[master]["outputs"]:
            net = self.pin_of.get((instance, pin))
            if net:
                return net
        return None

    def is_block(self, instance):
        return self.lefs[self.master(instance)]["block"]


def keep_logic(name, master):
    return not re.search(r"__(fill|decap|tapvpwrvgnd)", master)


# core clock sinks

def trace_core_tree(layout, prefix="u_core_clk_mux."):
    muxes = [name for name in layout.design["components"]
             if name.startswith(prefix) and "A1" in layout.lefs[layout.master(name)]["pins"]]
    if len(muxes) != 1:
        raise Failed(f"expected one root multiplexer under {prefix}, found {len(muxes)}")
    mux = muxes[0]
    root_net = layout.output_net(mux)
    if root_net is None:
        raise Failed(f"{mux} drives no net")
    gates = []
    ungated = []
    for instance, pin in layout.design["nets"][root_net]:
        if instance in (mux, "PIN"):
            continue
        master = layout.master(instance)
        if GATE.search(master):
            registers = []
            for load, load_pin in layout.design["nets"][layout.output_net(instance)]:
                if load == instance:
                    continue
                if not FLOP.search(layout.master(load)) or load_pin != "CLK":
                    raise Failed(f"clock gate {instance} drives {load}/{load_pin}, which is no register clock pin")
                registers.append(sink_record(layout, load, load_pin))
            gates.append({"name": instance, "point": layout.centre(instance), "sinks": registers})
        elif (FLOP.search(master) and pin == "CLK") or layout.is_block(instance):
            ungated.append(sink_record(layout, instance, pin))
        else:
            raise Failed(f"the root net {root_net} reaches {instance}/{pin}, which is neither a gate nor a sink")
    if not gates:
        raise Failed("the root net reaches no clock gate")
    return mux, root_net, gates, ungated


def sink_record(layout, instance, pin):
    return {"name": instance, "master": layout.master(instance), "pin": pin, "point": layout.pin_point(instance, pin)}


def unit_of(name):
    return name.split(".", 1)[0]


def fifo_side(name):
    if not re.match(r"^u_\w+_fifo\.", name):
        return ""
    if ".gen_entry[" in name or re.search(r"\.(wr_|write_peer_reset|read_flush_done_sync|read_pointer_sync)", name):
        return "write side"
    if re.search(r"\.(rd_|read_peer_reset|write_pointer_sync)", name):
        return "read side"
    return ""


# wire trees

def spanning_tree(points):
    """Rectilinear minimum spanning tree from point 0, as parents and order."""
    points = np.asarray(points, dtype=float)
    count = len(points)
    parent = [-1] * count
    order = [0]
    if count == 1:
        return parent, order
    distance = np.abs(points - points[0]).sum(axis=1)
    nearest = np.zeros(count, dtype=int)
    done = np.zeros(count, dtype=bool)
    done[0] = True
    distance[0] = np.inf
    for _ in range(count - 1):
        chosen = int(np.argmin(distance))
        parent[chosen] = int(nearest[chosen])
        order.append(chosen)
        done[chosen] = True
        distance[chosen] = np.inf
        update = np.abs(points - points[chosen]).sum(axis=1)
        closer = (~done) & (update < distance)
        distance[closer] = update[closer]
        nearest[closer] = chosen
    return parent, order


class WireTree:

    def __init__(self, points, parent=None, order=None):
        self.points = [tuple(point) for point in points]
        if parent is None:
            parent, order = spanning_tree(self.points)
        self.parent = parent
        self.order = order
        self.dx = [0.0] * len(points)
        self.dy = [0.0] * len(points)
        for node in order[1:]:
            upper = self.points[parent[node]]
            self.dx[node] = abs(self.points[node][0] - upper[0])
            self.dy[node] = abs(self.points[node][1] - upper[1])
        self.length = sum(self.dx) + sum(self.dy)

    def timing(self, wire, caps):
        count = len(self.points)
        edge_cap = [self.dx[node] * wire.c_h + self.dy[node] * wire.c_v for node in range(count)]
        edge_res = [self.dx[node] * wire.r_h + self.dy[node] * wire.r_v for node in range(count)]
        below = list(caps)
        for node in reversed(self.order[1:]):
            below[self.parent[node]] += below[node] + edge_cap[node]
        elmore = [0.0] * count
        for node in self.order[1:]:
            elmore[node] = elmore[self.parent[node]] + edge_res[node] * (edge_cap[node] / 2 + below[node]) * 1e-3
        return below[0], elmore


def flip(edge):
    return "fall" if edge == "rise" else "rise"


def stage(library, cell, slew, edge, tree, wire, load_caps):
    out_edge = flip(edge) if library.inverting(cell) else edge
    total, elmore = tree.timing(wire, load_caps(out_edge))
    delay, transition, out_edge = library.drive(cell, slew, edge, total)
    return {"delay": delay, "slew": transition, "edge": out_edge, "load": total,
            "arrivals": [delay + value for value in elmore],
            "slews": [math.hypot(transition, SLEW_STEP * value) for value in elmore]}


# clustering

def balanced_split(points, count):
    """Groups of nearly equal size, by cutting the wider side in proportion
    to the groups on each part."""
    pending = [(list(range(len(points))), count)]
    groups = []
    while pending:
        members, parts = pending.pop()
        if parts == 1 or len(members) <= 1:
            groups.append(members)
            continue
        chosen = points[members]
        axis = 0 if np.ptp(chosen[:, 0]) >= np.ptp(chosen[:, 1]) else 1
        ordered = [members[index] for index in np.argsort(chosen[:, axis], kind="stable")]
        first = parts // 2
        cut = max(1, min(len(ordered) - 1, round(len(ordered) * first / parts)))
        pending += [(ordered[:cut], first), (ordered[cut:], parts - first)]
    return groups


def kmeans(points, weights, count, rounds=30, balanced=False):
    """Weighted k-means with Manhattan assignment, seeded with the points
    farthest from the seeds already chosen, as the tree script does, or with
    the centres of a balanced split."""
    points = np.asarray(points, dtype=float)
    weights = np.asarray(weights, dtype=float)
    count = max(1, min(count, len(points)))
    if balanced:
        seeds = [points[group].mean(axis=0) for group in balanced_split(points, count) if group]
    else:
        seeds = [points[0]]
        while len(seeds) < count:
            near = np.min([np.abs(points - seed).sum(axis=1) for seed in seeds], axis=0)
            seeds.append(points[int(np.argmax(near * weights))])
    count = len(seeds)
    seeds = np.array(seeds)
    members = np.zeros(len(points), dtype=int)
    for _ in range(rounds):
        distances = np.abs(points[:, None, :] - seeds[None, :, :]).sum(axis=2)
        members = np.argmin(distances, axis=1)
        moved = seeds.copy()
        for group in range(count):
            mask = members == group
            if mask.any():
                moved[group] = (points[mask] * weights[mask, None]).sum(axis=0) / weights[mask].sum()
        if np.allclose(moved, seeds):
            break
        seeds = moved
    return [list(np.nonzero(members == group)[0]) for group in range(count) if (members == group).any()]


def centroid(points):
    return tuple(np.asarray(points, dtype=float).mean(axis=0))


def span_of(points):
    points = np.asarray(points, dtype=float)
    return float(np.ptp(points[:, 0]) + np.ptp(points[:, 1]))


# trunk grid

class Grid:
    def __init__(self, layout, pitch, halo):
        self.pitch = pitch
        self.core = layout.core
        self.die = layout.die
        self.columns = int(self.core[2] // pitch) + 1
        self.rows = int(self.core[3] // pitch) + 1
        self.blocked = np.zeros((self.columns, self.rows), dtype=bool)
        for name, (master, x, y, orient) in layout.design["components"].items():
            if not layout.lefs[master]["block"]:
                continue
            width, height = layout.lefs[master]["size"]
            x0, y0 = x / layout.units, y / layout.units
            i0, i1 = int((x0 - halo) // pitch), int((x0 + width + halo) // pitch)
            j0, j1 = int((y0 - halo) // pitch), int((y0 + height + halo) // pitch)
            self.blocked[max(i0, 0):i1 + 1, max(j0, 0):j1 + 1] = True
        self.nearest_free = self.free_map()
        self.searches = {}

    def cell(self, point):
        x = min(max(point[0], self.core[0]), self.core[2] - 1e-3)
        y = min(max(point[1], self.core[1]), self.core[3] - 1e-3)
        return int(x // self.pitch), int(y // self.pitch)

    def point(self, cell):
        return cell[0] * self.pitch + self.pitch / 2, cell[1] * self.pitch + self.pitch / 2

    def neighbours(self, cell):
        i, j = cell
        for di, dj in ((1, 0), (-1, 0), (0, 1), (0, -1)):
            step = (i + di, j + dj)
            if 0 <= step[0] < self.columns and 0 <= step[1] < self.rows:
                yield step

    def free_map(self):
        nearest = {}
        queue = collections.deque()
        for i in range(self.columns):
            for j in range(self.rows):
                if not self.blocked[i, j]:
                    nearest[(i, j)] = (i, j)
                    queue.append((i, j))
        while queue:
            cell = queue.popleft()
            for step in self.neighbours(cell):
                if step not in nearest:
                    nearest[step] = nearest[cell]
                    queue.append(step)
        return nearest

    def free(self, point):
        return self.nearest_free[self.cell(point)]

    def search(self, start, keep=True):
        """Breadth-first ways round the macros from a free gcell, in the
        neighbour order of the tree script."""
        if start in self.searches:
            return self.searches[start]
        parent = {start: None}
        depth = {start: 0}
        queue = collections.deque([start])
        while queue:
            cell = queue.popleft()
            for step in self.neighbours(cell):
                if step in parent or self.blocked[step]:
                    continue
                parent[step] = cell
                depth[step] = depth[cell] + 1
                queue.append(step)
        if keep:
            self.searches[start] = (parent, depth)
        return parent, depth

    def way(self, start, point):
        _, depth = self.search(start)
        cell = self.free(point)
        if cell not in depth:
            return math.inf
        centre = self.point(cell)
        return depth[cell] * self.pitch + abs(point[0] - centre[0]) + abs(point[1] - centre[1])

    def boundary(self):
        first_i, first_j = self.cell((self.core[0], self.core[1]))
        last_i, last_j = self.cell((self.core[2], self.core[3]))
        cells = []
        for i in range(first_i, last_i + 1):
            cells.append(("south", (i, first_j)))
            cells.append(("north", (i, last_j)))
        for j in range(first_j + 1, last_j):
            cells.append(("west", (first_i, j)))
            cells.append(("east", (last_i, j)))
        return [(edge, cell) for edge, cell in cells if not self.blocked[cell]]

    def edge_point(self, edge, cell):
        x, y = self.point(cell)
        return {"south": (x, self.die[1]), "north": (x, self.die[3]), "west": (self.die[0], y),
                "east": (self.die[2], y)}[edge]


# leaf cells: clock gates and groups of ungated sinks

class Leaf:
    def __init__(self, name, kind, sinks, placed=None):
        self.name = name
        self.kind = kind
        self.sinks = sinks
        self.points = [sink["point"] for sink in sinks]
        self.placed = placed or centroid(self.points)
        self.point = self.placed
        self.cell = None
        self.groups = None
        self.trees = None
        self.buffer = TREE_BUFFER

    def span(self):
        return span_of(self.points)

    def design(self, cell, point, groups):
        self.cell = cell
        self.point = point
        self.groups = groups
        if groups is None:
            self.trees = [WireTree([point] + self.points)]
            return
        centres = [centroid([self.points[index] for index in group]) for group in groups]
        self.trees = [WireTree([point] + centres)]
        for group, centre in zip(groups, centres):
            self.trees.append(WireTree([centre] + [self.points[index] for index in group]))

    def timing(self, library, wire, slew, edge):
        def sink_caps(indices):
            return lambda out: [0.0] + [library.sink_cap(self.sinks[index]["master"], out) for index in indices]

        if self.groups is None:
            first = stage(library, self.cell, slew, edge, self.trees[0], wire, sink_caps(range(len(self.sinks))))
            return {"arrival": max(first["arrivals"][1:]), "worst_slew": max(first["slews"][1:]), "edge": first["edge"],
                    "load": first["load"], "terms": [(f"{self.cell} to {len(self.sinks)} sinks", max(first["arrivals"][1:]))]}
        first = stage(library, self.cell, slew, edge, self.trees[0], wire,
                      lambda out: [0.0] + [library.input_cap(self.buffer, out)] * len(self.groups))
        worst_slew = max(first["slews"][1:])
        latest = None
        for number, group in enumerate(self.groups, 1):
            second = stage(library, self.buffer, first["slews"][number], first["edge"], self.trees[number], wire,
                           sink_caps(group))
            worst_slew = max(worst_slew, max(second["slews"][1:]))
            arrival = first["arrivals"][number] + max(second["arrivals"][1:])
            if latest is None or arrival > latest[0]:
                latest = (arrival, first["arrivals"][number], max(second["arrivals"][1:]), second["edge"], len(group))
        return {"arrival": latest[0], "worst_slew": worst_slew, "edge": latest[3], "load": first["load"],
                "terms": [(f"{self.cell} to {len(self.groups)} {self.buffer}", latest[1]),
                          (f"{self.buffer} to {latest[4]} sinks", latest[2])]}


def group_ungated(sinks, limit):
    pending = [list(range(len(sinks)))]
    groups = []
    while pending:
        group = pending.pop()
        points = [sinks[index]["point"] for index in group]
        if len(group) == 1 or span_of(points) <= limit:
            groups.append(group)
            continue
        halves = kmeans(points, [1.0] * len(points), 2)
        if len(halves) < 2:
            groups.append(group)
            continue
        pending += [[group[index] for index in half] for half in halves]
    return sorted(groups, key=lambda group: sinks[group[0]]["name"])


def build_leaves(gates, ungated, span=RELEASE_GATE_SPAN):
    """Clock gates, each copied once for every span of its registers (at
    most 8 copies of 8 registers or more) as the release tree copies them,
    and the ungated sinks in groups of at most that span."""
    leaves = []
    for gate in sorted(gates, key=lambda gate: gate["name"]):
        points = [sink["point"] for sink in gate["sinks"]]
        count = min(math.ceil(span_of(points) / span), len(points) // 8, 8)
        if count < 2:
            leaves.append(Leaf(gate["name"], "gate", gate["sinks"], gate["point"]))
            continue
        for number, group in enumerate(kmeans(points, [1.0] * len(points), count)):
            name = gate["name"] if number == 0 else f"{gate['name']} copy {number}"
            leaves.append(Leaf(name, "gate", [gate["sinks"][index] for index in group]))
    for number, group in enumerate(group_ungated(ungated, span)):
        members = [ungated[index] for index in group]
        leaves.append(Leaf(f"branch {number} ({unit_of(members[0]['name'])})", "branch", members))
    return leaves


def release_leaves(leaves):
    """The release's leaves: a gate where it was placed (a copy at the centre
    of its registers) at drive 4, a branch cell at the centre of its sinks,
    and one level of buffers below each to groups of at most 30 sinks."""
    copies = []
    for leaf in leaves:
        copy = Leaf(leaf.name, leaf.kind, leaf.sinks, leaf.placed)
        count = max(1, math.ceil(len(leaf.sinks) / RELEASE_LEAF_GROUP))
        copy.design(RELEASE_GATE if leaf.kind == "gate" else RELEASE_BRANCH, leaf.placed,
                    kmeans(leaf.points, [1.0] * len(leaf.points), count))
        copies.append(copy)
    return copies


def placed_leaves(leaves, library, wire):
    """Each leaf at the centre of its sinks, at the drive and in the form
    (one net, or groups behind one buffer level) that reaches its sinks
    soonest within the slew aim, for an input slew at the aim."""
    placed = []
    for leaf in leaves:
        copy = Leaf(leaf.name, leaf.kind, leaf.sinks, leaf.placed)
        point = centroid(leaf.points)
        splits = {}
        best = None
        for cell in (GATE_SIZES if leaf.kind == "gate" else BRANCH_SIZES):
            copy.design(cell, point, None)
            result = copy.timing(library, wire, SLEW_AIM, "rise")
            options = [((result["worst_slew"] > SLEW_AIM, result["arrival"]), cell, None)]
            if result["worst_slew"] > SLEW_AIM:
                for count in range(2, min(len(leaf.sinks), 16) + 1):
                    if count not in splits:
                        splits[count] = kmeans(leaf.points, [1.0] * len(leaf.points), count)
                    copy.design(cell, point, splits[count])
                    result = copy.timing(library, wire, SLEW_AIM, "rise")
                    options.append(((result["worst_slew"] > SLEW_AIM, result["arrival"]), cell, splits[count]))
            option = min(options, key=lambda option: option[0])
            if best is None or option[0] < best[0]:
                best = option
        copy.design(best[1], point, best[2])
        placed.append(copy)
    return placed


# taps

class Tap:
    def __init__(self, leaves, grid):
        self.leaves = leaves
        self.centre = centroid([leaf.point for leaf in leaves])
        self.cell = grid.free(self.centre)
        self.point = grid.point(self.cell)
        self.trees = {}

    def span(self):
        return span_of([leaf.point for leaf in self.leaves] + [self.point])


def make_taps(leaves, count, grid, release):
    """Taps of the release at the weighted centres of its leaves, as the tree
    script finds them, or at the centres of k-means clusters seeded by a
    balanced split."""
    weights = [len(leaf.sinks) if release else 1.0 for leaf in leaves]
    return [Tap([leaves[index] for index in group], grid)
            for group in kmeans([leaf.point for leaf in leaves], weights, count, balanced=not release)]


class TapTree:
    """A tap cell to its leaves on one net, or through two levels of
    buffers: a given number of second-level buffers at the centres of groups
    of leaves, and of first-level buffers at the centres of groups of those."""

    def __init__(self, tap, plan):
        self.tap = tap
        self.plan = plan
        layer = [("leaf", index) for index in range(len(tap.leaves))]
        layer_points = [leaf.point for leaf in tap.leaves]
        self.nets = []
        for count in plan:
            new_layer = []
            new_points = []
            for group in kmeans(layer_points, [1.0] * len(layer_points), count):
                centre = centroid([layer_points[index] for index in group])
                self.nets.append((centre, [layer[index] for index in group]))
                new_layer.append(("net", len(self.nets) - 1))
                new_points.append(centre)
            layer, layer_points = new_layer, new_points
        self.nets.append((tap.point, layer))
        self.trees = [WireTree([driver] + [self.load_point(load) for load in loads]) for driver, loads in self.nets]

    def load_point(self, load):
        kind, index = load
        return self.tap.leaves[index].point if kind == "leaf" else self.nets[index][0]

    def timing(self, library, wire, tap_cell, buffer, slew, edge):
        found = {}

        def caps(loads):
            return lambda out: [0.0] + [library.input_cap(self.tap.leaves[index].cell if kind == "leaf" else buffer, out)
                                        for kind, index in loads]

        def walk(net, cell, arrival, slew_in, edge_in, terms):
            _, loads = self.nets[net]
            result = stage(library, cell, slew_in, edge_in, self.trees[net], wire, caps(loads))
            label = f"{cell} to {len(loads)} {'leaf cells' if loads[0][0] == 'leaf' else buffer}"
            for node, (kind, index) in enumerate(loads, 1):
                path = terms + [(label, result["arrivals"][node], result["load"])]
                if kind == "leaf":
                    found[index] = (arrival + result["arrivals"][node], result["slews"][node], result["edge"], path)
                else:
                    walk(index, buffer, arrival + result["arrivals"][node], result["slews"][node], result["edge"], path)

        walk(len(self.nets) - 1, tap_cell, 0.0, slew, edge, [])
        return found


def tap_tree(tap, levels, library, wire, tap_cell, slew, edge):
    """One net for levels 0. For two levels, the numbers of buffers on each
    level, and the cell of both levels, that reach the leaves soonest."""
    plans = [((), TREE_BUFFER)]
    if levels == 2:
        count = len(tap.leaves)
        seconds = sorted({max(1, math.ceil(count / fanout)) for fanout in (3, 4, 6, 8, 10, 12, 16)})
        plans = [((second, first), buffer) for second in seconds for first in (1, 2, 3, 4, 6, 8) if first <= second
                 for buffer in ("clkbuf_16", "clkinv_16")]
    best = None
    for plan, buffer in plans:
        if plan not in tap.trees:
            tap.trees[plan] = TapTree(tap, plan)
        found = tap.trees[plan].timing(library, wire, tap_cell, buffer, slew, edge)
        latest = max(value[0] for value in found.values())
        if best is None or latest < best[0]:
            best = (latest, (plan, buffer), found)
    return best[1], best[2]


# trunk

class Trunk:
    """Repeated paths from the root to the taps on the trunk grid. The
    release's paths run apart from the root to each tap. A shared trunk
    leaves the root as one wire to the centre of all taps and splits there
    and at the centre of every cluster of taps, fanout at a time, down to
    the taps; each branch starts with a repeater."""

    def __init__(self, grid, root_cell, taps, shared, fanout=4):
        self.grid = grid
        self.shared = shared
        self.taps = taps
        self.root = ("root", root_cell)
        self.nodes = {self.root: None}
        self.position = {self.root: grid.point(root_cell)}
        self.depth = {self.root: 0}
        self.along = {self.root: 0}
        self.tap_node = [None] * len(taps)
        self.edges = 0
        if shared:
            centre = grid.free(centroid([tap.point for tap in taps]))
            end = self.edge(self.root, root_cell, centre)
            self.split(end, centre, list(range(len(taps))), fanout)
        else:
            for number, tap in enumerate(taps):
                self.tap_node[number] = self.edge(self.root, root_cell, tap.cell)
        self.children = collections.defaultdict(list)
        for node, upper in self.nodes.items():
            if upper is not None:
                self.children[upper].append(node)
        self.taps_at = collections.defaultdict(list)
        for number, node in enumerate(self.tap_node):
            self.taps_at[node].append(number)

    def edge(self, start, start_cell, end_cell):
        parent_cell, _ = self.grid.search(start_cell, keep=start == self.root)
        if end_cell not in parent_cell:
            raise Failed(f"{self.grid.point(end_cell)} cannot be reached round the macros")
        way = []
        cell = end_cell
        while cell is not None:
            way.append(cell)
            cell = parent_cell[cell]
        way.reverse()
        self.edges += 1
        previous = start
        for index, cell in enumerate(way[1:], 1):
            node = ("edge", self.edges, index)
            self.nodes[node] = previous
            self.position[node] = self.grid.point(cell)
            self.depth[node] = self.depth[start] + index
            self.along[node] = index
            previous = node
        return previous

    def split(self, node, cell, members, fanout):
        if len(members) == 1:
            self.tap_node[members[0]] = self.edge(node, cell, self.taps[members[0]].cell)
            return
        points = [self.taps[member].point for member in members]
        groups = kmeans(points, [1.0] * len(points), min(fanout, len(members)), balanced=True)
        if len(groups) < 2:
            # taps on one gcell
            groups = [list(range(len(members)))[start::fanout] for start in range(min(fanout, len(members)))]
        for group in groups:
            chosen = [members[index] for index in group]
            if len(chosen) == 1:
                self.split(node, cell, chosen, fanout)
                continue
            centre = self.grid.free(centroid([self.taps[member].point for member in chosen]))
            self.split(self.edge(node, cell, centre), centre, chosen, fanout)

    def distance(self, number):
        return self.depth[self.tap_node[number]] * self.grid.pitch

    def wire_length(self):
        return (len(self.nodes) - 1) * self.grid.pitch

    def place(self, stage_length):
        """Repeaters beside the start of every way and then a whole stage
        apart, as the tree script places them, none at a tap that ends its
        way."""
        stage_cells = max(1, int(round(stage_length / self.grid.pitch)))
        self.repeaters = {node for node, index in self.along.items()
                          if index >= 1 and (index - 1) % stage_cells == 0 and self.children[node]}
        self.inverting_above = {}
        for number, node in enumerate(self.tap_node):
            count = 0
            upper = self.nodes[node]
            while upper is not None:
                count += upper in self.repeaters
                upper = self.nodes[upper]
            self.inverting_above[number] = count

    def net_of(self, driver):
        points = [self.position[driver]]
        parent = [-1]
        order = [0]
        index = {driver: 0}
        loads = [(0, "tap", number) for number in self.taps_at[driver]] if driver == self.root else []
        pending = [driver]
        while pending:
            node = pending.pop()
            for child in self.children[node]:
                index[child] = len(points)
                points.append(self.position[child])
                parent.append(index[node])
                order.append(index[child])
                if child in self.repeaters:
                    loads.append((index[child], "repeater", child))
                else:
                    pending.append(child)
                for number in self.taps_at[child]:
                    loads.append((index[child], "tap", number))
        return WireTree(points, parent, order), loads

    def timing(self, library, wire, root_cell, trunk_cell, tap_cell, slew, edge):
        reached = {}
        pending = [(self.root, root_cell, 0.0, slew, edge, [])]
        while pending:
            driver, cell, arrival, slew_in, edge_in, terms = pending.pop()
            tree, loads = self.net_of(driver)

            def caps(out, tree=tree, loads=loads):
                values = [0.0] * len(tree.points)
                for node, kind, item in loads:
                    values[node] += library.input_cap(trunk_cell if kind == "repeater" else tap_cell(item), out)
                return values

            result = stage(library, cell, slew_in, edge_in, tree, wire, caps)
            for node, kind, item in loads:
                end = item if kind == "repeater" else self.tap_node[item]
                length = (self.depth[end] - self.depth[driver]) * self.grid.pitch
                path = terms + [(cell, result["arrivals"][node], length, result["slews"][node], result["load"])]
                if kind == "repeater":
                    pending.append((item, trunk_cell, arrival + result["arrivals"][node], result["slews"][node],
                                    result["edge"], path))
                else:
                    reached[item] = (arrival + result["arrivals"][node], result["slews"][node], result["edge"], path)
        return reached


# port to registers

class Structure:
    def __init__(self, label, note, root_point, root_cell, trunk_cell, stage_length, taps, levels, shared,
                 tap_cells=("clkbuf_16", "clkinv_16")):
        self.tap_cells = tap_cells
        self.label = label
        self.note = note
        self.root_point = root_point
        self.root_cell = root_cell
        self.trunk_cell = trunk_cell
        self.stage_length = stage_length
        self.taps = taps
        self.levels = levels
        self.shared = shared


class Context:
    def __init__(self, library, wires, grid, sinks, leaf_of):
        self.library = library
        self.wires = wires
        self.grid = grid
        self.sinks = sinks
        self.leaf_of = leaf_of
        self.trunks = {}
        self.farthest = {}
        self.leaf_cache = {}

    def farthest_sink(self, root_cell):
        if root_cell not in self.farthest:
            distances = [self.grid.way(root_cell, sink["point"]) for sink in self.sinks]
            index = int(np.argmax(distances))
            self.farthest[root_cell] = (self.sinks[index], distances[index])
        return self.farthest[root_cell]

    def leaf_timing(self, leaf, slew, edge):
        key = (id(leaf), round(slew, 3), edge, self.wires["default"].name)
        if key not in self.leaf_cache:
            self.leaf_cache[key] = leaf.timing(self.library, self.wires["default"], slew, edge)
        return self.leaf_cache[key]


def evaluate(structure, context, source=None):
    library, wires, grid = context.library, context.wires, context.grid
    core = grid.core
    mux_point = (min(max(structure.root_point[0], core[0] + 5), core[2] - 5),
                 min(max(structure.root_point[1], core[1] + 5), core[3] - 5))

    # port driver to the root cell, or a given arrival and slew at its input
    port_tree = WireTree([structure.root_point, mux_point])
    if source is None:
        total, elmore = port_tree.timing(wires["default"], [0.0, library.input_cap(structure.root_cell, "rise")])
        port_delay, port_slew = library.port_drive(PORT_DRIVER, total)
        port_arrival = port_delay + elmore[1]
        root_slew = math.hypot(port_slew, SLEW_STEP * elmore[1])
    else:
        port_arrival, root_slew = source

    # trunk to the tap cells, whose kind sets the edge at the leaves
    root_cell = grid.free(mux_point)
    key = (root_cell, id(structure.taps), structure.shared)
    if key not in context.trunks:
        context.trunks[key] = Trunk(grid, root_cell, structure.taps, structure.shared)
    trunk = context.trunks[key]
    trunk.place(structure.stage_length)
    inverting = (library.inverting(structure.root_cell), library.inverting(structure.trunk_cell))

    def tap_cell(number):
        odd = (inverting[0] + (trunk.inverting_above[number] if inverting[1] else 0)) % 2
        return structure.tap_cells[odd]

    at_taps = trunk.timing(library, wires["trunk"], structure.root_cell, structure.trunk_cell, tap_cell, root_slew, "rise")

    # tap trees and leaves
    far_sink, far_distance = context.farthest_sink(root_cell)
    far_leaf = context.leaf_of[far_sink["name"]]
    paths = []
    per_tap = []
    for number, tap in enumerate(structure.taps):
        arrival, slew, edge, trunk_terms = at_taps[number]
        plan, found = tap_tree(tap, structure.levels, library, wires["default"], tap_cell(number), slew, edge)
        latest = 0.0
        for index, (leaf_arrival, leaf_slew, leaf_edge, tap_terms) in found.items():
            leaf = tap.leaves[index]
            result = context.leaf_timing(leaf, leaf_slew, leaf_edge)
            if result["edge"] != "rise":
                raise Failed(f"{structure.label}: the sinks of {leaf.name} see a falling edge")
            total = port_arrival + arrival + leaf_arrival + result["arrival"]
            latest = max(latest, total)
            paths.append({"total": total, "tap": number, "leaf": leaf, "trunk": trunk_terms, "taps": tap_terms,
                          "leaf_terms": result["terms"], "leaf_slew": leaf_slew})
        per_tap.append({"number": number, "distance": trunk.distance(number), "leaves": len(tap.leaves),
                        "sinks": sum(len(leaf.sinks) for leaf in tap.leaves), "latest": latest, "point": tap.point,
                        "arrival": port_arrival + arrival, "slew": slew, "cell": tap_cell(number), "plan": plan,
                        "tap_slew": max(value[1] for value in found.values())})
    worst = max(paths, key=lambda path: path["total"])
    farthest = [path for path in paths if path["leaf"].name == far_leaf][0]
    root_terms = worst["trunk"][0]
    return {"structure": structure, "port": (port_arrival, port_tree.length), "farthest": farthest, "worst": worst,
            "sink": far_sink, "sink_distance": far_distance, "per_tap": per_tap, "trunk": trunk,
            "mux_point": mux_point, "root_load": root_terms[4], "root_cell": root_cell,
            "legal": root_terms[4] <= library.max_cap(structure.root_cell),
            "trunk_slew": max(term[3] for path in paths for term in path["trunk"]),
            "tap_slew": max(tap["tap_slew"] for tap in per_tap)}


def path_terms(result, path):
    structure = result["structure"]
    port_arrival, port_length = result["port"]
    terms = [(f"port driver {PORT_DRIVER}, {port_length:.0f} um to the root", port_arrival)]
    root = path["trunk"][0]
    terms.append((f"root {structure.root_cell} into {root[4]:.3f} pF", root[1]))
    stages = path["trunk"][1:]
    length = sum(term[2] for term in path["trunk"])
    terms.append((f"trunk, {len(stages)} {structure.trunk_cell} over {length / 1000:.2f} mm", sum(term[1] for term in stages)))
    for label, value, load in path["taps"]:
        terms.append((f"tap, {label}", value))
    for label, value in path["leaf_terms"]:
        terms.append((f"leaf, {label}", value))
    return terms


# repeated stages

def flat_wire(wire):
    resistance, capacitance = wire.mixed()
    return Wire("mixed", (resistance, capacitance), (resistance, capacitance))


def repeated_stage(library, wire, cell, length):
    """Steady state of a long run of equal stages, taking both edges in turn:
    delay a stage and a mm, and the slew at the next cell."""
    flat = flat_wire(wire)
    tree = WireTree([(0.0, 0.0), (length, 0.0)])
    slew = 0.2
    edge = "rise"
    for _ in range(30):
        delays = []
        slews = []
        for _ in range(2):
            result = stage(library, cell, slew, edge, tree, flat, lambda out: [0.0, library.input_cap(cell, out)])
            delays.append(result["arrivals"][1])
            slews.append(result["slews"][1])
            slew, edge = result["slews"][1], result["edge"]
    per_stage = sum(delays) / 2
    return {"cell": cell, "length": length, "stage": per_stage, "per_mm": per_stage / (length / 1000),
            "slew": max(slews), "load": result["load"]}


# the release's trunk as routed

def routed_trunk(design):
    components = design["components"]
    muxes = [name for name in components if name.startswith("u_core_clk_mux.")]
    if len(muxes) != 1:
        raise Failed("the routed DEF has no single root multiplexer")
    driven = {}
    loads_of = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            if instance in components and pin in ("X", "Y"):
                driven[instance] = net
        loads_of[net] = [instance for instance, pin in connections if instance in components and pin in ("A", "A0")]
    root_net = driven.get(muxes[0])
    if root_net is None:
        raise Failed("the root multiplexer of the routed DEF drives nothing")
    units = design["units"]

    def length_of(net):
        return sum(design["routes"].get(net, ({}, False))[0].values())

    chains = []
    for first in sorted(name for name in loads_of[root_net] if name.startswith("core_trunk_")):
        cells = [first]
        lengths = []
        while True:
            net = driven.get(cells[-1])
            length = length_of(net) if net else 0.0
            following = [name for name in loads_of.get(net, []) if name.startswith(("core_trunk_", "core_pad_"))]
            # delay cells stand at the tap cell, so their nets are counted into the stage
            while following and following[0].startswith("core_pad_"):
                net = driven[following[0]]
                length += length_of(net)
                following = [name for name in loads_of.get(net, []) if name.startswith(("core_trunk_", "core_pad_"))]
            if not following:
                break
            lengths.append(length)
            cells.append(following[0])
        _, x, y, _ = components[cells[-1]]
        chains.append({"cells": cells, "lengths": lengths, "tap": (x / units, y / units)})
    if not chains:
        raise Failed("the root net of the routed DEF reaches no trunk cell")
    _, x, y, _ = components[muxes[0]]
    return (x / units, y / units), chains, length_of(root_net)


def chain_timing(library, wire, lengths, slew):
    flat = flat_wire(wire)
    arrival = 0.0
    edge = "rise"
    for length in lengths:
        tree = WireTree([(0.0, 0.0), (length, 0.0)])
        result = stage(library, RELEASE_TRUNK, slew, edge, tree, flat,
                       lambda out: [0.0, library.input_cap(RELEASE_TRUNK, out)])
        arrival += result["arrivals"][1]
        slew, edge = result["slews"][1], result["edge"]
    return arrival, slew


def read_settings(path):
    if not os.path.exists(path):
        raise Failed(f"{path} is missing")
    values = {}
    for line in open(path):
        match = re.match(r"^set (\w+) (\S+)\s*$", line.strip())
        if match:
            values[match.group(1)] = match.group(2)
    for name in ("macro_halo", "core_trunk_pitch"):
        if name not in values:
            raise Failed(f"{path} does not set {name}")
    return float(values["macro_halo"]), float(values["core_trunk_pitch"])


# report

def format_terms(label, terms, total):
    lines = [f"{label:<4} {text:<62} {value:6.3f}" for text, value in terms]
    lines.append(f"{label:<4} {'total':<62} {total:6.3f}   margin {INSERTION_LIMIT - total:+.3f}")
    return lines


def describe(result):
    structure = result["structure"]
    sink = result["sink"]
    far = result["farthest"]
    worst = result["worst"]
    lines = [f"{structure.label}    {structure.note}", "-" * 4]
    lines += format_terms(structure.label, path_terms(result, far), far["total"])
    lines.append(f"{structure.label:<4} farthest sink {sink['name']}/{sink['pin']}, "
                 f"{result['sink_distance'] / 1000:.2f} mm round the macros, behind {far['leaf'].name}")
    if worst is not far:
        parts = path_terms(result, worst)
        lines.append(f"{structure.label:<4} latest sink {worst['total']:.3f} ns, behind {worst['leaf'].name} "
                     f"({len(worst['leaf'].sinks)} sinks over {worst['leaf'].span():.0f} um), tap at "
                     f"{format_point(structure.taps[worst['tap']].point)}: root {parts[0][1] + parts[1][1]:.2f}, "
                     f"trunk {parts[2][1]:.2f}, tap {sum(value for text, value in parts if text.startswith('tap')):.2f}, "
                     f"leaf {sum(value for text, value in parts if text.startswith('leaf')):.2f}")
    flags = []
    if not result["legal"]:
        flags.append(f"root load {result['root_load']:.3f} pF over the cell's limit")
    if result["trunk_slew"] > SLEW_AIM:
        flags.append(f"trunk slew {result['trunk_slew']:.3f} ns")
    if result["tap_slew"] > SLEW_AIM:
        flags.append(f"tap slew {result['tap_slew']:.3f} ns")
    if flags:
        lines.append(f"{structure.label:<4} over the {SLEW_AIM:.2f} ns slew aim or a load limit: " + ", ".join(flags))
    return lines


def format_point(point):
    return f"({point[0]:.0f}, {point[1]:.0f})"


def pick(results):
    """The lowest floor among the structures whose root drives no more than
    its cell's limit and whose slews stay within the constraints' limit."""
    usable = [result for result in results if result["legal"] and result["trunk_slew"] <= SLEW_LIMIT
              and result["tap_slew"] <= SLEW_LIMIT] or results
    return min(usable, key=lambda result: result["farthest"]["total"])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--placed", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--macro-libs", nargs="+", required=True)
    parser.add_argument("--rules", required=True)
    parser.add_argument("--rc", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--spef")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        lines = run(args)
    except Failed as error:
        print(f"clock floor failed: {error}")
        return 1
    inputs = [args.placed, args.routed, args.liberty, args.rules, args.rc, args.settings] + ([args.spef] if args.spef else [])
    text = "\n".join([f"generated by flow/clock_floor.py from {', '.join(inputs)}", ""] + lines) + "\n"
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write(text)
    print(text, end="")
    return 0


def run(args):
    halo, pitch = read_settings(args.settings)
    lefs, sites = read_lefs(args.lefs)
    layout = Layout(read_def(args.placed, keep_logic, lambda name, text: False), lefs, sites)
    mux, root_net, gates, ungated = trace_core_tree(layout)
    sinks = [sink for gate in gates for sink in gate["sinks"]] + ungated
    masters = {sink["master"] for sink in sinks}
    library = Library(read_liberty(args.liberty, {KIT + name for name in LIB_CELLS} | masters),
                      read_macro_clock_caps(args.macro_libs))
    for master in masters:
        library.sink_cap(master, "rise")
    tables = rule_tables(args.rules)
    wires, layers = rule_wires(tables)
    estimate = read_set_rc(args.rc)
    grid = Grid(layout, pitch, halo)
    if "core_clk" not in layout.design["pins"]:
        raise Failed(f"{args.placed} has no core_clk pin")
    pin = tuple(value / layout.units for value in layout.design["pins"]["core_clk"])
    out = []

    # basis
    macros = sum(1 for sink in ungated if sink["master"] in library.macro_caps)
    out += ["corner: ss, 1.60 V, 100 C, cells from the Liberty file above, SRAM clock pins from their typical view",
            f"(clk0 {', '.join(f'{cap * 1000:.2f} fF' for cap in sorted(set(library.macro_caps.values())))}, so figures "
            "at the macros are estimates); slew 20 to 80%, wire slew degraded by ln 4 times the Elmore delay",
            "", "wires from the max extraction rules, each over the layer below it with neighbours on both sides:",
            f"{'wire':<34} {'R ohm/um':>9} {'C fF/um':>8} {'coupling':>9} {'fringe':>7}"]
    for kind, text in (("trunk", "core_trunk, 0.6 um wide and apart"), ("default", "default width, tracks at pitch")):
        for layer in ("met3", "met4"):
            values = layers[(kind, layer)]
            out.append(f"{layer + ' ' + text:<34} {values['r']:9.3f} {values['c'] * 1000:8.4f} "
                       f"{values['coupling'] * 1000:9.4f} {values['fringe'] * 1000:7.4f}")
    out.append("the rules hold one width per layer (0.3 um on met3 and met4), so the double width lowers neither R "
               "nor C,")
    out.append("and the double spacing lowers C by the coupling only; setRC.tcl, the placement estimate, gives "
               + ", ".join(f"{layer} {estimate[layer][0]:.3f} ohm/um and {estimate[layer][1] * 1000:.4f} fF/um"
                           for layer in ("met3", "met4")))

    # routed layout of the release
    routed = read_def(args.routed, lambda name, master: bool(re.match(r"^(core_trunk_\d+|core_pad_\d+|u_core_clk_mux\.)", name)),
                      lambda name, text: "+ USE CLOCK" in text)
    measured = None
    if not args.spef:
        out.append("no extraction given: the routed clock nets' capacitance is not measured")
    else:
        measured, found = measured_wires(routed["routes"], args.spef, wires)
        out.append("routed clock nets of the routed DEF, extracted: "
                   + ", ".join(f"{kind} {found[kind]['nets']} nets, {found[kind]['length'] / 1000:.0f} mm, "
                               f"{found[kind]['r']:.3f} ohm/um with vias, {found[kind]['c'] * 1000:.4f} fF/um"
                               for kind in ("trunk", "default")))

    # sinks and leaves
    leaves = build_leaves(gates, ungated)
    leaf_of = {sink["name"]: leaf.name for leaf in leaves for sink in leaf.sinks}
    release = release_leaves(leaves)
    context = Context(library, wires, grid, sinks, leaf_of)
    copies = sum(1 for leaf in leaves if " copy " in leaf.name)
    out += ["", f"core tree of {args.placed}: root {mux}, root net {root_net}, {len(gates)} clock gates with "
            f"{sum(len(gate['sinks']) for gate in gates)} registers, {len(ungated) - macros} ungated registers and "
            f"{macros} macros;",
            f"leaf cells: {len(gates)} gates and {copies} copies (one a {RELEASE_GATE_SPAN:.0f} um of span, as the "
            f"release copies them), {len(leaves) - len(gates) - copies} groups of ungated sinks of at most "
            f"{RELEASE_GATE_SPAN:.0f} um", ""]

    # A: the release
    release_taps = make_taps(release, RELEASE_TAPS, grid, True)
    result_a = evaluate(Structure("A", "release 1.0: core_clk where it is, mux2_8, separate clkbuf_16 paths of "
                                  "1.2 mm stages to 8 taps, two buffer levels, gate at drive 4 plus one level",
                                  pin, RELEASE_ROOT, RELEASE_TRUNK, RELEASE_STAGE, release_taps, 2, False), context)

    # B: root on the die edge
    sink_cells = {}
    for sink in sinks:
        cell = grid.free(sink["point"])
        centre = grid.point(cell)
        offset = abs(sink["point"][0] - centre[0]) + abs(sink["point"][1] - centre[1])
        sink_cells[cell] = max(sink_cells.get(cell, 0.0), offset)
    today = result_a["sink_distance"]
    best_edges = {}
    for edge, cell in grid.boundary():
        _, depth = grid.search(cell, keep=False)
        farthest = max(depth[sink] * pitch + offset if sink in depth else math.inf for sink, offset in sink_cells.items())
        if edge not in best_edges or farthest < best_edges[edge][0]:
            best_edges[edge] = (farthest, cell)
    edge = min(best_edges, key=lambda name: best_edges[name][0])
    best_distance, cell = best_edges[edge]
    edge_point = grid.edge_point(edge, cell)
    result_b = evaluate(Structure("B", f"core_clk on the {edge} edge at {format_point(edge_point)}", edge_point,
                                  RELEASE_ROOT, RELEASE_TRUNK, RELEASE_STAGE, release_taps, 2, False), context)
    edge_rows = []
    for name, (distance, cell) in sorted(best_edges.items(), key=lambda item: item[1][0]):
        point = grid.edge_point(name, cell)
        result = result_b if name == edge else evaluate(
            Structure("B", name, point, RELEASE_ROOT, RELEASE_TRUNK, RELEASE_STAGE, release_taps, 2, False), context)
        edge_rows.append((name, point, distance, result))

    # C: root cell
    root_results = []
    for root in ROOT_CELLS:
        if library.has(root):
            root_results.append(evaluate(Structure("C", f"{root} at the root", edge_point, root, RELEASE_TRUNK,
                                                   RELEASE_STAGE, release_taps, 2, False), context))
    result_c = pick(root_results)

    # D: trunk stages
    sweep = [repeated_stage(library, wires["trunk"], cell, length)
             for cell in ("clkbuf_16", "clkinv_16") for length in TRUNK_LENGTHS]
    best_stage = {}
    for row in sweep:
        if row["slew"] <= SLEW_AIM and (row["cell"] not in best_stage or row["per_mm"] < best_stage[row["cell"]]["per_mm"]):
            best_stage[row["cell"]] = row
    trunk_results = []
    for cell, row in sorted(best_stage.items()):
        trunk_results.append(evaluate(Structure("D", f"{cell} every {row['length'] / 1000:.1f} mm",
                                                edge_point, result_c["structure"].root_cell, cell, row["length"],
                                                release_taps, 2, False), context))
    result_d = pick(trunk_results)

    # E: taps on a shared trunk
    root = result_d["structure"]
    tap_rows = []
    for count in TAP_COUNTS:
        taps = make_taps(release, count, grid, False)
        result = evaluate(Structure("E", f"{count} taps on a shared trunk, "
                                    + ("two buffer levels" if count == 8 else "each tap cell driving its leaves"),
                                    edge_point, root.root_cell, root.trunk_cell, root.stage_length, taps,
                                    2 if count == 8 else 0, True), context)
        tap_rows.append((count, result, largest_tap(result, library, wires)))
    result_e = pick([row[1] for row in tap_rows])

    # F: leaves at their registers
    placed = placed_leaves(leaves, library, wires["default"])
    f_rows = []
    for count in TAP_COUNTS:
        taps = make_taps(placed, count, grid, False)
        f_rows.append(evaluate(Structure("F", f"{count} taps, each leaf at the centre of its sinks, sized, "
                                         "one net or one buffer level", edge_point, root.root_cell, root.trunk_cell,
                                         root.stage_length, taps, 2 if count == 8 else 0, True), context))
    result_f = pick(f_rows)

    # best combination
    joint = []
    for count, result in zip(TAP_COUNTS, f_rows):
        taps = result["structure"].taps
        for root_cell in [cell for cell in ROOT_CELLS if library.has(cell)]:
            for cell in ("clkbuf_16", "clkinv_16"):
                for length in [length for length in JOINT_LENGTHS if length <= best_stage[cell]["length"]]:
                    joint.append(evaluate(Structure("best", f"core_clk on the {edge} edge, {root_cell}, {cell} every "
                                                    f"{length / 1000:.1f} mm, {count} taps, leaves at their registers",
                                                    edge_point, root_cell,
                                                    cell, length, taps, 2 if count == 8 else 0, True), context))
    best = pick(joint + [result_f])

    # best with core_clk on the south edge, where it is today
    south = []
    for count, result in zip(TAP_COUNTS, f_rows):
        taps = result["structure"].taps
        for cell, row in sorted(best_stage.items()):
            south.append(evaluate(Structure("south", f"{best['structure'].root_cell}, {cell} every "
                                            f"{row['length'] / 1000:.1f} mm, {count} taps, core_clk where it is today",
                                            pin, best["structure"].root_cell, cell, row["length"], taps,
                                            2 if count == 8 else 0, True), context))
    best_south = pick(south)

    # main table
    out += ["floor of the core insertion at ss, along one repeated path to the farthest core clock pin (ns), each "
            "structure adding to the one before", ""]
    for result in (result_a, result_b, result_c, result_d, result_e, result_f, best, best_south):
        out += describe(result) + [""]

    out += report_release(result_a, routed, library, wires)
    out += report_root(result_a, today, edge_rows)
    out += report_root_cells(root_results, library)
    out += report_stages(sweep, best_stage, trunk_results, library)
    out += report_taps(tap_rows)
    out += report_leaves(placed, library, wires, result_a, best, context)
    out += report_best(best, best_south, result_a, context, measured)
    return out


def largest_tap(result, library, wires):
    structure = result["structure"]
    number = max(range(len(structure.taps)), key=lambda index: len(structure.taps[index].leaves))
    tap = structure.taps[number]
    slew = result["per_tap"][number]["slew"]
    tree = TapTree(tap, ())
    row = {"leaves": len(tap.leaves), "span": tap.span(), "wire": tree.trees[0].length, "cells": {}}
    for cell in ("clkbuf_16", "clkinv_16"):
        found = tree.timing(library, wires["default"], cell, TREE_BUFFER, slew, "rise")
        row["cells"][cell] = (max(value[0] for value in found.values()), max(value[1] for value in found.values()),
                              found[0][3][0][2])
    row["farthest"] = max(result["trunk"].distance(index) for index in range(len(structure.taps)))
    return row


def report_release(result, routed, library, wires):
    mux_point, chains, root_length = routed_trunk(routed)
    root_slew = result["farthest"]["trunk"][0][3]
    lines = ["A, release trunk: grid ways of the model against the routed trunk of the routed DEF "
             f"(root multiplexer at {format_point(mux_point)}, root net {root_length:.0f} um routed)",
             f"{'tap':<14} {'sinks':>6} {'way mm':>7} {'routed mm':>10} {'stages':>7} {'model ns':>9} {'on routed ns':>13}"]
    taps = result["structure"].taps
    for chain in sorted(chains, key=lambda chain: -sum(chain["lengths"])):
        number = min(range(len(taps)), key=lambda index: abs(taps[index].point[0] - chain["tap"][0])
                     + abs(taps[index].point[1] - chain["tap"][1]))
        tap = result["per_tap"][number]
        routed_delay, _ = chain_timing(library, wires["trunk"], chain["lengths"], root_slew)
        modelled = tap["arrival"] - result["port"][0] - result["farthest"]["trunk"][0][1]
        lines.append(f"{format_point(chain['tap']):<14} {tap['sinks']:6d} {tap['distance'] / 1000:7.2f} "
                     f"{sum(chain['lengths']) / 1000:10.2f} {len(chain['lengths']):7d} {modelled:9.3f} {routed_delay:13.3f}")
    lines.append("model ns: the repeated stages from the cell beside the root to the tap cell input on the grid way; "
                 "on routed ns: the same cells on the routed lengths")
    lines.append("")
    return lines


def report_root(result_a, today, rows):
    lines = [f"B, root: the farthest core clock pin lies {today / 1000:.2f} mm from core_clk today, on ways round the "
             "macros and their halos on the trunk grid; the best place on each die edge:",
             f"{'edge':<6} {'place um':>13} {'farthest mm':>12} {'total ns':>9} {'saved ns':>9}"]
    for edge, point, distance, result in rows:
        place = f"{'x' if edge in ('south', 'north') else 'y'} = {point[0] if edge in ('south', 'north') else point[1]:.0f}"
        saved = result_a["farthest"]["total"] - result["farthest"]["total"]
        lines.append(f"{edge:<6} {place:>13} {distance / 1000:12.2f} {result['farthest']['total']:9.3f} {saved:9.3f}")
    lines.append("")
    return lines


def report_root_cells(results, library):
    lines = ["C, root cell: delay of the root into its load, for the edge that reaches the registers rising",
             f"{'cell':<10} {'edge out':<9} {'load pF':>8} {'limit pF':>9} {'root ns':>8} {'total ns':>9}"]
    for result in results:
        structure = result["structure"]
        root = result["farthest"]["trunk"][0]
        edge = "fall" if result["structure"].root_cell.startswith("mux2i") else "rise"
        lines.append(f"{structure.root_cell:<10} {edge:<9} {result['root_load']:8.3f} "
                     f"{library.max_cap(structure.root_cell):9.3f} {root[1]:8.3f} {result['farthest']['total']:9.3f}")
    for result in results:
        cell = result["structure"].root_cell
        arc = library.arc(cell)
        load = 0.046 if cell.startswith("mux2i") else 0.032
        text = ", ".join(f"{kind.split('_')[1]} {lookup(arc[kind], 0.08, load):.3f} to {lookup(arc[kind], 0.22, load):.3f}"
                         for kind in ("cell_rise", "cell_fall"))
        lines.append(f"{cell} into {load:.3f} pF at 0.08 to 0.22 ns input slew: {text} ns")
    lines.append("an inverting root needs an odd count of inverting cells after it, here the tap cells (clkinv_16)"
                 + ("" if any(result["structure"].root_cell == "mux2i_8" for result in results) else
                    "; the kit has no mux2i_8"))
    lines.append("")
    return lines


def report_stages(sweep, best_stage, results, library):
    lines = ["D, trunk stages: steady state of repeated stages on the core_trunk wire (met3 and met4 averaged), both "
             "edges taken in turn",
             f"{'cell':<10} {'mm':>4} {'stage ns':>9} {'ns/mm':>6} {'slew ns':>8} {'load pF':>8}"]
    for row in sweep:
        mark = " best" if best_stage.get(row["cell"]) is row else (" over aim" if row["slew"] > SLEW_AIM else "")
        lines.append(f"{row['cell']:<10} {row['length'] / 1000:4.1f} {row['stage']:9.3f} {row['per_mm']:6.3f} "
                     f"{row['slew']:8.3f} {row['load']:8.3f}{mark}")
    for result in results:
        lines.append(f"{result['structure'].note}: total {result['farthest']['total']:.3f} ns")
    lines.append("parity: the registers clock on the rising edge, so the inverting cells from the root to the gates "
                 "must be even in count; each tap cell (clkbuf_16 or clkinv_16) evens out its own path")
    lines.append("")
    return lines


def report_taps(rows):
    lines = ["E, taps: largest tap (most leaf cells) driven on one net, and the farthest tap",
             f"{'taps':>4} {'total ns':>9} {'leaves':>7} {'span um':>8} {'wire um':>8} {'load pF':>8} "
             f"{'clkbuf_16 ns':>13} {'slew':>6} {'clkinv_16 ns':>13} {'slew':>6} {'farthest mm':>12} "
             f"{'worst tap slew':>15} {'latest ns':>10} {'trunk mm':>9}"]
    for count, result, row in rows:
        buffer = row["cells"]["clkbuf_16"]
        inverter = row["cells"]["clkinv_16"]
        lines.append(f"{count:4d} {result['farthest']['total']:9.3f} {row['leaves']:7d} {row['span']:8.0f} "
                     f"{row['wire']:8.0f} {buffer[2]:8.3f} {buffer[0]:13.3f} {buffer[1]:6.3f} {inverter[0]:13.3f} "
                     f"{inverter[1]:6.3f} {row['farthest'] / 1000:12.2f} {result['tap_slew']:15.3f} "
                     f"{result['worst']['total']:10.3f} {result['trunk'].wire_length() / 1000:9.1f}")
    lines.append("8 taps keep two buffer levels below the tap cell in the total; the columns show one net for comparison")
    lines.append("")
    return lines


def report_leaves(placed, library, wires, result_a, best, context):
    forms = collections.Counter((leaf.cell, "one net" if leaf.groups is None else "one buffer level") for leaf in placed)
    gates = [leaf for leaf in placed if leaf.kind == "gate"]
    timed = sorted(((leaf.timing(library, wires["default"], SLEW_AIM, "rise")["arrival"], leaf) for leaf in gates),
                   key=lambda item: -item[0])
    lines = ["F, leaves at the centre of their sinks: " + ", ".join(f"{count} {cell} on {form}" for (cell, form), count
                                                                 in sorted(forms.items())),
             f"gates (and release copies) slowest from the clock input at {SLEW_AIM:.2f} ns slew to the latest register:",
             f"{'ns':>6} {'registers':>9} {'span um':>8}  form          gate"]
    for delay, leaf in timed[:6]:
        form = f"{leaf.cell}, 1 net" if leaf.groups is None else f"{leaf.cell}, {len(leaf.groups)} buf"
        lines.append(f"{delay:6.3f} {len(leaf.sinks):9d} {leaf.span():8.0f}  {form:<13} {leaf.name}")
    lines.append("registers behind the farthest taps of A, core_clk today:")
    for tap in sorted(result_a["per_tap"], key=lambda tap: -tap["distance"])[:3]:
        registers = collections.Counter()
        for leaf in result_a["structure"].taps[tap["number"]].leaves:
            for sink in leaf.sinks:
                registers[(unit_of(sink["name"]), fifo_side(sink["name"]))] += 1
        lines.append(f"  tap at {format_point(tap['point'])}, {tap['distance'] / 1000:.2f} mm of trunk: "
                     + ", ".join(f"{unit}{' ' + side if side else ''} {count}"
                                 for (unit, side), count in registers.most_common(4)))
    grid = context.grid
    root = best["root_cell"]
    ways = sorted(((grid.way(root, sink["point"]), sink) for sink in context.sinks), key=lambda item: -item[0])
    registers = collections.Counter((unit_of(sink["name"]), fifo_side(sink["name"])) for _, sink in ways[:FARTHEST_SINKS])
    lines.append(f"the {FARTHEST_SINKS} clock pins farthest from the root of best, {ways[FARTHEST_SINKS - 1][0] / 1000:.2f} "
                 f"to {ways[0][0] / 1000:.2f} mm round the macros: "
                 + ", ".join(f"{unit}{' ' + side if side else ''} {count}" for (unit, side), count in registers.most_common(5)))
    lines.append("")
    return lines


def report_best(best, best_south, result_a, context, measured):
    lines = []
    if measured:
        lines.append("with the C per um of the routed and extracted clock nets in place of the rules (R of the rules):")
        check = Context(context.library, measured, context.grid, context.sinks, context.leaf_of)
        for result in (result_a, best, best_south):
            again = evaluate(result["structure"], check)
            lines.append(f"  {result['structure'].label:<6} farthest {again['farthest']['total']:.3f} ns "
                         f"(rules {result['farthest']['total']:.3f}), latest sink {again['worst']['total']:.3f} ns "
                         f"(rules {result['worst']['total']:.3f})")
        lines.append("")
    for result in (best, best_south):
        margin = INSERTION_LIMIT - result["farthest"]["total"]
        lines.append(f"lowest floor, {result['structure'].note}: {result['farthest']['total']:.3f} ns, "
                     f"{margin:.3f} ns under {INSERTION_LIMIT} ns, " + ("at least" if margin >= BALANCE_MARGIN else "less than")
                     + f" {BALANCE_MARGIN} ns for balancing and routing; its latest sink {result['worst']['total']:.3f} ns")
    return lines


if __name__ == "__main__":
    sys.exit(main())
