#!/usr/bin/env python3

import argparse
import fnmatch
import json
import re
import sys

from netlist import read_lef, read_netlist, read_settings

# side, anchor, patterns in the order along the edge (south to north, west to east)
GROUPS = [
    ("west", "channel", ["utp_tx_*", "cell_clk", "cell_rst_n", "utp_rx_*"]),
    ("east", "channel", ["pkt_in_*", "pkt_clk", "pkt_rst_n", "pkt_out_*"]),
    ("north", "field", ["reg_clk", "reg_rst_n", "csr_ack", "csr_addr*", "csr_rdata*", "csr_req", "-", "core_clk",
                        "-", "csr_wdata*", "csr_write"]),
    ("north", "dma", ["dma_in_data*"]),
    ("north", "scan_clock", ["scan_clk"]),
    ("south", "table_gap", ["core_rst_n", "test_mode", "scan_en", "scan_in*", "scan_out*"]),
    ("south", "dma", ["dma_out_data*"]),
]


def bit_key(name):
    match = re.match(r"(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--tcl", required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    tech, _ = read_lef(args.lef)
    _, ports = read_netlist(args.netlist)
    with open(args.plan) as handle:
        plan = json.load(handle)
    die = plan["die"]
    core = plan["core"]
    channel = plan["bands"]["channel"]
    field = plan["columns"]["field"]
    layer = {"west": settings["pin_layer_we"], "east": settings["pin_layer_we"],
             "north": settings["pin_layer_ns"], "south": settings["pin_layer_ns"]}
    pitch_track = {side: tech["pitches"][name] for side, name in layer.items()}
    offset_track = {side: tech["pitches"][name] / 2 for side, name in layer.items()}

    # middle gap of the table row, where the scan clock enters
    tables = sorted((m for m in plan["macros"] if m["master"] == settings["table_master"]), key=lambda m: m["x"])
    middle = len(tables) // 2
    table_gap = (tables[middle - 1]["x"] + tables[middle - 1]["width"], tables[middle]["x"])

    remaining = [p["name"] for p in ports]
    placed = []
    for side, anchor, patterns in GROUPS:
        names = []
        for pattern in patterns:
            # a free place, which keeps a clock off its neighbours
            if pattern == "-":
                names.append(None)
                continue
            chosen = sorted((n for n in remaining if fnmatch.fnmatchcase(n, pattern)), key=bit_key)
            names += chosen
            remaining = [n for n in remaining if n not in chosen]
        if not any(names):
            sys.exit(f"pins: no port for {patterns}")
        if anchor == "dma":
            pitch = plan["dma_pins"]["pitch"]
            start = plan["dma_pins"]["x0"] + pitch / 2
        elif anchor == "scan_clock":
            pitch = settings["pin_pitch_port"]
            start = settings["scan_clock_pin"]
        else:
            pitch = settings["pin_pitch_bus"] if anchor == "table_gap" else settings["pin_pitch_port"]
            if anchor == "channel":
                centre = (channel[0] + channel[1]) / 2
            elif anchor == "field":
                centre = (field[0] + field[1]) / 2
            else:
                centre = (table_gap[0] + table_gap[1]) / 2
                if len(names) * pitch > table_gap[1] - table_gap[0] - 2 * plan["halo"]:
                    sys.exit("pins: the south group does not fit between the table RAMs")
            start = centre - (len(names) - 1) * pitch / 2
        step = pitch_track[side]
        for index, name in enumerate(names):
            if name is None:
                continue
            along = start + index * pitch
            along = offset_track[side] + round((along - offset_track[side]) / step) * step
            if side == "west":
                x, y = die[0], along
            elif side == "east":
                x, y = die[2], along
            elif side == "north":
                x, y = along, die[3]
            else:
                x, y = along, die[1]
            placed.append({"side": side, "name": name, "layer": layer[side], "x": round(x, 3), "y": round(y, 3)})
    if remaining:
        sys.exit(f"pins: ports without a side: {remaining}")

    for side in ("west", "east"):
        values = sorted(p["y"] for p in placed if p["side"] == side)
        if values[0] < core[1] or values[-1] > core[3]:
            sys.exit(f"pins: the {side} pins leave the core's height")
    for side in ("north", "south"):
        values = sorted(p["x"] for p in placed if p["side"] == side)
        if values[0] < core[0] or values[-1] > core[2]:
            sys.exit(f"pins: the {side} pins leave the core's width")
        gaps = [b - a for a, b in zip(values, values[1:])]
        if min(gaps) < 2 * pitch_track[side] - 1e-6:
            sys.exit(f"pins: {side} pins closer than two tracks")

    with open(args.tcl, "w") as out:
        for pin in placed:
            out.write(f"place_pin -pin_name {{{pin['name']}}} -layer {pin['layer']} "
                      f"-location {{{pin['x']} {pin['y']}}} -force_to_die_boundary\n")
    for side in ("west", "north", "east", "south"):
        print(f"{side:<6} {sum(1 for p in placed if p['side'] == side)} pins")


if __name__ == "__main__":
    main()
