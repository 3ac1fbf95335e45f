import argparse
import fnmatch
import hashlib
import json
import os
import random
import re
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlogic

WIDTH = 512


def read_cells(args):
    cells = netlogic.liberty_cells(args.liberty)
    for path in args.macro_lib:
        cells.update(netlogic.macro_cells(path))
    return cells


def differences(start, reference, held):
    """Compared points whose functions differ between the two netlists, on
    the same random values of every register, macro output and port."""
    random.seed(1)
    cut_values = {}
    fixed = {port: 0 for port in held}
    start_eval = netlogic.Evaluator(start, WIDTH, cut_values, fixed)
    reference_eval = netlogic.Evaluator(reference, WIDTH, cut_values, fixed)
    start_points = netlogic.compare_points(start)
    reference_points = netlogic.compare_points(reference)
    changed = []
    for key, point in reference_points.items():
        if key not in start_points:
            if key[0] == "<port>" or key[1] in ("next", "clear", "preset", "enable"):
                changed.append((key, "missing in the start netlist"))
            continue
        if netlogic.point_value(start_eval, start_points[key]) != netlogic.point_value(reference_eval, point):
            changed.append((key, "differs"))
    extra = [key for key in start_points if key not in reference_points
             and (key[0] == "<port>" or key[1] in ("next", "clear", "preset", "enable"))]
    return changed, extra, start_eval, reference_eval


