#!/usr/bin/env python3

import argparse
import math
import os
import sys

import clock_floor as floor
from clock_floor import Failed, Structure, WireTree, stage

DOMAINS = ("core", "cell", "pkt", "reg")
ROOT_CELLS = {"mux2_2", "mux2_8", "mux2i_4"}
TODAY_CELL = "clkbuf_8"
TODAY_PITCH = 200.0
FIRST_CELL = "clkbuf_16"
BRANCH_CELL = "clkinv_16"
PIN_STEP = 13.6
DIRECT_REACH = 100.0
STRONG_ROOT = "mux2_8"


def read_trees(path):
    trees = {}
    if not os.path.exists(path):
        raise Failed(f"{path} is missing")
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        if fields[0] != "root" or len(fields) != 11:
            raise Failed(f"{path}:{number} cannot be read")
        domain, mux, master, edge = fields[1:5]
        root, load, count, first, mean, last = (float(value) for value in fields[5:])
        trees[domain] = {"mux": mux, "master": master.replace(floor.KIT, ""), "edge": edge, "root": root,
                         "load": load, "count": int(count), "first": first - root, "mean": mean - root,
                         "last": last - root}
    if set(trees) != set(DOMAINS):
        raise Failed(f"{path} does not hold the four trees")
    return trees


def select_arc(library, cell, slew, edge, load):
    """Delay and slew of a root multiplexer from its scan input A1."""
    for (related, pin), arc in library.cell(cell)["arcs"].items():
        if related == "A1":
            out = edge if arc["sense"] != "negative_unate" else floor.flip(edge)
            return floor.lookup(arc["cell_" + out], slew, load), floor.lookup(arc[out + "_transition"], slew, load), out
    raise Failed(f"{cell} has no arc from A1")


def branch_cells(length, kind):
    """Cells of one branch from the pin and the wire each drives."""
    if kind == "today":
        count = max(1, math.ceil(length / TODAY_PITCH))
        return [(TODAY_CELL, min(TODAY_PITCH, length - index * TODAY_PITCH)) for index in range(count)]
    cell, pitch = kind
    count = max(1, math.ceil(length / pitch))
    cells = [FIRST_CELL] + [cell] * (count - 1)
    if cells.count(cell) % 2:
        cells[-1] = FIRST_CELL
    return [(name, min(pitch, length - index * pitch)) for index, name in enumerate(cells)]


def branch_timing(library, wires, kind, length, root_cell, slew):
    """Arrival and slew at the root's A1 pin from the output of the port's
    driver, for a branch whose cells stand on its way from the pin."""
    wire = floor.flat_wire(wires["default" if kind == "today" else "trunk"])
    cells = branch_cells(length, kind)
    arrival = 0.0
    edge = "rise"
    terms = []
    for index, (cell, reach) in enumerate(cells):
        following = cells[index + 1][0] if index + 1 < len(cells) else None
        tree = WireTree([(0.0, 0.0), (max(reach, 1.0), 0.0)])
        loads = (lambda out, name=following: [0.0, library.input_cap(name, out)]) if following else \
            (lambda out: [0.0, library.cell(root_cell)["pins"]["A1"][0 if out == "rise" else 1]])
        result = stage(library, cell, slew, edge, tree, wire, loads)
        arrival += result["arrivals"][1]
        slew, edge = result["slews"][1], result["edge"]
        terms.append((cell, reach, result["arrivals"][1]))
    if edge != "rise":
        raise Failed(f"a branch of {length:.0f} um leaves the clock inverted")
    return arrival, slew, terms


class Source:
    """The scan_clk pin, the port driver and the first cells beside it."""

    def __init__(self, library, wires, point, ways, kind, roots):
        self.point = point
        self.kind = kind
        first = TODAY_CELL if kind == "today" else FIRST_CELL
        direct = [domain for domain in roots if ways[domain] <= DIRECT_REACH]
        load = sum(library.cell(roots[domain]["cell"])["pins"]["A1"][0] for domain in direct)
        load += library.input_cap(first, "rise") * (len(roots) - len(direct))
        load += sum(ways[domain] for domain in direct) * floor.flat_wire(wires["default"]).c_h
        self.delay, self.slew = library.port_drive(floor.PORT_DRIVER, load)
        self.direct = direct


