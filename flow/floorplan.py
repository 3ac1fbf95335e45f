#!/usr/bin/env python3

import argparse
import json
import math
import re
import sys

from netlist import read_lef, read_netlist, read_settings, scan_twin


def db_name(name):
    """Instance name as the database spells a flattened name, with its brackets escaped."""
    return name.replace("[", "\\[").replace("]", "\\]")


def on_grid(value, step):
    return round(round(value / step) * step, 4)


def up_to_grid(value, step):
    return round(math.ceil(value / step - 1e-9) * step, 4)


def top_offset(y_top, pitch):
    return round(y_top - math.floor(y_top / pitch) * pitch, 3)


def fit_row(ideal, low, height, settings, grid):
    """Bottom edge nearest to ideal, not under low, whose top lies in the middle of the gcell window."""
    pitch = settings["gcell_pitch"]
    offset = sum(settings["macro_top_window"]) / 2
    lines = math.floor((ideal + height - offset) / pitch)
    candidates = [round(on_grid((k * pitch + offset - height), grid), 4) for k in (lines, lines + 1, lines + 2)]
    return min((y for y in candidates if y >= low - 1e-6), key=lambda y: abs(y - ideal))


def find_macros(instances, masters, settings):
    banks = {}
    tables = {}
    roles = dict(zip(settings["table_patterns"][::2], settings["table_patterns"][1::2]))
    for inst in instances:
        name = inst["name"]
        if inst["master"] == settings["bank_master"]:
            match = re.search(settings["bank_pattern"], name)
            if match:
                banks[int(match.group(1))] = name
        elif inst["master"] == settings["table_master"]:
            for role, pattern in roles.items():
                if re.search(pattern, name):
                    tables[role] = name
    if sorted(banks) != list(range(6)):
        sys.exit(f"floorplan: expected banks 0 to 5, found {sorted(banks)}")
    if sorted(tables) != sorted(roles):
        sys.exit(f"floorplan: expected the table RAMs {sorted(roles)}, found {sorted(tables)}")
    other = [i["name"] for i in instances
             if masters.get(i["master"], {}).get("class") == "BLOCK"
             and i["name"] not in banks.values() and i["name"] not in tables.values()]
    if other:
        sys.exit(f"floorplan: macros without a place in the plan: {other}")
    return banks, tables


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--json", required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    tech, masters = read_lef(args.lef)
    instances, ports = read_netlist(args.netlist)
    site_w, row_h = tech["sites"][settings["site"]]
    grid = tech["manufacturing_grid"]

    # scan-inserted cell area
    cell_area = 0.0
    macro_area = 0.0
    flops = 0
    unit_area = {}
    for inst in instances:
        master = inst["master"]
        if master not in masters:
            sys.exit(f"floorplan: {inst['name']} is of {master}, which no LEF defines")
        if masters[master]["class"] == "BLOCK":
            macro_area += masters[master]["area"]
            continue
        twin = scan_twin(master, masters)
        if twin != master:
            flops += 1
        area = masters[twin]["area"]
        cell_area += area
        unit = re.split(r"[./]", inst["name"].lstrip("\\"), maxsplit=1)[0]
        unit_area[unit] = unit_area.get(unit, 0.0) + area

    # The die is fixed by the settings; the core is the die less its margins.
    target = settings["target_utilization"]
    die_w, die_h = settings["die_size"]
    margin_x = settings["core_margin_x"]
    margin_y = settings["core_margin_y"]
    core_w = round(die_w - 2 * margin_x, 4)
    core_h = round(die_h - 2 * margin_y, 4)
    if abs(core_w / site_w - round(core_w / site_w)) > 1e-6 or abs(core_h / row_h - round(core_h / row_h)) > 1e-6:
        sys.exit(f"floorplan: core {core_w} x {core_h} um is not a whole number of sites and rows")
    core_area = core_w * core_h
    core = [margin_x, margin_y, round(margin_x + core_w, 4), round(margin_y + core_h, 4)]
    die = [0.0, 0.0, die_w, die_h]
    utilization = (cell_area + macro_area) / (core_w * core_h)

    print("outline")
    print(f"  instances            {len(instances)} ({flops} flip-flops take their scan twin)")
    print(f"  standard-cell area   {cell_area:12.1f} um2 after scan")
    print(f"  macro area           {macro_area:12.1f} um2")
    print(f"  core area            {core_area:12.1f} um2 (target {target:.0%})")
    print(f"  core                 {core_w:.2f} x {core_h:.2f} um (ratio {core_w / core_h:.3f}), "
          f"utilization {utilization:.2%}")
    print(f"  die                  {die[2]:.2f} x {die[3]:.2f} um, core margins {margin_x} / {margin_y} um")

    banks, tables = find_macros(instances, masters, settings)
    bank = masters[settings["bank_master"]]
    table = masters[settings["table_master"]]
    halo = settings["macro_halo"]
    clearance = settings["edge_clearance"]

    # bank field and columns
    bank_gap = up_to_grid(settings["bank_spacing"], site_w)
    field_w = round(3 * bank["width"] + 2 * bank_gap, 4)
    spare_w = core_w - field_w
    dma = dict(zip(settings["dma_patterns"][::2], settings["dma_patterns"][1::2]))
    dma_units = sorted({re.split(r"\\W", pattern)[0] for pattern in dma.values()})
    west_area = sum(unit_area.get(u, 0.0) for u in settings["west_units"])
    east_area = sum(unit_area.get(u, 0.0) for u in settings["east_units"] + dma_units)
    share = west_area / (west_area + east_area) if west_area + east_area > 0 else 0.5
    column_min = settings["column_min_width"]
    if spare_w < 2 * column_min:
        sys.exit(f"floorplan: {spare_w:.1f} um beside the bank field is too little for two columns")
    west_w = on_grid(min(max(spare_w * share, column_min), spare_w - column_min), site_w)
    east_w = round(spare_w - west_w, 4)
    field_x = round(core[0] + west_w, 4)

    print("columns")
    print(f"  bank field           3 x {bank['width']} + 2 x {bank_gap} = {field_w:.2f} um")
    print(f"  west units           {west_area:10.1f} um2, east units {east_area:10.1f} um2")
    print(f"  west column          {west_w:.2f} um ({share:.1%} of {spare_w:.2f})")
    print(f"  east column          {east_w:.2f} um")

    # channel from the bank bus
    pins = bank["pins"]
    data_bits = sum(1 for p in pins if p.startswith("din0[")) * 6
    read_bits = sum(1 for p in pins if p.startswith("dout0[")) * 6
    control = sum(1 for p in pins if re.match(r"(addr0\[|wmask0\[|csb0$|web0$)", p))
    bus_nets = data_bits + read_bits + control
    met3_pitch = tech["pitches"]["met3"]
    channel_min = bus_nets * met3_pitch / settings["channel_track_share"]
    channel = up_to_grid(channel_min, settings["gcell_pitch"])

    print("channel")
    print(f"  bus nets             {data_bits} write + {read_bits} read + {control} address and control = {bus_nets}")
    print(f"  met3 tracks          {bus_nets} x {met3_pitch} um / {settings['channel_track_share']} = "
          f"{channel_min:.1f} um, rounded to gcells {channel:.1f} um")

    # rows of macros, south to north
    table_y = core[1]
    spare_h = core_h - table["height"] - 2 * bank["height"] - channel
    if spare_h < 2 * clearance:
        sys.exit(f"floorplan: {spare_h:.1f} um of height is too little for the two bands")
    ideal_south = table_y + table["height"] + spare_h / 2
    south_y = fit_row(ideal_south, table_y + table["height"] + clearance, bank["height"], settings, grid)
    lowest_north = south_y + bank["height"] + channel
    ideal_north = max(core[3] - settings["north_band_height"] - bank["height"], lowest_north)
    north_y = fit_row(ideal_north, lowest_north, bank["height"], settings, grid)
    if north_y + bank["height"] > core[3] - clearance:
        sys.exit("floorplan: the north bank row leaves no band at the north edge")
    manager_band = round(south_y - table_y - table["height"], 4)
    channel_h = round(north_y - south_y - bank["height"], 4)
    north_band = round(core[3] - north_y - bank["height"], 4)
    table_top = top_offset(table_y + table["height"], settings["gcell_pitch"])

    print("rows")
    print(f"  table row            y {table_y:.2f}, flush with the south core edge, top {table_top} um above a gcell line")
    print(f"  manager band         {manager_band:.2f} um")
    print(f"  south bank row       y {south_y:.2f}, top "
          f"{top_offset(south_y + bank['height'], settings['gcell_pitch'])} um above a gcell line")
    print(f"  channel              {channel_h:.2f} um")
    print(f"  north bank row       y {north_y:.2f}, top "
          f"{top_offset(north_y + bank['height'], settings['gcell_pitch'])} um above a gcell line")
    print(f"  north band           {north_band:.2f} um")

    macros = []
    for j in range(6):
        column = j % 3
        north = j < 3
        x = round(field_x + column * (bank["width"] + bank_gap), 4)
        macros.append({"name": banks[j], "role": f"bank {j}", "master": settings["bank_master"],
                       "x": x, "y": north_y if north else south_y,
                       "orient": "R0" if north else "MX",
                       "width": bank["width"], "height": bank["height"]})
    table_gap = round(math.floor((field_w - 4 * table["width"]) / 3 / site_w) * site_w, 4)
    if table_gap < clearance:
        sys.exit(f"floorplan: {table_gap} um between table RAMs is under {clearance}")
    for k, role in enumerate(settings["table_order"]):
        x = round(field_x + k * (table["width"] + table_gap), 4)
        macros.append({"name": tables[role], "role": role, "master": settings["table_master"],
                       "x": x, "y": table_y, "orient": "MX",
                       "width": table["width"], "height": table["height"]})
    for m in macros:
        for key in ("x", "y"):
            if abs(m[key] / grid - round(m[key] / grid)) > 1e-6:
                sys.exit(f"floorplan: {m['name']} is off the manufacturing grid")

    print("macros")
    for m in macros:
        print(f"  {m['role']:<8} {m['orient']:<3} at {m['x']:9.2f} {m['y']:9.2f}  {m['name']}")

    # keep-outs
    hard = []
    for m in macros:
        hard.append([round(m["x"] - halo, 4), round(m["y"] - halo, 4),
                     round(m["x"] + m["width"] + halo, 4), round(m["y"] + m["height"] + halo, 4)])
    soft = []
    for y in (south_y, north_y):
        for column in range(2):
            x0 = field_x + (column + 1) * bank["width"] + column * bank_gap
            soft.append([round(x0, 4), y, round(x0 + bank_gap, 4), round(y + bank["height"], 4)])
    for k in range(3):
        x0 = field_x + (k + 1) * table["width"] + k * table_gap
        soft.append([round(x0, 4), table_y, round(x0 + table_gap, 4), round(table_y + table["height"], 4)])
    hard = [[max(b[0], core[0]), max(b[1], core[1]), min(b[2], core[2]), min(b[3], core[3])] for b in hard]

    # dma stages at the east end of the north and south edges
    dma_bits = sum(1 for p in ports if p["name"].startswith("dma_in_data"))
    dma_pitch = settings["pin_pitch_bus"]
    while dma_bits * dma_pitch > east_w - 2 * clearance and dma_pitch > 2 * site_w:
        dma_pitch = round(dma_pitch - site_w, 4)
    dma_span = dma_bits * dma_pitch
    dma_x0 = on_grid(core[2] - east_w / 2 - dma_span / 2, site_w)
    dma_x1 = round(dma_x0 + dma_span, 4)
    stage_h = settings["dma_stage_rows"] * row_h
    regions = {
        "dma_north": {"box": [dma_x0, round(core[3] - stage_h, 4), dma_x1, core[3]],
                      "pattern": dma["north"], "type": "EXCLUSIVE"},
        "dma_south": {"box": [dma_x0, core[1], dma_x1, round(core[1] + stage_h, 4)],
                      "pattern": dma["south"], "type": "EXCLUSIVE"},
    }

    # capture register at each bank's read pins
    depth = settings["capture_depth"]
    dout = [bank["pins"][p] for p in bank["pins"] if p.startswith("dout0[")]
    dout_x0 = min(r[0] for r in dout)
    dout_x1 = max(r[2] for r in dout)
    for m in macros[:6]:
        j = int(m["role"].split()[1])
        x0 = on_grid(m["x"] + dout_x0, site_w)
        x1 = on_grid(m["x"] + dout_x1, site_w)
        if m["orient"] == "R0":
            box = [x0, round(m["y"] - halo - depth, 4), x1, round(m["y"] - halo, 4)]
        else:
            top = m["y"] + m["height"] + halo
            box = [x0, round(top, 4), x1, round(top + depth, 4)]
        regions[f"capture_{j}"] = {"box": box, "macro": m["name"], "pin": "dout0", "type": "INCLUSIVE"}

    # FIFO storage at the outer edge of its column, beside its pins
    middle = (south_y + bank["height"] + north_y) / 2
    fifos = dict(zip(settings["fifo_regions"][::2], settings["fifo_regions"][1::2]))
    columns = {"west": (core[0], field_x), "east": (round(field_x + field_w, 4), core[2])}
    for unit, place in fifos.items():
        column, half = place.split()
        pattern = unit + settings["fifo_storage_pattern"]
        area = sum(masters[scan_twin(i["master"], masters)]["area"] for i in instances
                   if re.match(pattern, i["name"].lstrip("\\")))
        if area == 0:
            sys.exit(f"floorplan: no storage of {unit} matches {pattern}")
        room = area / settings["fifo_region_density"]
        x0, x1 = columns[column]
        width = on_grid(min(math.sqrt(room), x1 - x0 - clearance), site_w)
        height = up_to_grid(room / width, row_h)
        if column == "west":
            x_box = [x0, round(x0 + width, 4)]
        else:
            x_box = [round(x1 - width, 4), x1]
        y0 = on_grid(middle - core[1], row_h) + core[1]
        y_box = [round(y0, 4), round(y0 + height, 4)] if half == "north" else [round(y0 - height, 4), round(y0, 4)]
        regions[f"fifo_{unit.removeprefix('u_').removesuffix('_fifo')}"] = {"box": x_box[:1] + y_box[:1] + x_box[1:] + y_box[1:],
                                                      "pattern": pattern, "type": "INCLUSIVE"}

    print("regions")
    for name, region in regions.items():
        b = region["box"]
        print(f"  {name:<10} {region['type']:<9} {b[0]:9.2f} {b[1]:9.2f} {b[2]:9.2f} {b[3]:9.2f}")

    plan = {
        "die": die, "core": core, "site": settings["site"], "row_height": row_h, "site_width": site_w,
        "cell_area": round(cell_area, 2), "macro_area": round(macro_area, 2),
        "utilization": round(utilization, 5), "flip_flops": flops,
        "columns": {"west": [core[0], field_x], "field": [field_x, round(field_x + field_w, 4)],
                    "east": [round(field_x + field_w, 4), core[2]]},
        "bands": {"table_row": [table_y, round(table_y + table["height"], 4)],
                  "manager_band": [round(table_y + table["height"], 4), south_y],
                  "south_banks": [south_y, round(south_y + bank["height"], 4)],
                  "channel": [round(south_y + bank["height"], 4), north_y],
                  "north_banks": [north_y, round(north_y + bank["height"], 4)],
                  "north_band": [round(north_y + bank["height"], 4), core[3]]},
        "bus_nets": bus_nets, "channel_min": round(channel_min, 2),
        "macros": macros, "halo": halo, "hard_blockages": hard, "soft_blockages": soft,
        "regions": regions, "dma_pins": {"x0": dma_x0, "x1": dma_x1, "pitch": dma_pitch},
    }
    with open(args.json, "w") as out:
        json.dump(plan, out, indent=1)

    with open(args.tcl, "w") as out:
        out.write(f"initialize_floorplan -site {settings['site']} "
                  f"-die_area {{{' '.join(map(str, die))}}} -core_area {{{' '.join(map(str, core))}}}\n\n")
        for m in macros:
            out.write(f"place_macro -macro_name {{{db_name(m['name'])}}} -location {{{m['x']} {m['y']}}} "
                      f"-orientation {m['orient']} -exact\n")
        out.write("\n")
        for b in hard:
            out.write(f"add_blockage hard {{{' '.join(map(str, b))}}}\n")
        for b in soft:
            out.write(f"add_blockage soft {{{' '.join(map(str, b))}}}\n")
        out.write("\n")
        for name, region in regions.items():
            box = " ".join(map(str, region["box"]))
            if "pattern" in region:
                out.write(f"fence_by_name {name} {region['type']} {{{box}}} {{{region['pattern']}}}\n")
            else:
                out.write(f"fence_by_pin {name} {region['type']} {{{box}}} {{{db_name(region['macro'])}}} "
                          f"{region['pin']}\n")


if __name__ == "__main__":
    main()