# placement
def read_placement(def_path, lef_paths):
    sizes = {}
    for path in lef_paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    places = {}
    ports = {}
    units = 1000.0
    section = None
    port = None
    with open(def_path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] in ("COMPONENTS", "PINS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "PINS"):
                section = None
                if words[1] == "PINS":
                    break
            elif section == "COMPONENTS" and words[0] == "-":
                name = words[1].replace("\\", "")
                if "(" in words:
                    index = words.index("(")
                    width, height = sizes.get(words[2], (0.0, 0.0))
                    places[name] = (float(words[index + 1]) / units + width / 2,
                                    float(words[index + 2]) / units + height / 2, words[1], words[2])
            elif section == "PINS" and words[0] == "-":
                port = words[1].replace("\\", "")
            elif section == "PINS" and port and "PLACED" in words or section == "PINS" and port and "FIXED" in words:
                index = words.index("(")
                ports.setdefault(port, (float(words[index + 1]) / units, float(words[index + 2]) / units))
    return places, ports


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


class Layout:
    def __init__(self, netlist, places, ports):
        self.netlist = netlist
        self.places = places
        self.ports = ports

    def where(self, instance, pin=None):
        if instance in ("<port>", "<assign>"):
            return self.ports.get(pin)
        place = self.places.get(instance)
        return place[:2] if place else None

    def net_points(self, net):
        points = []
        driver = self.netlist.driver.get(net)
        if driver:
            points.append(self.where(*driver))
        for instance, pin in self.netlist.loads.get(net, []):
            points.append(self.where(instance, pin))
        return [point for point in points if point is not None]


def drive_strength(master):
    tail = master.rsplit("_", 1)[-1]
    return int(tail) if tail.isdigit() else 1


def gate_function(cells, master):
    cell = cells[master]
    output = [pin for pin, direction in cell["pins"].items() if direction == "output"][0]
    inputs = sorted(pin for pin, direction in cell["pins"].items() if direction == "input")
    return output, inputs, cell["functions"][output]


def functional_solutions(evaluator, cells, kinds, leaves, target, depth):
    """Trees of spare gates over leaf values that give the target value:
    each a list of (master, {pin: leaf index or ('gate', k)})."""
    mask = evaluator.mask
    solutions = []
    for index, value in enumerate(leaves):
        if value == target:
            solutions.append([])
    level = {}
    for master in kinds:
        output, inputs, function = gate_function(cells, master)
        count = len(leaves)
        choices = [[]]
        for _ in inputs:
            choices = [choice + [leaf] for choice in choices for leaf in range(count)]
        for choice in choices:
            if len(set(choice)) < len(choice) and master.find("inv") < 0:
                continue
            value = evaluator.apply(None, None, {pin: leaves[leaf] for pin, leaf in zip(inputs, choice)}, function)
            if value in (0, mask) or value in leaves:
                continue
            gate = (master, dict(zip(inputs, choice)))
            if value == target:
                solutions.append([gate])
            level.setdefault(value, []).append(gate)
    if depth < 2:
        return solutions
    inner = [(value, gate) for value, gates in level.items() for gate in gates[:8]]
    for master in kinds:
        output, inputs, function = gate_function(cells, master)
        for position, pin in enumerate(inputs):
            others = [other for other in inputs if other != pin]
            choices = [[]]
            for _ in others:
                choices = [choice + [leaf] for choice in choices for leaf in range(len(leaves))]
            for value, gate in inner:
                for choice in choices:
                    # A signal that reaches the output by two paths can
                    # glitch it, which a clear or preset pin must never see.
                    if set(choice) & set(gate[1].values()):
                        continue
                    values = {other: leaves[leaf] for other, leaf in zip(others, choice)}
                    values[pin] = value
                    if evaluator.apply(None, None, values, function) == target:
                        connection = dict(zip(others, choice))
                        connection[pin] = ("gate", 0)
                        solutions.append([gate, (master, connection)])
    return solutions


def tcl_value(value):
    if isinstance(value, dict):
        return "{" + " ".join(f"{tcl_value(key)} {tcl_value(item)}" for key, item in value.items()) + "}"
    if isinstance(value, (list, tuple)):
        return "{" + " ".join(tcl_value(item) for item in value) + "}"
    text = str(value)
    if any(mark in text for mark in "{}\\"):
        raise ValueError(f"{text} can't be written as a Tcl word")
    return "{" + text + "}"


def fail(message):
    print(f"metal eco: {message}")
    sys.exit(1)


def spare_list(path, places):
    spares = []
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        group, name, master = line.split()[:3]
        if name not in places:
            fail(f"spare cell {name} is not in the layout")
        spares.append({"group": group, "name": name, "master": master, "place": places[name][:2]})
    return spares


def reference_cone(reference, evaluator, net, limit=400):
    """Values of the nets in a reference net's fan-in, down to cut points."""
    values = []
    seen = set()
    stack = [net]
    while stack and len(seen) < limit:
        current = stack.pop()
        if current in seen or current is None:
            continue
        seen.add(current)
        values.append(evaluator.net(current))
        source = reference.driver.get(current)
        if source is None or source[0] == "<port>":
            continue
        if source[0] == "<assign>":
            stack.append(source[1])
            continue
        master, pins = reference.instances[source[0]]
        if evaluator.is_cut(master):
            continue
        cell = reference.cells[master]
        stack.extend(pins.get(pin) for pin, direction in cell["pins"].items() if direction == "input")
    return values


def load_side(start, cells, pins, dont_touch):
    """Buffers whose every load needs the new signal are driven from it
    whole; the other pins move one by one."""
    covered = set(pins)
    internal = set()
    changed = True
    while changed:
        changed = False
        nets = {start.instances[instance][1][pin] for instance, pin in covered}
        for net in nets:
            if net in internal:
                continue
            loads = start.loads.get(net, [])
            driver = start.driver.get(net)
            if not loads or driver is None or driver[0] in ("<port>", "<assign>") or driver[0] in dont_touch:
                continue
            master = start.instances[driver[0]][0]
            cell = cells.get(master, {})
            inputs = [pin for pin, direction in cell.get("pins", {}).items() if direction == "input"]
            function = cell.get("functions", {}).get(driver[1], "").replace("(", "").replace(")", "").strip()
            if function != "A" or len(inputs) != 1 or "clk" in master:
                continue
            if all(load in covered for load in loads):
                internal.add(net)
                covered.add((driver[0], inputs[0]))
                changed = True
    moved = sorted(pin for pin in covered if start.instances[pin[0]][1][pin[1]] not in internal)
    return moved, internal


def command_plan(args):
    began = time.time()
    cells = read_cells(args)
    start = netlogic.Netlist(args.start, cells)
    reference = netlogic.Netlist(args.reference, cells)
    places, ports = read_placement(args.def_file, args.lef)
    layout = Layout(start, places, ports)
    changed, extra, start_eval, reference_eval = differences(start, reference, args.hold)
    print(f"netlists compared in {time.time() - began:.0f} s")

    # cloned clock gates compare with their original
    reference_points = netlogic.compare_points(reference)
    start_points = netlogic.compare_points(start)
    for key in extra:
        base = (re.sub(r"_copy_\d+$", "", key[0]), key[1])
        if base in reference_points and netlogic.point_value(start_eval, start_points[key]) == \
                netlogic.point_value(reference_eval, reference_points[base]):
            continue
        fail(f"{key[0]} {key[1]} is only in the start netlist")
    changed = [(key, why) for key, why in changed
               if not (key[0] == "<port>" and any(fnmatch.fnmatch(key[1], port) for port in args.inserted_ports))]
    if not changed:
        fail("the reference netlist does not differ from the start")

    # the pins that take a new signal
    targets = {}
    for (instance, kind), why in changed:
        if instance == "<port>" or why != "differs":
            fail(f"{instance} {kind}: {why}, which a metal change can't carry")
        if not any(fnmatch.fnmatch(instance, pattern) for pattern in args.registers):
            fail(f"{instance} {kind} differs but is not among the registers that the change names")
        start_instance = start_points[(instance, kind)][1]
        start_master, start_pins = start.instances[start_instance]
        reference_master, reference_pins = reference.instances[reference_points[(instance, kind)][1]]
        clocks = set(cells[start_master].get("clocks", [])) | {"CLK", "GATE_CLK"}
        found = False
        for pin, direction in cells[start_master]["pins"].items():
            if direction != "input" or pin in clocks or pin not in reference_pins:
                continue
            value = reference_eval.net(reference_pins[pin])
            if start_eval.net(start_pins[pin]) != value:
                targets.setdefault(value, {"pins": [], "reference": reference_pins[pin]})["pins"].append((start_instance, pin))
                found = True
        if not found:
            fail(f"{instance} {kind} differs on no pin that both masters have: the change needs another cell")
    for pattern in args.registers:
        if not any(fnmatch.fnmatch(pin[0], pattern) for target in targets.values() for pin in target["pins"]):
            fail(f"no register of {pattern} differs")

    spares = spare_list(args.spares, places)
    slews = {}
    for line in open(args.slews).read().splitlines()[1:]:
        net, slew, limit = line.split("\t")
        slews[net.replace("\\", "")] = (float(slew), float(limit))
    spare_names = {spare["name"] for spare in spares}
    used = set(args.avoid)
    kinds = sorted({spare["master"] for spare in spares if "conb" not in spare["master"]})
    dont_touch = spare_names
    clock_nets = {net for net, loads in start.loads.items()
                  if any(pin in ("CLK", "GATE", "GCLK") or pin.startswith("clk") for _, pin in loads)}
    value_of = {}
    for net in start.driver:
        driver = start.driver[net]
        if driver[0] in spare_names or net in clock_nets or net in args.avoid_nets:
            continue
        value_of[net] = start_eval.net(net)

    plan = {"groups": []}
    for target_value, target in targets.items():
        moved, internal = load_side(start, cells, target["pins"], dont_touch)
        cone = reference_cone(reference, reference_eval, target["reference"])
        wanted = set(cone) | {start_eval.mask ^ value for value in cone}
        by_value = {}
        for net, value in value_of.items():
            if value in wanted and net not in internal and value not in (0, start_eval.mask):
                by_value.setdefault(value, []).append(net)
        leaves = list(by_value)
        solutions = functional_solutions(start_eval, cells, kinds, leaves, target_value, 2)
        print(f"target of {len(target['pins'])} pins: {len(moved)} pins to move, {len(internal)} buffer nets "
              f"taken whole, {len(leaves)} leaf signals, {len(solutions)} gate trees")
        if not solutions:
            fail(f"no tree of spare gates gives the signal of {target['pins'][0][0]}/{target['pins'][0][1]}")

        # places: each leaf is taken from the nearest net that carries it,
        # among nets with room under the slew limit
        points = {value: [(point, net) for net in nets for point in layout.net_points(net)]
                  for value, nets in by_value.items()}
        loads = [layout.where(*pin) for pin in moved]
        free = [spare for spare in spares if spare["name"] not in used and "conb" not in spare["master"]]
        inverters = {}
        for spare in free:
            if "inv" in spare["master"]:
                inverters.setdefault(spare["group"], []).append(spare)
        pairs = [members[:2] for members in inverters.values() if len(members) >= 2]

        # Stacked gates drive a wire less far than inverters and buffered
        # gates of the same size.
        def reach_of(master):
            kind = master.split("__")[-1].rsplit("_", 1)[0]
            scale = {"nand2": 0.5, "nor2": 0.35, "a21oi": 0.35, "o21ai": 0.35, "xor2": 0.35}.get(kind, 1.0)
            return args.reach_per_drive * scale * drive_strength(master)

        def wire_cost(master, length, pins=1):
            allowed = reach_of(master) - args.pin_length * pins
            return length + args.slew_penalty * max(0.0, length - allowed)

        def tap_cost(net, length):
            driver = start.driver[net]
            master = "port_4" if driver[0] in ("<port>", "<assign>") else start.instances[driver[0]][0]
            slew, limit = slews.get(net, (None, None))
            if slew is None or limit - slew < args.min_headroom * max(1.0, 2.0 / drive_strength(master)):
                return float("inf")
            allowed = args.tap_per_drive * drive_strength(master)
            return length + args.slew_penalty * max(0.0, length - allowed)

        reach = {}
        for value, candidates in points.items():
            for spare in free:
                best = (float("inf"), 0.0, None)
                for point, net in candidates:
                    length = distance(point, spare["place"])
                    cost = tap_cost(net, length)
                    if cost < best[0]:
                        best = (cost, length, net)
                reach[value, spare["name"]] = best

        def gate_cost(master):
            return args.gate_cost * (0.5 if "inv" in master else 1.25 if "xor" in master or "mux" in master else 1.0)

        def span(points_list):
            xs = [point[0] for point in points_list]
            ys = [point[1] for point in points_list]
            return max(xs) - min(xs) + max(ys) - min(ys)

        # each option: its cost and its gates, inputs as ("leaf", reach) or ("gate", index)
        options = []
        for solution in solutions:
            if not solution:
                nets = {}
                for point in loads:
                    best = min(points[target_value], key=lambda item: distance(item[0], point))
                    nets.setdefault(best[1], []).append(distance(best[0], point))
                if len(nets) == 1:
                    options.append((sum(next(iter(nets.values()))), [], next(iter(nets))))
                continue
            root_master, root_inputs = solution[-1]
            for root in free:
                if root["master"] != root_master:
                    continue
                cost = wire_cost(root_master, span([root["place"]] + loads), len(loads)) + gate_cost(root_master)
                root_gate = {"spare": root, "inputs": {}}
                for pin, leaf in root_inputs.items():
                    if isinstance(leaf, tuple):
                        root_gate["inputs"][pin] = ("gate", 0)
                    else:
                        root_gate["inputs"][pin] = ("leaf", reach[leaves[leaf], root["name"]])
                        cost += reach[leaves[leaf], root["name"]][0]
                if cost == float("inf"):
                    continue
                if len(solution) == 1:
                    options.append((cost, [root_gate], None))
                    continue
                inner_master, inner_inputs = solution[0]
                for inner in free:
                    if inner["master"] != inner_master or inner["name"] == root["name"]:
                        continue
                    inner_gate = {"spare": inner,
                                  "inputs": {pin: ("leaf", reach[leaves[leaf], inner["name"]]) for pin, leaf in inner_inputs.items()}}
                    total = cost + gate_cost(inner_master) + wire_cost(inner_master, distance(inner["place"], root["place"]))
                    total += sum(item[1][0] for item in inner_gate["inputs"].values())
                    if total < float("inf"):
                        options.append((total, [inner_gate, root_gate], None))
        options.sort(key=lambda option: option[0])

        # A new wire too long for its driver is split by pairs of spare
        # inverters of one group, where that costs less.
        def split_segment(master, place, sinks, taken, depth=0):
            plain = wire_cost(master, span([place] + sinks), len(sinks))
            best = (plain, [])
            if depth >= args.repeater_pairs:
                return best
            for first, second in pairs:
                if first["name"] in taken or second["name"] in taken:
                    continue
                head = wire_cost(master, distance(place, first["place"])) + 2 * gate_cost(second["master"])
                if head >= best[0]:
                    continue
                rest, chain = split_segment(second["master"], second["place"], sinks,
                                            taken | {first["name"], second["name"]}, depth + 1)
                if head + rest < best[0]:
                    best = (head + rest, [first, second] + chain)
            return best

        def with_repeaters(option):
            cost, gates, existing = option
            if not gates:
                return option
            taken = {gate["spare"]["name"] for gate in gates}
            result = []
            total = 0.0
            for index, gate in enumerate(gates):
                last = index == len(gates) - 1
                sinks = loads if last else [gates[index + 1]["spare"]["place"]]
                master = gate["spare"]["master"]
                segment, chain = split_segment(master, gate["spare"]["place"], sinks, taken)
                inputs = dict(gate["inputs"])
                for pin, item in inputs.items():
                    if item[0] == "gate":
                        inputs[pin] = ("gate", len(result) - 1)
                    else:
                        total += item[1][0]
                result.append({"spare": gate["spare"], "inputs": inputs})
                total += gate_cost(master) + segment
                for inverter in chain:
                    taken.add(inverter["name"])
                    result.append({"spare": inverter, "inputs": {"A": ("gate", len(result) - 1)}})
            return (total, result, existing)

        options = sorted((with_repeaters(option) for option in options[:args.repeater_options]), key=lambda option: option[0])
        if args.rank >= len(options) or options[args.rank][0] == float("inf"):
            fail(f"no spares within reach carry the signal of {target['pins'][0][0]}/{target['pins'][0][1]} "
                 f"({len(options)} placements)")
        cost, gates, existing = options[args.rank]
        group = {"pins": [list(pin) for pin in target["pins"]], "cost_um": round(cost, 1), "options": len(options),
                 "moved": [{"instance": instance, "pin": pin, "net": start.instances[instance][1][pin]}
                           for instance, pin in moved],
                 "kept_whole": sorted(internal), "gates": []}
        if existing:
            group["existing"] = existing
        for gate in gates:
            inputs = {}
            for pin, item in gate["inputs"].items():
                if item[0] == "gate":
                    inputs[pin] = {"gate": item[1]}
                else:
                    _, length, net = item[1]
                    inputs[pin] = {"net": net, "driver": list(start.driver[net]), "length_um": round(length, 1)}
            spare = gate["spare"]
            group["gates"].append({"spare": spare["name"], "master": spare["master"], "place": spare["place"],
                                   "inputs": inputs})
            used.add(spare["name"])
        plan["groups"].append(group)
        print(f"  chosen: {' -> '.join(gate['spare'] + ' ' + gate['master'] for gate in group['gates']) or 'an existing net'}"
              f", estimated {cost:.0f} um, of {len(options)} placements")
    json.dump(plan, open(args.plan, "w"), indent=1)
    with open(Path(args.plan).with_suffix(".tcl"), "w") as handle:
        handle.write("# written by eco/metal_eco.py from " + args.plan + "\n")
        handle.write("set plan " + tcl_value(plan) + "\n")
    print(f"plan written to {args.plan} ({time.time() - began:.0f} s)")
    return 0


# the stage: plan, change and route, extract, time; another spare where a
# new net misses a limit
def run(command, log, env, check=True):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=env)
    if check and result.returncode != 0:
        tail = open(log).read().splitlines()[-15:]
        print("\n".join(tail))
        fail(f"{' '.join(command[-1:])} failed, see {log}")
    return result.returncode


