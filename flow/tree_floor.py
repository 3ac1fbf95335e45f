#!/usr/bin/env python3

import argparse
import bisect
import collections
import itertools
import math
import os
import re
import sys

import numpy as np

import clock_floor as floor
import scan_floor
from clock_floor import Failed

KIT = floor.KIT
LIMIT = floor.INSERTION_LIMIT
SLEW_LOW = 0.2
SLEW_HIGH = 0.8
THRESHOLD = 0.5
LAYERS = ("met1", "met2", "met3", "met4")
HORIZONTAL = ("met1", "met3")
VERTICAL = ("met2", "met4")
VIA_LAYERS = ("li1", "met1", "met2", "met3")


# routed layout

def read_tracks(paths):
    """Pitch and direction of the routing layers met1 to met4 from the
    technology LEF."""
    tracks = {}
    for path in paths:
        layer = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["LAYER"] and len(words) == 2:
                layer = words[1] if words[1] in LAYERS else None
                if layer:
                    tracks[layer] = {}
            elif layer and words[:1] == ["DIRECTION"]:
                tracks[layer]["horizontal"] = words[1] == "HORIZONTAL"
            elif layer and words[:1] == ["PITCH"]:
                tracks[layer]["pitch"] = float(words[1])
            elif layer and words[:2] == ["END", layer]:
                layer = None
    for layer in LAYERS:
        if "pitch" not in tracks.get(layer, {}) or "horizontal" not in tracks[layer]:
            raise Failed(f"the LEF files give no pitch and direction for {layer}")
    return tracks


ROUTE_WORDS = {"RECT", "NEW", "MASK", "TAPER", "TAPERRULE", "STYLE", "VIRTUAL", "SHAPE"}


def route_segments(text):
    """Wire segments of a routed net as (layer, x0, y0, x1, y1) in DEF
    units, and its vias counted by the layer they start from."""
    segments = []
    vias = collections.Counter()
    for element in re.split(r"\b(?:ROUTED|NEW|FIXED|COVER)\s+", text)[1:]:
        layer = element.split(None, 1)[0]
        for name in re.findall(r"\)\s+([A-Za-z]\w*)", element):
            if name not in ROUTE_WORDS:
                vias[layer] += 1
        previous = None
        for match in floor.POINT.finditer(element):
            if match.group(4) is not None:
                continue
            x = previous[0] if match.group(1) == "*" else int(match.group(1))
            y = previous[1] if match.group(2) == "*" else int(match.group(2))
            if previous is not None:
                segments.append((layer, previous[0], previous[1], x, y))
            previous = (x, y)
    return segments, vias


class Tracks:
    """Which net holds each um of each routing track of met1 to met4, from
    the wires that run in the layer's own direction."""

    def __init__(self, tracks, die, units):
        self.tracks = tracks
        self.units = units
        width, height = (die[2] - die[0]) / units, (die[3] - die[1]) / units
        self.grid = {}
        for layer, track in tracks.items():
            across, along = (height, width) if track["horizontal"] else (width, height)
            self.grid[layer] = np.full((int(across / track["pitch"]) + 4, int(along) + 2), -1, dtype=np.int32)

    def place(self, layer, x0, y0, x1, y1):
        """Track and um span of a segment, or None for one across the
        layer's direction."""
        track = self.tracks.get(layer)
        if track is None:
            return None
        if track["horizontal"]:
            if y0 != y1:
                return None
            across, start, end = y0, x0, x1
        else:
            if x0 != x1:
                return None
            across, start, end = x0, y0, y1
        start, end = sorted((start / self.units, end / self.units))
        return int(round(across / self.units / track["pitch"])), max(int(start), 0), int(end) + 1

    def mark(self, index, segments):
        for segment in segments:
            spot = self.place(*segment)
            if spot:
                row, start, end = spot
                grid = self.grid[segment[0]]
                if 0 <= row < grid.shape[0]:
                    grid[row, start:end] = index

    def crossings(self, index, segments):
        """Count on each layer of the other nets' wires that cross the net's
        wires on the layers just below and above."""
        found = collections.Counter()
        for segment in segments:
            layer = segment[0]
            spot = self.place(*segment)
            if not spot:
                continue
            row, start, end = spot
            position = LAYERS.index(layer)
            for other in LAYERS[max(position - 1, 0):position + 2]:
                track = self.tracks[other]
                if other == layer or track["horizontal"] == self.tracks[layer]["horizontal"]:
                    continue
                grid = self.grid[other]
                at = int(row * self.tracks[layer]["pitch"])
                if not 0 <= at < grid.shape[1]:
                    continue
                values = grid[int(start / track["pitch"]):int(end / track["pitch"]) + 1, at]
                found[layer] += int(((values >= 0) & (values != index)).sum())
        return found

    def neighbours(self, index, segments, offset):
        """Length on each layer, both sides added, along which the track
        offset tracks away holds another net."""
        found = collections.Counter()
        for segment in segments:
            spot = self.place(*segment)
            if not spot:
                continue
            row, start, end = spot
            grid = self.grid[segment[0]]
            for side in (-offset, offset):
                if 0 <= row + side < grid.shape[0]:
                    values = grid[row + side, start:end]
                    found[segment[0]] += int(((values >= 0) & (values != index)).sum())
        return found


