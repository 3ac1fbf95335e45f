#!/usr/bin/env python3

import argparse
import collections
import json
import math
import os
import random
import re
import shlex
import subprocess
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
sys.path.insert(1, os.path.join(HERE, "..", "flow"))

import cell_count
import clock_floor
from cell_count import Failed

CLOCK_PINS = {"CLK", "GATE", "clk0", "clk1", "CLK_N", "GATE_N"}
RESET_PINS = {"RESET_B", "SET_B"}
KIT = "sky130_fd_sc_hd__"
BUFFER_SIZES = ["buf_1", "buf_2", "buf_4", "buf_6", "buf_8", "buf_12", "buf_16"]
PORT_DRIVER = "buf_4"
DERATE = 1.05
EARLY_DERATE = 0.95
HIGH_FANOUT = 100
LONG_NET = 100.0
NEAR_LIMIT = 0.3
MAX_LEVELS = 20
HELD_PORTS = ("scan_en", "test_mode")
CORNER = "ss_100C_1v60"
# a single pole's 20 to 80 % time, the kit's slew thresholds
SLEW_FACTOR = math.log(4.0)
CLASSES = ["high fanout", "timing", "slew and capacitance", "polarity", "neither"]
SINK_FIELDS = ["group", "net", "pin", "master", "x", "y", "cap_pf", "slack", "arrival", "edge", "slew",
               "driver_arrival", "driver_edge", "input_pin", "input_arrival_rise", "input_arrival_fall",
               "input_slew_rise", "input_slew_fall", "output_load_pf", "clock_slew", "worst_slew", "hold_slack",
               "inverted", "path_arrival"]
FIELDS = {
    "nets.tsv": ["group", "net", "role", "driver_pin", "spef_cap_pf", "pin_cap_pf", "wire_cap_pf", "loads"],
    "sinks.tsv": SINK_FIELDS,
    "buffers.tsv": ["group", "name", "master", "x", "y", "input_net", "output_net", "load_pf", "input_slew",
                    "output_slew"],
    "drivers.tsv": ["group", "root", "kind", "driver_pin", "master", "x", "y", "input_pin", "input_arrival_rise",
                    "input_arrival_fall", "input_slew_rise", "input_slew_fall", "output_slew_rise",
                    "output_slew_fall"],
}
NUMBERS = {"spef_cap_pf", "pin_cap_pf", "wire_cap_pf", "x", "y", "cap_pf", "load_pf", "output_load_pf", "loads",
           "inverted"}
OPTIONAL_NUMBERS = {"slack", "arrival", "slew", "driver_arrival", "input_arrival_rise", "input_arrival_fall",
                    "input_slew_rise", "input_slew_fall", "input_slew", "output_slew", "output_slew_rise",
                    "output_slew_fall", "clock_slew", "worst_slew", "hold_slack", "path_arrival"}


# trace of the layout

def write_trace(def_file, lefs, out):
    _, outputs, inputs, blocks = cell_count.read_lefs(lefs)
    components, nets = cell_count.read_def(def_file, True)
    groups, output_net, _ = cell_count.trace(components, nets, outputs, inputs)
    if None in groups:
        raise Failed(f"{sum(groups[None]['kinds'].values())} buffers could not be traced to a driver")
    if not groups:
        raise Failed(f"{def_file} holds no placement or repair buffer")
    buffers = {name for name in components if cell_count.repair_kind(name)}

    driver = {}
    pins_of = collections.defaultdict(list)
    for net, connections in nets.items():
        for instance, pin in connections:
            master = components.get(instance)
            if instance == "PIN":
                pins_of[net].append((instance, pin))
            elif master is not None and pin in outputs[master]:
                driver[net] = instance
            elif master is not None and pin in inputs[master]:
                pins_of[net].append((instance, pin))
    for net, connections in nets.items():
        if net not in driver and any(instance == "PIN" for instance, _ in connections):
            driver[net] = "PIN"

    # every buffer back to its root net, and the sink pins under each root
    by_root = collections.defaultdict(list)
    input_net = {}
    for net, connections in pins_of.items():
        for instance, pin in connections:
            if instance in buffers:
                input_net[instance] = net
    root_of = {}
    for name in sorted(buffers):
        chain = []
        current = name
        while current in buffers and current not in root_of:
            chain.append(current)
            upstream = input_net.get(current)
            if upstream is None or upstream not in driver:
                raise Failed(f"buffer {current} has no driven input net")
            if driver[upstream] not in buffers:
                root_of[current] = upstream
                break
            current = driver[upstream]
            if len(chain) > len(buffers):
                raise Failed(f"buffer {name} sits in a loop of buffers")
        for member in chain:
            root_of[member] = root_of[current]
        by_root[root_of[name]].append(name)
    roots = {net for _, net in groups}
    if set(by_root) != roots:
        raise Failed("the trace and the buffer chains disagree on the root nets")

    os.makedirs(out, exist_ok=True)
    rows = []
    high = []
    for index, root in enumerate(sorted(by_root)):
        nets_below = [root] + [output_net[name] for name in by_root[root] if name in output_net]
        sinks = [(instance, pin) for net in nets_below for instance, pin in pins_of.get(net, [])
                 if instance not in buffers and not (instance == "PIN" and driver[net] == "PIN")]
        resets = sum(1 for _, pin in sinks if pin in RESET_PINS)
        row = f"g{index + 1}\t{root}\t{driver[root]}\t{' '.join(sorted(by_root[root]))}\n"
        rows.append(row)
        if len(sinks) > HIGH_FANOUT or root in HELD_PORTS or 2 * resets > len(sinks):
            high.append(row)
    with open(os.path.join(out, "groups.tsv"), "w") as handle:
        handle.writelines(rows)
    with open(os.path.join(out, "high_fanout.tsv"), "w") as handle:
        handle.writelines(high)

    # unbuffered signal nets between synthesized cells, in a fixed random order
    candidates = []
    for net, connections in nets.items():
        if net in by_root or net not in driver or driver[net] == "PIN":
            continue
        source = driver[net]
        if cell_count.repair_kind(source) \
                or cell_count.classify(source, components[source], {source}, blocks) != "logic":
            continue
        if source.startswith(cell_count.CLOCK_PREFIXES) or "clk" in components[source]:
            continue
        sinks = pins_of.get(net, [])
        if not sinks or len(sinks) > 64 or any(instance == "PIN" or instance in buffers or pin in CLOCK_PINS
                                             or components.get(instance) in blocks for instance, pin in sinks):
            continue
        candidates.append((net, source))
    if not candidates:
        raise Failed("no unbuffered signal net to sample")
    candidates.sort()
    random.Random(1).shuffle(candidates)
    with open(os.path.join(out, "candidates.tsv"), "w") as handle:
        for net, source in candidates:
            handle.write(f"{net}\t{source}\n")
    print(f"trace: {len(buffers)} buffers on {len(by_root)} root nets, {len(high)} of them high fanout, "
          f"{len(candidates)} unbuffered candidates")


# census sessions

