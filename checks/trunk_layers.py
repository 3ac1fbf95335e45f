#!/usr/bin/env python3

import argparse
import math
import re
import sys

SEGMENT = re.compile(r"^\s+(?:\+ ROUTED|NEW) (\w+)(?: TAPER| TAPERRULE \S+)? \( (-?\d+) (-?\d+)(?: -?\d+)? \)"
                     r"(?: \( (\S+) (\S+)(?: -?\d+)? \))?")
NET = re.compile(r"^\s+- (\S+)")
COMPONENT = re.compile(r"^\s+- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)")
CONNECTION = re.compile(r"\( (\S+) (\S+) \)")


class Failed(Exception):
    pass


def read_lef(paths):
    pins = {}
    sizes = {}
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro, pin = words[1], None
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[0] == "RECT" and (macro, pin) not in pins:
                    x0, y0, x1, y1 = map(float, words[1:5])
                    pins[(macro, pin)] = ((x0 + x1) / 2, (y0 + y1) / 2)
                elif macro and pin and words[0] == "END" and words[1:2] == [pin]:
                    pin = None
    if not pins:
        raise Failed("no pin shapes in the LEF files")
    return pins, sizes


def pin_place(component, pin, pins, sizes):
    master, x, y, orient = component
    if (master, pin) not in pins:
        raise Failed(f"no shape for pin {pin} of {master}")
    px, py = pins[(master, pin)]
    width, height = sizes[master]
    if orient in ("S", "FN"):
        px = width - px
    if orient in ("S", "FS"):
        py = height - py
    return x + px, y + py


def read_def(path, rule):
    units = None
    components = {}
    nets = {}
    section = None
    net = None
    declared = None
    ended = set()
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("NETS"):
                section = "nets"
                declared = int(line.split()[1])
            elif line.startswith("END "):
                ended.add(line.split()[1])
                section = None
            elif section == "components":
                match = COMPONENT.match(line)
                if match:
                    components[match.group(1)] = (match.group(2), int(match.group(3)) / units,
                                                  int(match.group(4)) / units, match.group(5))
            elif section == "nets":
                match = NET.match(line)
                if match:
                    net = {"name": match.group(1), "pins": [], "segments": [], "rule": None, "routed": False}
                    nets[net["name"]] = net
                if net is None:
                    continue
                ndr = re.search(r"\+ NONDEFAULTRULE (\S+)", line)
                if ndr:
                    net["rule"] = ndr.group(1)
                if re.search(r"\+ (ROUTED|FIXED|COVER)", line):
                    net["routed"] = True
                if not net["routed"]:
                    net["pins"].extend(item for item in CONNECTION.findall(line) if item[0] != "PIN")
                segment = SEGMENT.match(line)
                if segment and segment.group(4) is not None:
                    x0, y0 = int(segment.group(2)), int(segment.group(3))
                    x1 = x0 if segment.group(4) == "*" else int(segment.group(4))
                    y1 = y0 if segment.group(5) == "*" else int(segment.group(5))
                    net["segments"].append((segment.group(1), x0 / units, y0 / units, x1 / units, y1 / units))
                if line.rstrip().endswith(";"):
                    net = None
    if units is None or not components or not nets:
        raise Failed(f"{path}: no units, components or nets")
    if not {"COMPONENTS", "NETS", "DESIGN"} <= ended:
        raise Failed(f"{path} ends before END {' and END '.join(sorted({'COMPONENTS', 'NETS', 'DESIGN'} - ended))}")
    if declared != len(nets):
        raise Failed(f"{path}: {len(nets)} nets read of the {declared} that NETS declares")
    chosen = {name: net for name, net in nets.items() if net["rule"] == rule}
    if not chosen:
        raise Failed(f"{path}: no net has the rule {rule}")
    return components, chosen


def beyond_access(segment, places, reach):
    layer, x0, y0, x1, y1 = segment
    length = abs(x1 - x0) + abs(y1 - y0)
    steps = max(1, int(math.ceil(length / 0.25)))
    outside = 0
    for step in range(steps):
        fraction = (step + 0.5) / steps
        x = x0 + (x1 - x0) * fraction
        y = y0 + (y1 - y0) * fraction
        if all(abs(x - px) + abs(y - py) > reach for px, py in places):
            outside += 1
    return length * outside / steps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--rule", default="core_trunk")
    parser.add_argument("--low-layers", nargs="+", default=["met1", "met2"])
    parser.add_argument("--reach", type=float, default=10.0)
    parser.add_argument("--limit", type=float, required=True, help="um on the low layers allowed to any net")
    parser.add_argument("--total-limit", type=float, required=True, help="um on the low layers allowed to all nets")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        pins, sizes = read_lef(args.lefs)
        components, nets = read_def(args.def_file, args.rule)
        rows = []
        for name in sorted(nets):
            net = nets[name]
            if not net["segments"]:
                raise Failed(f"net {name} has no routed wire")
            places = []
            for instance, pin in net["pins"]:
                if instance not in components:
                    raise Failed(f"net {name}: instance {instance} is not placed")
                places.append(pin_place(components[instance], pin, pins, sizes))
            if not places:
                raise Failed(f"net {name} has no pins")
            lengths = {}
            low = 0.0
            for segment in net["segments"]:
                layer = segment[0]
                lengths[layer] = lengths.get(layer, 0.0) + abs(segment[3] - segment[1]) + abs(segment[4] - segment[2])
                if layer in args.low_layers:
                    low += beyond_access(segment, places, args.reach)
            rows.append((name, sum(lengths.values()), lengths, low))
    except (Failed, OSError, ValueError, KeyError) as error:
        print(f"CHECK trunk_layers FAIL {error}")
        return 1

    layers = sorted({layer for _, _, lengths, _ in rows for layer in lengths})
    with open(args.out, "w") as handle:
        handle.write("net\ttotal\t" + "\t".join(layers) + "\tlow_beyond_access\n")
        for name, total, lengths, low in rows:
            handle.write(f"{name}\t{total:.1f}\t" + "\t".join(f"{lengths.get(layer, 0.0):.1f}" for layer in layers)
                         + f"\t{low:.1f}\n")
    worst = max(rows, key=lambda row: row[3])
    total_low = sum(row[3] for row in rows)
    summary = (f"{len(rows)} nets on rule {args.rule}, {total_low:.1f} um on {'/'.join(args.low_layers)} beyond "
               f"{args.reach:g} um of their pins, worst {worst[0]} {worst[3]:.1f} um of {worst[1]:.1f} um")
    if worst[3] > args.limit or total_low > args.total_limit:
        print(f"CHECK trunk_layers FAIL {summary} (limits {args.limit:g} um a net, {args.total_limit:g} um in all)")
        return 1
    print(f"CHECK trunk_layers PASS {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