def read_routed(path, tracks, extra_nets=(), extra_instances=()):
    """Placed cells, pins, and the connections, routed lengths, vias,
    neighbouring and crossing wires of the clock nets of a routed DEF, and
    of the nets named or touching the instances named."""
    if not os.path.exists(path):
        raise Failed(f"{path} is missing")
    design = {"units": None, "components": {}, "pins": {}, "nets": {}}
    component = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
    wanted = set(extra_nets)
    touching = set(extra_instances)
    section = None
    statement = []
    occupied = None
    kept = {}
    count = 0
    with open(path) as handle:
        for line in handle:
            if section is None:
                words = line.split()
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    design["units"] = float(words[3])
                elif words[:1] == ["DIEAREA"]:
                    design["die"] = [float(word) for word in words if re.match(r"^-?\d+$", word)]
                elif words[:1] in (["COMPONENTS"], ["PINS"], ["NETS"]):
                    section = words[0]
                    if section == "NETS":
                        if not design["units"] or len(design.get("die", [])) != 4:
                            raise Failed(f"{path} has no units or die before its nets")
                        occupied = Tracks(tracks, design["die"], design["units"])
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "COMPONENTS":
                match = component.match(line)
                if match and not re.search(r"__(fill|decap|tapvpwrvgnd)", match.group(2)):
                    design["components"][floor.plain(match.group(1))] = (
                        match.group(2), int(match.group(3)), int(match.group(4)), match.group(5))
                continue
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = "".join(statement)
            statement = []
            if section == "PINS":
                name = re.match(r"\s*- (\S+)", text)
                place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
                if name and place:
                    design["pins"][name.group(1)] = (int(place.group(1)), int(place.group(2)))
                continue
            head = text.split("+", 1)[0]
            name = floor.plain(head.split()[1])
            segments, vias = route_segments(text)
            occupied.mark(count, segments)
            count += 1
            connections = [(floor.plain(instance), pin) for instance, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
            if "+ USE CLOCK" not in text and name not in wanted and not any(item[0] in touching for item in connections):
                continue
            layers = collections.Counter()
            for layer, x0, y0, x1, y1 in segments:
                layers[layer] += (abs(x1 - x0) + abs(y1 - y0)) / design["units"]
            kept[name] = (count - 1, segments)
            design["nets"][name] = {"pins": connections, "layers": layers, "length": sum(layers.values()),
                                    "vias": vias, "trunk": "NONDEFAULTRULE" in text, "clock": "+ USE CLOCK" in text}
    if not design["units"] or not design["components"] or not design["nets"]:
        raise Failed(f"{path} has no units, components or clock nets")

    # the trunk rule's double spacing keeps the nearest other wire two tracks away
    for name, (index, segments) in kept.items():
        net = design["nets"][name]
        net["neighbours"] = occupied.neighbours(index, segments, 2 if net["trunk"] else 1)
        net["crossings"] = occupied.crossings(index, segments)
    return design


def read_spef(path, nets, detailed):
    """Total capacitance and summed resistance of the named nets, and the
    whole RC network of those in detailed, coupling taken to ground."""
    if not os.path.exists(path):
        raise Failed(f"{path} is missing")
    names = {}
    found = {}
    current = None
    section = None
    units = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("*D_NET"):
                if "c" not in units or "r" not in units:
                    raise Failed(f"{path} has no *C_UNIT or *R_UNIT before its nets")
                words = line.split()
                name = names.get(words[1], floor.plain(words[1]))
                current = None
                section = None
                if name in nets:
                    current = {"key": words[1], "cap": float(words[2]) * units["c"], "res": 0.0, "nodes": {},
                               "edges": [], "pins": {}, "detailed": name in detailed}
                    found[name] = current
                continue
            if current is None:
                if line.startswith("*NAME_MAP"):
                    section = "names"
                elif line.startswith(("*C_UNIT", "*R_UNIT")):
                    words = line.split()
                    scale = {"PF": 1.0, "FF": 1e-3, "OHM": 1.0, "KOHM": 1e3}.get(words[2].upper())
                    if scale is None:
                        raise Failed(f"{path}: unit {words[2]} is not handled")
                    units[words[0][1].lower()] = float(words[1]) * scale
                elif section == "names":
                    words = line.split()
                    if len(words) == 2 and words[0].startswith("*"):
                        names[words[0]] = floor.plain(words[1])
                    elif words:
                        section = None
                continue
            if line.startswith("*CONN"):
                section = "conn"
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                current = None
                section = None
            else:
                words = line.split()
                if section == "res" and len(words) == 4:
                    value = float(words[3]) * units["r"]
                    current["res"] += value
                    if current["detailed"]:
                        current["edges"].append((words[1], words[2], value))
                elif section == "cap" and current["detailed"] and len(words) in (3, 4):
                    node = words[1]
                    if len(words) == 4 and not own_node(current, node):
                        node = words[2]
                    current["nodes"][node] = current["nodes"].get(node, 0.0) + float(words[-1]) * units["c"]
                elif section == "conn" and current["detailed"] and words[:1] in (["*I"], ["*P"]):
                    current["pins"][words[1]] = words[2]
    if "c" not in units or "r" not in units:
        raise Failed(f"{path} has no *C_UNIT or *R_UNIT")
    missing = sorted(set(nets) - set(found))
    if missing:
        raise Failed(f"{path} holds no net {missing[0]} ({len(missing)} clock nets of the routed DEF missing)")
    return found, names


def own_node(net, node):
    return node.startswith(net["key"] + ":") or node in net["pins"]


# liberty

SERIALS = itertools.count()


def plain_table(table):
    rows, columns, grid = table
    return [float(value) for value in rows], [float(value) for value in columns], [list(map(float, row)) for row in grid]


def position(axis, value):
    index = min(max(bisect.bisect_left(axis, value) - 1, 0), len(axis) - 2)
    return index, (value - axis[index]) / (axis[index + 1] - axis[index])


def lookup(table, slew, load):
    rows, columns, grid = table
    i, t = position(rows, slew)
    j, u = position(columns, load)
    return ((1 - t) * (1 - u) * grid[i][j] + t * (1 - u) * grid[i + 1][j]
            + (1 - t) * u * grid[i][j + 1] + t * u * grid[i + 1][j + 1])


class Cells:
    """Delay, transition and pin capacitance of the kit's cells at one
    corner, and the register and macro clock pins."""

    def __init__(self, path, names, macro_caps, optional=()):
        self.path = path
        self.cells = floor.read_liberty(path, {KIT + name for name in set(names) | set(optional)})
        self.macro_caps = macro_caps
        self.tables = {}
        self.serial = next(SERIALS)
        missing = sorted(name for name in names if KIT + name not in self.cells)
        if missing:
            raise Failed(f"{path} has no {KIT}{missing[0]}")

    def has(self, cell):
        return KIT + cell in self.cells

    def arc(self, cell, related=None):
        arcs = self.cells[KIT + cell]["arcs"]
        for (source, _), arc in arcs.items():
            if (related is None and source in ("A", "A0", "CLK")) or source == related:
                return arc
        raise Failed(f"{cell} has no arc from {related or 'its clock input'}")

    def pin_cap(self, cell, pin, edge):
        if cell in self.macro_caps:
            return self.macro_caps[cell]
        pins = self.cells[KIT + cell]["pins"] if KIT + cell in self.cells else None
        if pins is None or pin not in pins:
            raise Failed(f"{self.path} gives no capacitance for {cell}/{pin}")
        return pins[pin][0 if edge == "rise" else 1]

    def input_pin(self, cell):
        pins = self.cells[KIT + cell]["pins"]
        for pin in ("A", "A0", "CLK"):
            if pin in pins:
                return pin
        raise Failed(f"{cell} has no clock input")

    def input_cap(self, cell, edge, pin=None):
        return self.pin_cap(cell, pin or self.input_pin(cell), edge)

    def inverting(self, cell, related=None):
        return self.arc(cell, related)["sense"] == "negative_unate"

    def table(self, cell, slew, edge, related=None):
        """Delay and transition of the output edge against load, at one
        input slew."""
        arc = self.arc(cell, related)
        out = flip(edge) if arc["sense"] == "negative_unate" else edge
        key = (cell, related, out)
        if key not in self.tables:
            self.tables[key] = (plain_table(arc["cell_" + out]), plain_table(arc[out + "_transition"]))
        delay_table, slew_table = self.tables[key]
        return (lambda load: lookup(delay_table, slew, load), lambda load: lookup(slew_table, slew, load), out)


def flip(edge):
    return "fall" if edge == "rise" else "rise"


def cell_name(master):
    return master[len(KIT):] if master.startswith(KIT) else master


def inversions(cells, steps):
    return sum(cells.inverting(step.cell, "A0" if step.cell.startswith("mux") else None)
               for step in steps if not step.port)


# wires

class Wire:
    """Wire of one routing rule or one routed net: R (ohm/um) and C (pF/um)
    of its horizontal and of its vertical runs, and the resistance of the
    via stack at each pin (ohm)."""

    def __init__(self, name, horizontal, vertical=None, stack=0.0):
        self.name = name
        self.horizontal = tuple(horizontal)
        self.vertical = tuple(vertical or horizontal)
        self.stack = stack
        self.key = (name, self.horizontal, self.vertical, stack)

    def along(self, dx, dy):
        return (dx * self.horizontal[0] + dy * self.vertical[0], dx * self.horizontal[1] + dy * self.vertical[1])


class Rules:
    """Wire of each routing rule's clock nets. C by layer for the wire
    alone, for each um of another net's wire on the nearest track beside it
    and for each other net's wire that crosses it on the layers below and
    above. For a routed net, R by layer and for each via by the layer it
    starts from; for a designed one, whose vias are not known, R by layer
    and a via stack at each pin. The share of each layer in the rule's
    horizontal and vertical runs, and the neighbours and crossings its nets
    have on average on each layer, stand in for a designed net's."""

    def __init__(self, label, layers, stacks, shares, crowding, routed_r=None):
        self.label = label
        self.layers = layers
        self.stacks = stacks
        self.shares = shares
        self.crowding = crowding
        self.routed_r = routed_r
        self.wires = {}
        for kind in layers:
            runs = []
            for direction in ("h", "v"):
                share = shares[kind][direction]
                runs.append((sum(self.per_um(kind, layer)[0] * part for layer, part in share.items()),
                             sum(self.per_um(kind, layer)[1] * part for layer, part in share.items())))
            self.wires[kind] = Wire(f"{kind} {label}", runs[0], runs[1], stacks[kind])

    def per_um(self, kind, layer):
        resistance, alone, beside, crossing = self.layers[kind][layer]
        neighbours, crossings = self.crowding[kind][layer]
        return resistance, alone + beside * neighbours + crossing * crossings

    def __getitem__(self, kind):
        return self.wires[kind]

    def net(self, record):
        """The wire of a routed net, from its length, neighbours and
        crossings on each layer and its vias. The vias that the pins need
        stand at the pins, the others along the wire."""
        kind = "trunk" if record["trunk"] else "default"
        length = sum(record["layers"].get(layer, 0.0) for layer in LAYERS)
        if length <= 0:
            return self.wires[kind]
        capacitance = 0.0
        for layer in LAYERS:
            along = record["layers"].get(layer, 0.0)
            _, alone, beside, crossing = self.layers[kind][layer]
            neighbours, crossings = self.crowding[kind][layer]
            capacitance += (alone * along + beside * record.get("neighbours", {}).get(layer, along * neighbours)
                            + crossing * record.get("crossings", {}).get(layer, along * crossings))
        if "vias" not in record or self.routed_r is None:
            resistance = sum(self.layers[kind][layer][0] * record["layers"].get(layer, 0.0) for layer in LAYERS)
            return Wire(f"{kind} {self.label} net", (resistance / length, capacitance / length), None,
                        self.stacks[kind])
        per_layer, per_via = self.routed_r[kind]
        pins = max(len(record.get("pins", ())), 1)
        resistance = sum(per_layer[layer] * record["layers"].get(layer, 0.0) for layer in LAYERS)
        stack = 0.0
        for layer in VIA_LAYERS:
            count = record["vias"].get(layer, 0)
            at_pins = min(count, pins)
            stack += per_via[layer] * at_pins / pins
            resistance += per_via[layer] * (count - at_pins)
        return Wire(f"{kind} {self.label} net", (resistance / length, capacitance / length), None, stack)


# RC trees

class RCTree:
    """Grounded RC tree from the driver (node 0), resistance in kohm and
    capacitance in pF, so that their products are in ns."""

    def __init__(self):
        self.parent = [-1]
        self.res = [0.0]
        self.cap = [0.0]

    def add(self, parent, resistance, capacitance=0.0):
        self.parent.append(parent)
        self.res.append(resistance)
        self.cap.append(capacitance)
        return len(self.parent) - 1

    def wire(self, start, length, resistance, capacitance, step=25.0):
        """A distributed wire from start as a ladder of pi sections, its
        whole resistance in ohm and capacitance in pF."""
        count = max(1, int(math.ceil(length / step)))
        piece_r = resistance * 1e-3 / count
        piece_c = capacitance / count
        node = start
        for _ in range(count):
            self.cap[node] += piece_c / 2
            node = self.add(node, piece_r, piece_c / 2)
        return node

    def moments(self):
        """Total capacitance, the Elmore delay of every node and the
        O'Brien-Savarino pi model at the driver (C near, R, C far)."""
        count = len(self.parent)
        parent = np.array(self.parent)
        res = np.array(self.res)
        cap = np.array(self.cap)
        below = cap.copy()
        for node in range(count - 1, 0, -1):
            below[parent[node]] += below[node]
        elmore = np.zeros(count)
        for node in range(1, count):
            elmore[node] = elmore[parent[node]] + res[node] * below[node]
        weighted = cap * elmore
        for node in range(count - 1, 0, -1):
            weighted[parent[node]] += weighted[node]
        second = np.zeros(count)
        for node in range(1, count):
            second[node] = second[parent[node]] + res[node] * weighted[node]
        y1 = float(cap.sum())
        y2 = -float((cap * elmore).sum())
        y3 = float((cap * second).sum())
        if y3 <= 0 or y2 >= 0:
            return y1, elmore, (y1, 0.0, 0.0)
        far = y2 * y2 / y3
        return y1, elmore, (y1 - far, -y3 * y3 / y2 ** 3, far)


def pin_tree(points, caps, length, wire, names, share=None):
    """RC tree from the driver at points[0] to loads at the other points: a
    spanning tree stretched to length, each run's horizontal and vertical
    parts on the rule's layers for them (or split by share where the points
    only stand for a way of that mix), a via stack at every load pin and at
    the driver."""
    parent, order = floor.spanning_tree(points)
    runs = [(0.0, 0.0)] * len(points)
    for node in order[1:]:
        upper = points[parent[node]]
        runs[node] = (abs(points[node][0] - upper[0]), abs(points[node][1] - upper[1]))
    span = sum(dx + dy for dx, dy in runs)
    stretch = length / span if span > 1.0 else 1.0
    if span <= 1.0 and len(points) > 1:
        each = length / (len(points) - 1)
        runs = [(0.0, 0.0)] + [(each / 2, each / 2)] * (len(points) - 1)
    if share is not None:
        runs = [((dx + dy) * share, (dx + dy) * (1 - share)) for dx, dy in runs]
    tree = RCTree()
    start = tree.add(0, wire.stack * 1e-3) if wire.stack else 0
    node_of = {0: start}
    found = {}
    for node in order[1:]:
        dx, dy = runs[node][0] * stretch, runs[node][1] * stretch
        resistance, capacitance = wire.along(dx, dy)
        node_of[node] = tree.wire(node_of[parent[node]], dx + dy, resistance, capacitance)
        if wire.stack:
            pin = tree.add(node_of[node], wire.stack * 1e-3, caps[node - 1])
        else:
            pin = node_of[node]
            tree.cap[pin] += caps[node - 1]
        found[names[node - 1]] = pin
    return tree, found


# driver on a pi load

def crossing(vector, scalar, level, start, end):
    """First time in [start, end] at which a rising waveform reaches level:
    a coarse grid to bracket it, then regula falsi."""
    times = np.linspace(start, end, 129)
    values = vector(times)
    above = np.nonzero(values >= level)[0]
    if len(above) == 0:
        raise Failed("a waveform never reaches its threshold")
    index = int(above[0])
    if index == 0:
        return float(times[0])
    low, high = float(times[index - 1]), float(times[index])
    low_value, high_value = float(values[index - 1]) - level, float(values[index]) - level
    side = 0
    middle = low
    for _ in range(60):
        middle = (low * high_value - high * low_value) / (high_value - low_value)
        value = scalar(middle) - level
        if abs(value) < 1e-9 or high - low < 1e-9:
            return middle
        if value < 0:
            low, low_value = middle, value
            if side == -1:
                high_value /= 2
            side = -1
        else:
            high, high_value = middle, value
            if side == 1:
                low_value /= 2
            side = 1
    return middle


def ramp_rc(time, tau):
    """Voltage on a capacitor behind a resistor (time constant tau) for a
    source rising at unit slope from time 0."""
    if time <= 0:
        return 0.0
    return time - tau * (1.0 - math.exp(-time / tau))


class Driver:
    """A cell driving a pi load, as a saturated ramp behind a resistance
    (Dartu, Menezes and Pileggi): the ramp's start and length and the
    effective capacitance are found together, so that into the effective
    capacitance the ramp meets the table's 50% and 20% times, and charges it
    as fast as it charges the pi load over the table's transition."""

    def __init__(self, delay_of, slew_of, pi):
        self.delay_of = delay_of
        self.slew_of = slew_of
        near, resistance, far = pi
        self.near, self.resistance, self.far = near, resistance, far
        self.total = near + far
        step = max(1e-4, 1e-3 * self.total)
        # the resistance that the table implies at the total load
        self.rd = max(1e-6, -math.log(THRESHOLD) * (delay_of(self.total + step) - delay_of(self.total)) / step)
        self.lumped = far < 1e-3 * near or resistance < 1e-3 * self.rd or near < 1e-3 * far
        if self.lumped:
            self.ceff = self.total
            self.delay = delay_of(self.total)
            self.slew = slew_of(self.total)
            return
        self.poles()
        self.solve()
        self.delay = delay_of(self.ceff)
        end = self.bound()
        self.out_50 = crossing(self.output, self.output_at, THRESHOLD, self.start, end)
        self.slew = (crossing(self.output, self.output_at, SLEW_HIGH, self.start, end)
                     - crossing(self.output, self.output_at, SLEW_LOW, self.start, end))

    def poles(self):
        rd, near, resistance, far = self.rd, self.near, self.resistance, self.far
        first = rd * (near + far) + resistance * far
        second = rd * resistance * near * far
        root = math.sqrt(max(first * first - 4 * second, 0.0))
        self.slow = 2.0 / (first + root)
        self.fast = (first + root) / (2.0 * second)
        zero_term = resistance * far

        def residue(pole, other):
            return (1.0 - pole * zero_term) / (second * (other - pole) * pole * pole)

        self.k_slow = residue(self.slow, self.fast)
        self.k_fast = residue(self.fast, self.slow)
        self.offset = -rd * (near + far)

    def unit(self, time):
        """Driver node for a source rising at unit slope from time 0."""
        time = np.maximum(time, 0.0)
        return (time + self.offset + self.k_slow * np.exp(-self.slow * time) + self.k_fast * np.exp(-self.fast * time))

    def unit_at(self, time):
        time = max(time, 0.0)
        return (time + self.offset + self.k_slow * math.exp(-self.slow * time)
                + self.k_fast * math.exp(-self.fast * time))

    def output(self, time):
        return (self.unit(time - self.start) - self.unit(time - self.start - self.length)) / self.length

    def output_at(self, time):
        return (self.unit_at(time - self.start) - self.unit_at(time - self.start - self.length)) / self.length

    def bound(self):
        return self.start + self.length + 4 * self.total * (self.rd + self.resistance) + 1e-3

    def pi_charge(self, span):
        return (self.rd * self.total * span - self.k_slow / self.slow * (1 - math.exp(-self.slow * span))
                - self.k_fast / self.fast * (1 - math.exp(-self.fast * span)))

    @staticmethod
    def cap_charge(span, tau):
        return tau * span - tau * tau * (1 - math.exp(-span / tau))

    def ramp_fit(self, ceff, start, length):
        """Start and length of the source ramp that put the 50% and 20%
        points of the output into ceff at the table's times."""
        tau = self.rd * ceff
        time_50 = self.delay_of(ceff)
        time_20 = time_50 - self.slew_of(ceff) * (THRESHOLD - SLEW_LOW) / (SLEW_HIGH - SLEW_LOW)

        def wave(time, begin, span):
            return (ramp_rc(time - begin, tau) - ramp_rc(time - begin - span, tau)) / span

        for _ in range(50):
            first = wave(time_50, start, length) - THRESHOLD
            second = wave(time_20, start, length) - SLEW_LOW
            if abs(first) < 1e-8 and abs(second) < 1e-8:
                break
            delta = 1e-6 * max(length, 1e-3)
            a = (wave(time_50, start + delta, length) - THRESHOLD - first) / delta
            b = (wave(time_50, start, length + delta) - THRESHOLD - first) / delta
            c = (wave(time_20, start + delta, length) - SLEW_LOW - second) / delta
            d = (wave(time_20, start, length + delta) - SLEW_LOW - second) / delta
            determinant = a * d - b * c
            if determinant == 0:
                break
            start -= (d * first - b * second) / determinant
            length = max(length - (a * second - c * first) / determinant, 1e-4)
        return start, length

    def solve(self):
        ceff = self.total
        length = self.slew_of(ceff) / 0.6
        start = self.delay_of(ceff) - math.log(2) * self.rd * ceff - THRESHOLD * length
        for _ in range(30):
            start, length = self.ramp_fit(ceff, start, length)
            span = min(self.slew_of(ceff) / 0.6, 1.4 * length)
            target = self.pi_charge(span)
            low, high = 1e-6, self.total
            for _ in range(40):
                middle = (low + high) / 2
                if self.cap_charge(span, self.rd * middle) < target:
                    low = middle
                else:
                    high = middle
            moved = abs(middle - ceff)
            ceff = middle
            if moved < 1e-5 * self.total:
                break
        self.ceff = ceff
        self.start, self.length = self.ramp_fit(ceff, start, length)

    def load(self, elmore):
        """Wire delay and slew at a load whose Elmore delay is given, the
        driver's waveform passed through one pole of that time constant."""
        if self.lumped or elmore <= 1e-3 * self.slew:
            return elmore, self.slew
        pole = 1.0 / elmore
        rates = []
        for rate, coefficient in ((self.slow, self.k_slow), (self.fast, self.k_fast)):
            if abs(rate - pole) < 1e-6 * pole:
                rate *= 1.000001
            rates.append((rate, coefficient * pole / (pole - rate)))
        offset = self.offset

        def unit(time):
            time = np.maximum(time, 0.0)
            decay = np.exp(-pole * time)
            value = time - (1 - decay) / pole + offset * (1 - decay)
            for rate, weight in rates:
                value = value + weight * (np.exp(-rate * time) - decay)
            return value

        def unit_at(time):
            time = max(time, 0.0)
            decay = math.exp(-pole * time)
            value = time - (1 - decay) / pole + offset * (1 - decay)
            for rate, weight in rates:
                value += weight * (math.exp(-rate * time) - decay)
            return value

        def wave(time):
            return (unit(time - self.start) - unit(time - self.start - self.length)) / self.length

        def wave_at(time):
            return (unit_at(time - self.start) - unit_at(time - self.start - self.length)) / self.length

        end = self.bound() + 6 * elmore
        delay = crossing(wave, wave_at, THRESHOLD, self.start, end) - self.out_50
        slew = (crossing(wave, wave_at, SLEW_HIGH, self.start, end)
                - crossing(wave, wave_at, SLEW_LOW, self.start, end))
        return max(delay, 0.0), max(slew, self.slew)


def drive(cells, cell, slew, edge, tree, loads, related=None, wanted=None):
    """Gate delay, driver slew and the wire delay and slew of each load
    wanted (every load when none is named) for a cell on an RC tree whose
    load pin capacitances are already placed."""
    delay_of, slew_of, out = cells.table(cell, slew, edge, related)
    total, elmore, pi = tree.moments()
    driver = Driver(delay_of, slew_of, pi)
    reached = {}
    for name, node in loads.items():
        if wanted is None or name in wanted:
            reached[name] = driver.load(float(elmore[node]))
    return {"delay": driver.delay, "slew": driver.slew, "edge": out, "ceff": driver.ceff, "total": total,
            "pi": pi, "loads": reached}


def drive_lumped(cells, cell, slew, edge, tree, loads, related=None):
    """The floor model before calibration: the whole load on the driver,
    Elmore delay to each load and the slew degraded by ln 4 times it."""
    delay_of, slew_of, out = cells.table(cell, slew, edge, related)
    total, elmore, pi = tree.moments()
    delay, transition = delay_of(total), slew_of(total)
    reached = {name: (float(elmore[node]), math.hypot(transition, floor.SLEW_STEP * float(elmore[node])))
               for name, node in loads.items()}
    return {"delay": delay, "slew": transition, "edge": out, "ceff": total, "total": total, "pi": pi,
            "loads": reached}


# traces of the routed layout

def read_traces(path, choices):
    """For each named test, the first path of a clock trace (latest sink
    first) that it accepts: its sink, the sink's arrival and the stages from
    the port."""
    if not os.path.exists(path):
        raise Failed(f"{path} is missing")
    found = {}

    def offer(block):
        for name, choose in choices.items():
            if name not in found and choose(block):
                found[name] = block

    block = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["sink"]:
                if block:
                    offer(block)
                    if len(found) == len(choices):
                        return found
                block = {"sink": floor.plain(words[1]), "arrival": float(words[3]), "stages": []}
            elif block is not None and words and words[0] != "instance":
                if len(words) == 9:
                    instance, cell, edge = words[:3]
                    arrival, output, delay, slew = (float(value) for value in words[3:7])
                elif len(words) == 7 and words[1] == "port":
                    instance, cell, edge = words[:3]
                    arrival, output, delay, slew = 0.0, float(words[3]), 0.0, float(words[4])
                else:
                    raise Failed(f"{path}: cannot read '{line.strip()}'")
                block["stages"].append({"instance": floor.plain(instance), "cell": cell, "edge": edge,
                                        "input": arrival, "output": output, "delay": delay, "slew": slew,
                                        "loads": int(words[-2]), "wire": float(words[-1])})
    if block:
        offer(block)
    missing = sorted(set(choices) - set(found))
    if missing:
        raise Failed(f"{path} holds no path for {missing[0]}")
    return found


def passes(instance):
    return lambda block: any(stage["instance"] == instance for stage in block["stages"])


# nets of the routed layout as RC trees

class Routed:
    def __init__(self, design, lefs):
        self.design = design
        self.lefs = lefs
        self.units = design["units"]
        self.driven = {}
        for name, net in design["nets"].items():
            for instance, pin in net["pins"]:
                if instance == "PIN" and pin == name:
                    self.driven[name] = name
                elif instance in design["components"] and pin in lefs[design["components"][instance][0]]["outputs"]:
                    self.driven[instance] = name

    def master(self, instance):
        return self.design["components"][instance][0]

    def point(self, instance, pin):
        if instance == "PIN":
            x, y = self.design["pins"][pin]
            return x / self.units, y / self.units
        master, x, y, orient = self.design["components"][instance]
        view = self.lefs[master]
        width, height = view["size"]
        if not view["block"]:
            return x / self.units + width / 2, y / self.units + height / 2
        dx, dy = floor.orient_point(orient, view["size"], view["pins"][pin])
        return x / self.units + dx, y / self.units + dy

    def output_net(self, instance):
        net = self.driven.get(instance)
        if net is None:
            raise Failed(f"{instance} drives no clock net of the routed DEF")
        return net

    def loads(self, net):
        name = self.design["nets"][net]
        return [(instance, pin) for instance, pin in name["pins"]
                if not (instance == "PIN" or self.driven.get(instance) == net)]

    def driver_pin(self, net):
        for instance, pin in self.design["nets"][net]["pins"]:
            if instance == "PIN" or self.driven.get(instance) == net:
                return instance, pin
        raise Failed(f"{net} has no driver")

    def load_cap(self, cells, instance, pin, edge):
        return cells.pin_cap(cell_name(self.master(instance)), pin, edge)

    def geometric_tree(self, net, cells, edge, rules):
        """The net over its pins' places as a spanning tree, stretched to
        its routed length, with the wire of its rule on its routed layers."""
        driver = self.driver_pin(net)
        loads = self.loads(net)
        points = [self.point(*driver)] + [self.point(*load) for load in loads]
        record = self.design["nets"][net]
        return pin_tree(points, [self.load_cap(cells, *load, edge) for load in loads], record["length"],
                        rules.net(record), loads)

    def wire(self, net, rules):
        return rules.net(self.design["nets"][net])

    def spef_tree(self, net, cells, edge, extracted, names):
        """The extracted network, coupling taken to ground, with the load
        pins' capacitances at their nodes."""
        record = extracted[net]
        adjacency = collections.defaultdict(list)
        for first, second, value in record["edges"]:
            adjacency[first].append((second, value))
            adjacency[second].append((first, value))
        driver = None
        loads = {}
        for node, direction in record["pins"].items():
            if ":" in node:
                key, pin = node.rsplit(":", 1)
                instance = names.get(key, key)
                if self.driven.get(instance) == net:
                    driver = node
                else:
                    loads[node] = (instance, pin)
            elif direction == "I":
                driver = node
        if driver is None:
            raise Failed(f"the extracted net {net} has no driver pin")
        tree = RCTree()
        index = {driver: 0}
        tree.cap[0] = record["nodes"].get(driver, 0.0)
        queue = collections.deque([driver])
        while queue:
            node = queue.popleft()
            for other, value in adjacency[node]:
                if other not in index:
                    index[other] = tree.add(index[node], value * 1e-3, record["nodes"].get(other, 0.0))
                    queue.append(other)
        for node, value in record["nodes"].items():
            if node not in index:
                tree.cap[0] += value
        found = {}
        for node, (instance, pin) in loads.items():
            if node not in index:
                raise Failed(f"the extracted net {net} does not reach {instance}/{pin}")
            tree.cap[index[node]] += self.load_cap(cells, instance, pin, edge)
            found[(instance, pin)] = index[node]
        return tree, found


def retime(path, routed, cells, model, context, last=None):
    """The traced path stage by stage in one model, up to the stage named
    last or to its sink: each cell from the model's own slew at its input,
    on its routed net, and the delay into the next stage's input pin."""
    stages = path["stages"]
    if last is not None:
        ends = [number for number, stage in enumerate(stages) if stage["instance"] == last]
        if not ends or ends[0] + 1 >= len(stages):
            raise Failed(f"the path to {path['sink']} does not pass {last}")
        stages = stages[:ends[0] + 2]
    sink_instance, sink_pin = path["sink"].rsplit("/", 1)
    rows = []
    slew = 0.0
    edge = stages[0]["edge"]
    related = None
    for number, stage in enumerate(stages):
        if last is not None and number == len(stages) - 1:
            break
        if number == 0:
            net = stage["instance"]
            cell = floor.PORT_DRIVER
        else:
            net = routed.output_net(stage["instance"])
            cell = cell_name(routed.master(stage["instance"]))
            if cell != stage["cell"]:
                raise Failed(f"{stage['instance']} is {cell} in the routed DEF but {stage['cell']} in the trace")
        target = (stages[number + 1]["instance"], None) if number + 1 < len(stages) else (sink_instance, sink_pin)
        loads = routed.loads(net)
        matches = [load for load in loads if load[0] == target[0] and target[1] in (None, load[1])]
        if not matches:
            raise Failed(f"{net} does not reach {target[0]}")
        load = matches[0]
        result = stage_model(model, cells, routed, net, cell, slew, edge, related, context)
        delay = result["delay"]
        if number == 0:
            delay -= cells.table(cell, 0.0, "rise")[0](0.0)
        wire_delay, load_slew = result["loads"][load]
        routed_next = stages[number + 1]["input"] if number + 1 < len(stages) else path["arrival"]
        rows.append({"instance": stage["instance"], "cell": stage["cell"] if number else "port", "net": net,
                     "loads": len(loads), "length": routed.design["nets"][net]["length"],
                     "routed": routed_next - stage["input"], "routed_cell": stage["output"] - stage["input"],
                     "routed_slew": stage["slew"], "delay": delay + wire_delay, "cell_delay": delay,
                     "slew": result["slew"], "ceff": result["ceff"], "total": result["total"],
                     "edge": result["edge"], "traced_edge": stage["edge"]})
        if result["edge"] != stage["edge"]:
            raise Failed(f"{stage['instance']}: the model's {result['edge']} edge against the trace's {stage['edge']}")
        slew, edge, related = load_slew, result["edge"], load[1]
    return rows


def stage_model(model, cells, routed, net, cell, slew, edge, related, context):
    out_edge = flip(edge) if cells.inverting(cell, related) else edge
    if model == "extracted":
        tree, loads = routed.spef_tree(net, cells, out_edge, context["extracted"], context["names"])
        return drive(cells, cell, slew, edge, tree, loads, related)
    tree, loads = routed.geometric_tree(net, cells, out_edge, context["rules"][model])
    if model == "rules":
        return drive_lumped(cells, cell, slew, edge, tree, loads, related)
    return drive(cells, cell, slew, edge, tree, loads, related)


# calibration of the wire

def positive_fit(columns, values):
    """Least squares with no coefficient below zero: a column whose
    coefficient comes out negative is dropped and the rest fitted again."""
    active = list(range(columns.shape[1]))
    solution = np.zeros(columns.shape[1])
    while active:
        found, _, _, _ = np.linalg.lstsq(columns[:, active], values, rcond=None)
        if (found >= 0).all():
            solution[active] = found
            return solution
        active.pop(int(np.argmin(found)))
    return solution


def calibrate(design, extracted, label):
    """R and C by layer of the routed clock nets, fitted to the extraction:
    C for the wire alone, for each um of another net beside it and for each
    wire that crosses it; R along the wire and for each via, and for the
    designed nets R along the wire and a via stack at each pin. The trunk
    rule widens met3 and met4 only, so its nets take the default rule's
    designed R on met1 and met2. Their C there is one value for both
    layers, fitted on the trunk nets, because the leaf nets' short runs
    there carry their pins' access with them."""
    nets = {}
    for kind in ("default", "trunk"):
        nets[kind] = [name for name, net in design["nets"].items()
                      if net["clock"] and net["trunk"] == (kind == "trunk") and net["length"] > 0 and name in extracted]
        if len(nets[kind]) < 10:
            raise Failed(f"fewer than ten routed {kind} clock nets to calibrate on")
    layers, stacks, shares, crowding, summary, routed_r = {}, {}, {}, {}, {}, {}
    for kind in ("default", "trunk"):
        names = nets[kind]

        def by_layer(key):
            return np.array([[design["nets"][name][key].get(layer, 0.0) for layer in LAYERS] for name in names])

        along, beside, crossed = by_layer("layers"), by_layer("neighbours"), by_layer("crossings")
        vias = np.array([[design["nets"][name]["vias"].get(layer, 0) for layer in VIA_LAYERS] for name in names],
                        dtype=float)
        by_via = positive_fit(np.column_stack([along, vias]), np.array([extracted[name]["res"] for name in names]))
        routed_r[kind] = ({layer: float(by_via[index]) for index, layer in enumerate(LAYERS)},
                          {layer: float(by_via[4 + index]) for index, layer in enumerate(VIA_LAYERS)})
        lengths = along.sum(axis=1)
        counts = np.array([len(design["nets"][name]["pins"]) for name in names], dtype=float)
        resistance = np.array([extracted[name]["res"] for name in names])
        capacitance = np.array([extracted[name]["cap"] for name in names])
        if kind == "default":
            r_fit = positive_fit(np.column_stack([along, counts]), resistance)
            c_fit = positive_fit(np.column_stack([along, beside, crossed]), capacitance)
            layers[kind] = {layer: (float(r_fit[index]), float(c_fit[index]), float(c_fit[4 + index]),
                                    float(c_fit[8 + index])) for index, layer in enumerate(LAYERS)}
        else:
            lower = layers["default"]
            r_known = sum(along[:, index] * lower[layer][0] for index, layer in enumerate(LAYERS[:2]))
            upper_r = positive_fit(np.column_stack([along[:, 2:], counts]), resistance - r_known)

            def merged(values):
                return np.column_stack([values[:, :2].sum(axis=1), values[:, 2:]])

            c_fit = positive_fit(np.column_stack([merged(along), merged(beside), crossed[:, 2:]]), capacitance)
            layers[kind] = {"met1": (lower["met1"][0], float(c_fit[0]), float(c_fit[3]), 0.0),
                            "met2": (lower["met2"][0], float(c_fit[0]), float(c_fit[3]), 0.0),
                            "met3": (float(upper_r[0]), float(c_fit[1]), float(c_fit[4]), float(c_fit[6])),
                            "met4": (float(upper_r[1]), float(c_fit[2]), float(c_fit[5]), float(c_fit[7]))}
            r_fit = np.array([lower["met1"][0], lower["met2"][0], upper_r[0], upper_r[1], upper_r[2]])
        stacks[kind] = float(r_fit[4])
        totals = along.sum(axis=0)
        crowding[kind] = {layer: ((float(beside[:, index].sum() / totals[index]),
                                   float(crossed[:, index].sum() / totals[index])) if totals[index] > 0 else (0.0, 0.0))
                          for index, layer in enumerate(LAYERS)}
        shares[kind] = {}
        for direction, members in (("h", HORIZONTAL), ("v", VERTICAL)):
            part = sum(totals[LAYERS.index(layer)] for layer in members)
            shares[kind][direction] = {layer: float(totals[LAYERS.index(layer)] / part) if part > 0 else 0.5
                                       for layer in members}

        # per-net error of the fit and of the earlier average wire
        fitted_c = sum(along[:, index] * values[1] + beside[:, index] * values[2] + crossed[:, index] * values[3]
                       for index, values in enumerate(layers[kind][layer] for layer in LAYERS))
        fitted_r = sum(along[:, index] * routed_r[kind][0][layer] for index, layer in enumerate(LAYERS)) \
            + sum(vias[:, index] * routed_r[kind][1][layer] for index, layer in enumerate(VIA_LAYERS))
        r_mean, r_stack = np.linalg.lstsq(np.column_stack([lengths, counts]), resistance, rcond=None)[0]
        long = lengths > 300.0
        errors = {}
        for name, values, fitted, mean in (("c", capacitance, fitted_c, capacitance.sum() / lengths.sum() * lengths),
                                           ("r", resistance, fitted_r, r_mean * lengths + r_stack * counts)):
            errors[name] = (float(np.sqrt(np.mean(((fitted - values) / values)[long] ** 2))),
                            float(np.sqrt(np.mean(((mean - values) / values)[long] ** 2))))
        summary[kind] = {"nets": len(names), "long": int(long.sum()), "length": float(lengths.sum()),
                         "c": float(capacitance.sum() / lengths.sum()), "layers": dict(zip(LAYERS, totals)),
                         "c_spread": np.percentile(capacitance / lengths, [10, 90]) * 1000,
                         "errors": errors}
    return Rules(label, layers, stacks, shares, crowding, routed_r), summary


def rule_wires(path):
    """The max extraction rules' wire of each rule, the same on every layer
    and without via stacks."""
    wires, _ = floor.rule_wires(floor.rule_tables(path))
    layers, stacks, shares, crowding = {}, {}, {}, {}
    for kind, wire in wires.items():
        resistance, capacitance = wire.mixed()
        layers[kind] = {layer: (resistance, capacitance, 0.0, 0.0) for layer in LAYERS}
        stacks[kind] = 0.0
        shares[kind] = {"h": {"met3": 1.0}, "v": {"met4": 1.0}}
        crowding[kind] = {layer: (0.0, 0.0) for layer in LAYERS}
    return Rules("max rules", layers, stacks, shares, crowding)


# designed paths

def spanning_length(points):
    parent, order = floor.spanning_tree(points)
    return sum(abs(points[node][0] - points[parent[node]][0]) + abs(points[node][1] - points[parent[node]][1])
               for node in order[1:])


class Step:
    """A cell and the net it drives, from the driver at points[0] to its
    loads (cell, pin) at the other points. The path goes on through the
    first load, or through the latest when it ends here. Where share is
    given, the points stand for a way of which that share runs
    horizontally."""

    def __init__(self, cell, points, loads, wire, length=None, stretch=1.0, port=False, label=None, share=None):
        self.cell = cell
        self.points = [tuple(point) for point in points]
        self.loads = loads
        self.wire = wire
        self.length = length if length is not None else stretch * spanning_length(self.points)
        self.port = port
        self.label = label or cell
        self.share = share
        self.ahead = False

    def key(self):
        return (self.cell, tuple(self.points), tuple(self.loads), self.wire.key, self.length, self.port, self.share)


STAGES = {}


def stage(cells, step, slew, edge, related):
    """One step from a given slew and edge at its input, kept for the next
    time the same step is timed from the same input."""
    key = (cells.serial, step.key(), slew, edge, related)
    if key in STAGES:
        return STAGES[key]
    out_edge = flip(edge) if cells.inverting(step.cell, related) else edge
    caps = [cells.pin_cap(cell, pin, out_edge) for cell, pin in step.loads]
    tree, found = pin_tree(step.points, caps, step.length, step.wire, list(range(len(step.loads))), step.share)
    _, elmore, _ = tree.moments()
    latest = max(found, key=lambda load: elmore[found[load]])
    result = drive(cells, step.cell, 0.0 if step.port else slew, edge, tree, found, related, {0, latest})
    if step.port:
        result["delay"] -= cells.table(step.cell, 0.0, edge)[0](0.0)
    STAGES[key] = (result, latest)
    return STAGES[key]


def run(cells, steps, slew=0.0, edge="rise", related=None):
    """Arrival at the input of the next cell after each step, with the
    model's own slews, from a given slew and edge at the first input."""
    rows = []
    arrival = 0.0
    for number, step in enumerate(steps):
        result, latest = stage(cells, step, slew, edge, related)
        last = number == len(steps) - 1
        chosen = latest if last else 0
        wire_delay, load_slew = result["loads"][chosen]
        arrival += result["delay"] + wire_delay
        rows.append({"label": step.label, "cell": step.cell, "delay": result["delay"], "wire": wire_delay,
                     "stage": result["delay"] + wire_delay, "arrival": arrival, "slew": load_slew,
                     "driver_slew": result["slew"], "ceff": result["ceff"], "total": result["total"],
                     "worst_slew": max(value[1] for value in result["loads"].values()),
                     "loads": len(step.loads), "length": step.length, "edge": result["edge"], "input_edge": edge})
        slew, edge, related = load_slew, result["edge"], step.loads[chosen][1]
    return rows


def box_points(count, span, centre=(0.0, 0.0)):
    """count points on a grid filling a square whose half perimeter is span,
    corners included."""
    side = span / 2
    columns = max(1, math.ceil(math.sqrt(count)))
    rows = max(1, math.ceil(count / columns))
    xs = np.linspace(0.0, side, columns) if columns > 1 else np.array([side / 2])
    ys = np.linspace(0.0, side, rows) if rows > 1 else np.array([side / 2])
    points = [(float(x), float(y)) for y in ys for x in xs][:count]
    if count > 2 and rows > 1 and points[-1] != (float(xs[-1]), float(ys[-1])):
        points[-1] = (float(xs[-1]), float(ys[-1]))
    return [(centre[0] - side / 2 + x, centre[1] - side / 2 + y) for x, y in points]


def straight(cell, length, load, wire, share, label=None):
    return Step(cell, [(0.0, 0.0), (max(length, 0.1), 0.0)], [load], wire, length=max(length, 0.1), label=label,
                share=share)


def horizontal_share(first, second):
    dx, dy = abs(first[0] - second[0]), abs(first[1] - second[1])
    return dx / (dx + dy) if dx + dy > 0 else 0.5


# paths of the routed layout as steps

def routed_steps(routed, rules, path, skip=(), last=None, keep_cells=None):
    """Steps along a traced path on the routed nets' geometry, lengths and
    layers, from the port. Cells named in skip are taken out, and the next
    kept cell stands in at the first skipped load's pin. keep_cells
    replaces an instance's cell."""
    keep_cells = keep_cells or {}
    stages = [stage for number, stage in enumerate(path["stages"]) if number == 0 or stage["instance"] not in skip]
    sink_instance = path["sink"].rsplit("/", 1)[0]
    before = {following["instance"]: stage["instance"] for stage, following in zip(path["stages"], path["stages"][1:])}

    def entry_pin(instance):
        upper = before[instance]
        net = upper if upper == path["stages"][0]["instance"] else routed.output_net(upper)
        return [pin for load, pin in routed.loads(net) if load == instance][0]

    steps = []
    for number, stage in enumerate(stages):
        if number == 0:
            net, cell = stage["instance"], floor.PORT_DRIVER
        else:
            net = routed.output_net(stage["instance"])
            cell = keep_cells.get(stage["instance"], cell_name(routed.master(stage["instance"])))
        following = stages[number + 1]["instance"] if number + 1 < len(stages) else sink_instance
        loads = routed.loads(net)
        chosen = [load for load in loads if load[0] == following]
        if not chosen:
            chosen = [load for load in loads if load[0] in skip]
            if not chosen:
                raise Failed(f"{net} reaches neither {following} nor a cell taken out")
        first = chosen[0]
        ordered = [first] + [load for load in loads if load != first]

        def load_cell(load):
            if load == first and load[0] != following:
                return keep_cells.get(following, cell_name(routed.master(following))), entry_pin(following)
            if load[0] == sink_instance:
                return cell_name(routed.master(load[0])), load[1]
            return keep_cells.get(load[0], cell_name(routed.master(load[0]))), load[1]

        driver = routed.driver_pin(net)
        points = [routed.point(*driver)] + [routed.point(*load) for load in ordered]
        steps.append(Step(cell, points, [load_cell(load) for load in ordered], routed.wire(net, rules),
                          length=routed.design["nets"][net]["length"], port=number == 0, label=stage["instance"]))
        if last is not None and stage["instance"] == last:
            break
    return steps


# top of the core tree

SHARP = 0.15
ROOTS = ["mux2i_1", "mux2i_2", "mux2i_4", "mux2i_8", "mux2_1", "mux2_2", "mux2_4", "mux2_8"]
HUBS = ["clkinv_8", "clkinv_16", "clkbuf_8", "clkbuf_16"]
TOP_CELLS = HUBS + ["clkinv_4", "clkbuf_4"]
SUB_HUB_PITCH = 5.0


class Top:
    """The top of the core tree as routed: the core_clk pin, the root
    multiplexer, the hub, the sub-hubs beside it where there are any, and
    the first cells of the repeated paths, each with its first run, the
    first inverter at its end and the branch point where the path ends."""

    def __init__(self, routed, rules, path):
        names = [stage["instance"] for stage in path["stages"]]
        self.routed = routed
        self.rules = rules
        self.mux = names[1]
        self.hub = names[2]
        level = 3
        while level + 1 < len(names) and len(routed.loads(routed.output_net(names[level]))) != 1:
            level += 1
        if level > 4:
            raise Failed(f"the path to {path['sink']} has more than one level of sub-hubs above its first run")
        self.sub = names[3] if level == 4 else None
        self.far = names[level]
        self.first_inverter = names[level + 1]
        self.path_cell = cell_name(routed.master(self.far))
        self.pin = routed.point("PIN", names[0])
        self.port_net = names[0]
        self.port_length = routed.design["nets"][names[0]]["length"]
        self.mux_point = routed.point(self.mux, "Y")
        self.hub_point = routed.point(self.hub, "A")
        root_net = routed.output_net(self.mux)
        self.root_length = routed.design["nets"][root_net]["length"]
        self.root_wire = routed.wire(root_net, rules)
        hub_net = routed.output_net(self.hub)
        fans = [routed.output_net(head) for head, _ in routed.loads(hub_net)] if self.sub else [hub_net]
        self.paths = []
        groups = []
        for fan in fans:
            groups.append([])
            for instance, pin in routed.loads(fan):
                run_net = routed.output_net(instance)
                ends = routed.loads(run_net)
                if len(ends) != 1:
                    raise Failed(f"the first run {run_net} has {len(ends)} loads")
                self.paths.append({"cell": instance, "point": routed.point(instance, pin), "net": run_net,
                                   "run": routed.design["nets"][run_net]["length"], "end": routed.point(*ends[0]),
                                   "end_cell": cell_name(routed.master(ends[0][0])), "branch": self.branch(instance)})
                groups[-1].append(instance)
        self.paths.sort(key=lambda item: item["cell"] != self.far)
        if self.paths[0]["cell"] != self.far:
            raise Failed(f"{self.far} is not below the hub")
        index = {item["cell"]: number for number, item in enumerate(self.paths)}
        self.built_groups = [sorted(index[name] for name in group) for group in groups]

        # the nets that fan out to the path cells, for their wire and detour
        layers = collections.Counter()
        neighbours = collections.Counter()
        crossings = collections.Counter()
        routed_length = spans = 0.0
        for fan in fans:
            record = routed.design["nets"][fan]
            layers.update(record["layers"])
            neighbours.update(record["neighbours"])
            crossings.update(record["crossings"])
            points = [routed.point(*routed.driver_pin(fan))] + [routed.point(*load) for load in routed.loads(fan)]
            routed_length += record["length"]
            spans += spanning_length(points)
        self.stretch = routed_length / max(spans, 1.0)
        self.fan_wire = rules.net({"trunk": routed.design["nets"][fans[0]]["trunk"], "layers": layers,
                                   "neighbours": neighbours, "crossings": crossings})
        far = self.paths[0]
        self.run_stretch = far["run"] / max(manhattan(far["point"], far["end"]), 1.0)

    def branch(self, cell):
        """Centre of the taps at the end of the path that starts at cell,
        which the tree script takes for the path's direction."""
        while True:
            loads = self.routed.loads(self.routed.output_net(cell))
            if len(loads) == 1 and loads[0][0].startswith("core_trunk_"):
                cell = loads[0][0]
                continue
            taps = [self.routed.point(*load) for load in loads if load[0].startswith("core_tap_")]
            return centroid(taps) if taps else self.routed.point(cell, "Y")

    def sectors(self, count):
        """The paths in equal counts by the angle of their branch points
        round the hub, as the tree script splits them among its sub-hubs."""
        hub_x, hub_y = self.hub_point
        order = sorted(range(len(self.paths)), key=lambda number: math.atan2(
            self.paths[number]["branch"][1] - hub_y, self.paths[number]["branch"][0] - hub_x))
        count = max(1, min(count, len(order)))
        return [sorted(order[number * len(order) // count:(number + 1) * len(order) // count])
                for number in range(count)]

    def port(self, root):
        return Step(floor.PORT_DRIVER, [self.pin, self.mux_point], [(root, "A0")],
                    self.routed.wire(self.port_net, self.rules), length=self.port_length, port=True,
                    label="port driver")

    def run_step(self, item, cell=None):
        return Step(cell or self.path_cell, [item["point"], item["end"]], [(item["end_cell"], "A")],
                    self.routed.wire(item["net"], self.rules), length=item["run"],
                    label=f"first run {item['run']:.0f} um")

    def steps(self, root, hub, split=0, sub=None, shared=0, fan=None):
        """Steps from the pin to the first inverter of the farthest path."""
        steps = [self.port(root)]
        count = len(self.paths)
        path_input = (self.path_cell, "A")
        if shared:
            trunk = self.rules["trunk"]
            groups = destination_groups(self.paths, shared)
            heads = [centroid([self.paths[index]["point"] for index in group]) for group in groups]
            steps.append(Step(root, [self.mux_point, self.hub_point], [(hub, "A")], self.root_wire,
                              length=self.root_length))
            steps.append(Step(hub, [self.hub_point] + heads, [path_input] * len(heads), self.fan_wire,
                              stretch=self.stretch, label=f"hub {hub} to {len(heads)} first cells"))
            members = [self.paths[index] for index in groups[0]]
            ends = [item["end"] for item in members]
            if fan == "inverters":
                steps.append(Step(self.path_cell, [heads[0]] + ends, [(item["end_cell"], "A") for item in members],
                                  trunk, stretch=self.run_stretch,
                                  label=f"shared run to {len(members)} first inverters"))
                return mark_ahead(steps, 3)
            split_point = centroid(ends)
            spots = [(split_point[0] + 10.0 * number, split_point[1]) for number in range(len(members))]
            steps.append(Step(self.path_cell, [heads[0]] + spots, [path_input] * len(members), trunk,
                              length=self.run_stretch * manhattan(heads[0], split_point) + 10.0 * len(members),
                              label=f"shared run to {len(members)} path cells",
                              share=horizontal_share(heads[0], split_point)))
            steps.append(Step(self.path_cell, [spots[0], ends[0]], [(members[0]["end_cell"], "A")], trunk,
                              length=max(self.run_stretch * manhattan(spots[0], ends[0]), 10.0), label="path cell",
                              share=horizontal_share(spots[0], ends[0])))
            return mark_ahead(steps, 3)
        if split:
            groups = self.sectors(split)
            groups.sort(key=lambda group: 0 not in group)
            spots = [(self.hub_point[0] + SUB_HUB_PITCH * (number + 1), self.hub_point[1])
                     for number in range(len(groups))]
            if hub:
                steps.append(Step(root, [self.mux_point, self.hub_point], [(hub, "A")], self.root_wire,
                                  length=self.root_length))
                steps.append(Step(hub, [self.hub_point] + spots, [(sub, "A")] * len(spots), self.fan_wire,
                                  stretch=self.stretch, label=f"hub {hub} to {len(spots)} {sub}"))
            else:
                steps.append(Step(root, [self.mux_point] + spots, [(sub, "A")] * len(spots), self.fan_wire,
                                  stretch=self.stretch, label=f"root to {len(spots)} {sub}"))
            group = sorted(groups[0], key=lambda index: index != 0)
            steps.append(Step(sub, [spots[0]] + [self.paths[index]["point"] for index in group],
                              [path_input] * len(group), self.fan_wire, stretch=self.stretch,
                              label=f"{sub} to {len(group)} path cells"))
        elif hub:
            steps.append(Step(root, [self.mux_point, self.hub_point], [(hub, "A")], self.root_wire,
                              length=self.root_length))
            steps.append(Step(hub, [self.hub_point] + [item["point"] for item in self.paths], [path_input] * count,
                              self.fan_wire, stretch=self.stretch, label=f"hub {hub} to {count} path cells"))
        else:
            steps.append(Step(root, [self.mux_point] + [item["point"] for item in self.paths], [path_input] * count,
                              self.fan_wire, stretch=self.stretch, label=f"root to {count} path cells"))
        steps.append(self.run_step(self.paths[0]))
        return mark_ahead(steps, len(steps) - 1)


def mark_ahead(steps, end):
    """Marks the cells after the port and before the first run, which the
    sharp edge rule holds."""
    for number, step in enumerate(steps):
        step.ahead = 0 < number < end
    return steps


def manhattan(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def centroid(points):
    return tuple(float(value) for value in np.asarray(points, dtype=float).mean(axis=0))


def destination_groups(paths, count):
    """The paths in groups by where their first runs end, the farthest
    path's group first."""
    groups = floor.kmeans([item["end"] for item in paths], [1.0] * len(paths), count, balanced=True)
    groups = [sorted(group, key=lambda index: index != 0) for group in groups]
    groups.sort(key=lambda group: 0 not in group)
    return groups


class Tails:
    """The rest of path (a) from its first trunk inverter as routed, with
    the tap cell that the tree script puts there for the edge that reaches
    it (an inverter where the cells from the root leave the clock inverted)
    at every tap of the branch point that drives it, and the leaf as built
    or one given."""

    def __init__(self, cells, routed, rules, path, first, settings):
        self.inverter = settings["core_tap_inverter"]
        self.buffer = settings["core_tap_buffer"]
        names = [stage["instance"] for stage in path["stages"]]
        taps = [name for name in names if name.startswith("core_tap_")]
        if not taps:
            raise Failed(f"the path to {path['sink']} passes no core tap")
        self.tap = taps[0]
        self.built_tap = cell_name(routed.master(self.tap))
        branch = routed.output_net(names[names.index(self.tap) - 1])
        self.neighbours = [load for load, _ in routed.loads(branch) if load.startswith("core_tap_")]
        self.whole = {}
        self.steps = {}
        for cell in (self.inverter, self.buffer):
            steps = routed_steps(routed, rules, path, keep_cells={tap: cell for tap in self.neighbours})
            starts = [number for number, step in enumerate(steps) if step.label == first]
            if not starts:
                raise Failed(f"the path to {path['sink']} does not pass {first}")
            self.start = starts[0]
            self.whole[cell] = steps
            self.steps[cell] = steps[self.start:]
        self.offset = [number for number, step in enumerate(self.steps[self.buffer]) if step.label == self.tap][0]
        self.before = inversions(cells, self.steps[self.buffer][:self.offset])

    def choose(self, cells, top):
        odd = (inversions(cells, top) + self.before) % 2 == 1
        return self.inverter if odd else self.buffer

    def tail(self, tap, leaf=None):
        steps = self.steps[tap]
        return steps if leaf is None else steps[:self.offset + 1] + leaf


def top_result(cells, label, steps, tails, spec=None, leaf=None):
    """A top timed along the whole of path (a) for the rising edge at
    core_clk, the edge that reaches the registers rising, with the tap that
    its parity calls for. The other edge is timed on the top alone against
    the slew limit."""
    tap = tails.choose(cells, steps)
    rows = run(cells, steps + tails.tail(tap, leaf))
    count = len(steps)
    if rows[count + tails.offset]["edge"] != "rise":
        raise Failed(f"{label}: the tap leaves the gate of path (a) a falling edge")
    other = run(cells, steps, edge="fall")
    ahead = [number for number, step in enumerate(steps) if step.ahead]
    sharpest = max(ahead, key=lambda number: rows[number]["driver_slew"])
    other_slew = max(other[number]["driver_slew"] for number in ahead)
    return {"label": label, "spec": spec, "rows": rows, "count": count, "first": rows[count - 1]["arrival"],
            "trunk_edge": rows[count - 1]["edge"], "tap": tap, "tap_in": rows[count + tails.offset - 1]["arrival"],
            "gate": rows[count + tails.offset]["arrival"], "sink": rows[-1]["arrival"],
            "edge_slew": rows[sharpest]["driver_slew"], "edge_cell": rows[sharpest]["label"],
            "other_slew": other_slew,
            "sharp": (rows[sharpest]["driver_slew"] <= SHARP + 1e-9 and other_slew <= floor.SLEW_LIMIT
                      and max(row["slew"] for row in rows[:count]) <= floor.SLEW_LIMIT),
            "slowest": max(rows[1:count], key=lambda row: row["stage"]), "run_slew": rows[count - 1]["slew"]}


def top_tables(cells, top, tails, root):
    hubs = [top_result(cells, f"{root}, hub {hub}", top.steps(root=root, hub=hub), tails, dict(root=root, hub=hub))
            for hub in HUBS]
    splits = []
    for count in range(2, 7):
        options = []
        for hub in [None] + HUBS:
            for sub in HUBS:
                spec = dict(root=root, hub=hub, split=count, sub=sub)
                label = f"{root}, {'hub ' + hub + ', ' if hub else ''}{count} {sub}"
                options.append(top_result(cells, label, top.steps(**spec), tails, spec))
        splits.append((count, options))
    shared = []
    for count in range(2, 7):
        options = []
        for hub in ("clkinv_8", "clkinv_16", "clkbuf_16"):
            for fan in ("inverters", "buffers"):
                spec = dict(root=root, hub=hub, shared=count, fan=fan)
                label = f"{root}, hub {hub}, {count} shared runs to {fan}"
                options.append(top_result(cells, label, top.steps(**spec), tails, spec))
        shared.append((count, options))
    by_root = []
    for name in [name for name in ROOTS if cells.has(name)]:
        options = []
        for hub in HUBS:
            spec = dict(root=name, hub=hub)
            options.append(top_result(cells, f"{name}, hub {hub}", top.steps(**spec), tails, spec))
        for count in range(2, 7):
            for hub in [None] + HUBS:
                for sub in HUBS:
                    spec = dict(root=name, hub=hub, split=count, sub=sub)
                    label = f"{name}, {'hub ' + hub + ', ' if hub else ''}{count} {sub}"
                    options.append(top_result(cells, label, top.steps(**spec), tails, spec))
        by_root.append((name, options))
    return hubs, splits, shared, by_root


def best_of(options):
    kept = [option for option in options if option["sharp"]]
    return min(kept, key=lambda option: option["sink"]) if kept else None


def sharp_loads(cells, names, slew=0.10):
    """The load at which each cell's falling and rising outputs reach the
    sharp slew, for an input slew given."""
    rows = []
    for name in names:
        if not cells.has(name):
            continue
        related = "A0" if name.startswith("mux") else None
        limits = {}
        for edge in ("rise", "fall"):
            _, slew_of, out = cells.table(name, slew, edge, related)
            low, high = 0.0, 2.0
            if slew_of(low) > SHARP:
                limits[out] = 0.0
                continue
            for _ in range(50):
                middle = (low + high) / 2
                if slew_of(middle) > SHARP:
                    high = middle
                else:
                    low = middle
            limits[out] = low
        rows.append((name, cells.input_cap(name, "rise", related), limits["fall"], limits["rise"]))
    return rows


# leaves

LEAF_COUNTS = [4, 6, 8, 10, 12, 16]
LEAF_SPANS = [60.0, 100.0, 150.0, 200.0]
LEAF_FORMS = [("gate", "sdlclkp_4 to its registers"), ("gate+clkbuf_16", "sdlclkp_4 and a clkbuf_16 beside it"),
              ("clkbuf_16", "group cell clkbuf_16"), ("clkbuf_8", "group cell clkbuf_8")]
PIN_MARGIN = 0.120
PIN_LIMIT = 0.150


def leaf_steps(form, count, span, flop, wire, stretch):
    points = box_points(count, span)
    centre = (0.0, 0.0)
    registers = [(flop, "CLK")] * count
    if form == "gate":
        return [Step("sdlclkp_4", [centre] + points, registers, wire, stretch=stretch)]
    if form == "gate+clkbuf_16":
        beside = (5.0, 0.0)
        return [Step("sdlclkp_4", [centre, beside], [("clkbuf_16", "A")], wire, length=10.0),
                Step("clkbuf_16", [beside] + points, registers, wire, stretch=stretch)]
    return [Step(form, [centre] + points, registers, wire, stretch=stretch)]


def leaf_table(corners, flop, stretch):
    """Delay at ss from the leaf cell's input to its latest register and
    the worst clock-pin slew at tt, for every form, count and span."""
    table = {}
    for form, _ in LEAF_FORMS:
        for count in LEAF_COUNTS:
            for span in LEAF_SPANS:
                figures = {}
                for corner, (cells, wires, slew) in corners.items():
                    rows = run(cells, leaf_steps(form, count, span, flop, wires["default"], stretch), slew)
                    figures[corner] = {"delay": rows[-1]["arrival"], "slew": rows[-1]["worst_slew"],
                                       "load": rows[-1]["total"]}
                table[(form, count, span)] = figures
    return table


def largest_leaf(table, form):
    """The group of most registers, and then widest span, whose clock pins
    stay within the margin at tt."""
    kept = [(count, span) for (name, count, span), figures in table.items()
            if name == form and figures["tt"]["slew"] <= PIN_MARGIN]
    if not kept:
        return None
    return max(kept, key=lambda item: (item[0], item[1]))


# designed trees

class Plan:
    """Sizes of a designed tree, from the settings of the tree script and
    the leaf chosen."""

    def __init__(self, settings, leaf_form, leaf_count, leaf_span, flop):
        self.stage = float(settings["core_stage_length"])
        self.tap_leaves = int(settings["core_tap_leaves"])
        self.tap_span = float(settings["core_tap_span"])
        self.branch_taps = int(settings["core_branch_taps"])
        self.leaf_form = leaf_form
        self.leaf_count = leaf_count
        self.leaf_span = leaf_span
        self.flop = flop


def leaf_input(form):
    return ("sdlclkp_4", "CLK") if form.startswith("gate") else (form, "A")


def tree_steps(cells, wires, plan, root, hub, sinks, distance, stretch, tap_span, tap_leaves, share):
    """From the root to the latest register along the farthest path: the
    root, a hub beside it driving one path cell a path, the trunk of
    repeated clkinv_16 stages to the tap, the tap cell driving its leaves,
    and the leaf. The paths are counted for taps of the tree script's
    largest size, the farthest tap has the size given. The trunk runs in
    the mix of directions given by share, its horizontal part."""
    trunk = wires["trunk"]
    leaves = math.ceil(sinks / plan.leaf_count)
    taps = math.ceil(leaves / plan.tap_leaves)
    paths = max(1, math.ceil(taps / plan.branch_taps))
    steps = [Step(root, [(0.0, 0.0), (6.0, 0.0)], [(hub, "A")], trunk, length=6.0, label=f"root {root}")]
    spots = [(6.0 + 10.0 * number, 0.0) for number in range(1, paths + 1)]
    steps.append(Step(hub, [(6.0, 0.0)] + spots, [("clkbuf_16", "A")] * paths, trunk,
                      length=10.0 * paths, label=f"hub {hub} to {paths} paths"))
    length = max(distance - tap_span / 2 - plan.leaf_span / 2, 10.0)
    runs = []
    while length > 1e-6:
        runs.append(min(plan.stage, length))
        length -= runs[-1]
    cells_before = [root, hub, "clkbuf_16"] + ["clkinv_16"] * (len(runs) - 1)
    odd = sum(cells.inverting(cell, "A0" if cell.startswith("mux") else None) for cell in cells_before) % 2
    tap = "clkinv_16" if odd else "clkbuf_16"
    for number, reach in enumerate(runs):
        cell = "clkbuf_16" if number == 0 else "clkinv_16"
        load = ("clkinv_16", "A") if number + 1 < len(runs) else (tap, "A")
        steps.append(straight(cell, reach, load, trunk, share, label=f"{'path cell' if number == 0 else 'trunk'} "
                                                                    f"{cell} {reach:.0f} um"))
    points = box_points(tap_leaves, tap_span)
    steps.append(Step(tap, [(0.0, 0.0)] + points, [leaf_input(plan.leaf_form)] * tap_leaves, wires["default"],
                      stretch=stretch, label=f"tap {tap} to {tap_leaves} leaves over {tap_span:.0f} um"))
    steps += leaf_steps(plan.leaf_form, plan.leaf_count, plan.leaf_span, plan.flop, wires["default"], stretch)
    steps[-1].label = f"leaf {plan.leaf_form}, {plan.leaf_count} registers over {plan.leaf_span:.0f} um"
    return steps, {"leaves": leaves, "taps": taps, "paths": paths, "runs": runs, "tap": tap, "hub": hub,
                   "root": root, "tap_span": tap_span, "tap_leaves": tap_leaves}


TAP_SPANS = [200.0, 300.0, 400.0]


def best_tree(cells, wires, plan, front, roots, sinks, points, far_point, distance, stretch):
    """The fastest designed tree over root and hub cells and tap sizes,
    whose root and hub keep a sharp edge. A tap takes the leaves that the
    sinks around the farthest one fill, at most the tree script's count."""
    best = None
    share = horizontal_share(front(roots[0])[-1].points[-1], far_point)
    points = np.asarray(points, dtype=float)
    for tap_span in TAP_SPANS:
        near = int((np.abs(points - np.asarray(far_point)).max(axis=1) <= tap_span / 4).sum())
        tap_leaves = max(1, min(plan.tap_leaves, math.ceil(near / plan.leaf_count)))
        for root in roots:
            for hub in HUBS:
                steps, sizes = tree_steps(cells, wires, plan, root, hub, sinks, distance, stretch, tap_span,
                                          tap_leaves, share)
                front_steps = front(root)
                rows = run(cells, front_steps + steps)
                top = rows[len(front_steps):len(front_steps) + 2]
                if max(row["driver_slew"] for row in top) > SHARP:
                    continue
                if best is None or rows[-1]["arrival"] < best[0][-1]["arrival"]:
                    best = (rows, sizes, front_steps + steps)
    if best is None:
        raise Failed("no designed tree keeps its root and hub sharp")
    return best


def farthest(grid, root, points):
    start = grid.free(root)
    offset = manhattan(root, grid.point(start))
    ways = [grid.way(start, point) + offset for point in points]
    index = int(np.argmax(ways))
    return ways[index], index


# inputs

def read_settings(path):
    if not os.path.exists(path):
        raise Failed(f"{path} is missing")
    values = {}
    for line in open(path):
        match = re.match(r"^set (\w+) (\S+)\s*$", line.strip())
        if match:
            values[match.group(1)] = match.group(2).replace(KIT, "")
    needed = ("macro_halo", "core_trunk_pitch", "core_stage_length", "core_tap_leaves", "core_tap_span",
              "core_branch_taps", "core_tap_inverter", "core_tap_buffer", "core_root_cell", "core_hub_cell",
              "scan_branch_pitch", "scan_branch_cell", "scan_clock_pin")
    for name in needed:
        if name not in values:
            raise Failed(f"{path} does not set {name}")
    return values


def read_die(path, design):
    """Die and rows of a DEF, for the trunk grid."""
    design["die"] = None
    design["rows"] = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["DIEAREA"]:
                design["die"] = [float(word) for word in words if re.match(r"^-?\d+$", word)]
            elif words[:1] == ["ROW"]:
                design["rows"].append((words[2], int(words[3]), int(words[4]), int(words[7]), int(words[9]),
                                       int(words[11]), int(words[12])))
            elif words[:1] == ["COMPONENTS"]:
                break
    if not design["die"] or not design["rows"]:
        raise Failed(f"{path} has no die or rows")


def trace_sinks(path):
    if not os.path.exists(path):
        raise Failed(f"{path} is missing")
    sinks = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("sink "):
                words = line.split()
                sinks.append((floor.plain(words[1]), float(words[3])))
    if not sinks:
        raise Failed(f"{path} holds no sink")
    return sinks


def leaf_stretch(routed):
    """Routed length over the spanning tree of the pins, median of the
    default-rule clock nets of three loads or more."""
    ratios = []
    for name, net in routed.design["nets"].items():
        if not net["clock"] or net["trunk"] or len(net["pins"]) < 4 or net["length"] <= 0:
            continue
        try:
            points = [routed.point(*routed.driver_pin(name))] + [routed.point(*load) for load in routed.loads(name)]
        except (Failed, KeyError):
            continue
        span = spanning_length(points)
        if span > 20.0:
            ratios.append(net["length"] / span)
    if len(ratios) < 10:
        raise Failed("too few routed leaf nets to measure their detour")
    return float(np.median(ratios)), len(ratios)


# report

def table(header, rows, widths):
    """Left-aligned first column, the others right-aligned."""
    def line(values):
        return "  ".join(f"{value:<{width}}" if index == 0 else f"{value:>{width}}"
                         for index, (value, width) in enumerate(zip(values, widths)))
    return [line(header), line(["-" * width for width in widths])] + [line(row) for row in rows]


def path_table(name, results, models):
    rows = []
    totals = collections.Counter()
    base = results[models[0]]
    for number, row in enumerate(base):
        values = [row["instance"][:40], row["cell"], row["edge"], str(row["loads"]), f"{row['length']:.0f}",
                  f"{row['routed']:.3f}"]
        totals["routed"] += row["routed"]
        for model in models:
            other = results[model][number]
            values += [f"{other['delay']:.3f}", f"{other['delay'] - row['routed']:+.3f}"]
            totals[model] += other["delay"]
        rows.append(values)
    final = ["total", "", "", "", "", f"{totals['routed']:.3f}"]
    for model in models:
        final += [f"{totals[model]:.3f}", f"{totals[model] - totals['routed']:+.3f}"]
    rows.append(final)
    header = ["stage", "cell", "out", "loads", "wire um", "routed"]
    widths = [40, 10, 4, 5, 7, 7]
    for model in models:
        header += [model[:10], "error"]
        widths += [10, 6]
    return [name] + table(header, rows, widths), {model: totals[model] - totals["routed"] for model in models}


DOMAINS = ("core", "pkt", "cell", "reg")
CHECKED = (("a", "a", "core tree, latest path without delay cells", None),
           ("b", "b", "packet tree, latest path", None),
           ("c core", "shift core", "scan_clk branch to the core root (shift)", "u_core_clk_mux.mux_cell"),
           ("c pkt", "shift pkt", "scan_clk branch to the packet root (shift)", "u_pkt_clk_mux.mux_cell"),
           ("c cell", "shift cell", "scan_clk branch to the cell root (shift)", "u_cell_clk_mux.mux_cell"),
           ("s cell", "shift cell", "cell tree in shift, latest path through its root", None))
BALANCING = {"clkbuf_1", "clkbuf_2", "buf_2", "clkdlybuf4s50_1", "clkdlybuf4s50_2"}


def read_paths(traces):
    files = {"core": "func_core_clk.txt", "pkt": "func_pkt_clk.txt", "cell": "func_cell_clk.txt",
             "reg": "func_reg_clk.txt", "shift": "shift_scan_clk.txt"}
    files = {key: os.path.join(traces, name) for key, name in files.items()}
    paths = read_traces(files["core"], {
        "a": lambda block: not any(stage["instance"].startswith("core_pad_") for stage in block["stages"]),
        "core": lambda block: True})
    paths.update(read_traces(files["pkt"], {"b": lambda block: True}))
    paths.update(read_traces(files["cell"], {"cell": lambda block: True}))
    paths.update(read_traces(files["reg"], {"reg": lambda block: True}))
    paths.update(read_traces(files["shift"], {f"shift {domain}": passes(f"u_{domain}_clk_mux.mux_cell")
                                              for domain in DOMAINS}))
    return paths, files


def run_report(layout, args):
    settings = read_settings(layout["settings"])
    lefs, sites = floor.read_lefs(args.lefs)
    tracks = read_tracks(args.lefs)
    paths, path_files = read_paths(layout["traces"])
    instances = {stage["instance"] for path in paths.values() for stage in path["stages"]}
    design = read_routed(layout["def"], tracks, ["core_clk", "pkt_clk", "cell_clk", "reg_clk", "scan_clk"], instances)
    read_die(layout["def"], design)
    routed = Routed(design, lefs)

    # cells at both corners
    macro_caps = floor.read_macro_clock_caps(args.macro_libs)
    masters = {cell_name(master) for master, _, _, _ in design["components"].values() if master.startswith(KIT)}
    wanted = masters | set(TOP_CELLS) | {"mux2i_4", "mux2_8", "sdlclkp_4", floor.PORT_DRIVER,
                                         settings["core_tap_inverter"], settings["core_tap_buffer"]}
    corner_cells = {corner: Cells(path, wanted, macro_caps, ROOTS)
                    for corner, path in (("ss", args.liberty), ("tt", args.liberty_tt))}
    cells = corner_cells["ss"]

    # wires of both corners
    traced = set()
    for path in paths.values():
        for number, stage in enumerate(path["stages"]):
            traced.add(stage["instance"] if number == 0 else routed.output_net(stage["instance"]))
    clock_nets = {name for name, net in design["nets"].items() if net["clock"]}
    extracted, names = read_spef(layout["spef"], clock_nets | traced, traced)
    extracted_tt, _ = read_spef(layout["spef_tt"], clock_nets, set())
    rules, found = calibrate(design, extracted, "ss")
    rules_tt, found_tt = calibrate(design, extracted_tt, "tt")
    before = rule_wires(args.rules)
    stretch, stretch_nets = leaf_stretch(routed)
    context = {"extracted": extracted, "names": names, "rules": {"calibrated": rules, "rules": before}}

    out = ["corner ss (1.60 V, 100 C) unless marked tt (1.80 V, 25 C); no derates; SRAM clock pins from their typical "
           "views, so figures at the macros are estimates", ""]

    # calibration
    out.append("wire of the routed clock nets, fitted to the extraction: C by layer for the wire alone, for each um of "
               "another net on the nearest track beside it (the next but one for the trunk rule, whose spacing is "
               "double) and for each wire of another net crossing it on the layers below and above; R by layer and for "
               "each via on a routed net, by layer and a via stack at each pin on a designed one; the trunk rule takes "
               "the default rule's designed R on met1 and met2 and has one C for both")
    rows = []
    for corner, values, fitted in (("ss", found, rules), ("tt", found_tt, rules_tt)):
        for kind in ("trunk", "default"):
            item = values[kind]
            per_layer = fitted.layers[kind]
            rows.append([f"{kind} {corner}", str(item["nets"]), f"{item['length'] / 1000:.1f}"]
                        + ["/".join(f"{value * 1000:.3f}" for value in per_layer[layer][1:]) for layer in LAYERS]
                        + [f"{per_layer[layer][0]:.2f}" for layer in LAYERS] + [f"{fitted.stacks[kind]:.1f}"])
    out += table(["rule", "nets", "mm"] + [f"C {layer}" for layer in LAYERS] + [f"R {layer}" for layer in LAYERS]
                 + ["R pin"], rows, [12, 5, 6] + [17] * 4 + [7] * 4 + [6])
    out.append("C in fF/um alone / fF for each um of a neighbour / fF for each crossing; R of designed nets in ohm/um "
               "and ohm a pin")
    rows = []
    for corner, fitted in (("ss", rules), ("tt", rules_tt)):
        for kind in ("trunk", "default"):
            per_layer, per_via = fitted.routed_r[kind]
            rows.append([f"{kind} {corner}"] + [f"{per_layer[layer]:.3f}" for layer in LAYERS]
                        + [f"{per_via[layer]:.2f}" for layer in VIA_LAYERS])
    out += table(["routed R", "met1", "met2", "met3", "met4", "via li1", "via met1", "via met2", "via met3"], rows,
                 [12, 6, 6, 6, 6, 8, 8, 8, 8])
    out.append("R of routed nets in ohm/um by layer and ohm for each via by the layer it starts from; the vias that the "
               "pins need stand at the pins, the rest along the wire")
    rows = []
    for corner, values in (("ss", found), ("tt", found_tt)):
        for kind in ("trunk", "default"):
            item = values[kind]
            spread = item["c_spread"]
            rows.append([f"{kind} {corner}", str(item["long"]), f"{item['c'] * 1000:.4f}",
                         f"{spread[0]:.3f}-{spread[1]:.3f}", f"{item['errors']['c'][0]:.3f}",
                         f"{item['errors']['c'][1]:.3f}", f"{item['errors']['r'][0]:.3f}",
                         f"{item['errors']['r'][1]:.3f}"])
    out += table(["rule", "nets", "C fF/um", "10-90%", "C error", "average", "R error", "average"], rows,
                 [12, 5, 8, 11, 7, 7, 7, 7])
    out.append("errors: rms of the relative error of each net over 300 um, of the fit (R with the net's vias) against "
               "the earlier average wire (C as the total over the length, R along it plus a via stack a pin)")
    for kind in ("trunk", "default"):
        lengths = found[kind]["layers"]
        shares = rules.shares[kind]
        out.append(f"{kind} rule by layer: " + ", ".join(
            f"{layer} {lengths[layer] / 1000:.1f} mm ({rules.crowding[kind][layer][0]:.2f} um of neighbour and "
            f"{rules.crowding[kind][layer][1]:.2f} crossings a um)" for layer in LAYERS)
            + "; designed runs: horizontal " + ", ".join(f"{layer} {part:.2f}" for layer, part in shares["h"].items())
            + ", vertical " + ", ".join(f"{layer} {part:.2f}" for layer, part in shares["v"].items()))
    for kind, wire in before.wires.items():
        out.append(f"{kind}, max rules (before): C {wire.horizontal[1] * 1000:.4f} fF/um, R {wire.horizontal[0]:.3f} "
                   "ohm/um, no via stacks")
    out.append(f"detour of leaf nets: routed length {stretch:.2f} times the spanning tree of the pins (median of "
               f"{stretch_nets} default-rule clock nets of three loads or more)")
    out.append("")

    # traced paths re-timed
    models = ["extracted", "calibrated", "rules"]
    errors = {}
    for name, key, title, end in CHECKED:
        path = paths[key]
        results = {model: retime(path, routed, cells, model, context, end) for model in models}
        target = f"to the input after {end}" if end else f"to {path['sink']} at {path['arrival']:.3f} ns"
        lines, error = path_table(f"({name}) {title}, {target}", results, models)
        out += lines + [""]
        errors[name] = error["calibrated"]
    worst = max(abs(value) for value in errors.values())
    out.append("routed: arrival at the next cell's input (or the sink) less that at the cell's own input, from the "
               "trace; out: the output edge; extracted: the stage model on the extracted network; calibrated: on the "
               "calibrated wire over the pins' places, stretched to the routed length, on the net's routed layers; "
               "rules: the earlier model (whole load on the driver, max extraction rules)")
    out.append("calibration check: path total errors " + ", ".join(f"({name}) {value:+.3f}" for name, value in
                                                                  errors.items())
               + f" ns; largest {worst:.3f} ns against a tolerance of {args.tolerance:.3f} ns")
    for key in ("shift reg",):
        end = "u_reg_clk_mux.mux_cell"
        rows = retime(paths[key], routed, cells, "calibrated", context, end)
        traced_total = sum(row["routed"] for row in rows)
        modelled = sum(row["delay"] for row in rows)
        out.append(f"not in the check, the branch to {end}: routed {traced_total:.3f} ns, calibrated {modelled:.3f} ns "
                   f"({modelled - traced_total:+.3f})")
    out.append("")

    # a: top of the core tree
    whole_a = routed_steps(routed, rules, paths["a"])
    rows_a = run(cells, whole_a)
    if abs(rows_a[-1]["arrival"] - sum(row["delay"] for row in retime(paths["a"], routed, cells, "calibrated",
                                                                     context))) > 1e-3:
        raise Failed("the steps of path (a) do not give its calibrated timing")
    top = Top(routed, rules, paths["a"])
    tails = Tails(cells, routed, rules, paths["a"], top.first_inverter, settings)
    if tails.built_tap not in (tails.inverter, tails.buffer):
        raise Failed(f"the tap of path (a) is {tails.built_tap}, neither of the settings' tap cells")
    built_steps = mark_ahead(tails.whole[tails.built_tap][:tails.start], tails.start - 1)
    built = top_result(cells, "as built", built_steps, tails)
    if built["tap"] != tails.built_tap:
        raise Failed(f"the parity of path (a) calls for a {built['tap']} tap where the layout has {tails.built_tap}")
    stage_at = {stage["instance"]: stage for stage in paths["a"]["stages"]}
    names_a = [stage["instance"] for stage in paths["a"]["stages"]]
    gate_name = names_a[names_a.index(tails.tap) + 1]
    traced_a = {"first": stage_at[top.first_inverter]["input"], "tap_in": stage_at[tails.tap]["input"],
                "gate": stage_at[gate_name]["input"], "sink": paths["a"]["arrival"]}
    root = cell_name(routed.master(top.mux))
    built_spec = dict(root=root, hub=cell_name(routed.master(top.hub)))
    if top.sub:
        built_spec.update(split=len(top.built_groups), sub=cell_name(routed.master(top.sub)))
    script_spec = dict(root=settings["core_root_cell"], hub=settings["core_hub_cell"])
    if int(settings.get("core_sub_hubs", "0")) > 0 and "core_sub_hub_cell" in settings:
        script_spec.update(split=int(settings["core_sub_hubs"]), sub=settings["core_sub_hub_cell"])
    script_label = ", ".join([f"settings: {script_spec['root']}", f"hub {script_spec['hub']}"]
                             + ([f"{script_spec['split']} {script_spec['sub']}"] if "split" in script_spec else []))
    built_label = ", ".join([f"as built: {built_spec['root']}", f"hub {built_spec['hub']}"]
                            + ([f"{built_spec['split']} {built_spec['sub']}"] if "split" in built_spec else []))
    scripted = top_result(cells, script_label, top.steps(**script_spec), tails, script_spec)
    hubs, splits, shared, by_root = top_tables(cells, top, tails, root)

    out.append(f"a. top of the core tree, core_clk pin to the first inverter of path (a) ({top.first_inverter}, at the end "
               f"of the run of {top.far}), and the whole of path (a) on from it as routed, with the tap that the "
               "edge reaching it calls for; ss")
    out.append(f"sharp edge: {SHARP:.2f} ns of output slew at ss; loads at which each cell's falling and rising outputs "
               "reach it from 0.10 ns at its input:")
    sharp_rows = sharp_loads(cells, ROOTS + TOP_CELLS)
    out += table(["cell", "input pF", "falling pF", "rising pF"],
                 [[name, f"{cap:.4f}", f"{fall:.3f}", f"{rise:.3f}"] for name, cap, fall, rise in sharp_rows],
                 [10, 9, 10, 10])
    limit = {name: min(fall, rise) for name, _, fall, rise in sharp_rows}
    per_hub = int(limit["clkinv_16"] // cells.input_cap("clkinv_16", "rise"))
    out.append(f"the rule holds on the edge that reaches the registers rising; the other edge is held to the "
               f"{floor.SLEW_LIMIT:.1f} ns limit. A clkinv_16 as first path cell would allow {per_hub} of them on a "
               f"sharp clkinv_16, so {math.ceil(len(top.paths) / max(per_hub, 1))} sub-hubs for the {len(top.paths)} "
               "paths, past the split counts below")
    out.append("the kit has " + ", ".join(name for name in ROOTS if cells.has(name)) + "; no "
               + ", ".join(name for name in ROOTS if not cells.has(name)))
    out.append(f"the tap of path (a) and the {len(tails.neighbours) - 1} other taps on its branch point are "
               f"{tails.inverter} where the cells from the root to them invert an odd number of times and "
               f"{tails.buffer} where even, as the tree script chooses them; as built they are {tails.built_tap}")
    out.append(f"paths below the hub: {len(top.paths)}"
               + (f", routed in groups of {', '.join(str(len(group)) for group in top.built_groups)} under "
                  f"{len(top.built_groups)} sub-hubs" if top.sub else ", driven by the hub itself")
               + f"; nets to the path cells stretched {top.stretch:.2f} times their spanning tree, sub-hubs "
                 f"{SUB_HUB_PITCH:.0f} um apart beside the hub in the model")
    if top.sub:
        moved = 0
        for group in top.sectors(len(top.built_groups)):
            moved += len(group) - max(len(set(group) & set(built_group)) for built_group in top.built_groups)
        out.append(f"the tree script's sectors (equal counts by the angle of each path's branch point round the hub) "
                   f"put {moved} of the {len(top.paths)} paths under another sub-hub than the routed layout")
    out.append("")

    def top_row(result, name=None):
        count = result["count"]
        terms = " + ".join(f"{row['stage']:.3f}" for row in result["rows"][:count])
        slowest = result["slowest"]
        reason = f"{slowest['label'][:28]} {slowest['stage']:.3f} ns into {slowest['ceff'] * 1000:.0f} of " \
                 f"{slowest['total'] * 1000:.0f} fF"
        return [(name or result["label"])[:56], terms, f"{result['first']:.3f}", result["trunk_edge"],
                f"{result['tap_in']:.3f}", result["tap"], f"{result['sink']:.3f}", f"{result['edge_slew']:.3f}",
                "met" if result["sharp"] else "no", f"{result['run_slew']:.3f}", reason]

    top_rows = [top_row(built, built_label),
                ["  routed (trace)", "", f"{traced_a['first']:.3f}", "", f"{traced_a['tap_in']:.3f}", "",
                 f"{traced_a['sink']:.3f}", "", "", "", ""],
                top_row(scripted)]
    top_rows += [top_row(result) for result in hubs if result["spec"] != built_spec]
    for count, options in splits:
        best = best_of(options)
        top_rows.append(top_row(best) if best else [f"split into {count}", "none keeps a sharp edge"] + [""] * 9)
    for count, options in shared:
        for fan in ("buffers", "inverters"):
            kind = [option for option in options if option["spec"]["fan"] == fan]
            top_rows.append(top_row(best_of(kind) or min(kind, key=lambda option: option["sink"])))
    widths = [56, 44, 6, 5, 6, 9, 6, 5, 4, 5, 44]
    header = ["structure", "stage terms to the first inverter (ns)", "first", "edge", "tap in", "tap", "sink",
              "slew", "rule", "run", "set by"]
    out += table(header, top_rows, widths)
    out.append("stage terms: port driver, root and each cell to the next cell's input; first: at the first inverter's "
               "input; edge: the edge there; tap in: at the tap's input; tap: the tap cell for that edge; sink: at "
               "the register of path (a); slew: the slowest output slew of the cells before the first run; rule: that "
               "slew sharp, the other edge and every input slew within the limit; run: slew at the first inverter; "
               "set by: the largest stage, its effective and its whole load")
    out.append("")
    out.append(f"split hub, {root} and a clkinv_8 hub: at the register of path (a), and the slowest edge before the "
               "first run (rule met or not)")
    rows = []
    for count, options in splits:
        values = [str(count)]
        for sub in HUBS:
            option = [item for item in options if item["spec"]["hub"] == "clkinv_8" and item["spec"]["sub"] == sub][0]
            values.append(f"{option['sink']:.3f} {option['edge_slew']:.3f} {'met' if option['sharp'] else 'no'}")
        rows.append(values)
    out += table(["sub-hubs"] + HUBS, rows, [8] + [17] * len(HUBS))
    out.append("")
    out.append("best structure for each root cell, every cell before the first run within the sharp edge:")
    root_rows = []
    best_tops = []
    for name, options in by_root:
        best = best_of(options)
        if best:
            best_tops.append(best)
            root_rows.append(top_row(best))
        else:
            sharpest = min(options, key=lambda option: option["edge_slew"])
            root_rows.append([name, f"none; the sharpest edge is {sharpest['edge_slew']:.3f} ns ({sharpest['label']})"]
                             + [""] * 9)
    out += table(header, root_rows, widths)
    if not best_tops:
        raise Failed("no top of the core tree keeps a sharp edge")
    best_top = min(best_tops, key=lambda option: option["sink"])
    out.append(f"best top: {best_top['label']}, {best_top['sink']:.3f} ns at the register of path (a) against "
               f"{built['sink']:.3f} ns as built in the model ({traced_a['sink']:.3f} ns routed)")
    out.append("")

    # b: leaves
    core_sinks = trace_sinks(path_files["core"])
    flops = collections.Counter()
    for name, _ in core_sinks:
        instance, pin = name.rsplit("/", 1)
        if pin == "CLK":
            flops[cell_name(routed.master(instance))] += 1
    flop = max(flops, key=lambda master: (cells.pin_cap(master, "CLK", "rise"), flops[master]))
    common = flops.most_common(1)[0][0]
    tap_index = tails.start + tails.offset
    rows_a_tt = run(corner_cells["tt"], routed_steps(routed, rules_tt, paths["a"]))
    leaf_slews = {"ss": rows_a[tap_index]["slew"], "tt": rows_a_tt[tap_index]["slew"]}
    corners = {"ss": (cells, rules, leaf_slews["ss"]), "tt": (corner_cells["tt"], rules_tt, leaf_slews["tt"])}
    leaves = leaf_table(corners, flop, stretch)
    out.append("b. leaves: delay at ss from the leaf cell's input to its latest register, and the worst clock-pin slew "
               "at tt")
    out.append("register clock pins of the core tree: " + ", ".join(
        f"{master} {count} ({cells.pin_cap(master, 'CLK', 'rise') * 1000:.2f} fF ss, "
        f"{corner_cells['tt'].pin_cap(master, 'CLK', 'rise') * 1000:.2f} fF tt)" for master, count in flops.most_common()))
    out.append(f"every register is taken as {flop}, the largest clock pin among them (most common: {common}); registers "
               "on a square grid whose half perimeter is the span, the leaf cell at its centre, the net stretched as "
               "the routed leaf nets")
    out.append(f"input slew at the leaf cell: {leaf_slews['ss']:.3f} ns at ss and {leaf_slews['tt']:.3f} ns at tt, "
               f"the tap of path (a) ({tails.tap}) in the model at each corner; margin: {PIN_MARGIN * 1000:.0f} ps "
               f"at tt against sign-off's {PIN_LIMIT * 1000:.0f} ps")
    out.append("")
    for form, title in LEAF_FORMS:
        out.append(f"{title}: delay ss (ns) / clock-pin slew tt (ns)")
        rows = []
        for count in LEAF_COUNTS:
            values = [f"{count} registers"]
            for span in LEAF_SPANS:
                figures = leaves[(form, count, span)]
                mark = "" if figures["tt"]["slew"] <= PIN_MARGIN else (" *" if figures["tt"]["slew"] <= PIN_LIMIT else " !")
                values.append(f"{figures['ss']['delay']:.3f} / {figures['tt']['slew']:.3f}{mark}")
            rows.append(values)
        out += table(["group"] + [f"{span:.0f} um" for span in LEAF_SPANS], rows, [13] + [15] * len(LEAF_SPANS))
        passing = [(key, figures) for key, figures in leaves.items() if key[0] == form
                   and figures["tt"]["slew"] <= PIN_MARGIN]
        if passing:
            key, figures = max(passing, key=lambda item: item[1]["tt"]["load"])
            largest = largest_leaf(leaves, form)
            out.append(f"  largest load within the margin: {figures['tt']['load'] * 1000:.0f} fF at tt "
                       f"({figures['ss']['load'] * 1000:.0f} fF ss), {key[1]} registers over {key[2]:.0f} um, "
                       f"{figures['ss']['delay']:.3f} ns; most registers within it: {largest[0]} over {largest[1]:.0f} um")
        else:
            out.append("  no group within the margin")
        out.append("")
    out.append("* over the margin, ! over sign-off's limit")
    out.append("")

    # leaf for the floors
    choices = []
    for form, _ in LEAF_FORMS[:2]:
        largest = largest_leaf(leaves, form)
        if largest:
            choices.append((leaves[(form, largest[0], largest[1])]["ss"]["delay"], form, largest))
    if not choices:
        raise Failed("no leaf keeps its clock pins within the margin")
    _, leaf_form, (leaf_count, leaf_span) = min(choices)
    plan = Plan(settings, leaf_form, leaf_count, leaf_span, flop)
    core_latest = max(arrival for _, arrival in core_sinks)
    allowance = core_latest - paths["a"]["arrival"]
    grid_design = {"units": design["units"], "die": design["die"], "rows": design["rows"],
                   "components": design["components"], "nets": {}}
    grid = floor.Grid(floor.Layout(grid_design, lefs, sites), float(settings["core_trunk_pitch"]),
                      float(settings["macro_halo"]))
    top_spec = best_top["spec"]
    out.append(f"leaf for the floors: {leaf_form}, {leaf_count} registers within {leaf_span:.0f} um, the fastest gated "
               f"leaf within the margin; balancing allowance {allowance:.3f} ns, the core tree's latest register over "
               "its latest path without delay cells")
    out.append(f"designed trees: a hub beside the root drives a clkbuf_16 for each path, then clkinv_16 every "
               f"{plan.stage:.0f} um on the trunk rule to the farthest tap, which drives the leaves that the sinks "
               f"around the farthest one fill (at most {plan.tap_leaves}); paths for taps of {plan.tap_leaves} leaves, "
               f"{plan.branch_taps} taps a path; root, hub and tap span are the fastest whose root and hub stay sharp")
    out.append("")

    def new_leaf():
        steps = leaf_steps(plan.leaf_form, plan.leaf_count, plan.leaf_span, plan.flop, rules["default"], stretch)
        steps[-1].label = f"leaf {plan.leaf_form}, {plan.leaf_count} registers over {plan.leaf_span:.0f} um"
        return steps

    # c: packet and cell trees
    for domain, label in (("b", "packet"), ("cell", "cell")):
        path = paths[domain]
        skip = {stage["instance"] for stage in path["stages"][1:] if stage["cell"] in BALANCING}
        full = run(cells, routed_steps(routed, rules, path))
        out.append(f"c. {label} tree, latest path as routed to {path['sink']}: " + ", ".join(
            f"{stage['cell']} {stage['output']:.3f}" for stage in path["stages"][1:]) + f", sink {path['arrival']:.3f} ns")
        if skip:
            bare = run(cells, routed_steps(routed, rules, path, skip=skip))
            removed = sum(stage["output"] - stage["input"] for stage in path["stages"] if stage["instance"] in skip)
            out.append(f"   without its balancing cells ({', '.join(sorted(routed_master_cells(path, skip)))}): "
                       f"{path['arrival'] - removed:.3f} ns routed less their cell delays, {bare[-1]['arrival']:.3f} ns "
                       f"in the model with the next cell on their first input ({full[-1]['arrival']:.3f} ns with them)")
        else:
            out.append(f"   no balancing cell on it; the model has {full[-1]['arrival']:.3f} ns")
    shift_cell = paths["shift cell"]
    out.append(f"   the cell tree's latest register in shift: {shift_cell['sink']} at {shift_cell['arrival']:.3f} ns")
    designed = {}
    for domain, label in (("pkt", "packet"), ("cell", "cell")):
        sinks = trace_sinks(path_files[domain])
        root_name = f"u_{domain}_clk_mux.mux_cell"
        root_point = routed.point(root_name, "X" if "X" in lefs[routed.master(root_name)]["outputs"] else "Y")
        points = [routed.point(*name.rsplit("/", 1)) for name, _ in sinks]
        distance, index = farthest(grid, root_point, points)
        port_net = f"{domain}_clk"

        def front(root_cell, port_net=port_net, root_point=root_point):
            return [Step(floor.PORT_DRIVER, [routed.point("PIN", port_net), root_point], [(root_cell, "A0")],
                         routed.wire(port_net, rules), length=design["nets"][port_net]["length"], port=True,
                         label="port driver")]

        rows, sizes, steps = best_tree(cells, rules, plan, front, [top_spec["root"], "mux2_8"], len(sinks), points,
                                       points[index], distance, stretch)
        built_latest = max(arrival for _, arrival in sinks)
        designed[domain] = {"steps": steps, "rows": rows, "sizes": sizes, "distance": distance,
                            "sink": sinks[index][0], "built": built_latest, "count": len(sinks), "root": root_point}
        out.append("")
        out.append(f"designed {label} tree: root at {floor.format_point(root_point)}, {len(sinks)} sinks, farthest "
                   f"{sinks[index][0]} {distance:.0f} um round the macros; {sizes['leaves']} leaves, {sizes['taps']} taps, "
                   f"{sizes['paths']} paths, the best of roots {top_spec['root']} and mux2_8, the hubs "
                   f"{', '.join(HUBS)} and taps over {', '.join(f'{span:.0f}' for span in TAP_SPANS)} um")
        out += terms_table(rows, allowance, built_latest, f"{label} tree as built")
    out.append("")

    # d: the core tree's whole floor
    best_front = top.steps(**top_spec)
    script_front = top.steps(**script_spec)
    variants = [("as built", built),
                ("tree script's top", scripted),
                ("best top", best_top),
                ("best leaf", top_result(cells, "as built, best leaf", built_steps, tails, leaf=new_leaf())),
                ("tree script's top and best leaf", top_result(cells, "tree script's top, best leaf", script_front,
                                                               tails, script_spec, new_leaf())),
                ("best top and leaf", top_result(cells, "best top and leaf", best_front, tails, top_spec, new_leaf()))]
    out.append(f"d. core tree along path (a), edge-aware: each top with the tap its parity calls for, the routed trunk and "
               f"tap, the leaf as built or that of b; as routed {paths['a']['arrival']:.3f} ns, latest register "
               f"{core_latest:.3f} ns")
    rows = []
    for name, result in variants:
        value = result["sink"]
        rows.append([name, result["tap"], f"{result['tap_in']:.3f}", f"{value:.3f}", f"{value + allowance:.3f}",
                     f"{LIMIT - value - allowance:+.3f}"])
    out += table(["path (a) with", "tap", "tap in", "model ns", "+ allowance", "margin"], rows, [32, 9, 6, 9, 11, 7])
    out.append(f"tree script's top: {scripted['label'][10:]}; best top: {best_top['label']}")
    out.append("")
    best_whole = variants[-1][1]
    out += terms_table(best_whole["rows"], allowance, core_latest, "core tree as built")
    core_points = [routed.point(*name.rsplit("/", 1)) for name, _ in core_sinks]
    core_root = routed.point(top.mux, "Y")
    core_distance, core_index = farthest(grid, core_root, core_points)

    def core_front(root_cell):
        return [Step(floor.PORT_DRIVER, [top.pin, core_root], [(root_cell, "A0")], routed.wire(top.port_net, rules),
                     length=top.port_length, port=True, label="port driver")]

    generic_rows, generic_sizes, _ = best_tree(cells, rules, plan, core_front, [top_spec["root"], "mux2_8"],
                                               len(core_sinks), core_points, core_points[core_index],
                                               core_distance, stretch)
    out.append(f"the same rules as a designed tree to the farthest core sink ({core_sinks[core_index][0]}, "
               f"{core_distance:.0f} um round the macros, {generic_sizes['paths']} paths): "
               f"{generic_rows[-1]['arrival']:.3f} ns, {generic_rows[-1]['arrival'] + allowance:.3f} ns with the allowance")
    out.append("")

    # e: shift insertion
    built_trees = {domain: BuiltTree(routed, rules, paths[key])
                   for domain, key in (("core", "core"), ("pkt", "b"), ("cell", "cell"), ("reg", "reg"))}
    structures = [("as built", built_trees)]
    base = built_trees
    if script_spec != built_spec:
        base = dict(built_trees, core=DesignedTree(script_front[1:] + tails.tail(scripted["tap"]), allowance))
        structures.append(("tree script's top", base))
    cell_root = cell_name(routed.master("u_cell_clk_mux.mux_cell"))
    if cell_root != "mux2_8":
        structures.append((("tree script's top" if base is not built_trees else "as built") + ", cell root mux2_8",
                           dict(base, cell=BuiltTree(routed, rules, paths["cell"], "mux2_8"))))
    drawn = {"core": DesignedTree(best_front[1:] + tails.tail(best_whole["tap"], new_leaf()), allowance),
             "pkt": DesignedTree(designed["pkt"]["steps"][1:], allowance),
             "cell": DesignedTree(designed["cell"]["steps"][1:], allowance)}
    out += shift_floors(cells, rules, routed, grid, paths, settings, structures, drawn)
    return out, errors


def routed_master_cells(path, names):
    return {f"{stage['cell']}" for stage in path["stages"] if stage["instance"] in names}


def terms_table(rows, allowance, built, built_label):
    lines = table(["stage", "cell delay", "to next", "out", "slew", "load fF", "arrival"],
                  [[row["label"][:52], f"{row['delay']:.3f}", f"{row['stage']:.3f}", row["edge"], f"{row['slew']:.3f}",
                    f"{row['total'] * 1000:.0f}", f"{row['arrival']:.3f}"] for row in rows],
                  [52, 10, 8, 4, 6, 8, 8])
    floor_value = rows[-1]["arrival"]
    lines.append(f"floor {floor_value:.3f} ns, with the balancing allowance {floor_value + allowance:.3f} ns "
                 f"(limit {LIMIT:.1f} ns); {built_label} {built:.3f} ns")
    return lines


# shift insertion

class BuiltTree:
    """A tree as routed from its root's input: the root and the cell after
    it on their routed nets in the model, the root's cell replaced where
    one is given, then the traced arrivals from the next cell's input to
    the latest sink."""

    def __init__(self, routed, rules, path, root_cell=None):
        root = path["stages"][1]["instance"]
        steps = routed_steps(routed, rules, path, keep_cells={root: root_cell} if root_cell else None)
        self.front = steps[1:3]
        stages = path["stages"]
        self.rest = path["arrival"] - stages[3]["input"] if len(stages) > 3 else 0.0
        self.cell = steps[1].cell

    def parts(self, cells, slew):
        rows = run(cells, self.front, slew, "rise", "A1")
        return rows[0]["arrival"], rows[-1]["arrival"] - rows[0]["arrival"] + self.rest


class DesignedTree:
    """A tree in the model from its root to one register, with the balancing
    allowance after it."""

    def __init__(self, steps, allowance):
        self.steps = steps
        self.allowance = allowance
        self.cell = steps[0].cell

    def parts(self, cells, slew):
        rows = run(cells, self.steps, slew, "rise", "A1")
        return rows[0]["arrival"], rows[-1]["arrival"] - rows[0]["arrival"] + self.allowance


def branch_steps(cells, rules, length, pitch, ends, label, share):
    """A scan_clk branch of the given length: a clkbuf_16, then clkinv_16 a
    pitch apart, the last a clkbuf_16 where the inverters would leave the
    edge turned; the last drives the loads given at its end."""
    plan = scan_floor.branch_cells(max(length, 1.0), ("clkinv_16", pitch))
    steps = []
    for number, (cell, reach) in enumerate(plan):
        if number + 1 < len(plan):
            steps.append(straight(cell, reach, (plan[number + 1][0], "A"), rules["trunk"], share,
                                  label=f"{label} {cell} {reach:.0f} um"))
        else:
            points = [(0.0, 0.0)] + [(max(reach, 1.0) + 5.0 * index, 0.0) for index in range(len(ends))]
            steps.append(Step(cell, points, ends, rules["trunk"], length=max(reach, 1.0) + 5.0 * (len(ends) - 1),
                              label=f"{label} {cell} {reach:.0f} um", share=share))
    return steps


def root_ways(grid, roots, point):
    """Way from a point round the macros to each root on the trunk grid,
    from one search out of each root."""
    start = grid.free(point)
    offset = manhattan(point, grid.point(start))
    ways = {}
    for domain, root in roots.items():
        home = grid.free(root)
        _, depth = grid.search(home)
        ways[domain] = (depth[start] * grid.pitch + manhattan(root, grid.point(home)) + offset
                        if start in depth else math.inf)
    return ways


def shift_floors(cells, rules, routed, grid, paths, settings, structures, drawn):
    pitch = float(settings["scan_branch_pitch"])
    roots = {domain: routed.point(f"u_{domain}_clk_mux.mux_cell", "A1") for domain in DOMAINS}
    fronts = {}

    def front(domain, root_cell):
        """The branch to a root as routed without its delay cells, into the
        root cell given."""
        key = (domain, root_cell)
        if key not in fronts:
            path = paths[f"shift {domain}"]
            root_name = f"u_{domain}_clk_mux.mux_cell"
            names = [stage["instance"] for stage in path["stages"]]
            delays = {name for name in names if "_delay_" in name}
            last = [name for name in names[:names.index(root_name)] if name.startswith("scan_clk_")
                    and name not in delays][-1]
            steps = routed_steps(routed, rules, path, skip=delays, last=last, keep_cells={root_name: root_cell})
            rows = run(cells, steps)
            fronts[key] = {"at root": rows[-1]["arrival"], "slew": rows[-1]["slew"], "cells": len(steps) - 1,
                           "routed": path["stages"][names.index(root_name)]["input"], "delays": len(delays),
                           "traced": path["arrival"]}
        return fronts[key]

    def timing(trees):
        figures = {}
        for domain in DOMAINS:
            tree = trees[domain]
            branch = front(domain, tree.cell)
            arc, rest = tree.parts(cells, branch["slew"])
            figures[domain] = {"at root": branch["at root"], "arc": arc, "tree": rest,
                               "total": branch["at root"] + arc + rest, "branch": branch}
        setter = max(figures, key=lambda domain: figures[domain]["total"])
        return figures, setter

    out = ["e. shift insertion at ss: the scan_clk pin, its branch to each root as routed without its delay cells, "
           "the root's A1 arc and the tree"]
    first, _ = timing(structures[0][1])
    rows = []
    for domain in DOMAINS:
        item = first[domain]
        branch = item["branch"]
        rows.append([domain, structures[0][1][domain].cell, str(branch["cells"]), str(branch["delays"]),
                     f"{item['at root']:.3f}", f"{branch['routed']:.3f}", f"{item['arc']:.3f}", f"{item['tree']:.3f}",
                     f"{item['total']:.3f}", f"{branch['traced']:.3f}"])
    out += table(["tree", "root", "cells", "delays", "at root", "routed", "A1 arc", "tree", "model", "traced"], rows,
                 [6, 8, 5, 6, 7, 7, 6, 6, 6, 6])
    out.append(f"{structures[0][0]}: cells and delays: the branch's cells and the delay cells taken out; at root: the "
               "branch so in the model (routed: with its delay cells, from the trace); A1 arc: the root to the next "
               "cell's input; tree: the next cell in the model, then the traced arrivals to the latest sink; traced: "
               "the latest register through that root in the shift trace, delay cells included")
    out.append("")

    options = dict(structures)
    faster = {}
    for domain in DOMAINS:
        candidates = [structures[0][1][domain]] + ([drawn[domain]] if domain in drawn else [])
        faster[domain] = min(candidates, key=lambda tree: sum(tree.parts(cells, front(domain, tree.cell)["slew"]))
                             + front(domain, tree.cell)["at root"])
    options["each tree as built or designed, whichever is faster"] = faster
    rows = []
    for name, trees in options.items():
        figures, setter = timing(trees)
        rows.append([name[:52]] + [f"{figures[domain]['total']:.3f}" for domain in DOMAINS]
                    + [f"{figures[setter]['total']:.3f}", setter, f"{LIMIT - figures[setter]['total']:+.3f}"])
    out += table(["structure", "core", "pkt", "cell", "reg", "floor", "set by", "margin"], rows,
                 [52, 6, 6, 6, 6, 6, 6, 6])
    for name, trees in options.items():
        changed = [domain for domain in DOMAINS if trees[domain] is not structures[0][1][domain]]
        if changed:
            figures, _ = timing(trees)
            out.append(f"  {name}: " + "; ".join(
                f"{domain} root {trees[domain].cell}, at root {figures[domain]['at root']:.3f}, A1 arc "
                f"{figures[domain]['arc']:.3f}, tree {figures[domain]['tree']:.3f} ns"
                + (" (designed, with the allowance)" if isinstance(trees[domain], DesignedTree) else "")
                for domain in changed))
    out.append("")

    # the pin along the north edge
    chosen = faster
    core_path = paths["shift core"]
    core_branch_cells = [stage["instance"] for stage in core_path["stages"][1:] if stage["instance"].startswith("scan_clk_")
                         and "_delay_" not in stage["instance"]]
    pkt_branch_cells = [stage["instance"] for stage in paths["shift pkt"]["stages"][1:]
                        if stage["instance"].startswith("scan_clk_") and "_delay_" not in stage["instance"]]
    ways_built = root_ways(grid, {domain: roots[domain] for domain in ("core", "pkt")}, routed.point("PIN", "scan_clk"))
    routed_core = sum(routed.design["nets"][routed.output_net(name)]["length"] for name in core_branch_cells)
    routed_pkt = sum(routed.design["nets"][routed.output_net(name)]["length"] for name in pkt_branch_cells)
    stretch = (routed_core + routed_pkt) / (ways_built["core"] + ways_built["pkt"])
    from_core = root_ways(grid, {domain: roots[domain] for domain in ("cell", "reg")}, roots["core"])
    cache = {}

    def tree_latest(domain, slew):
        key = (domain, round(slew, 4))
        if key not in cache:
            cache[key] = sum(chosen[domain].parts(cells, slew))
        return cache[key]

    port = Step(floor.PORT_DRIVER, [(0.0, 0.0), (10.0, 0.0), (20.0, 0.0)], [("clkbuf_16", "A")] * 2,
                routed.wire("scan_clk", rules), length=20.0, port=True, label="port driver")
    sweep = []
    for edge, grid_cell in grid.boundary():
        if edge != "north":
            continue
        point = grid.edge_point(edge, grid_cell)
        ways = root_ways(grid, {domain: roots[domain] for domain in ("core", "pkt")}, point)
        latest = {}
        core_ends = [(chosen["core"].cell, "A1"), ("clkbuf_16", "A"), ("clkbuf_16", "A")]
        core_branch = branch_steps(cells, rules, ways["core"] * stretch, pitch, core_ends, "core branch",
                                   horizontal_share(point, roots["core"]))
        chains = {"core": [port] + core_branch,
                  "pkt": [port] + branch_steps(cells, rules, ways["pkt"] * stretch, pitch, [(chosen["pkt"].cell, "A1")],
                                               "pkt branch", horizontal_share(point, roots["pkt"]))}
        for domain in ("cell", "reg"):
            turned = core_branch[:-1] + [Step(core_branch[-1].cell, core_branch[-1].points,
                                              [core_ends[1], core_ends[0], core_ends[2]], rules["trunk"],
                                              length=core_branch[-1].length, share=core_branch[-1].share)]
            chains[domain] = [port] + turned + branch_steps(cells, rules, from_core[domain] * stretch, pitch,
                                                           [(chosen[domain].cell, "A1")], f"{domain} branch",
                                                           horizontal_share(roots["core"], roots[domain]))
        for domain, chain in chains.items():
            chain_rows = run(cells, chain)
            latest[domain] = chain_rows[-1]["arrival"] + tree_latest(domain, chain_rows[-1]["slew"])
        setter = max(latest, key=latest.get)
        sweep.append({"x": point[0], "latest": latest, "floor": latest[setter], "setter": setter, "ways": ways})
    if not sweep:
        raise Failed("the trunk grid has no free place on the north edge")
    best = min(sweep, key=lambda item: item["floor"])
    today = min(sweep, key=lambda item: abs(item["x"] - float(settings["scan_clock_pin"])))
    out.append(f"scan_clk along the north edge, branches of a clkbuf_16 and then clkinv_16 every {pitch:.0f} um on the "
               f"trunk rule without delay cells, {stretch:.2f} times the way round the macros (the routed branches), "
               "cell and reg branches from the core root, the faster tree of each domain:")
    rows = []
    marks = {id(best): "best", id(today): "today"}
    shown = [item for number, item in enumerate(sweep) if number % 10 == 0 or id(item) in marks]
    for item in shown:
        rows.append([f"{item['x']:.0f}", f"{item['ways']['core']:.0f}", f"{item['ways']['pkt']:.0f}"]
                    + [f"{item['latest'][domain]:.3f}" for domain in DOMAINS]
                    + [f"{item['floor']:.3f}", item["setter"], marks.get(id(item), "")])
    out += table(["x um", "core um", "pkt um"] + list(DOMAINS) + ["floor", "set by", ""], rows,
                 [6, 7, 7, 6, 6, 6, 6, 6, 6, 5])
    out.append(f"best place x = {best['x']:.0f} um: floor {best['floor']:.3f} ns, set by the {best['setter']} tree "
               f"(core {best['latest']['core']:.3f}, pkt {best['latest']['pkt']:.3f} ns), margin "
               f"{LIMIT - best['floor']:+.3f} ns; at x = {today['x']:.0f} um {today['floor']:.3f} ns")
    out.append("")
    return out


def layout_of(text):
    """BUILD:TRACES:SETTINGS, the routed DEF and its extraction read from
    BUILD as the flow writes them."""
    parts = text.split(":")
    if len(parts) != 3 or not all(parts):
        raise Failed(f"--layout {text}: give BUILD:TRACES:SETTINGS")
    build, traces, settings = parts
    return {"name": text, "build": build, "traces": traces, "settings": settings,
            "def": os.path.join(build, "final.def"), "spef": os.path.join(build, "parasitics", "final_ss.spef"),
            "spef_tt": os.path.join(build, "parasitics", "final_tt.spef")}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", action="append", required=True,
                        help="BUILD:TRACES:SETTINGS, repeated for each layout to calibrate on")
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--liberty-tt", required=True)
    parser.add_argument("--macro-libs", nargs="+", required=True)
    parser.add_argument("--rules", required=True)
    parser.add_argument("--tolerance", type=float, default=0.06)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    sections = []
    misses = []
    try:
        for text in args.layout:
            layout = layout_of(text)
            lines, errors = run_report(layout, args)
            inputs = [layout["def"], layout["traces"], layout["spef"], layout["spef_tt"], layout["settings"]]
            sections += [f"layout {layout['build']}, from {', '.join(inputs)}", ""] + lines
            worst = max(errors, key=lambda name: abs(errors[name]))
            if abs(errors[worst]) > args.tolerance:
                misses.append(f"on {layout['build']} the calibrated model misses path ({worst}) by "
                              f"{errors[worst]:+.3f} ns, more than {args.tolerance:.3f} ns")
    except Failed as error:
        print(f"tree floor failed: {error}")
        return 1
    inputs = [args.liberty, args.liberty_tt, args.rules]
    text = "\n".join([f"generated by flow/tree_floor.py with {', '.join(inputs)}", ""] + sections) + "\n"
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write(text)
    print(text, end="")
    for miss in misses:
        print(f"tree floor failed: {miss}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