def shift_floor(library, wires, source, ways, roots):
    """Shift arrival of each tree's latest, mean and earliest sinks."""
    rows = {}
    for domain, root in roots.items():
        if domain in source.direct:
            wire = floor.flat_wire(wires["default"])
            resistance = ways[domain] * wire.r_h
            capacitance = ways[domain] * wire.c_h
            elmore = resistance * (capacitance / 2 + library.cell(root["cell"])["pins"]["A1"][0]) * 1e-3
            arrival, slew, terms = elmore, math.hypot(source.slew, floor.SLEW_STEP * elmore), []
        else:
            arrival, slew, terms = branch_timing(library, wires, source.kind, ways[domain], root["cell"], source.slew)
        arc, _, _ = select_arc(library, root["cell"], slew, "rise", root["load"])
        base = source.delay + arrival + arc
        rows[domain] = {"branch": source.delay + arrival, "arc": arc, "tree": root["last"], "stages": len(terms),
                        "length": ways[domain], "last": base + root["last"], "mean": base + root["mean"],
                        "first": base + root["first"], "slew": slew}
    return rows


def describe(label, note, rows, out):
    latest = max(rows, key=lambda domain: rows[domain]["last"])
    out.append(f"{label:<4} {note}")
    for domain in DOMAINS:
        row = rows[domain]
        out.append(f"{label:<4}   {domain:<5} branch {row['length']:6.0f} um, {row['stages']:2d} cells {row['branch']:6.3f}"
                   f"   root A1 {row['arc']:6.3f}   tree {row['tree']:6.3f}   latest {row['last']:6.3f}")
    total = rows[latest]["last"]
    out.append(f"{label:<4}   floor {total:.3f} ns, set by the {latest} tree, margin {floor.INSERTION_LIMIT - total:+.3f}")
    return total