def run_census(args, mode, groups, out, sample):
    """Timing session at ss on the extracted layout, writing the census
    tables of the root nets in groups into out."""
    os.makedirs(out, exist_ok=True)
    for name in list(FIELDS) + ["wire_length.csv"]:
        if os.path.exists(os.path.join(out, name)):
            os.remove(os.path.join(out, name))
    libs = [os.path.join(args.cell_libs, f"{KIT}{CORNER}.lib")] + args.macro_libs
    environment = dict(os.environ, CHECK_CORNER=CORNER, CHECK_MODE=mode,
                       CHECK_SDC=args.func_sdc if mode == "func" else args.shift_sdc, CHECK_DEF=args.def_file,
                       CHECK_LEFS=" ".join(args.lefs), CHECK_LIBS=" ".join(libs), CHECK_RC=args.rc,
                       CHECK_SPEF=args.spef, CHECK_RULES="", FLOOR_OUT=out, FLOOR_GROUPS=groups,
                       FLOOR_CANDIDATES=os.path.join(args.out, "trace", "candidates.tsv"),
                       FLOOR_SAMPLE_PER_BAND=str(sample), FLOOR_LENGTHS="1" if sample else "0")
    log = os.path.join(out, "census.log")
    with open(log, "w") as handle:
        status = subprocess.run(shlex.split(args.pnr) + [os.path.join(HERE, "buffer_floor.tcl")], stdout=handle,
                                stderr=subprocess.STDOUT, env=environment).returncode
    text = open(log).read()
    if status != 0 or not re.search(r"^census: \d+ buffered root nets", text, re.M):
        raise Failed(f"the {mode} census session failed (exit {status}, see {log})")
    if not re.search(r"parasitics spef ", text):
        raise Failed(f"the {mode} census did not read the extracted parasitics (see {log})")