def parallel(jobs):
    running = [(subprocess.Popen(command, stdout=open(log, "w"), stderr=subprocess.STDOUT, env=env), log)
               for command, log, env in jobs]
    return [(process.wait(), log) for process, log in running]


def def_nets(path):
    """Each net's DEF text, pins and wires, by name."""
    nets = {}
    inside = False
    name = None
    lines = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            text = line.strip()
            if text.startswith("- "):
                name = text.split()[1]
                lines = []
            lines.append(text)
            if text.endswith(";") and name:
                nets[name] = "\n".join(lines)
                name = None
    return nets


def timing_tables(layout):
    rows = []
    for path in sorted((layout / "reports" / "final").glob("timing_*.txt")):
        lines = open(path).read().splitlines()
        for line in lines[1:]:
            words = line.split()
            if len(words) == 8:
                rows.append(words)
    return rows


def command_stage(args):
    layout = Path(args.layout)
    logs = layout / "logs"
    logs.mkdir(parents=True, exist_ok=True)
    avoid = list(args.avoid)
    avoid_nets = set(args.avoid_nets)
    held_nets = set(avoid_nets)
    environment = dict(os.environ, FLOW_BUILD=str(layout), ECO_LAYOUT=str(layout),
                       ECO_PLAN=str(layout / "plan.tcl"), ECO_START=args.start_odb)
    args.slews = str(layout / "start_slews.tsv")
    run(args.sta.split() + ["eco/net_slews.tcl"], logs / "start_slews.log",
        dict(environment, ECO_START_SPEF=args.start_spef, ECO_SLEWS=args.slews))
    start_slews = {line.split("\t")[0].replace("\\", ""): float(line.split("\t")[1])
                   for line in open(args.slews).read().splitlines()[1:]}
    for attempt in range(args.attempts):
        print(f"metal eco attempt {attempt + 1}: spares held back: {' '.join(avoid) or 'none'}; "
              f"nets not to load: {' '.join(sorted(avoid_nets)) or 'none'}")
        args.avoid = avoid
        args.avoid_nets = sorted(avoid_nets)
        args.plan = str(layout / "plan.json")
        command_plan(args)
        for stale in ["final.odb", "final.def", "final.v", "final_pg.v"]:
            (layout / stale).unlink(missing_ok=True)
        run(args.pnr.split() + ["eco/metal_eco.tcl"], logs / "metal_eco.log", environment)
        print(open(logs / "metal_eco.log").read().count("\n"), "lines of the change's log;",
              [line for line in open(logs / "metal_eco.log") if line.startswith("metal eco:")][-1].strip())

        # The router may move wires of a net beside a new route to clear a
        # spacing fault. Every net whose wires differ from the start's joins
        # the change list.
        listed = {line.split("\t")[1] for line in open(layout / "change_list.tsv").read().splitlines()[1:]
                  if line.split("\t")[0] in ("new_net", "reroute")}
        before, after = def_nets(args.def_file), def_nets(str(layout / "final.def"))
        moved = sorted(net for net in after if net in before and before[net] != after[net] and net not in listed)
        with open(layout / "change_list.tsv", "a") as handle:
            for net in moved:
                if before[net].split("+")[0] != after[net].split("+")[0]:
                    fail(f"{net} has other pins than at the start but is not in the change list")
                handle.write(f"reroute\t{net}\t-\t-\twires moved by the router beside a new route\n")
        print(f"metal eco: {len(moved)} more nets with wires moved by the router: {' '.join(moved) or 'none'}")

        # the result's wires, extracted as the flow extracts its stages
        (layout / "parasitics").mkdir(exist_ok=True)
        jobs = []
        for corner in args.corners:
            spef = layout / "parasitics" / f"final_{corner}.spef"
            spef.unlink(missing_ok=True)
            env = dict(environment, EXTRACT_DEF=str(layout / "final.def"), EXTRACT_RULES=os.environ[f"FLOW_RCX_{corner}"],
                       EXTRACT_SPEF=str(spef))
            jobs.append((args.extract.split() + ["flow/extract.tcl"], logs / f"extract_final_{corner}.log", env))
        for code, log in parallel(jobs):
            if code != 0:
                fail(f"extraction failed, see {log}")
        done = layout / "parasitics" / "final.done"
        done.write_text("".join(f"{hashlib.sha256(open(layout / 'parasitics' / f'final_{corner}.spef', 'rb').read()).hexdigest()}"
                                f"  final_{corner}.spef\n" for corner in args.corners))

        # every mode at every corner, with the flow's own report
        jobs = []
        for mode in ["func", "shift"]:
            for corner in args.corners:
                env = dict(environment, FLOW_REPORT_STAGE="final", FLOW_REPORT_MODE=mode, FLOW_REPORT_CORNER=corner)
                jobs.append((args.sta.split() + ["flow/report_timing.tcl"], logs / f"report_final_{mode}_{corner}.log", env))
                env = dict(environment, ECO_MODE=mode, ECO_CORNER=corner)
                jobs.append((args.sta.split() + ["eco/new_paths.tcl"], logs / f"new_paths_{mode}_{corner}.log", env))
        results = []
        for index in range(0, len(jobs), args.jobs):
            results.extend(parallel(jobs[index:index + args.jobs]))
        failed_reports = [log for code, log in results if code != 0]

        negative = [row for row in timing_tables(layout) if any(value not in ("-",) and float(value) < 0
                                                                  for value in row[4:8])]
        new_rows = []
        for path in sorted((layout / "reports").glob("new_paths_*.tsv")):
            new_rows.extend(line.split("\t") for line in open(path).read().splitlines()[1:])
        offending = set()
        touched = {line.split("\t")[1] for line in open(layout / "change_list.tsv").read().splitlines()[1:]
                   if line.split("\t")[0] in ("new_net", "reroute")}
        final = netlogic.Netlist(str(layout / "final.v"), read_cells(args))
        for path in sorted((layout / "reports" / "final").glob("limits_*.txt")):
            for line in open(path):
                if "(VIOLATED)" not in line:
                    continue
                instance, _, pin = line.split()[0].rpartition("/")
                net = final.instances.get(instance, (None, {}))[1].get(pin) if instance else line.split()[0]
                if net not in touched:
                    fail(f"{line.split()[0]} misses a limit on a net that the change did not touch ({path})")
                driver = final.driver.get(net, ("", ""))[0]
                print(f"limit missed at {line.split()[0]} on {net}, driven by {driver} ({path.name})")
                if driver.startswith("spare_"):
                    offending.add(driver)
                else:
                    avoid_nets.add(net)
        for row in new_rows:
            mode, corner, net, driver, pins, setup, hold, slew, limit = row
            # an existing net may keep the slew that it had, within the limit
            target = float(limit) * (1 - args.slew_margin / 100.0)
            if net.replace("\\", "") in start_slews:
                target = min(float(limit), max(target, start_slews[net.replace("\\", "")] + 0.02))
            bad = float(slew) > target or any(value != "-" and float(value) < 0 for value in (setup, hold))
            if bad:
                print(f"new net {net} ({driver}) in {mode} at {corner}: setup {setup}, hold {hold}, "
                      f"slew {slew} ns against {target:.3f} ns")
                spare = driver.split("/")[0]
                if spare.startswith("spare_"):
                    offending.add(spare)
                else:
                    avoid_nets.add(net)
        if not failed_reports and not negative and not offending and not avoid_nets - held_nets:
            break
        for log in failed_reports:
            print(f"timing report failed: {log}")
            print("\n".join(open(log).read().splitlines()[-5:]))
        for row in negative:
            print("negative slack: " + " ".join(row))
        if not offending and not avoid_nets - held_nets:
            fail("the change misses timing or a limit off its own nets, see the reports in "
                 f"{layout}/reports/final")
        avoid.extend(sorted(offending))
        held_nets |= avoid_nets
    else:
        fail(f"no spares within reach carry the change within the limits after {args.attempts} attempts")

    # the changed layout must now equal the reference, point for point
    cells = read_cells(args)
    final = netlogic.Netlist(str(layout / "final.v"), cells)
    reference = netlogic.Netlist(args.reference, cells)
    changed, extra, _, _ = differences(final, reference, args.hold)
    changed = [item for item in changed
               if not (item[0][0] == "<port>" and any(fnmatch.fnmatch(item[0][1], port) for port in args.inserted_ports))]
    if changed:
        for key, why in changed[:20]:
            print(f"still differs: {key[0]} {key[1]} ({why})")
        fail(f"{len(changed)} points of the changed layout differ from the reference")
    print(f"metal eco: the layout equals the reference at every compared point on {WIDTH} random vectors; "
          f"{len(new_rows)} rows of new-net timing")

    check_test_mode(final, layout / "plan.json")
    return 0


