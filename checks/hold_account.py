#!/usr/bin/env python3

import argparse
import collections
import os
import re
import sys

from layout_sessions import CORNERS, MODES, Failed, add_arguments, run_corners

BUDGET = 0.08
PLAN = 0.02
CAUSES = ["crossings", "macro pins", "scan segments", "other"]
DELAY_CELLS = r"__(dlygate|dlymetal|clkdlybuf)"
SYNCHRONIZER_FIRST = re.compile(r"\Wfirst_stage\W")
FLIP_FLOP = re.compile(r"__s?e?df[a-z]+_\d+$")
CHAIN_LINE = re.compile(r"^(\d+) (\d+) (\w+) (\S+)$")


def read_domains(path):
    if not os.path.exists(path):
        raise Failed(f"{path} is missing")
    domains = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            match = CHAIN_LINE.match(line)
            if not match:
                raise Failed(f"{path}:{number} cannot be read")
            domains[match.group(4)] = match.group(3)
    if not domains:
        raise Failed(f"{path} lists no register")
    return domains


def read_report(path):
    parasitics = None
    area = None
    cells = {}
    skipped = collections.defaultdict(set)
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if line.startswith("# ") and " parasitics " in line:
                parasitics = line.split(" parasitics ", 1)[1].strip()
            elif fields[0] == "cells" and len(fields) == 3:
                area = float(fields[2])
            elif fields[0] in ("tree", "odd") and len(fields) == 3:
                skipped[fields[0]].add(fields[1])
            elif fields[0] == "hold" and len(fields) == 14:
                name, master, cell_area, delay, slack = fields[1:6]
                timing = None
                if slack != "-" and delay != "-":
                    timing = {"slack": float(slack), "start": fields[6], "start_master": fields[7],
                            "start_pin": fields[8], "start_clock": fields[9], "end": fields[10],
                            "end_master": fields[11], "end_pin": fields[12], "end_clock": fields[13]}
                cells[name] = {"master": master, "area": float(cell_area), "path": timing,
                               "delay": None if delay == "-" else float(delay)}
            else:
                raise Failed(f"{path}:{number} cannot be read")
    if parasitics is None or area is None:
        raise Failed(f"{path} has no header or no cell area")
    return parasitics, area, cells, skipped


def is_macro(master):
    return master != "port" and not master.startswith("sky130_fd_sc_hd__")


def domain_of(instance, master, domains):
    if not FLIP_FLOP.search(master):
        return None
    if instance not in domains:
        raise Failed(f"{instance} is on a hold path but on no scan chain")
    return domains[instance]


def cause_of(path, domains):
    if is_macro(path["start_master"]) or is_macro(path["end_master"]):
        return "macro pins"
    if path["end_pin"] == "SCD" or path["end"].startswith("scan_out"):
        return "scan segments"
    if SYNCHRONIZER_FIRST.search(path["end"]):
        return "crossings"
    if "port" not in (path["start_master"], path["end_master"]):
        if path["start_clock"] != path["end_clock"]:
            return "crossings"
        start = domain_of(path["start"], path["start_master"], domains)
        end = domain_of(path["end"], path["end_master"], domains)
        if start and end and start != end:
            return "crossings"
    return "other"


def main():
    parser = argparse.ArgumentParser(description="hold cells by cause and corner against the area budget")
    add_arguments(parser)
    parser.add_argument("--chains", required=True, help="chain order with each register's domain")
    parser.add_argument("--script", default="checks/hold_account.tcl")
    args = parser.parse_args()

    try:
        domains = read_domains(args.chains)
        reports = run_corners(args, args.script, {"CHECK_HOLD_CELLS": DELAY_CELLS})
        sessions = {key: read_report(path) for key, path in reports.items()}
        # a cell that carries a clock in either mode is left out in both
        skipped = collections.defaultdict(set)
        for _, _, _, session_skipped in sessions.values():
            for kind, session_names in session_skipped.items():
                skipped[kind] |= session_names
        left_out = set().union(*skipped.values())
        names = {name for _, _, cells, _ in sessions.values() for name in cells} - left_out
        for key, (_, _, cells, _) in sessions.items():
            if not names <= set(cells):
                raise Failed(f"the {key[0]} {key[1]} session misses {len(names - set(cells))} hold cells")
        cell_area, reference = sessions[MODES[0], next(iter(CORNERS))][1:3]

        # A cell is needed at a corner when a path through it would miss hold
        # there without its own delay. Its cause is that of the path that
        # needs it most, over both modes and every corner.
        area = collections.Counter()
        count = collections.Counter()
        needed = collections.Counter()
        unpathed = 0
        for name in sorted(names):
            margins = []
            for (mode, corner), (_, _, cells, _) in sessions.items():
                cell = cells[name]
                if cell["path"]:
                    margins.append((cell["path"]["slack"] - cell["delay"], corner, cell["path"]))
            if margins:
                cause = cause_of(min(margins, key=lambda margin: margin[0])[2], domains)
            else:
                cause = "other"
                unpathed += 1
            area[cause] += reference[name]["area"]
            count[cause] += 1
            for corner in CORNERS:
                if any(margin < 0 and where == corner for margin, where, _ in margins):
                    needed[cause, corner] += reference[name]["area"]

        total = sum(area.values())
        share = total / cell_area
        lines = [f"layout {args.layout}", ""]
        lines.append(f"{'cause':14} {'cells':>6} {'area um2':>10} {'share':>7} {'plan':>6}  "
                     + "  ".join(f"{corner:>14}" for corner in CORNERS))
        for cause in CAUSES + ["total"]:
            cells = sum(count.values()) if cause == "total" else count[cause]
            cause_area = total if cause == "total" else area[cause]
            at_corner = [sum(needed[key] for key in needed if key[1] == corner) if cause == "total"
                         else needed[cause, corner] for corner in CORNERS]
            plan = BUDGET if cause == "total" else PLAN
            mark = " over" if cause_area / cell_area > plan else ""
            lines.append(f"{cause:14} {cells:6} {cause_area:10.1f} {100 * cause_area / cell_area:6.2f}% "
                         f"{100 * plan:5.1f}%  " + "  ".join(f"{value:14.1f}" for value in at_corner) + mark)
        lines += ["", f"standard-cell area {cell_area:.1f} um2, budget {100 * BUDGET:.0f}% = "
                  f"{BUDGET * cell_area:.1f} um2; the corner columns give the area that each corner needs"]
        if unpathed:
            lines.append(f"{unpathed} hold cells lie on no timed path and count as other")
        if skipped:
            kinds = {"tree": "clock tree", "odd": "multiple-input"}
            lines.append("left out: " + ", ".join(f"{len(members)} {kinds[kind]} cells" for kind, members in skipped.items()))
        parasitics = {key[1]: value[0] for key, value in sessions.items()}
        lines.append("parasitics: " + "; ".join(f"{corner} {parasitics[corner]}" for corner in CORNERS))
        with open(os.path.join(args.out, "report.txt"), "w") as handle:
            handle.write("\n".join(lines) + "\n")
        print("\n".join(lines))

        figures = (f"{len(names)} hold cells, {total:.1f} um2, {100 * share:.2f}% of {cell_area:.0f} um2 "
                   f"(budget {100 * BUDGET:.0f}%); " + ", ".join(f"{cause} {100 * area[cause] / cell_area:.2f}%"
                                                            for cause in CAUSES))
        if share > BUDGET:
            raise Failed(figures)
        print(f"CHECK hold_account PASS {figures} ({os.path.basename(args.layout)})")
        return 0
    except Failed as error:
        print(f"CHECK hold_account FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