def read_table_file(path, columns):
    if not os.path.exists(path):
        raise Failed(f"{path} is missing")
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != columns:
            raise Failed(f"{path}: unexpected header {header[:4]}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(columns):
                raise Failed(f"{path}:{number}: unparsed line ({len(fields)} fields, {len(columns)} expected)")
            row = dict(zip(columns, fields))
            try:
                for key in columns:
                    if key in NUMBERS:
                        row[key] = float(row[key])
                    elif key in OPTIONAL_NUMBERS:
                        row[key] = None if row[key] == "-" else float(row[key])
            except ValueError:
                raise Failed(f"{path}:{number}: unparsed line, {key} is {row[key]!r}")
            rows.append(row)
    if not rows:
        raise Failed(f"{path} is an empty table")
    return rows


def read_groups_file(path):
    if not os.path.exists(path):
        raise Failed(f"{path} is missing")
    groups = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4 or not fields[3]:
                raise Failed(f"{path}:{number}: unparsed line")
            groups[fields[0]] = {"root": fields[1], "driver": fields[2], "buffers": fields[3].split()}
    if not groups:
        raise Failed(f"{path} holds no root net")
    return groups


def read_census(folder, expected):
    tables = {name: read_table_file(os.path.join(folder, name), columns) for name, columns in FIELDS.items()}
    groups = collections.OrderedDict()
    for row in tables["drivers.tsv"]:
        groups[row["group"]] = {"driver": row, "nets": [], "sinks": [], "buffers": []}
    for name, key in (("nets.tsv", "nets"), ("sinks.tsv", "sinks"), ("buffers.tsv", "buffers")):
        for row in tables[name]:
            if row["group"] not in groups:
                raise Failed(f"{folder}/{name}: group {row['group']} has no driver row")
            groups[row["group"]][key].append(row)
    for name, group in groups.items():
        if not group["nets"] or not group["sinks"]:
            raise Failed(f"{folder}: group {name} ({group['driver']['root']}) has no nets or no sinks")
    buffered = {name for name, group in groups.items() if group["driver"]["kind"] == "buffered"}
    if buffered != set(expected):
        missing = sorted(set(expected) - buffered)
        raise Failed(f"{folder}: the census lacks {len(missing)} of the traced root nets (first {missing[:1]})"
                     if missing else f"{folder}: the census holds root nets that the trace has not")
    for name in buffered:
        if len(groups[name]["buffers"]) != len(expected[name]["buffers"]):
            raise Failed(f"{folder}: root net {expected[name]['root']} has {len(groups[name]['buffers'])} buffers "
                         f"in the census, {len(expected[name]['buffers'])} in the trace")
    return groups


def read_lengths(path):
    if not os.path.exists(path):
        raise Failed(f"{path} is missing")
    lengths = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["drt:"]:
                if len(words) != 4:
                    raise Failed(f"{path}: unparsed line {line.strip()}")
                lengths[clock_floor.plain(words[1])] = float(words[2])
    if not lengths:
        raise Failed(f"{path} gives no routed length")
    return lengths


def read_setting(path, name):
    if not os.path.exists(path):
        raise Failed(f"{path} is missing")
    match = re.search(rf"(?m)^\s*set\s+{name}\s+([\d.]+)\s*$", open(path).read())
    if not match:
        raise Failed(f"{path} sets no {name}")
    return float(match.group(1))


def read_max_transition(paths):
    for path in paths:
        if not os.path.exists(path):
            raise Failed(f"{path} is missing")
        match = re.search(r"(?m)^\s*set_max_transition\s+([\d.]+)\s+\[current_design\]", open(path).read())
        if match:
            return float(match.group(1))
    raise Failed(f"no set_max_transition on the design in {', '.join(paths)}")


# liberty

def top_level(body):
    """A group's own attributes, without those of the groups inside it."""
    kept = []
    depth = 0
    start = 0
    for match in clock_floor.BRACE.finditer(body):
        if match.group() == "{":
            if depth == 0:
                kept.append(body[start:match.start()])
            depth += 1
        else:
            depth -= 1
            if depth == 0:
                start = match.end()
    if depth == 0:
        kept.append(body[start:])
    return "\n".join(kept)


def read_macro(path):
    """Output drive of a RAM macro's read data pins: the bus limit and the
    delay and transition tables, on the view's own table template."""
    if not os.path.exists(path):
        raise Failed(f"{path} is missing")
    text = open(path).read()
    name = re.search(r'\bcell\s*\(\s*"?(\w+)"?\s*\)', text)
    template = re.search(r"lu_table_template\s*\(\s*CELL_TABLE\s*\)\s*\{([^}]*)\}", text)
    if not name or not template:
        raise Failed(f"{path} has no cell or no CELL_TABLE template")
    rows = np.array(clock_floor.numbers(re.search(r'index_1\s*\(\s*"([^"]*)"', template.group(1)).group(1)))
    columns = np.array(clock_floor.numbers(re.search(r'index_2\s*\(\s*"([^"]*)"', template.group(1)).group(1)))
    cell = {"area": 0.0, "pins": {}, "arcs": [], "setup": {}, "macro": True}
    for bus, body in clock_floor.groups(text, "bus"):
        if not bus.startswith("dout"):
            continue
        limit = clock_floor.attribute(top_level(body), "max_capacitance")
        timings = clock_floor.groups(body, "timing")
        if limit is None or not timings:
            raise Failed(f"{path}: bus {bus} has no max_capacitance or no timing")
        timing = timings[0][1]
        arc = {"from": clock_floor.attribute(timing, "related_pin"), "to": bus, "sense": "non_unate"}
        for table in ("cell_rise", "cell_fall", "rise_transition", "fall_transition"):
            found = clock_floor.groups(timing, table)
            if not found:
                raise Failed(f"{path}: bus {bus} has no {table}")
            values = re.search(r"values\s*\((.*?)\)\s*;", found[0][1], re.S)
            grid = np.array(clock_floor.numbers(values.group(1).replace('"', " ")))
            arc[table] = (rows, columns, grid.reshape(len(rows), len(columns)))
        cell["pins"][bus] = {"direction": "output", "max_capacitance": float(limit)}
        cell["arcs"].append(arc)
    if not cell["arcs"]:
        raise Failed(f"{path} has no read data bus")
    return name.group(1), cell


def macro_pin(pin):
    return re.sub(r"\[\d+\]$", "", pin)


class Library:
    """Pin capacitances, limits, delay arcs and setup tables of the cells at
    the slow corner, and the read data drive of the RAM macros."""

    def __init__(self, path, macro_paths=()):
        if not os.path.exists(path):
            raise Failed(f"{path} is missing")
        self.text = open(path).read()
        if not re.search(r'time_unit\s*:\s*"1ns"', self.text):
            raise Failed(f"{path} is not in ns")
        self.cells = {}
        self.names = set(re.findall(r'\bcell\s*\(\s*"(\w+)"\s*\)', self.text))
        for macro in macro_paths:
            name, cell = read_macro(macro)
            self.cells[name] = cell

    def cell(self, master):
        if master in self.cells:
            return self.cells[master]
        start = self.text.find(f'cell ("{master}")')
        if start < 0:
            self.cells[master] = None
            return None
        brace = self.text.index("{", start)
        body = self.text[brace + 1:clock_floor.closing(self.text, brace) - 1]
        cell = {"area": float(clock_floor.attribute(body, "area") or 0), "pins": {}, "arcs": [], "setup": {}}
        for pin, pin_body in clock_floor.groups(body, "pin"):
            head = top_level(pin_body)
            record = {"direction": clock_floor.attribute(head, "direction")}
            for key in ("capacitance", "rise_capacitance", "fall_capacitance", "max_capacitance", "max_transition"):
                value = clock_floor.attribute(head, key)
                if value is not None:
                    record[key] = float(value)
            cell["pins"][pin] = record
            for _, timing in clock_floor.groups(pin_body, "timing"):
                kind = clock_floor.attribute(timing, "timing_type") or "combinational"
                related = clock_floor.attribute(timing, "related_pin")
                tables = {}
                for name in ("cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint",
                             "fall_constraint"):
                    found = clock_floor.groups(timing, name)
                    if found:
                        try:
                            tables[name] = clock_floor.read_table(found[0][1])
                        except clock_floor.Failed:
                            pass
                if kind in ("combinational", "rising_edge", "falling_edge") and len(tables) >= 4:
                    cell["arcs"].append({"from": related, "to": pin,
                                         "sense": clock_floor.attribute(timing, "timing_sense"), **tables})
                elif kind in ("setup_rising", "setup_falling", "recovery_rising") and tables:
                    cell["setup"][pin] = tables
        self.cells[master] = cell
        return cell

    def need(self, master):
        cell = self.cell(master)
        if cell is None:
            raise Failed(f"the Liberty files have no {master}")
        return cell

    def family(self, master):
        """The same function at its own drive and every stronger one."""
        match = re.match(rf"^({KIT}\w+?)_(\d+)$", master)
        if not match or self.need(master).get("macro"):
            return [master]
        sizes = sorted(int(name.rsplit("_", 1)[1]) for name in self.names
                       if re.match(rf"^{re.escape(match.group(1))}_\d+$", name))
        return [f"{match.group(1)}_{size}" for size in sizes if size >= int(match.group(2))]

    def pin_cap(self, master, pin):
        record = self.need(master)["pins"].get(pin)
        if record is None:
            raise Failed(f"{master} has no pin {pin}")
        return record.get("capacitance", max(record.get("rise_capacitance", 0), record.get("fall_capacitance", 0)))

    def max_cap(self, master, pin):
        return self.need(master)["pins"].get(pin, {}).get("max_capacitance", math.inf)

    def arcs(self, master, pin, related=None):
        cell = self.need(master)
        found = [arc for arc in cell["arcs"] if arc["to"] == pin and (related is None or arc["from"] == related)]
        if not found:
            found = [arc for arc in cell["arcs"] if arc["to"] == pin]
        if not found:
            raise Failed(f"{master} has no delay arc to {pin}")
        return found

    def drive(self, master, pin, slew, load, edge=None, related=None):
        """Delay and output slew into a lumped load, the worse edge unless one
        is named."""
        delay = transition = 0.0
        for arc in self.arcs(master, pin, related):
            for out in ([edge] if edge else ["rise", "fall"]):
                delay = max(delay, clock_floor.lookup(arc["cell_" + out], slew, load))
                transition = max(transition, clock_floor.lookup(arc[out + "_transition"], slew, load))
        return delay, transition

    def input_delay(self, master, pin, slew, load, clock_slew):
        """Delay through a sink from one of its inputs, or its setup or
        recovery time where the input is a register's data or reset pin."""
        cell = self.cell(master)
        if cell is None:
            return None
        if pin in cell["setup"]:
            return max(clock_floor.lookup(table, clock_slew, slew) for table in cell["setup"][pin].values())
        arcs = [arc for arc in cell["arcs"] if arc["from"] == pin]
        if not arcs:
            return None
        return max(max(clock_floor.lookup(arc["cell_rise"], slew, load),
                       clock_floor.lookup(arc["cell_fall"], slew, load)) for arc in arcs)


# wire

def mst_length(points):
    parent, order = clock_floor.spanning_tree(points)
    points = np.asarray(points, dtype=float)
    return float(sum(abs(points[node] - points[parent[node]]).sum() for node in order[1:]))


class WireModel:
    """Signal wire on the rectilinear spanning tree of the pins: C per um of
    that tree and per pin, R per um fitted to the timer's wire delays."""

    def __init__(self, c_um, c_pin, r_um):
        self.c_um = c_um
        self.c_pin = c_pin
        self.r_um = r_um

    def cap(self, length, pins):
        return self.c_um * length + self.c_pin * pins

    def tree(self, points, caps):
        """Total capacitance and the Elmore delay (ns) at every point of an
        RC tree on the spanning tree, point 0 the driver, each run's wire
        split half to each end."""
        parent, order = clock_floor.spanning_tree(points)
        points = np.asarray(points, dtype=float)
        count = len(points)
        edge = np.zeros(count)
        for node in order[1:]:
            edge[node] = abs(points[node] - points[parent[node]]).sum()
        node_cap = np.array([0.0] + list(caps)) + self.c_pin
        for node in order[1:]:
            half = self.c_um * edge[node] / 2
            node_cap[node] += half
            node_cap[parent[node]] += half
        below = node_cap.copy()
        for node in reversed(order[1:]):
            below[parent[node]] += below[node]
        elmore = np.zeros(count)
        for node in order[1:]:
            # ohm times pF is ps
            elmore[node] = elmore[parent[node]] + self.r_um * edge[node] * below[node] * 1e-3
        return float(node_cap.sum()), elmore


def stage(library, wire, master, pin, in_slew, point, loads, edge=None, related=None):
    """Driver into its loads on one wire: total load, driver delay and slew,
    and delay and slew at each load."""
    points = [point] + [load[0] for load in loads]
    total, elmore = wire.tree(points, [load[1] for load in loads])
    delay, slew = library.drive(master, pin, in_slew, total, edge, related)
    arrivals = delay + elmore[1:]
    slews = np.sqrt(slew ** 2 + (SLEW_FACTOR * elmore[1:]) ** 2)
    return total, delay, slew, arrivals, slews


def driver_input(library, master, pin, row, out_edge):
    """Input pin, slew and arrival at the driver on the edge that gives the
    output edge, from a census row."""
    if row["input_pin"] == "-":
        return None, 0.0, None
    related = row["input_pin"].rsplit("/", 1)[-1]
    arcs = [arc for arc in library.need(master)["arcs"] if arc["to"] == pin and arc["from"] == related]
    sense = arcs[0]["sense"] if arcs else None
    if related in CLOCK_PINS:
        edge = "fall" if related in ("clk0", "clk1") else "rise"
    elif sense == "positive_unate":
        edge = out_edge
    elif sense == "negative_unate":
        edge = "fall" if out_edge == "rise" else "rise"
    else:
        edge = max(("rise", "fall"), key=lambda side: row[f"input_arrival_{side}"] or -1e9)
    return related, row[f"input_slew_{edge}"] or 0.0, row[f"input_arrival_{edge}"]


def points_of(group):
    driver = group["driver"]
    return (driver["x"], driver["y"]), [((sink["x"], sink["y"]), sink["cap_pf"]) for sink in group["sinks"]]


def driver_cell(library, group):
    master = group["driver"]["master"]
    if master == "port":
        return KIT + PORT_DRIVER, "X", True
    pin = group["driver"]["driver_pin"].rsplit("/", 1)[-1]
    cell = library.cell(master)
    if cell is not None and cell.get("macro"):
        pin = macro_pin(pin)
    return master, pin, False


def driver_slew(group):
    slews = [group["driver"][key] for key in ("input_slew_rise", "input_slew_fall") if group["driver"][key] is not None]
    return max(slews) if slews else 0.0


def fit_wire(sample):
    """C per um and per pin by least squares on the extracted wire capacitance
    of the sample nets; R per um by least squares on the timer's wire delay
    to each sink, derate removed."""
    rows = []
    for group in sample:
        point, loads = points_of(group)
        length = mst_length([point] + [load[0] for load in loads])
        rows.append((group, length, len(loads) + 1, group["nets"][0]["wire_cap_pf"]))
    if len(rows) < 200:
        raise Failed(f"only {len(rows)} sample nets for the wire fit")
    matrix = np.array([[length, pins] for _, length, pins, _ in rows])
    caps = np.array([cap for _, _, _, cap in rows])
    (c_um, c_pin), *_ = np.linalg.lstsq(matrix, caps, rcond=None)
    if c_pin < 0:
        c_um, c_pin = float(matrix[:, 0] @ caps / (matrix[:, 0] @ matrix[:, 0])), 0.0
    if c_um <= 0:
        raise Failed("the wire fit gives no positive capacitance per um")
    unit = WireModel(float(c_um), max(float(c_pin), 0.0), 1.0)
    terms, measured = [], []
    for group, _, _, _ in rows:
        point, loads = points_of(group)
        _, elmore = unit.tree([point] + [load[0] for load in loads], [load[1] for load in loads])
        for index, sink in enumerate(group["sinks"]):
            if sink["arrival"] is not None and sink["driver_arrival"] is not None:
                terms.append(elmore[index + 1])
                measured.append((sink["arrival"] - sink["driver_arrival"]) / DERATE)
    if not measured:
        raise Failed("no timed sink in the sample nets")
    terms, measured = np.array(terms), np.array(measured)
    r_um = float(terms @ measured / (terms @ terms))
    if r_um <= 0:
        raise Failed("the wire fit gives no positive resistance per um")
    return WireModel(unit.c_um, unit.c_pin, r_um), rows


def check_fit(library, wire, rows, lengths):
    """Model against every sample net: wire capacitance, the delay from the
    driver's output to the farthest sink and the slew there, and the delay
    from the driver's input where the sink's worst path is also its latest,
    each against the timer on the extraction."""
    checks = []
    for group, length, pins, cap in rows:
        driver = group["driver"]
        far = max(group["sinks"], key=lambda sink: abs(sink["x"] - driver["x"]) + abs(sink["y"] - driver["y"]))
        master, pin, port = driver_cell(library, group)
        if port or far["arrival"] is None or far["driver_arrival"] is None or far["driver_edge"] in (None, "-"):
            continue
        related, slew, arrival = driver_input(library, master, pin, far, far["driver_edge"])
        point, loads = points_of(group)
        _, delay, _, arrivals, _ = stage(library, wire, master, pin, slew, point, loads, far["driver_edge"], related)
        _, _, _, _, slews = stage(library, wire, master, pin, driver_slew(group), point, loads)
        index = group["sinks"].index(far)
        latest = arrival is not None and far["path_arrival"] is not None \
            and abs(far["path_arrival"] - far["arrival"]) < 0.002
        checks.append({"net": driver["root"], "driver": master.replace(KIT, ""), "sinks": len(loads),
                       "mst_um": length, "routed_um": lengths.get(driver["root"], float("nan")),
                       "cap_model": wire.cap(length, pins), "cap_spef": cap, "pin_cap": group["nets"][0]["pin_cap_pf"],
                       "wire_model": DERATE * float(arrivals[index] - delay),
                       "wire_timer": far["arrival"] - far["driver_arrival"],
                       "delay_model": DERATE * float(arrivals[index]) if latest else None,
                       "delay_timer": far["arrival"] - arrival if latest else None,
                       "slew_model": float(slews[index]), "slew_timer": far["worst_slew"]})
    staged = [check for check in checks if check["delay_model"] is not None]
    if len(staged) < 3:
        raise Failed("fewer than three sample nets could be timed for the fit check")
    errors = np.array([check["delay_model"] - check["delay_timer"] for check in staged])
    wire_errors = np.array([check["wire_model"] - check["wire_timer"] for check in checks])
    long = [check for check in checks if check["mst_um"] >= LONG_NET]
    if len(long) < 10:
        raise Failed(f"only {len(long)} sample nets of {LONG_NET:.0f} um or more for the capacitance check")
    relative = np.array([(check["cap_model"] - check["cap_spef"]) / (check["cap_spef"] + check["pin_cap"])
                         for check in long])
    slew_errors = np.array([check["slew_model"] - check["slew_timer"] for check in checks
                            if check["slew_timer"] is not None])
    summary = {"nets": len(checks), "staged": len(staged), "delay_p95": float(np.percentile(np.abs(errors), 95)),
               "delay_max": float(np.abs(errors).max()), "delay_mean": float(errors.mean()),
               "wire_p95": float(np.percentile(np.abs(wire_errors), 95)), "wire_mean": float(wire_errors.mean()),
               "cap_p95": float(np.percentile(np.abs(relative), 95)), "cap_mean": float(relative.mean()),
               "cap_nets": len(long),
               "slew_p95": float(np.percentile(np.abs(slew_errors), 95)), "slew_mean": float(slew_errors.mean())}
    return checks, summary


def check_stages(library, wire, groups):
    """Model against every net of the buffered roots as placed, each driver
    (root cell or buffer) into its own loads: the slew at each load against
    the timer's, for nets where the timer's or the model's slew comes near
    the limit."""
    errors = []
    misses = {"model over, timer under": 0, "model under, timer over": 0}
    for group in groups:
        master, pin, port = driver_cell(library, group)
        if library.cell(master) is None:
            continue
        drivers = {}
        held = [group["driver"][key] for key in ("output_slew_rise", "output_slew_fall")]
        if all(value is not None and value >= 1e-3 for value in held):
            drivers[group["driver"]["root"]] = (master, pin, (group["driver"]["x"], group["driver"]["y"]),
                                                driver_slew(group))
        for buffer in group["buffers"]:
            # the mode holds some nets constant, and the timer gives them no slew
            if library.cell(buffer["master"]) is None or buffer["input_slew"] is None \
                    or buffer["output_slew"] is None or buffer["output_slew"] < 1e-3:
                continue
            drivers[buffer["output_net"]] = (buffer["master"], library_output(library, buffer["master"]),
                                             (buffer["x"], buffer["y"]), buffer["input_slew"])
        loads = collections.defaultdict(list)
        for sink in group["sinks"]:
            loads[sink["net"]].append(((sink["x"], sink["y"]), sink["cap_pf"], sink["worst_slew"]))
        for buffer in group["buffers"]:
            loads[buffer["input_net"]].append(((buffer["x"], buffer["y"]),
                                               library.pin_cap(buffer["master"], "A"), buffer["input_slew"]))
        for net, (cell, cell_pin, point, slew) in drivers.items():
            if not loads[net] or any(load[2] is None for load in loads[net]):
                continue
            _, _, _, _, slews = stage(library, wire, cell, cell_pin, slew, point,
                                      [(load[0], load[1]) for load in loads[net]])
            for model, load in zip(slews, loads[net]):
                errors.append((float(model), load[2]))
    if not errors:
        raise Failed("no buffered net could be modeled for the stage check")
    model = np.array([item[0] for item in errors])
    timer = np.array([item[1] for item in errors])
    near = (model > NEAR_LIMIT) | (timer > NEAR_LIMIT)
    return {"loads": len(errors), "near": int(near.sum()),
            "near_p95": float(np.percentile(np.abs(model - timer)[near], 95)) if near.any() else 0.0,
            "near_mean": float((model - timer)[near].mean()) if near.any() else 0.0,
            "timer_max": float(timer.max()), "model_max": float(model.max()),
            "model_over_limit": int((model > 0.5).sum()), "timer_over_limit": int((timer > 0.5).sum())}


def library_output(library, master):
    pins = [pin for pin, record in library.need(master)["pins"].items() if record["direction"] == "output"]
    if not pins:
        raise Failed(f"{master} has no output")
    return pins[0]


# slew and capacitance floor

class Unreachable(Exception):
    pass


class Floor:
    def __init__(self, library, wire, limit):
        self.library = library
        self.wire = wire
        self.limit = limit
        self.buffer_cap = {size: library.pin_cap(KIT + size, "A") for size in BUFFER_SIZES}
        self.area = {size: library.need(KIT + size)["area"] for size in BUFFER_SIZES}

    def fits(self, master, pin, slew, point, loads):
        if not loads:
            return True
        total, _, out_slew, _, slews = stage(self.library, self.wire, master, pin, slew, point, loads)
        return total <= self.library.max_cap(master, pin) and max(out_slew, float(slews.max())) <= self.limit

    def clusters(self, loads, size):
        """Loads split in halves across the longer side of their box until a
        buffer of the size at each part's middle drives it within the limits,
        its own input at the limit."""
        pending = [list(range(len(loads)))]
        done = []
        while pending:
            members = pending.pop()
            xs = np.array([loads[index][0][0] for index in members])
            ys = np.array([loads[index][0][1] for index in members])
            point = (float(np.median(xs)), float(np.median(ys)))
            part = [loads[index] for index in members]
            if len(members) == 1 or self.fits(KIT + size, "X", self.limit, point, part):
                done.append((point, members))
                continue
            axis = xs if np.ptp(xs) >= np.ptp(ys) else ys
            order = [members[index] for index in np.argsort(axis, kind="stable")]
            half = len(order) // 2
            pending += [order[:half], order[half:]]
        return done

    def repeater(self, size, driver, spot, part):
        """The point nearest the driver, at most half way, from which a
        buffer of the size still drives its part within the limits."""
        low, high = 0.0, 0.5
        for _ in range(10):
            middle = (low + high) / 2
            where = (spot[0] + (driver[0] - spot[0]) * middle, spot[1] + (driver[1] - spot[1]) * middle)
            if self.fits(KIT + size, "X", self.limit, where, part):
                low = middle
            else:
                high = middle
        return (spot[0] + (driver[0] - spot[0]) * low, spot[1] + (driver[1] - spot[1]) * low)

    def design(self, master, pin, slew, point, loads):
        """Fewest levels of buffers that bring the loads within the limits:
        levels from the sinks up, each node a point and the indices of the
        level below that it drives. A level takes the largest buffer whose
        input load the driver can carry, or else the grouping with fewest
        buffers, and another level goes above it."""
        levels = []
        current = loads
        if not self.fits(master, pin, slew, point, [(point, self.buffer_cap[BUFFER_SIZES[0]])]):
            raise Unreachable(f"{master} breaks the limits into a single buffer beside it")
        while not self.fits(master, pin, slew, point, current):
            choice = None
            for size in reversed(BUFFER_SIZES):
                nodes = self.clusters(current, size)
                if len(nodes) >= len(current):
                    # no grouping helps, so the buffers become repeaters toward the driver
                    nodes = [(self.repeater(size, point, spot, [current[index] for index in members]), members)
                             for spot, members in nodes]
                above = [(spot, self.buffer_cap[size]) for spot, _ in nodes]
                if self.fits(master, pin, slew, point, above):
                    choice = (size, nodes)
                    break
                if choice is None or len(nodes) < len(choice[1]):
                    choice = (size, nodes)
            size, nodes = choice
            levels.append([{"point": spot, "members": members, "size": size} for spot, members in nodes])
            current = [(spot, self.buffer_cap[size]) for spot, _ in nodes]
            if len(levels) > MAX_LEVELS:
                raise Failed(f"no buffer tree meets the limits within {MAX_LEVELS} levels from {master} at {point}")
        self.size(levels, loads)
        return levels

    def size(self, levels, loads):
        """Each buffer down to the smallest size that still drives its part."""
        below = loads
        for level in levels:
            for node in level:
                part = [below[index] for index in node["members"]]
                for size in BUFFER_SIZES:
                    if BUFFER_SIZES.index(size) > BUFFER_SIZES.index(node["size"]):
                        break
                    if self.fits(KIT + size, "X", self.limit, node["point"], part):
                        node["size"] = size
                        break
            below = [(node["point"], self.buffer_cap[node["size"]]) for node in level]

    def evaluate(self, master, pin, slew, point, loads, levels, edge=None, related=None):
        """Modeled arrival (from the driver input, derated) and slew at every
        load through a designed tree, and the worst slew of its nets."""
        arrival = np.zeros(len(loads))
        slews = np.zeros(len(loads))
        worst = 0.0
        first = []

        def drive(level, members, cell, cell_pin, in_slew, spot, start, arc_edge, arc_related):
            nonlocal worst
            if level < 0:
                targets = [loads[index] for index in members]
            else:
                targets = [(levels[level][index]["point"], self.buffer_cap[levels[level][index]["size"]])
                           for index in members]
            _, delay, out_slew, times, pin_slews = stage(self.library, self.wire, cell, cell_pin, in_slew, spot,
                                                         targets, arc_edge, arc_related)
            if not first:
                first.append(delay)
            worst = max(worst, out_slew, float(pin_slews.max()))
            for position, index in enumerate(members):
                time = start + DERATE * float(times[position])
                if level < 0:
                    arrival[index] = time
                    slews[index] = pin_slews[position]
                else:
                    node = levels[level][index]
                    drive(level - 1, node["members"], KIT + node["size"], "X", float(pin_slews[position]),
                          node["point"], time, None, None)

        top = len(levels) - 1
        drive(top, list(range(len(levels[top]))) if levels else list(range(len(loads))), master, pin, slew, point, 0.0,
              edge, related)
        return arrival, slews, worst, first[0]


# timing without the buffers

def sink_penalty(library, sink, new_slew):
    """Extra delay (or setup time) of a sink cell whose input slew grows."""
    if sink["master"] == "port" or sink["slew"] is None:
        return 0.0
    pin = sink["pin"].rsplit("/", 1)[-1]
    clock = sink["clock_slew"] if sink["clock_slew"] is not None else 0.15
    before = library.input_delay(sink["master"], pin, sink["slew"], sink["output_load_pf"], clock)
    after = library.input_delay(sink["master"], pin, new_slew, sink["output_load_pf"], clock)
    if before is None or after is None:
        return 0.0
    return DERATE * (after - before)


def timing_without(library, floor, group, master, levels):
    """Worst modeled setup slack over the timed sinks once the placement's
    buffers give way to the bare net from the given driver cell, or to the
    designed tree, and the worst hold slack where the timer gives one. The
    change at a sink is the new delay from the driver's output, less the
    timer's, and the change of the driver's own delay with its load, both
    of that delay's values from the same tables."""
    original, pin, port = driver_cell(library, group)
    point, loads = points_of(group)
    root = [net for net in group["nets"] if net["role"] == "root"]
    if len(root) != 1:
        raise Failed(f"{group['driver']['root']} has {len(root)} root nets in the census")
    old_load = root[0]["spef_cap_pf"]
    worst = worst_hold = None
    worst_sink = None
    cache = {}
    for index, sink in enumerate(group["sinks"]):
        if sink["slack"] is None or sink["arrival"] is None or sink["driver_arrival"] is None \
                or sink["driver_edge"] in (None, "-"):
            continue
        edge = sink["driver_edge"]
        if port:
            related, slew = None, 0.0
        else:
            related, slew, _ = driver_input(library, original, pin, sink, edge)
        key = (related, round(slew, 3), edge)
        if key not in cache:
            arrivals, slews, _, delay = floor.evaluate(master, pin, slew, point, loads, levels, edge, related)
            before = library.drive(original, pin, slew, old_load, edge, related)[0]
            cache[key] = (arrivals, slews, DERATE * (delay - before), DERATE * delay)
        arrivals, slews, driver_change, delay = cache[key]
        change = driver_change + (float(arrivals[index]) - delay) - (sink["arrival"] - sink["driver_arrival"])
        slack = sink["slack"] - change - sink_penalty(library, sink, float(slews[index]))
        if worst is None or slack < worst:
            worst, worst_sink = slack, sink["pin"]
        if sink["hold_slack"] is not None:
            hold = sink["hold_slack"] + change * EARLY_DERATE / DERATE
            worst_hold = hold if worst_hold is None else min(worst_hold, hold)
    return worst, worst_sink, worst_hold


def module_of_group(group):
    driver = group["driver"]
    if driver["master"] == "port":
        return "port"
    instance = driver["driver_pin"].rsplit("/", 1)[0]
    module = cell_count.module_of(instance) or cell_count.module_of(driver["root"])
    if module:
        return module
    modules = collections.Counter(cell_count.module_of(sink["pin"].rsplit("/", 1)[0]) for sink in group["sinks"])
    modules.pop(None, None)
    return modules.most_common(1)[0][0] if modules else "(unnamed)"


def slew_floor(library, floor, master, pin, slew, point, loads, port):
    """The driver size and the tree that the limits need: the smallest size
    of the driver's family that drives the bare net, else the designed tree
    from the size that needs the fewest buffers."""
    family = [master] if port else library.family(master)
    for size in family:
        if floor.fits(size, pin, slew, point, loads):
            return size, []
    best = None
    for size in sorted({family[0], family[-1]}, key=family.index):
        try:
            levels = floor.design(size, pin, slew, point, loads)
        except Unreachable:
            continue
        if best is None or sum(map(len, levels)) < sum(map(len, best[1])):
            best = (size, levels)
    if best is None:
        raise Failed(f"no size of {master} drives even one buffer within the limits, with {slew:.3f} ns at its input")
    return best


def analyse(args, library, groups, shift, lengths):
    buffered = [group for group in groups.values() if group["driver"]["kind"] == "buffered"]
    sample = [group for group in groups.values() if group["driver"]["kind"] == "sample"]
    high_names = {expected_group["root"] for expected_group in args.high.values()}

    wire, rows = fit_wire(sample)
    checks, fit = check_fit(library, wire, rows, lengths)
    wire = WireModel(wire.c_um * args.wire_scale, wire.c_pin * args.wire_scale, wire.r_um)
    stages = check_stages(library, wire, buffered)
    fit_failed = fit["delay_p95"] > args.delay_tolerance or fit["slew_p95"] > args.slew_tolerance \
        or abs(fit["cap_mean"]) > args.cap_bias or fit["cap_p95"] > args.cap_tolerance \
        or abs(stages["near_mean"]) > args.stage_bias
    if fit_failed:
        raise Failed(f"wire model error over tolerance (delay {fit['delay_p95']:.3f} ns, "
                     f"slew {fit['slew_p95']:.3f} ns, "
                     f"load {fit['cap_mean'] * 100:+.1f}% mean and {fit['cap_p95'] * 100:.1f}% 95th percentile, "
                     f"stage slew {stages['near_mean']:+.3f} ns mean)")
    floor = Floor(library, wire, args.max_transition)
    shift_by_root = {group["driver"]["root"]: group for group in shift.values()}

    classes = collections.OrderedDict((name, {"nets": 0, "cells": 0, "area": 0.0, "kinds": collections.Counter()})
                                      for name in CLASSES)
    floors = collections.OrderedDict((name, {"nets": 0, "cells": 0, "area": 0.0, "placed": 0, "placed_area": 0.0})
                                     for name in CLASSES)
    extra = collections.Counter()
    modules = collections.defaultdict(lambda: {"cells": 0, "area": 0.0, "floor": 0})
    high = []
    nets = []
    for group in buffered:
        counted = [buffer for buffer in group["buffers"] if not cell_count.DELAY_CELL.search(buffer["master"])]
        extra["resized to delay cells by the hold repair (not classed)"] += len(group["buffers"]) - len(counted)
        cells = len(counted)
        if not cells:
            continue
        area = sum(library.need(buffer["master"])["area"] for buffer in counted)
        master, pin, port = driver_cell(library, group)
        if library.cell(master) is None:
            raise Failed(f"no timing view of {master}, the driver of {group['driver']['root']}")
        point, loads = points_of(group)
        slew = driver_slew(group)
        root = group["driver"]["root"]
        size, levels = slew_floor(library, floor, master, pin, slew, point, loads, port)
        tree = sum(len(level) for level in levels)
        tree_area = sum(floor.area[node["size"]] for level in levels for node in level)
        _, _, worst_slew, _ = floor.evaluate(size, pin, slew, point, loads, levels)
        slack, where, hold = timing_without(library, floor, group, size, levels)
        now = min((sink["slack"] for sink in group["sinks"] if sink["slack"] is not None), default=None)
        inverted = {int(sink["inverted"]) for sink in group["sinks"]}
        record = {"net": root, "driver": group["driver"]["master"].replace(KIT, ""),
                  "sized": size.replace(KIT, "") if size != master else "", "sinks": len(loads), "buffers": cells,
                  "area": area, "module": module_of_group(group), "tree": tree, "tree_area": tree_area,
                  "levels": len(levels), "worst_slew": worst_slew,
                  "spread": tuple(float(np.ptp([load[0][axis] for load in loads])) for axis in (0, 1)),
                  "slack_without": slack, "worst_sink": where, "slack_now": now,
                  "polarity": "mixed" if len(inverted) > 1 else "inverted" if 1 in inverted else "",
                  "sizes": dict(collections.Counter(node["size"] for level in levels for node in level))}
        if root in high_names:
            kind, needed = "high fanout", tree
            if root in shift_by_root:
                shifted = shift_by_root[root]
                shift_slack, _, shift_hold = timing_without(library, floor, shifted, size, levels)
                record.update({"shift_now": min((sink["slack"] for sink in shifted["sinks"]
                                                 if sink["slack"] is not None), default=None),
                               "shift_hold_now": min((sink["hold_slack"] for sink in shifted["sinks"]
                                                      if sink["hold_slack"] is not None), default=None),
                               "shift_without": shift_slack, "shift_hold_without": shift_hold})
            if (slack is not None and slack < args.setup_margin) or \
                    (record.get("shift_without") is not None and record["shift_without"] < args.setup_margin):
                needed = max(cells, tree)
                extra["high fanout nets whose designed tree misses the margin"] += 1
            high.append(record)
        elif slack is not None and slack < args.setup_margin:
            kind, needed = "timing", cells
        elif tree:
            kind, needed = "slew and capacitance", tree
        else:
            kind, needed = "neither", 0
        if record["polarity"] and needed == 0:
            kind, needed = "polarity", 1
            if record["polarity"] == "inverted":
                extra["polarity nets whose every sink takes the complement"] += 1
        if size != master and kind != "timing":
            extra["nets that a larger driver of the same family frees of buffers" if not tree
                  else "nets whose tree assumes a larger driver"] += 1
        if kind not in ("timing", "high fanout") and slack is not None \
                and slack < args.setup_margin + fit["delay_p95"]:
            extra["nets that would join the timing class at the margin plus the model error"] += 1
        record.update({"class": kind, "floor": needed})
        nets.append(record)

        # the kept buffers are the strongest of the net, the rest need nothing
        ordered = sorted(counted, key=lambda buffer: -library.need(buffer["master"])["area"])
        kept = ordered[:min(needed, cells)]
        kept_area = sum(library.need(buffer["master"])["area"] for buffer in kept)
        classes[kind]["nets"] += 1
        classes[kind]["cells"] += len(kept)
        classes[kind]["area"] += kept_area
        classes[kind]["kinds"].update(cell_count.repair_kind(buffer["name"]) for buffer in kept)
        classes["neither"]["cells"] += cells - len(kept)
        classes["neither"]["area"] += area - kept_area
        classes["neither"]["kinds"].update(cell_count.repair_kind(buffer["name"]) for buffer in ordered[len(kept):])
        floors[kind]["nets"] += 1
        floors[kind]["placed"] += cells
        floors[kind]["placed_area"] += area
        floors[kind]["cells"] += needed
        floors[kind]["area"] += area if kind == "timing" else tree_area if needed == tree else kept_area
        modules[record["module"]]["cells"] += cells
        modules[record["module"]]["area"] += area
        modules[record["module"]]["floor"] += needed

    if not any(entry["cells"] for entry in classes.values()):
        raise Failed("the class table is empty")
    return {"wire": {"c_per_um_pf": wire.c_um, "c_per_pin_pf": wire.c_pin, "r_per_um_ohm": wire.r_um},
            "fit": fit, "fit_checks": checks, "stages": stages,
            "classes": classes, "floors": floors, "extra": extra, "modules": modules, "high_fanout": high,
            "nets": nets}


def examples(checks):
    """Sample nets, short to long by routed length."""
    ordered = sorted((check for check in checks if not math.isnan(check["routed_um"])),
                     key=lambda check: check["routed_um"])
    picks = []
    for target in (30.0, 100.0, 300.0, 700.0, 1500.0):
        left = [check for check in ordered if check not in picks]
        if left:
            picks.append(min(left, key=lambda check: abs(check["routed_um"] - target)))
    return picks


def optional(value, form):
    return "-" if value is None else format(value, form)


def report(result, args):
    lines = []
    wire = result["wire"]
    fit = result["fit"]
    stages = result["stages"]
    lines.append(f"signal wire on the pins' spanning tree: {wire['c_per_um_pf'] * 1e3:.4f} fF/um and "
                 f"{wire['c_per_pin_pf'] * 1e3:.3f} fF a pin, {wire['r_per_um_ohm']:.3f} ohm/um")
    lines.append(f"fit check on {fit['nets']} sample nets, model against the timer on the extraction, at the "
                 f"farthest sink: wire delay 95th percentile {fit['wire_p95']:.3f} ns (mean {fit['wire_mean']:+.3f}); "
                 f"delay from the driver input on the {fit['staged']} nets whose worst path is the latest, 95th "
                 f"percentile {fit['delay_p95']:.3f} ns (largest {fit['delay_max']:.3f}, mean "
                 f"{fit['delay_mean']:+.3f}) against {args.delay_tolerance:.3f} ns; "
                 f"slew there 95th percentile {fit['slew_p95']:.3f} ns (mean {fit['slew_mean']:+.3f}) against "
                 f"{args.slew_tolerance:.3f} ns; total load of the {fit['cap_nets']} nets of {LONG_NET:.0f} um "
                 f"or more, mean {fit['cap_mean'] * 100:+.1f}% against {args.cap_bias * 100:.0f}%, 95th percentile "
                 f"{fit['cap_p95'] * 100:.1f}% against {args.cap_tolerance * 100:.0f}%")
    if args.wire_scale != 1.0:
        lines.append(f"wire capacitance scaled by {args.wire_scale} for the floor")
    lines.append(f"stage check on {stages['loads']} loads of the buffered nets as placed: {stages['near']} loads "
                 f"with a slew over {NEAR_LIMIT} ns in the model or the timer, error 95th percentile "
                 f"{stages['near_p95']:.3f} ns, mean {stages['near_mean']:+.3f} against {args.stage_bias:.3f}; "
                 f"largest slew "
                 f"{stages['timer_max']:.3f} ns timer, {stages['model_max']:.3f} model; over the limit "
                 f"{stages['timer_over_limit']} timer, {stages['model_over_limit']} model")
    lines.append("")
    lines.append(f"{'net':28} {'driver':10} {'sinks':>5} {'mst um':>7} {'routed um':>9} {'cap model':>9} "
                 f"{'cap spef':>9} {'wire model':>10} {'wire timer':>10} {'delay model':>11} {'delay timer':>11} "
                 f"{'slew model':>10} {'slew timer':>10}")
    for check in examples(result["fit_checks"]):
        lines.append(f"{check['net']:28} {check['driver']:10} {check['sinks']:5} {check['mst_um']:7.1f} "
                     f"{check['routed_um']:9.1f} {check['cap_model']:9.4f} {check['cap_spef']:9.4f} "
                     f"{check['wire_model']:10.3f} {check['wire_timer']:10.3f} "
                     f"{optional(check['delay_model'], '11.3f')} {optional(check['delay_timer'], '11.3f')} "
                     f"{check['slew_model']:10.3f} {optional(check['slew_timer'], '10.3f')}")
    lines.append("")
    lines.append(f"setup margin {args.setup_margin:.3f} ns, slew limit {args.max_transition} ns")
    lines.append("")
    kinds = [kind for kind in cell_count.REPAIR_KINDS
             if any(entry["kinds"][kind] for entry in result["classes"].values())]
    lines.append("buffers by what needs them")
    lines.append(f"{'class':24} {'cells':>7} {'um2':>10}" + "".join(f" {kind:>10}" for kind in kinds))
    total = [0, 0.0, collections.Counter()]
    for name in CLASSES:
        entry = result["classes"][name]
        lines.append(f"{name:24} {entry['cells']:7} {entry['area']:10.0f}"
                     + "".join(f" {entry['kinds'][kind]:10}" for kind in kinds))
        total = [total[0] + entry["cells"], total[1] + entry["area"], total[2] + entry["kinds"]]
    lines.append(f"{'all':24} {total[0]:7} {total[1]:10.0f}" + "".join(f" {total[2][kind]:10}" for kind in kinds))
    lines.append("")
    lines.append("root nets by class, their placed buffers and the floor")
    lines.append(f"{'class':24} {'nets':>6} {'placed':>7} {'um2':>10} {'floor':>7} {'floor um2':>10}")
    total = [0, 0, 0.0, 0, 0.0]
    for name in CLASSES:
        entry = result["floors"][name]
        lines.append(f"{name:24} {entry['nets']:6} {entry['placed']:7} {entry['placed_area']:10.0f} "
                     f"{entry['cells']:7} {entry['area']:10.0f}")
        total = [total[0] + entry["nets"], total[1] + entry["placed"], total[2] + entry["placed_area"],
                 total[3] + entry["cells"], total[4] + entry["area"]]
    lines.append(f"{'all':24} {total[0]:6} {total[1]:7} {total[2]:10.0f} {total[3]:7} {total[4]:10.0f}")
    for name, value in sorted(result["extra"].items()):
        lines.append(f"{name}: {value}")
    lines.append("")
    lines.append(f"{'high fanout net':28} {'driver':10} {'sinks':>6} {'spread um':>11} {'now':>5} {'um2':>7} "
                 f"{'tree':>5} {'levels':>6} "
                 f"{'slew':>6} {'func now':>8} {'without':>8} {'shift now':>9} {'without':>8} {'hold now':>8} "
                 f"{'without':>8}  sizes")
    for record in sorted(result["high_fanout"], key=lambda record: -record["buffers"]):
        sizes = ", ".join(f"{count} {size}" for size, count in sorted(record["sizes"].items(),
                                                                      key=lambda item: BUFFER_SIZES.index(item[0])))
        spread = f"{record['spread'][0]:.0f}x{record['spread'][1]:.0f}"
        lines.append(f"{record['net']:28} {record['driver']:10} {record['sinks']:6} {spread:>11} {record['buffers']:5} "
                     f"{record['area']:7.0f} {record['tree']:5} {record['levels']:6} {record['worst_slew']:6.3f} "
                     f"{optional(record['slack_now'], '8.3f')} {optional(record['slack_without'], '8.3f')} "
                     f"{optional(record.get('shift_now'), '9.3f')} {optional(record.get('shift_without'), '8.3f')} "
                     f"{optional(record.get('shift_hold_now'), '8.3f')} "
                     f"{optional(record.get('shift_hold_without'), '8.3f')}  {sizes or '-'}")
    lines.append("")
    lines.append(f"{'module':24} {'cells':>7} {'um2':>10} {'floor':>7}")
    for module, entry in sorted(result["modules"].items(), key=lambda item: -item[1]["cells"]):
        lines.append(f"{module:24} {entry['cells']:7} {entry['area']:10.0f} {entry['floor']:7}")
    return "\n".join(lines)


def write_nets(path, nets):
    columns = ["net", "class", "floor", "buffers", "area", "driver", "sized", "sinks", "tree", "levels", "worst_slew",
               "slack_now", "slack_without", "polarity", "module"]
    with open(path, "w") as handle:
        handle.write("\t".join(columns) + "\n")
        for record in sorted(nets, key=lambda record: (-record["buffers"], record["net"])):
            handle.write("\t".join(format(record[key], ".4f") if isinstance(record[key], float)
                                   else "-" if record[key] is None else str(record[key]) for key in columns) + "\n")


def run_report(args):
    expected = read_groups_file(os.path.join(args.trace, "groups.tsv"))
    args.high = read_groups_file(os.path.join(args.trace, "high_fanout.tsv"))
    groups = read_census(args.census, expected)
    shift_expected = {name: expected[name] for name in args.high}
    shift = read_census(args.shift_census, shift_expected) if args.shift_census else {}
    lengths = read_lengths(os.path.join(args.census, "wire_length.csv"))
    library = Library(args.liberty, args.macro_libs)
    result = analyse(args, library, groups, shift, lengths)
    text = report(result, args)
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "report.txt"), "w") as handle:
        handle.write(text + "\n")
    with open(os.path.join(args.out, "floor.json"), "w") as handle:
        json.dump(result, handle, indent=1, default=float)
    write_nets(os.path.join(args.out, "nets.tsv"), result["nets"])
    print(text)
    total = sum(entry["cells"] for entry in result["floors"].values())
    placed = sum(entry["cells"] for entry in result["classes"].values())
    print(f"buffer floor: {total} buffers needed of {placed} placed")