def check_test_mode(netlist, plan_path):
    """In test mode every changed pin must follow the input ports alone, so
    that scan capture can clear and release it."""
    plan = json.load(open(plan_path))
    for group in plan["groups"]:
        for instance, pin in group["pins"]:
            net = netlist.instances[instance][1][pin]
            for scan in (0, 1):
                free = controlled_by_registers(netlist, net, {"test_mode": None, "scan_en": scan})
                if free:
                    fail(f"with test_mode high and scan_en {scan}, {instance}/{pin} depends on {', '.join(free[:3])}")
    print("metal eco: with test_mode high every changed pin depends on input ports alone, in shift and capture")


def command_test_mode(args):
    cells = read_cells(args)
    check_test_mode(netlogic.Netlist(args.start, cells), args.plan)
    return 0


def controlled_by_registers(netlist, net, held):
    """Registers whose value changes a net with the given ports held (None
    holds a port high)."""
    random.seed(2)
    cut_values = {}
    mask = (1 << WIDTH) - 1
    fixed = {port: mask if value is None else 0 for port, value in held.items()}
    base = netlogic.Evaluator(netlist, WIDTH, cut_values, fixed)
    value = base.net(net)
    found = []
    for key in list(cut_values):
        if key[0] != "register":
            continue
        flipped = dict(cut_values)
        flipped[key] ^= mask
        if netlogic.Evaluator(netlist, WIDTH, flipped, fixed).net(net) != value:
            found.append(key[1])
    return found


