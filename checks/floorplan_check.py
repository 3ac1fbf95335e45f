#!/usr/bin/env python3

import argparse
import fnmatch
import functools
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from netlist import read_lef, read_settings  # noqa: E402

SIDES = {
    "west": ["utp_*", "cell_clk", "cell_rst_n"],
    "east": ["pkt_in_*", "pkt_out_*", "pkt_clk", "pkt_rst_n"],
    "north": ["csr_*", "reg_clk", "reg_rst_n", "core_clk", "dma_in_*", "scan_clk"],
    "south": ["dma_out_*", "scan_en", "scan_in*", "scan_out*", "test_mode", "core_rst_n"],
}
CHAIN_DOMAINS = ["core", "core", "core", "core", "pkt", "pkt", "cell", "reg"]
FLIPPED = {"N": False, "FS": True}
SCAN_FLOP = re.compile(r"__s[a-z]*df")


class Failed(Exception):
    pass


def section(text, name):
    match = re.search(rf"^{name}\b[^;]*;(.*?)^END {name}\b", text, re.M | re.S)
    if not match:
        raise Failed(f"the DEF has no {name} section")
    return [entry.strip() for entry in match.group(1).split(";") if entry.strip().startswith("-")]


def clean(name):
    return name.replace("\\", "")


def read_def(path, row_height):
    if not os.path.exists(path):
        raise Failed(f"{path} is missing")
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    rows = re.findall(r"^ROW \S+ (\S+) (\S+) (\S+) (\S+) DO (\d+) BY (\d+) STEP (\S+) (\S+)", text, re.M)
    if not rows:
        raise Failed("the DEF has no rows")
    components = {}
    for entry in section(text, "COMPONENTS"):
        name, master = entry.split()[1:3]
        match = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry)
        if match:
            status, x, y, orient = match.groups()
            components[clean(name)] = {"master": master, "status": status, "x": int(x) / units,
                                       "y": int(y) / units, "orient": orient}
        else:
            components[clean(name)] = {"master": master, "status": "UNPLACED", "x": None, "y": None,
                                       "orient": None}
    pins = {}
    for entry in section(text, "PINS"):
        name = clean(entry.split()[1])
        layer = re.search(r"LAYER (\S+)", entry)
        place = re.search(r"(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        use = re.search(r"\+ USE (\w+)", entry)
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        ends = [int(x) / units for x, y in re.findall(r"(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)]
        pins[name] = {"layer": layer.group(1) if layer else None, "ends": ends,
                      "x": int(place.group(1)) / units if place else None,
                      "y": int(place.group(2)) / units if place else None,
                      "use": use.group(1) if use else "SIGNAL",
                      "direction": direction.group(1) if direction else "INPUT",
                      "net": clean(re.search(r"\+ NET (\S+)", entry).group(1))}
    nets = {}
    routed = set()
    for entry in section(text, "NETS"):
        name = clean(entry.split()[1])
        nets[name] = [(clean(a), b) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])]
        routed.update(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", entry))
    special = set()
    for entry in section(text, "SPECIALNETS"):
        for layer, shape in re.findall(r"(?:ROUTED|NEW)\s+(\w+)\s+\d+\s+\+\s+SHAPE\s+(\w+)\s+\([^)]*\)\s+\(", entry):
            special.add((layer, shape))
    blockages = []
    for entry in section(text, "BLOCKAGES"):
        rect = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        if entry.split()[1] == "PLACEMENT" and rect:
            blockages.append({"soft": "+ SOFT" in entry, "box": [int(v) / units for v in rect.groups()]})
    return {"die": die, "rows": rows, "row_height": row_height, "units": units, "components": components,
            "pins": pins, "nets": nets, "routed_layers": routed, "special_layers": special, "blockages": blockages}


def core_of(design):
    xs, ys = [], []
    units = design["units"]
    for site, x, y, orient, count_x, count_y, step_x, step_y in design["rows"]:
        x0, y0 = int(x) / units, int(y) / units
        xs += [x0, x0 + int(count_x) * int(step_x) / units]
        ys += [y0, y0 + design["row_height"]]
    return [min(xs), min(ys), max(xs), max(ys)]


def macro_box(component, master):
    return [component["x"], component["y"], component["x"] + master["width"], component["y"] + master["height"]]


def inside(inner, outer, slack=0.01):
    return (inner[0] >= outer[0] - slack and inner[1] >= outer[1] - slack
            and inner[2] <= outer[2] + slack and inner[3] <= outer[3] + slack)


def check_outline(floorplan, settings):
    die = floorplan["die"]
    want = [0.0, 0.0] + [float(v) for v in settings["die_size"]]
    if any(abs(a - b) > 0.001 for a, b in zip(die, want)):
        raise Failed(f"die {die} is not the fixed outline {want}")
    core = core_of(floorplan)
    margins = [settings["core_margin_x"], settings["core_margin_y"]] * 2
    expected = [want[0] + margins[0], want[1] + margins[1], want[2] - margins[2], want[3] - margins[3]]
    if any(abs(a - b) > 0.001 for a, b in zip(core, expected)):
        raise Failed(f"core {core} is not the die less its margins {expected}")
    return f"die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um"


def check_utilization(floorplan, masters, settings):
    core = core_of(floorplan)
    cells = 0.0
    macros = 0.0
    for component in floorplan["components"].values():
        master = masters[component["master"]]
        if master["class"] == "BLOCK":
            macros += master["area"]
        elif component["master"] != settings["tap_cell"]:
            cells += master["area"]
    area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = (cells + macros) / area
    ratio = (core[2] - core[0]) / (core[3] - core[1])
    target, band = settings["target_utilization"], settings["utilization_band"]
    if abs(utilization - target) > band:
        raise Failed(f"utilization {utilization:.2%} is outside {target:.0%} +/- {band:.0%}")
    if abs(ratio - settings["aspect_ratio"]) > 0.02 * settings["aspect_ratio"]:
        raise Failed(f"core ratio {ratio:.3f} is not {settings['aspect_ratio']}")
    return f"{utilization:.2%} at the floorplan, core {core[2] - core[0]:.1f} x {core[3] - core[1]:.1f} um"


def find_macros(design, masters, settings):
    macros = {}
    roles = dict(zip(settings["table_patterns"][::2], settings["table_patterns"][1::2]))
    for name, component in design["components"].items():
        master = masters[component["master"]]
        if master["class"] != "BLOCK":
            continue
        bank = re.search(settings["bank_pattern"], name)
        role = f"bank {bank.group(1)}" if bank and component["master"] == settings["bank_master"] else None
        for table, pattern in roles.items():
            if component["master"] == settings["table_master"] and re.search(pattern, name):
                role = table
        if role is None:
            raise Failed(f"macro {name} has no role")
        macros[role] = dict(component, name=name, box=macro_box(component, master), lef=master)
    if len(macros) != 10:
        raise Failed(f"found {len(macros)} of ten macros")
    return macros


def port0_faces(macro):
    """Edge of the placed macro that its port-0 data pins lie on."""
    pins = [rect for pin, rect in macro["lef"]["pins"].items() if re.match(r"d(in|out)0\[", pin)]
    low = all(rect[1] < 2.0 for rect in pins)
    high = all(rect[3] > macro["lef"]["height"] - 2.0 for rect in pins)
    if macro["orient"] not in FLIPPED or low == high:
        return None
    return "north" if low == FLIPPED[macro["orient"]] else "south"


def check_macros(design, macros, settings):
    core = core_of(design)
    grid = 0.005
    clearance = settings["edge_clearance"]
    for role, macro in macros.items():
        box = macro["box"]
        if macro["status"] != "FIXED":
            raise Failed(f"{role} is not fixed")
        if any(abs(v / grid - round(v / grid)) > 1e-6 for v in (macro["x"], macro["y"])):
            raise Failed(f"{role} is off the manufacturing grid")
        for edge, distance in zip("west south east north".split(),
                                  (box[0] - core[0], box[1] - core[1], core[2] - box[2], core[3] - box[3])):
            if 0.01 < distance < clearance:
                raise Failed(f"{role} is {distance:.2f} um from the {edge} core edge")
    banks = [macros[f"bank {j}"] for j in range(6)]
    north = sorted(banks, key=lambda m: m["y"])[3:]
    south = sorted(banks, key=lambda m: m["y"])[:3]
    channel = (max(m["box"][3] for m in south), min(m["box"][1] for m in north))
    if channel[1] - channel[0] < 300:
        raise Failed(f"the channel is {channel[1] - channel[0]:.1f} um")
    for macro in north:
        if port0_faces(macro) != "south":
            raise Failed(f"{macro['name']} ({macro['orient']}) turns its port-0 pins away from the channel")
    for macro in south:
        if port0_faces(macro) != "north":
            raise Failed(f"{macro['name']} ({macro['orient']}) turns its port-0 pins away from the channel")
    tables = [macros[role] for role in settings["table_order"]]
    if [m["x"] for m in tables] != sorted(m["x"] for m in tables):
        raise Failed("the table RAMs are not in the order " + " ".join(settings["table_order"]))
    for macro in tables:
        if abs(macro["box"][1] - core[1]) > 0.01 or port0_faces(macro) != "north":
            raise Failed(f"{macro['name']} is not flush with the south edge facing north")
    return f"ten macros, channel {channel[1] - channel[0]:.1f} um, port-0 pins facing it"


def check_keepouts(design, macros, settings):
    halo = settings["macro_halo"]
    core = core_of(design)
    hard = [b["box"] for b in design["blockages"] if not b["soft"]]
    soft = [b["box"] for b in design["blockages"] if b["soft"]]
    for role, macro in macros.items():
        ring = [max(macro["box"][0] - halo, core[0]), max(macro["box"][1] - halo, core[1]),
                min(macro["box"][2] + halo, core[2]), min(macro["box"][3] + halo, core[3])]
        if not any(inside(ring, box) for box in hard):
            raise Failed(f"{role} has no {halo} um keep-out")
    gaps = 0
    for left in macros.values():
        for right in macros.values():
            gap = [left["box"][2], max(left["box"][1], right["box"][1]),
                   right["box"][0], min(left["box"][3], right["box"][3])]
            between = [m for m in macros.values() if m["box"][0] >= left["box"][2] and m["box"][2] <= right["box"][0]
                       and m["box"][1] < gap[3] and gap[1] < m["box"][3]]
            if gap[0] < gap[2] and gap[1] < gap[3] and not between:
                gaps += 1
                if not any(inside(gap, box) for box in soft):
                    raise Failed(f"no soft blockage between {left['name']} and {right['name']}")
    for name, component in design["components"].items():
        if component["status"] in ("FIXED", "UNPLACED"):
            continue
        for macro in macros.values():
            box = macro["box"]
            if box[0] - halo < component["x"] < box[2] + halo and box[1] - halo < component["y"] < box[3] + halo:
                raise Failed(f"{name} lies in the keep-out of {macro['name']}")
    return f"halos on ten macros, soft blockages in {gaps} gaps"


def check_pins(design):
    die = design["die"]
    sides = {}
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            if not pin["ends"] or any(min(x - die[0], die[2] - x) > 20.0 for x in pin["ends"]):
                raise Failed(f"supply pin {name} is not at the west and east edges")
            sides["supply"] = sides.get("supply", 0) + len(pin["ends"])
            continue
        if pin["x"] is None:
            raise Failed(f"port {name} has no pin")
        expected = [side for side, patterns in SIDES.items() if any(fnmatch.fnmatchcase(name, p) for p in patterns)]
        if len(expected) != 1:
            raise Failed(f"port {name} has no side in the plan")
        distance = {"west": pin["x"] - die[0], "east": die[2] - pin["x"],
                    "south": pin["y"] - die[1], "north": die[3] - pin["y"]}
        actual = min(distance, key=distance.get)
        if actual != expected[0] or distance[actual] > 1.0:
            raise Failed(f"port {name} is on the {actual} edge, not the {expected[0]}")
        sides[actual] = sides.get(actual, 0) + 1
    dma_in = [p["x"] for n, p in design["pins"].items() if n.startswith("dma_in_data")]
    dma_out = [p["x"] for n, p in design["pins"].items() if n.startswith("dma_out_data")]
    if min(dma_in) < (die[0] + die[2]) / 2 or min(dma_out) < (die[0] + die[2]) / 2:
        raise Failed("the DMA pins are not at the east end")
    return ", ".join(f"{side} {count}" for side, count in sorted(sides.items()))


def check_layers(design, settings):
    signal = settings["signal_layers"]
    power = settings["power_layers"]
    if signal != ["met1", "met4"] or power != ["met4", "met5"]:
        raise Failed(f"settings give signals {signal} and power {power}")
    order = ["li1", "met1", "met2", "met3", "met4", "met5"]
    allowed = order[order.index(signal[0]):order.index(signal[1]) + 1]
    for name, pin in design["pins"].items():
        if pin["use"] == "SIGNAL" and pin["layer"] not in allowed:
            raise Failed(f"pin {name} is on {pin['layer']}")
        if pin["use"] in ("POWER", "GROUND") and pin["layer"] != power[1]:
            raise Failed(f"supply pin {name} is on {pin['layer']}")
    extra = design["routed_layers"] - set(allowed)
    if extra:
        raise Failed(f"signal wires on {sorted(extra)}")
    rails = {layer for layer, shape in design["special_layers"] if shape == "FOLLOWPIN"}
    straps = {layer for layer, shape in design["special_layers"] if shape == "STRIPE"}
    if rails != {"met1"} or straps != set(power):
        raise Failed(f"the grid has rails on {sorted(rails)} and straps on {sorted(straps)}")
    return f"signals {'-'.join(signal)}, rails met1, straps {' '.join(power)}"


def check_chains(design, masters, settings):
    components = design["components"]
    driver = {}
    loads = {}
    for net, terminals in design["nets"].items():
        for inst, pin in terminals:
            if inst == "PIN":
                if design["pins"][pin]["direction"] == "INPUT":
                    driver[net] = ("PIN", pin)
                continue
            direction = masters[components[inst]["master"]]["directions"].get(pin, "INPUT")
            if direction == "OUTPUT":
                driver[net] = (inst, pin)
            else:
                loads.setdefault(net, []).append((inst, pin))
    pin_net = {}
    for net, terminals in design["nets"].items():
        for inst, pin in terminals:
            pin_net[(inst, pin)] = net
    roots = dict(zip(settings["clock_roots"][1::2], settings["clock_roots"][::2]))

    def inputs(inst):
        master = masters[components[inst]["master"]]
        return [p for p, d in master["directions"].items() if d == "INPUT" and (inst, p) in pin_net]

    def domain(net, depth=0):
        inst, pin = driver.get(net, (None, None))
        if inst is None or inst == "PIN" or depth > 50:
            raise Failed(f"clock net {net} does not reach a root multiplexer")
        for root, name in roots.items():
            if re.match(rf"{root}(\W|$)", inst):
                return name
        if "dlclkp" in components[inst]["master"]:
            return domain(pin_net[(inst, "CLK")], depth + 1)
        if len(inputs(inst)) == 1:
            return domain(pin_net[(inst, inputs(inst)[0])], depth + 1)
        raise Failed(f"clock net {net} passes {inst}")

    def scan_out_of(inst):
        net = pin_net.get((inst, "X"), "")
        return [p for i, p in design["nets"].get(net, []) if i == "PIN" and p.startswith("scan_out")]

    def next_scan(net, depth=0):
        found = []
        for inst, pin in loads.get(net, []):
            if pin == "SCD" or scan_out_of(inst):
                found.append(inst)
            elif re.search(r"__(buf|clkbuf|bufbuf)_\d+$", components[inst]["master"]) and depth < 20:
                found += next_scan(pin_net[(inst, "X")], depth + 1)
        return found

    scan_flops = {n for n, c in components.items() if SCAN_FLOP.search(c["master"])}
    chained = set()
    summary = []
    expected = []
    for name, count in zip(settings["scan_chains"][::2], settings["scan_chains"][1::2]):
        expected += [name] * count
    if expected != CHAIN_DOMAINS:
        raise Failed(f"settings give chains {expected}")
    for index, want in enumerate(expected):
        port = f"scan_in[{index}]"
        if port not in design["pins"]:
            raise Failed(f"no port {port}")
        net = design["pins"][port]["net"]
        chain = []
        while True:
            following = next_scan(net)
            if len(following) != 1:
                raise Failed(f"chain {index} forks or breaks after {chain[-1] if chain else port}")
            inst = following[0]
            if inst not in scan_flops:
                break
            if inst in chained:
                raise Failed(f"{inst} is on two chains")
            chained.add(inst)
            chain.append(inst)
            net = pin_net[(inst, "Q")]
        out = scan_out_of(inst)
        if out != [f"scan_out[{index}]"]:
            raise Failed(f"chain {index} ends at {out}")
        domains = {domain(pin_net[(f, "CLK")]) for f in chain}
        if domains != {want}:
            raise Failed(f"chain {index} is clocked by {sorted(domains)}, not {want}")
        last = chain[-1]
        source = driver.get(pin_net.get((last, "D"), ""), ("PIN", ""))[0]
        if re.search(settings["synchronizer_first"], last) or (
                source in scan_flops and domain(pin_net[(source, "CLK")]) != want):
            raise Failed(f"chain {index} ends on the synchronizer stage {last}")
        summary.append(f"{index}:{want}:{len(chain)}")
    missing = scan_flops - chained
    plain = [n for n, c in components.items() if re.search(r"__e?df", c["master"])]
    if missing or plain:
        raise Failed(f"{len(missing)} scan flops off every chain, {len(plain)} flops without scan")
    return " ".join(summary)


class Inputs:
    def __init__(self, args):
        self.args = args

    @functools.cached_property
    def settings(self):
        return read_settings(self.args.settings)

    @functools.cached_property
    def tech(self):
        return read_lef(self.args.lef)

    @property
    def masters(self):
        return self.tech[1]

    def design(self, name):
        site = self.tech[0]["sites"][self.settings["site"]]
        return read_def(os.path.join(self.args.build, name), site[1])

    @functools.cached_property
    def placed(self):
        return self.design(self.args.placed)

    @functools.cached_property
    def floorplan(self):
        return self.design(self.args.floorplan)

    @functools.cached_property
    def macros(self):
        return find_macros(self.placed, self.masters, self.settings)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--placed", default="7_detailed_place.def")
    parser.add_argument("--floorplan", default="4_pdn.def")
    inputs = Inputs(parser.parse_args())

    checks = [
        ("outline", lambda: check_outline(inputs.floorplan, inputs.settings)),
        ("utilization", lambda: check_utilization(inputs.floorplan, inputs.masters, inputs.settings)),
        ("macros", lambda: check_macros(inputs.placed, inputs.macros, inputs.settings)),
        ("keep-outs", lambda: check_keepouts(inputs.placed, inputs.macros, inputs.settings)),
        ("pins", lambda: check_pins(inputs.placed)),
        ("layers", lambda: check_layers(inputs.placed, inputs.settings)),
        ("chains", lambda: check_chains(inputs.placed, inputs.masters, inputs.settings)),
    ]
    failed = 0
    for name, check in checks:
        try:
            print(f"PASS  {name:<12} {check()}")
        except Failed as fault:
            print(f"FAIL  {name:<12} {fault}")
            failed += 1
        except (OSError, LookupError, ValueError, AttributeError) as fault:
            print(f"FAIL  {name:<12} {type(fault).__name__}: {fault}")
            failed += 1
    print(f"{len(checks) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