def run_all(args):
    layout = args.layout
    args.def_file = os.path.join(layout, "final.def")
    args.spef = os.path.join(layout, "parasitics", "final_ss.spef")
    for path in [args.def_file, args.spef, args.func_sdc, args.shift_sdc, args.rc] + args.lefs + args.macro_libs:
        if not os.path.exists(path):
            raise Failed(f"{path} is missing")
    trace = os.path.join(args.out, "trace")
    write_trace(args.def_file, args.lefs, trace)
    args.max_transition = read_max_transition([args.func_sdc] + [os.path.join(os.path.dirname(args.func_sdc),
                                                                             "aal5_sar.common.sdc")])
    args.setup_margin = read_setting(args.settings, "setup_margin")
    args.census = os.path.join(args.out, "func")
    args.shift_census = os.path.join(args.out, "shift")
    args.trace = trace
    run_census(args, "func", os.path.join(trace, "groups.tsv"), args.census, args.sample)
    run_census(args, "shift", os.path.join(trace, "high_fanout.tsv"), args.shift_census, 0)
    run_report(args)


def add_report_options(parser):
    parser.add_argument("--liberty", required=True, help="slow corner Liberty of the cells")
    parser.add_argument("--macro-libs", nargs="*", default=[])
    parser.add_argument("--delay-tolerance", type=float, default=0.06)
    parser.add_argument("--slew-tolerance", type=float, default=0.06)
    parser.add_argument("--cap-tolerance", type=float, default=0.4)
    parser.add_argument("--cap-bias", type=float, default=0.1)
    parser.add_argument("--stage-bias", type=float, default=0.06)
    parser.add_argument("--wire-scale", type=float, default=1.0, help="scale of the fitted wire C, for sensitivity")
    parser.add_argument("--out", required=True)