def command_diff(args):
    began = time.time()
    cells = read_cells(args)
    start = netlogic.Netlist(args.start, cells)
    reference = netlogic.Netlist(args.reference, cells)
    print(f"netlists read in {time.time() - began:.0f} s: start {len(start.instances)} cells, "
          f"reference {len(reference.instances)} cells")
    changed, extra, _, _ = differences(start, reference, args.hold)
    for key, why in changed:
        print(f"differs: {key[0]} {key[1]} ({why})")
    for key in extra:
        print(f"only in the start netlist: {key[0]} {key[1]}")
    print(f"{len(changed)} points differ, {len(extra)} only in the start netlist ({time.time() - began:.0f} s)")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("command", choices=["diff", "plan", "stage", "test-mode"])
    parser.add_argument("--start", required=True)
    parser.add_argument("--reference")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--macro-lib", nargs="*", default=[])
    parser.add_argument("--hold", nargs="*", default=["scan_en"])
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--lef", nargs="*", default=[])
    parser.add_argument("--spares")
    parser.add_argument("--registers", nargs="*", default=[])
    parser.add_argument("--inserted-ports", nargs="*", default=["scan_out*"])
    parser.add_argument("--avoid", nargs="*", default=[])
    parser.add_argument("--avoid-nets", nargs="*", default=[])
    parser.add_argument("--rank", type=int, default=0)
    parser.add_argument("--reach-per-drive", type=float, default=150.0)
    parser.add_argument("--tap-per-drive", type=float, default=30.0)
    parser.add_argument("--pin-length", type=float, default=15.0)
    parser.add_argument("--min-headroom", type=float, default=0.12)
    parser.add_argument("--repeater-options", type=int, default=60)
    parser.add_argument("--repeater-pairs", type=int, default=2)
    parser.add_argument("--slews")
    parser.add_argument("--slew-penalty", type=float, default=10.0)
    parser.add_argument("--gate-cost", type=float, default=20.0)
    parser.add_argument("--plan")
    parser.add_argument("--layout")
    parser.add_argument("--start-odb")
    parser.add_argument("--start-spef")
    parser.add_argument("--pnr")
    parser.add_argument("--sta")
    parser.add_argument("--extract")
    parser.add_argument("--corners", nargs="*", default=["ss", "tt", "ff"])
    parser.add_argument("--jobs", type=int, default=6)
    parser.add_argument("--attempts", type=int, default=6)
    parser.add_argument("--slew-margin", type=float, default=2.0)
    args = parser.parse_args()
    sys.setrecursionlimit(100000)
    return {"diff": command_diff, "plan": command_plan, "stage": command_stage, "test-mode": command_test_mode}[args.command](args)


if __name__ == "__main__":
    sys.exit(main())