def run(args):
    halo, pitch = floor.read_settings(args.settings)
    lefs, sites = floor.read_lefs(args.lefs)
    placed = floor.Layout(floor.read_def(args.placed, floor.keep_logic, lambda name, text: False), lefs, sites)
    routed = floor.read_def(args.routed, lambda name, master: name.endswith("_clk_mux.mux_cell"),
                            lambda name, text: False)
    trees = read_trees(args.trees)
    mux, root_net, gates, ungated = floor.trace_core_tree(placed, "u_pkt_clk_mux.")
    sinks = [sink for gate in gates for sink in gate["sinks"]] + ungated
    masters = {sink["master"] for sink in sinks}
    wanted = {floor.KIT + name for name in floor.LIB_CELLS + sorted(ROOT_CELLS) + [TODAY_CELL]}
    library = floor.Library(floor.read_liberty(args.liberty, wanted | masters),
                            floor.read_macro_clock_caps(args.macro_libs))
    wires, _ = floor.rule_wires(floor.rule_tables(args.rules))
    grid = floor.Grid(placed, pitch, halo)
    units = routed["units"]
    pins = {name: (x / units, y / units) for name, (x, y) in routed["pins"].items()}
    for name in ("scan_clk", "core_clk", "pkt_clk"):
        if name not in pins:
            raise Failed(f"{args.routed} has no {name} pin")
    roots = {}
    for domain in DOMAINS:
        name = f"u_{domain}_clk_mux.mux_cell"
        if name not in routed["components"]:
            raise Failed(f"{args.routed} has no {name}")
        master, x, y, _ = routed["components"][name]
        size = lefs[master]["size"]
        roots[domain] = {"point": (x / units + size[0] / 2, y / units + size[1] / 2),
                         "cell": master.replace(floor.KIT, ""), "load": trees[domain]["load"],
                         "first": trees[domain]["first"], "mean": trees[domain]["mean"],
                         "last": trees[domain]["last"]}
        if roots[domain]["cell"] != trees[domain]["master"]:
            raise Failed(f"{name} is {master} in {args.routed} but {trees[domain]['master']} in {args.trees}")

    def ways_from(point):
        start = grid.free(point)
        return {domain: grid.way(start, root["point"]) + abs(point[0] - grid.point(start)[0])
                + abs(point[1] - grid.point(start)[1]) for domain, root in roots.items()}

    out = ["corner: ss, 1.60 V, 100 C; cells from the Liberty file, wires from the max extraction rules",
           "each tree from its root multiplexer's output to its latest sink as built, from the timing of the "
           "routed layout at ss with its extraction (no derates):", "",
           f"{'tree':<5} {'root':<28} {'cell':<8} {'at':>16} {'load pF':>8} {'sinks':>6} {'first':>7} {'mean':>7} "
           f"{'last':>7}"]
    for domain in DOMAINS:
        root = roots[domain]
        out.append(f"{domain:<5} {trees[domain]['mux']:<28} {root['cell']:<8} {floor.format_point(root['point']):>16} "
                   f"{root['load']:8.4f} {trees[domain]['count']:6d} {root['first']:7.3f} {root['mean']:7.3f} "
                   f"{root['last']:7.3f}")
    for cell in sorted(ROOT_CELLS):
        if library.has(cell):
            a0 = library.drive(cell, 0.2, "rise", 0.05)[0]
            a1 = select_arc(library, cell, 0.2, "rise", 0.05)[0]
            out.append(f"{cell}: A0 {a0:.3f} ns, A1 {a1:.3f} ns at 0.2 ns in, 0.05 pF out")
    out.append("")

    # branch stages
    today = "today"
    stages = [floor.repeated_stage(library, wires["trunk"], BRANCH_CELL, length) for length in floor.TRUNK_LENGTHS]
    usable = [row for row in stages if row["slew"] <= floor.SLEW_AIM]
    best_stage = min(usable, key=lambda row: row["per_mm"])
    designed = (BRANCH_CELL, best_stage["length"])
    plain_stage = floor.repeated_stage(library, wires["default"], TODAY_CELL, TODAY_PITCH)
    out += [f"branch stages: {TODAY_CELL} every {TODAY_PITCH:.0f} um on default wire "
            f"{plain_stage['per_mm']:.3f} ns/mm; {BRANCH_CELL} every {best_stage['length'] / 1000:.1f} mm on the "
            f"trunk rule {best_stage['per_mm']:.3f} ns/mm (slew {best_stage['slew']:.3f} ns), first cell {FIRST_CELL}",
            ""]

    results = []

    # S0: today
    scan = pins["scan_clk"]
    ways = ways_from(scan)
    rows = shift_floor(library, wires, Source(library, wires, scan, ways, today, roots), ways, roots)
    results.append(("S0", describe("S0", f"scan_clk where the layout has it, at {floor.format_point(scan)}, "
                                   f"{TODAY_CELL} every {TODAY_PITCH:.0f} um as in release 1.1", rows, out)))
    out.append("")

    # S1, S2: north beside core_clk
    core_pin = pins["core_clk"]
    north = (core_pin[0] - 2 * PIN_STEP, core_pin[1])
    ways = ways_from(north)
    rows = shift_floor(library, wires, Source(library, wires, north, ways, today, roots), ways, roots)
    results.append(("S1", describe("S1", f"scan_clk on the north edge at {floor.format_point(north)}, two places "
                                   f"from core_clk, {TODAY_CELL} every {TODAY_PITCH:.0f} um", rows, out)))
    out.append("")
    rows = shift_floor(library, wires, Source(library, wires, north, ways, designed, roots), ways, roots)
    rows_s2 = rows
    s2 = describe("S2", f"as S1, {FIRST_CELL} then {BRANCH_CELL} every {designed[1] / 1000:.1f} mm on the trunk rule",
                  rows, out)
    results.append(("S2", s2))
    out.append("")

    # pin anywhere on the edges
    edge_best = {}
    for edge, cell in grid.boundary():
        point = grid.edge_point(edge, cell)
        ways = ways_from(point)
        rows = shift_floor(library, wires, Source(library, wires, point, ways, designed, roots), ways, roots)
        total = max(row["last"] for row in rows.values())
        if edge not in edge_best or total < edge_best[edge][0]:
            edge_best[edge] = (total, point, rows)
    out.append(f"S2 branches with scan_clk anywhere on an edge, best place of each edge:")
    for edge, (total, point, rows) in sorted(edge_best.items(), key=lambda item: item[1][0]):
        latest = max(rows, key=lambda domain: rows[domain]["last"])
        out.append(f"     {edge:<6} {floor.format_point(point):>14}  floor {total:6.3f} ns, set by {latest}")
    out.append("")

    # S6: the best north place, with the packet root at drive 8
    strong = {domain: dict(root, cell=STRONG_ROOT if domain == "pkt" else root["cell"]) for domain, root in roots.items()}
    best_north = None
    for edge, cell in grid.boundary():
        if edge != "north":
            continue
        point = grid.edge_point(edge, cell)
        ways = ways_from(point)
        rows = shift_floor(library, wires, Source(library, wires, point, ways, designed, strong), ways, strong)
        total = max(row["last"] for row in rows.values())
        if best_north is None or total < best_north[0]:
            best_north = (total, point, rows)
    total, point, rows = best_north
    results.append(("S6", describe("S6", f"scan_clk on the north edge at {floor.format_point(point)}, S2's branches, "
                                   f"the packet root {STRONG_ROOT} in place of {roots['pkt']['cell']}", rows, out)))
    out.append("")

    # a designed packet tree, fed by S2's branch
    leaves = floor.placed_leaves(floor.build_leaves(gates, ungated), library, wires["default"])
    leaf_of = {sink["name"]: leaf.name for leaf in leaves for sink in leaf.sinks}
    context = floor.Context(library, wires, grid, sinks, leaf_of)
    tap_sets = {count: floor.make_taps(leaves, count, grid, False) for count in floor.TAP_COUNTS}
    pkt_pin = pins["pkt_clk"]
    source = Source(library, wires, north, ways_from(north), designed, roots)
    stage_length = floor.RELEASE_STAGE
    out += [f"packet tree of {args.placed}: root {mux}, {len(gates)} clock gates with "
            f"{sum(len(gate['sinks']) for gate in gates)} registers, {len(ungated)} ungated registers; "
            f"{len(leaves)} leaves, each at the centre of its sinks, sized",
            f"designed tree: root mux2i_4, {BRANCH_CELL} every {stage_length / 1000:.1f} mm on the trunk rule to "
            "taps that drive their leaves, as the core tree's best structure", ""]

    def fed(point, origin, origin_source):
        length = grid.way(grid.free(origin), point) if origin != point else 0.0
        if length <= DIRECT_REACH:
            return origin_source.delay, origin_source.slew, length
        arrival, slew, _ = branch_timing(library, wires, designed, length, "mux2i_4", origin_source.slew)
        return origin_source.delay + arrival, slew, length

    pkt_source = Source(library, wires, pkt_pin, {"pkt": 0.0}, designed, {"pkt": {"cell": "mux2i_4"}})

    def packet(point, count):
        taps = tap_sets[count]
        levels = 2 if count == 8 else 0
        scan_arrival, scan_slew, scan_length = fed(point, north, source)
        shift = floor.evaluate(Structure("S3", "", point, "mux2i_4", BRANCH_CELL, stage_length, taps, levels, True),
                               context, (scan_arrival, scan_slew))
        func_arrival, func_slew, func_length = fed(point, pkt_pin, pkt_source)
        func = floor.evaluate(Structure("S3", "", point, "mux2i_4", BRANCH_CELL, stage_length, taps, levels, True),
                              context, (func_arrival, func_slew))
        return {"point": point, "count": count, "shift": shift["worst"]["total"], "func": func["worst"]["total"],
                "scan_branch": scan_arrival, "scan_length": scan_length, "pkt_branch": func_arrival,
                "pkt_length": func_length, "tree": shift["worst"]["total"] - scan_arrival}

    others = max(rows_s2[domain]["last"] for domain in DOMAINS if domain != "pkt")
    xs = [point[0] for point in (sink["point"] for sink in sinks)]
    ys = [point[1] for point in (sink["point"] for sink in sinks)]
    centre = (sum(xs) / len(xs), sum(ys) / len(ys))
    places = [("where it is, at pkt_clk", roots["pkt"]["point"]),
              ("north end of the east column", (roots["pkt"]["point"][0], grid.core[3] - 20.0)),
              ("centre of the packet sinks", centre)]
    out.append(f"{'S3':<4} root place                      at           taps  scan branch    pkt_clk branch   tree  "
               f"pkt_clk  shift   floor")
    s3 = []
    for label, point in places:
        best = min((packet(point, count) for count in floor.TAP_COUNTS), key=lambda row: row["shift"])
        total = max(best["shift"], others)
        s3.append((total, label, best))
        out.append(f"S3   {label:<30} {floor.format_point(point):>13} {best['count']:4d}  {best['scan_length']:5.0f} um "
                   f"{best['scan_branch']:5.3f}  {best['pkt_length']:5.0f} um {best['pkt_branch']:5.3f}  "
                   f"{best['tree']:5.3f}  {best['func']:6.3f}  {best['shift']:6.3f}  {total:6.3f}")
    results.append(("S3", min(row[0] for row in s3)))

    # S4: the root anywhere in the packet region
    candidates = []
    for x in range(int(min(xs)) // 100 * 100, int(grid.core[2]), 200):
        for y in range(100, int(grid.core[3]), 200):
            candidates.append(packet((float(x), float(y)), 16))
    kept = [row for row in candidates if row["func"] <= floor.INSERTION_LIMIT - floor.BALANCE_MARGIN] or candidates
    best = min(kept, key=lambda row: row["shift"])
    rows = [packet(best["point"], count) for count in floor.TAP_COUNTS]
    best = min(rows, key=lambda row: row["shift"])
    total = max(best["shift"], others)
    out.append(f"S4   {'best, pkt_clk within 3.2 ns':<30} {floor.format_point(best['point']):>13} {best['count']:4d}  "
               f"{best['scan_length']:5.0f} um {best['scan_branch']:5.3f}  {best['pkt_length']:5.0f} um "
               f"{best['pkt_branch']:5.3f}  {best['tree']:5.3f}  {best['func']:6.3f}  {best['shift']:6.3f}  {total:6.3f}")
    results.append(("S4", total))
    out.append("")

    # S5: the packet root copied at each tap
    out.append("S5   the packet root multiplexer copied at each tap, scan_clk and pkt_clk each with a trunk of their own "
               "to the copies")
    s5 = []
    for count in floor.TAP_COUNTS:
        levels = 2 if count == 8 else 0
        shift = floor.evaluate(Structure("S5", "", north, FIRST_CELL, BRANCH_CELL, stage_length, tap_sets[count], levels,
                                         True, ("mux2_8", "mux2i_4")), context, (source.delay, source.slew))
        func = floor.evaluate(Structure("S5", "", pkt_pin, FIRST_CELL, BRANCH_CELL, stage_length, tap_sets[count],
                                        levels, True, ("mux2_8", "mux2i_4")), context)
        total = max(shift["worst"]["total"], others)
        s5.append(total)
        out.append(f"S5   {count:3d} taps: shift {shift['worst']['total']:6.3f}, pkt_clk {func['worst']['total']:6.3f}, "
                   f"floor {total:6.3f}, margin {floor.INSERTION_LIMIT - total:+.3f}")
    results.append(("S5", min(s5)))
    out.append("")
    return out, results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--placed", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--trees", required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--macro-libs", nargs="+", required=True)
    parser.add_argument("--rules", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        lines, _ = run(args)
    except Failed as error:
        print(f"scan clock floor failed: {error}")
        return 1
    inputs = [args.placed, args.routed, args.trees, args.liberty, args.rules, args.settings]
    text = "\n".join([f"generated by flow/scan_floor.py from {', '.join(inputs)}", ""] + lines) + "\n"
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write(text)
    print(text, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