def main():
    parser = argparse.ArgumentParser(description="buffers that the slew, capacitance and timing limits need")
    commands = parser.add_subparsers(dest="command", required=True)
    run = commands.add_parser("run", help="trace, census sessions and report on a routed, extracted layout")
    run.add_argument("--layout", required=True, help="flow build folder with final.def and its extraction")
    run.add_argument("--pnr", required=True, help="timing tool command, without the script")
    run.add_argument("--lefs", nargs="+", required=True)
    run.add_argument("--cell-libs", required=True, help="folder of the kit's Liberty files")
    run.add_argument("--func-sdc", required=True)
    run.add_argument("--shift-sdc", required=True)
    run.add_argument("--rc", required=True)
    run.add_argument("--settings", required=True)
    run.add_argument("--sample", type=int, default=60, help="sample nets of each length band for the wire fit")
    add_report_options(run)
    trace = commands.add_parser("trace", help="root nets of the placement and repair buffers")
    trace.add_argument("--def", dest="def_file", required=True)
    trace.add_argument("--lefs", nargs="+", required=True)
    trace.add_argument("--out", required=True)
    floor = commands.add_parser("report", help="floor by class from the census tables")
    floor.add_argument("--trace", required=True, help="folder of the trace")
    floor.add_argument("--census", required=True, help="folder of the functional census")
    floor.add_argument("--shift-census", default="", help="folder of the shift census of the high fanout nets")
    floor.add_argument("--max-transition", type=float, required=True)
    floor.add_argument("--setup-margin", type=float, required=True)
    add_report_options(floor)
    args = parser.parse_args()
    try:
        if args.command == "run":
            run_all(args)
        elif args.command == "trace":
            write_trace(args.def_file, args.lefs, args.out)
        else:
            run_report(args)
        return 0
    except (Failed, clock_floor.Failed) as error:
        print(f"CHECK buffer_floor FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
