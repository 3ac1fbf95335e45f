#!/usr/bin/env python3

import argparse
import collections
import os
import re
import sys

CLASSES = ["logic", "rebuilt logic", "scan", "tie cells", "port buffers", "placement and repair buffers", "clock tree", "hold cells",
           "delay cells", "antenna buffers", "antenna diodes", "spare cells", "well taps", "other"]
APART = ["fill and decaps", "macros"]
REPAIR_KINDS = ["fanout", "rebuffer", "split", "load_slew", "max_cap", "max_length", "wire", "gain", "clone"]
CLOCK_PREFIXES = ("clkbuf_", "clkload", "clkinv_", "scan_clk_", "core_trunk_", "core_tap_", "core_leaf_", "core_group_",
                  "core_pad_")
GATE_COPY = re.compile(r"_copy_\d+$")
HOLD_PREFIXES = ("hold", "crossing_hold")
PORT_BUFFER = re.compile(r"^(input\d+|output\d+|port_buffer\S*)$")
ANTENNA_BUFFER = re.compile(r"^(antbuf|antload)\d*$")
DELAY_CELL = re.compile(r"__(dlygate|dlymetal|clkdlybuf)")
SPARE = re.compile(r"^spare_")
SYNTH_INSTANCE = re.compile(r"^\s+(sky130_\w+)\s+(\\\S+|[\w$.\[\]]+)\s*\(")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
PLACE = re.compile(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


class Failed(Exception):
    pass


def plain(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_lefs(paths):
    sizes = {}
    outputs = collections.defaultdict(set)
    inputs = collections.defaultdict(set)
    blocks = set()
    for path in paths:
        if not os.path.exists(path):
            raise Failed(f"{path} is missing")
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro, pin = words[1], None
                elif macro and words[0] == "CLASS" and words[1] == "BLOCK":
                    blocks.add(macro)
                elif macro and words[0] == "SIZE":
                    sizes[macro] = float(words[1]) * float(words[3])
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[0] == "DIRECTION":
                    (outputs if words[1] == "OUTPUT" else inputs)[macro].add(pin)
                elif macro and pin and words[0] == "USE" and words[1].rstrip(";") in ("POWER", "GROUND"):
                    inputs[macro].discard(pin)
                elif macro and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    if not sizes:
        raise Failed("no cell sizes in the LEF files")
    return sizes, outputs, inputs, blocks


def read_netlist(path):
    if not os.path.exists(path):
        raise Failed(f"{path} is missing")
    cells = {}
    with open(path) as handle:
        for line in handle:
            match = SYNTH_INSTANCE.match(line)
            if match:
                cells[match.group(2).lstrip("\\")] = match.group(1)
    if not cells:
        raise Failed(f"{path} holds no cell")
    return cells


def read_def(path, with_nets, places=None):
    """Components and, if asked, the nets' pins; fills places, if given, with
    each placed component's origin in um."""
    if not os.path.exists(path):
        raise Failed(f"{path} is missing")
    components = {}
    nets = {}
    section = None
    statement = []
    units = 1000.0
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS "):
                units = float(line.split()[3])
                continue
            if line.startswith("COMPONENTS "):
                section = "components"
                continue
            if line.startswith("NETS ") and with_nets:
                section = "nets"
                continue
            if line.startswith("END "):
                section = None
                continue
            if section is None:
                continue
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            words = text.split()
            if not words or words[0] != "-":
                continue
            if section == "components":
                components[plain(words[1])] = words[2]
                place = PLACE.search(text)
                if places is not None and place:
                    places[plain(words[1])] = (int(place.group(1)) / units, int(place.group(2)) / units)
            else:
                head = text.split(" + ", 1)[0]
                nets[plain(words[1])] = [(plain(instance), plain(pin)) for instance, pin in CONNECTION.findall(head)]
    if not components:
        raise Failed(f"{path} has no components")
    return components, nets


def repair_kind(name):
    for kind in REPAIR_KINDS:
        if re.match(rf"^{kind}(_?\d+)?$", name):
            return kind
    return None


def classify(name, master, synthesized, blocks):
    if master in blocks:
        return "macros"
    if re.search(r"__(fill|decap)", master):
        return "fill and decaps"
    if "__tap" in master:
        return "well taps"
    if "__diode" in master:
        return "antenna diodes"
    if SPARE.match(name):
        return "spare cells"
    if name in synthesized:
        return "logic"
    if name.startswith("remap"):
        return "rebuilt logic"
    if name.startswith("scan_out_gate"):
        return "scan"
    if "__conb" in master:
        return "tie cells"
    if name.startswith(CLOCK_PREFIXES) or GATE_COPY.search(name):
        return "clock tree"
    if name.startswith(HOLD_PREFIXES):
        return "hold cells"
    if DELAY_CELL.search(master):
        return "delay cells"
    if PORT_BUFFER.match(name):
        return "port buffers"
    if ANTENNA_BUFFER.match(name):
        return "antenna buffers"
    if repair_kind(name):
        return "placement and repair buffers"
    return "other"


def count(components, synthesized, sizes, blocks):
    cells = collections.Counter()
    area = collections.Counter()
    kinds = collections.Counter()
    others = collections.Counter()
    for name, master in components.items():
        if master not in sizes:
            raise Failed(f"no size for {master}")
        group = classify(name, master, synthesized, blocks)
        cells[group] += 1
        area[group] += sizes[master]
        if group == "placement and repair buffers":
            kinds[repair_kind(name)] += 1
        if group == "other":
            others[re.sub(r"[\d_]+$", "", name)] += 1
    missing = sum(1 for name, master in synthesized.items() if master not in blocks and name not in components)
    return cells, area, kinds, others, missing


def module_of(name):
    return name.split(".", 1)[0] if "." in name else None


def trace(components, nets, outputs, inputs):
    """Follows every repair buffer back to the first driver that is not one,
    and gathers the buffers and the loads of each such driver's net."""
    driver = {}
    output_net = {}
    loads = collections.defaultdict(list)
    input_nets = collections.defaultdict(list)
    for net, connections in nets.items():
        for instance, pin in connections:
            master = components.get(instance)
            if master is None:
                continue
            if pin in outputs[master]:
                driver[net] = instance
                output_net[instance] = net
            elif pin in inputs[master]:
                loads[net].append(instance)
                input_nets[instance].append(net)
    # a port drives the nets that no cell drives
    for net, connections in nets.items():
        if net not in driver and any(instance == "PIN" for instance, _ in connections):
            driver[net] = "PIN"

    buffers = {name for name in components if repair_kind(name)}
    roots = {}
    for name in buffers:
        chain = []
        current = name
        result = None
        while current in buffers and len(chain) <= len(buffers):
            if current in roots:
                result = roots[current]
                break
            chain.append(current)
            upstream = input_nets.get(current, [])
            if len(upstream) != 1 or upstream[0] not in driver:
                break
            if driver[upstream[0]] not in buffers:
                result = (driver[upstream[0]], upstream[0])
                break
            current = driver[upstream[0]]
        for member in chain:
            roots[member] = result

    groups = collections.defaultdict(lambda: {"kinds": collections.Counter(), "sinks": set()})
    for name in buffers:
        group = groups[roots[name]]
        group["kinds"][repair_kind(name)] += 1
        group["sinks"].update(load for load in loads.get(output_net.get(name), []) if load not in buffers)
    for root, group in groups.items():
        if root:
            group["sinks"].update(load for load in loads.get(root[1], []) if load not in buffers)
    return groups, output_net, loads


def module_near(instance, output_net, loads, depth=30):
    """Module of the nearest named loads downstream of a cell that synthesis
    left without a hierarchical name."""
    seen = {instance}
    level = [instance]
    for _ in range(depth):
        modules = collections.Counter()
        following = []
        for name in level:
            for load in loads.get(output_net.get(name), []):
                if load in seen:
                    continue
                seen.add(load)
                if module_of(load):
                    modules[module_of(load)] += 1
                else:
                    following.append(load)
        if modules:
            return modules.most_common(1)[0][0]
        level = following
    return None


def read_spares(path):
    if not os.path.exists(path):
        raise Failed(f"{path} is missing")
    spares = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 5:
                raise Failed(f"{path}:{number} cannot be read")
            group, name, master, x, y = words
            spares[name] = (group, master, float(x), float(y))
    if not spares:
        raise Failed(f"{path} lists no spare cell")
    return spares


def read_spares_used(path):
    """Spare cells that a metal change took, with the net of each pin, from
    its change list."""
    if not os.path.exists(path):
        raise Failed(f"{path} is missing")
    used = collections.defaultdict(dict)
    ties = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:2] != ["kind", "object"]:
            raise Failed(f"{path} is not a change list")
        for number, line in enumerate(handle, 2):
            words = line.rstrip("\n").split("\t")
            if len(words) != 5:
                raise Failed(f"{path}:{number} cannot be read")
            kind, item, _, _, connection = words
            if kind == "spare":
                pin, _, net = connection.partition(" -> ")
                used[item][pin] = net.replace("\\", "")
            elif kind == "connect":
                name, _, pin = item.partition("/")
                used[name][pin] = connection.replace("\\", "")
            elif kind == "tie_off":
                ties.append((number, item))
    for number, item in ties:
        name, _, pin = item.partition("/")
        if pin not in used.get(name, {}):
            raise Failed(f"{path}:{number} takes {item} off its tie but connects it to nothing")
    if not used:
        raise Failed(f"{path} uses no spare cell")
    return used


def check_spares(label, spares, components, nets, places, outputs, inputs, used=None):
    """Each listed spare as the spare stage left it: the same master, every
    input on its group's tie net and no output on a net. A spare that a metal
    change took has each pin on the net that its change list gives. Gives the
    misses and the moves from where the stage put each cell, in um."""
    used = used or {}
    misses = [f"{name} of the change list is not a listed spare cell" for name in sorted(used) if name not in spares]
    pins = collections.defaultdict(dict)
    for net, connections in nets.items():
        for instance, pin in connections:
            if instance in spares:
                pins[instance][pin] = net
    for name, (group, master, _, _) in sorted(spares.items()):
        if name not in components:
            misses.append(f"{name} is missing")
            continue
        if components[name] != master:
            misses.append(f"{name} is {components[name]}, not {master}")
            continue
        tie = f"{group}_tie"
        if name in used:
            for pin in sorted(outputs[master] | inputs[master]):
                net = pins[name].get(pin)
                wanted = used[name].get(pin)
                if wanted is None and pin in inputs[master]:
                    if net is None:
                        misses.append(f"{name}/{pin} is open, and the change list gives it no net")
                    elif (tie, "LO") not in nets[net]:
                        misses.append(f"{name}/{pin} is on {net}, which the change list does not give")
                elif wanted is not None and (net or "").replace("\\", "") != wanted:
                    misses.append(f"{name}/{pin} is on {net}, not on {wanted} as the change list gives")
            continue
        for pin in outputs[master]:
            if pin in pins[name] and (name, pin) != (tie, "LO"):
                misses.append(f"{name}/{pin} drives {pins[name][pin]}")
        for pin in sorted(inputs[master]):
            net = pins[name].get(pin)
            if net is None or (tie, "LO") not in nets[net] or any(
                    instance not in spares for instance, _ in nets[net] if instance != "PIN"):
                misses.append(f"{name}/{pin} is not on the tie net of {group}")
    unlisted = sorted(name for name in components if SPARE.match(name) and name not in spares)
    misses += [f"{name} is not a listed spare cell" for name in unlisted]
    misses += [f"{name} is not placed" for name in sorted(spares) if name in components and name not in places]
    moves = [abs(places[name][0] - x) + abs(places[name][1] - y)
             for name, (_, _, x, y) in spares.items() if name in places]
    return [f"{label}: {miss}" for miss in misses], moves


def main():
    parser = argparse.ArgumentParser(description="cell count and area by class, and where the repair buffers went")
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--def", dest="layouts", nargs="+", required=True)
    parser.add_argument("--trace", default="", help="layout whose repair buffers are traced to their nets")
    parser.add_argument("--top", type=int, default=15)
    parser.add_argument("--out", default="")
    parser.add_argument("--max-buffers", type=int, default=None,
                        help="placement and repair buffers allowed in the last layout")
    parser.add_argument("--max-area", type=float, default=None,
                        help="um2 of standard cells without taps allowed in the last layout")
    parser.add_argument("--spares", default="", help="spare cells as the spare stage placed them")
    parser.add_argument("--spares-used", default="", help="change list of a metal change on the final layout")
    parser.add_argument("--max-spare-move", type=float, default=None,
                        help="um that a spare cell may lie from where the spare stage put it")
    args = parser.parse_args()

    try:
        sizes, outputs, inputs, blocks = read_lefs(args.lefs)
        synthesized = read_netlist(args.netlist)
        for master in set(synthesized.values()):
            if master not in sizes:
                raise Failed(f"no size for {master}")

        # synthesis first, then each layout
        columns = [("synthesis", collections.Counter(), collections.Counter())]
        for name, master in synthesized.items():
            group = "macros" if master in blocks else "logic"
            columns[0][1][group] += 1
            columns[0][2][group] += sizes[master]
        kinds_by_layout = {}
        others = collections.Counter()
        lines = []
        spares = read_spares(args.spares) if args.spares else {}
        used = read_spares_used(args.spares_used) if args.spares_used else {}
        spare_misses = []
        for path in args.layouts:
            places = {}
            components, nets = read_def(path, bool(spares), places)
            cells, area, kinds, layout_others, missing = count(components, synthesized, sizes, blocks)
            label = os.path.splitext(os.path.basename(path))[0]
            columns.append((label, cells, area))
            kinds_by_layout[label] = kinds
            others.update(layout_others)
            lines.append(f"{label}: {missing} synthesized cells are no longer in the layout")
            if spares:
                misses, moves = check_spares(label, spares, components, nets, places, outputs, inputs,
                                             used if label == "final" else None)
                spare_misses += misses
                if args.max_spare_move is not None and max(moves, default=0) > args.max_spare_move:
                    spare_misses.append(f"{label}: a spare cell lies {max(moves):.1f} um from its place, "
                                        f"over {args.max_spare_move:g} um")
                groups = len({group for group, _, _, _ in spares.values()})
                taken = f", {len(used)} taken by the change list" if used and label == "final" else ""
                lines.append(f"{label}: {len(spares)} spare cells in {groups} groups{taken}, {len(misses)} changed, "
                             f"moved {sum(moves) / max(len(moves), 1):.1f} um on average and "
                             f"{max(moves, default=0):.1f} um at most from their places")

        header = f"{'class':30}" + "".join(f" {label:>20}" for label, _, _ in columns)
        table = [header, f"{'':30}" + f" {'cells':>8} {'area um2':>11}" * len(columns)]
        for group in CLASSES + ["standard cells"] + APART:
            row = f"{group:30}"
            for _, cells, area in columns:
                if group == "standard cells":
                    number = sum(cells[name] for name in CLASSES)
                    size = sum(area[name] for name in CLASSES)
                else:
                    number, size = cells[group], area[group]
                row += f" {number:8} {size:11.1f}"
            table.append(row)
        table.append("")
        table.append(f"{'repair kind':30}" + "".join(f" {label:>20}" for label, _, _ in columns[1:]))
        for kind in REPAIR_KINDS:
            if any(kinds[kind] for kinds in kinds_by_layout.values()):
                table.append(f"{kind:30}" + "".join(f" {kinds[kind]:20}" for kinds in kinds_by_layout.values()))
        table.append("")
        table += lines
        if others:
            table.append("unclassified: " + ", ".join(f"{count} {prefix}" for prefix, count in others.most_common(10)))

        if args.trace:
            components, nets = read_def(args.trace, True)
            groups, output_net, loads = trace(components, nets, outputs, inputs)
            unknown = groups.pop(None, None)
            module_buffers = collections.Counter()
            rows = []
            for (driver, net), group in groups.items():
                buffers = sum(group["kinds"].values())
                if driver == "PIN":
                    module = "port"
                else:
                    module = module_of(driver) or module_of(net) or module_near(driver, output_net, loads) or "(unnamed)"
                module_buffers[module] += buffers
                master = "port" if driver == "PIN" else components[driver].replace("sky130_fd_sc_hd__", "")
                kinds = ", ".join(f"{number} {kind}" for kind, number in group["kinds"].most_common())
                rows.append((buffers, net, master, module, len(group["sinks"]), kinds))
            rows.sort(key=lambda row: (-row[0], row[1]))
            total = sum(row[0] for row in rows)
            table += ["", f"repair buffers of {os.path.basename(args.trace)} by the net they were put on: "
                      f"{total} buffers on {len(rows)} nets", ""]
            table.append(f"{'buffers':>7} {'sinks':>6} {'driver':14} {'module':20} net (kinds)")
            for buffers, net, master, module, sinks, kinds in rows[:args.top]:
                table.append(f"{buffers:7} {sinks:6} {master:14} {module:20} {net} ({kinds})")
            bands = collections.defaultdict(lambda: [0, 0])
            for row in rows:
                band = "1" if row[0] == 1 else "2-4" if row[0] <= 4 else "5-19" if row[0] < 20 else "20 and more"
                bands[band][0] += 1
                bands[band][1] += row[0]
            table.append("")
            table.append("nets by their buffer count: " + ", ".join(
                f"{bands[key][0]} nets with {key} ({bands[key][1]} buffers)" for key in ("1", "2-4", "5-19", "20 and more")))
            table.append("buffers by module: " + ", ".join(f"{module} {number}" for module, number in module_buffers.most_common(12)))
            if unknown:
                table.append(f"{sum(unknown['kinds'].values())} buffers could not be traced to a driver")

        text = "\n".join(table)
        print(text)
        if args.out:
            os.makedirs(args.out, exist_ok=True)
            with open(os.path.join(args.out, "report.txt"), "w") as handle:
                handle.write(text + "\n")

        # the last layout against the release's limits, taps left out
        label, cells, area = columns[-1]
        buffers = cells["placement and repair buffers"]
        placed = sum(area[name] for name in CLASSES if name != "well taps")
        summary = f"{label}: {buffers} placement and repair buffers, {placed:.0f} um2 of cells without taps"
        if cells["spare cells"]:
            summary += f" ({area['spare cells']:.0f} um2 of them spare cells)"
        misses = []
        if args.max_buffers is not None and buffers > args.max_buffers:
            misses.append(f"buffers over {args.max_buffers}")
        if args.max_area is not None and placed > args.max_area:
            misses.append(f"area over {args.max_area:.0f} um2")
        for miss in spare_misses[:10]:
            print(f"spare cell: {miss}")
        if spare_misses:
            misses.append(f"{len(spare_misses)} spare cell faults")
        if misses:
            print(f"CHECK cell_count FAIL {summary}; {', '.join(misses)}")
            return 1
        if args.max_buffers is not None or args.max_area is not None:
            limits = [f"{args.max_buffers} buffers" if args.max_buffers is not None else "",
                      f"{args.max_area:.0f} um2" if args.max_area is not None else ""]
            print(f"CHECK cell_count PASS {summary} (limits {', '.join(limit for limit in limits if limit)})")
        return 0
    except Failed as error:
        print(f"CHECK cell_count FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
