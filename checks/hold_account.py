#!/usr/bin/env python3

import argparse
import collections
import os
import re
import sys

from layout_sessions import CORNERS, MODES, Failed, add_arguments, extract_corners, is_routed, run_corners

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
    if not os.path.exists(path):
        raise Failed(f"{path} is missing")
    report = {"parasitics": None, "area": None, "worst": None, "cells": {}, "macros": {},
              "skipped": collections.defaultdict(set)}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            try:
                if line.startswith("# ") and " parasitics " in line:
                    report["parasitics"] = line.split(" parasitics ", 1)[1].strip()
                elif fields[0] == "cells" and len(fields) == 3:
                    report["area"] = float(fields[2])
                elif fields[0] == "worst" and len(fields) == 2:
                    report["worst"] = float(fields[1])
                elif fields[0] in ("tree", "odd") and len(fields) == 3:
                    report["skipped"][fields[0]].add(fields[1])
                elif fields[0] == "macro" and len(fields) == 5:
                    report["macros"][fields[1]] = {"master": fields[2], "read": slack_of(fields[3]),
                                                   "inputs": slack_of(fields[4])}
                elif fields[0] == "hold" and len(fields) == 14:
                    name, master, cell_area, delay, slack = fields[1:6]
                    timing = None
                    if slack != "-" and delay != "-":
                        timing = {"slack": float(slack), "start": fields[6], "start_master": fields[7],
                                  "start_pin": fields[8], "start_clock": fields[9], "end": fields[10],
                                  "end_master": fields[11], "end_pin": fields[12], "end_clock": fields[13]}
                    report["cells"][name] = {"master": master, "area": float(cell_area), "path": timing,
                                             "delay": None if delay == "-" else float(delay)}
                else:
                    raise ValueError
            except ValueError:
                raise Failed(f"{path}:{number} cannot be read")
    if report["parasitics"] is None or report["area"] is None or report["worst"] is None:
        raise Failed(f"{path} has no header, cell area or worst slack")
    if not report["macros"]:
        raise Failed(f"{path} lists no macro")
    return report


def slack_of(field):
    return None if field == "-" else float(field)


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


def macro_of(path):
    return path["start"] if is_macro(path["start_master"]) else path["end"]


def figure(value):
    return f"{value:8.3f}" if value is not None else f"{'-':>8}"


def main():
    parser = argparse.ArgumentParser(description="hold cells by cause, corner and mode against the area budget")
    add_arguments(parser)
    parser.add_argument("--chains", required=True, help="chain order with each register's domain")
    parser.add_argument("--script", default="checks/hold_account.tcl")
    parser.add_argument("--extractor", default="openroad -no_init -no_splash -exit -threads 1",
                        help="command that extracts the routed layout's parasitics")
    parser.add_argument("--extract-script", default="checks/extract_parasitics.tcl")
    args = parser.parse_args()

    try:
        domains = read_domains(args.chains)
        if not os.path.exists(args.layout):
            raise Failed(f"{args.layout} is missing")
        os.makedirs(args.out, exist_ok=True)
        if not args.spef_dir and is_routed(args.layout):
            extract_corners(args, args.extractor, args.extract_script)
        reports = run_corners(args, args.script, {"CHECK_HOLD_CELLS": DELAY_CELLS})
        sessions = {key: read_report(path) for key, path in reports.items()}

        # a cell that carries a clock in either mode is left out in both
        skipped = collections.defaultdict(set)
        for session in sessions.values():
            for kind, session_names in session["skipped"].items():
                skipped[kind] |= session_names
        left_out = set().union(*skipped.values())
        names = {name for session in sessions.values() for name in session["cells"]} - left_out
        for key, session in sessions.items():
            if not names <= set(session["cells"]):
                raise Failed(f"the {key[0]} {key[1]} session misses {len(names - set(session['cells']))} hold cells")
        reference = sessions[MODES[0], next(iter(CORNERS))]
        cell_area = reference["area"]
        macros = sorted(reference["macros"], key=lambda name: ("payload" not in name, name))
        for key, session in sessions.items():
            if set(session["macros"]) != set(macros):
                raise Failed(f"the {key[0]} {key[1]} session lists other macros")

        # A cell is needed in a session when the worst hold path through it
        # would miss without the cell's own delay, and counts there under
        # that path's cause. On the layout it counts once, under the cause
        # of its worst path over every corner and mode.
        needed = collections.defaultdict(lambda: [0, 0.0])
        area = collections.Counter()
        count = collections.Counter()
        macro_cells = collections.defaultdict(lambda: [0, 0.0])
        unpathed = 0
        for name in sorted(names):
            cell_size = reference["cells"][name]["area"]
            worst = None
            for key, session in sessions.items():
                cell = session["cells"][name]
                if not cell["path"]:
                    continue
                margin = cell["path"]["slack"] - cell["delay"]
                cause = cause_of(cell["path"], domains)
                if margin < 0:
                    needed[key + (cause,)][0] += 1
                    needed[key + (cause,)][1] += cell_size
                if worst is None or margin < worst[0]:
                    worst = (margin, cause, cell["path"])
            if worst is None:
                cause = "other"
                unpathed += 1
            else:
                cause = worst[1]
            area[cause] += cell_size
            count[cause] += 1
            if cause == "macro pins":
                macro = macro_cells[macro_of(worst[2])]
                macro[0] += 1
                macro[1] += cell_size

        total = sum(area.values())
        share = total / cell_area
        lines = [f"layout {args.layout}", "", "cells and area (um2) that each corner and mode needs, by cause", ""]
        lines.append(f"{'corner':14} {'mode':5} " + " ".join(f"{cause:>16}" for cause in CAUSES)
                     + f" {'needed':>16} {'worst hold':>10}")
        for corner in CORNERS:
            for mode in MODES:
                entries = [needed[mode, corner, cause] for cause in CAUSES]
                entries.append([sum(entry[0] for entry in entries), sum(entry[1] for entry in entries)])
                lines.append(f"{corner:14} {mode:5} " + " ".join(f"{cells:6} {cause_area:9.1f}" for cells, cause_area in entries)
                             + f" {sessions[mode, corner]['worst']:10.3f}")

        lines += ["", "hold cells on the layout, each under the cause of its worst path", ""]
        lines.append(f"{'cause':14} {'cells':>6} {'area um2':>10} {'share':>7} {'plan':>6}")
        for cause in CAUSES + ["total"]:
            cells = sum(count.values()) if cause == "total" else count[cause]
            cause_area = total if cause == "total" else area[cause]
            plan = BUDGET if cause == "total" else PLAN
            mark = " over" if cause_area / cell_area > plan else ""
            lines.append(f"{cause:14} {cells:6} {cause_area:10.1f} {100 * cause_area / cell_area:6.2f}% "
                         f"{100 * plan:5.1f}%{mark}")

        fast = [corner for corner in CORNERS if CORNERS[corner] == "min"][0]
        lines += ["", f"macro pins at {fast}, worst hold slack (ns) of both modes and the cells placed for them", ""]
        lines.append(f"{'macro':44} {'read':>8} {'inputs':>8} {'cells':>6} {'area um2':>9}")
        for macro in macros:
            worst = {}
            for side in ("read", "inputs"):
                slacks = [sessions[mode, fast]["macros"][macro][side] for mode in MODES]
                slacks = [slack for slack in slacks if slack is not None]
                worst[side] = min(slacks) if slacks else None
            cells, macro_area = macro_cells[macro]
            lines.append(f"{macro:44} {figure(worst['read'])} {figure(worst['inputs'])} {cells:6} {macro_area:9.1f}")

        lines += ["", f"standard-cell area {cell_area:.1f} um2, budget {100 * BUDGET:.0f}% = {BUDGET * cell_area:.1f} um2"]
        if unpathed:
            lines.append(f"{unpathed} hold cells lie on no timed path and count as other")
        if skipped:
            kinds = {"tree": "clock tree", "odd": "multiple-input"}
            lines.append("left out: " + ", ".join(f"{len(members)} {kinds[kind]} cells" for kind, members in skipped.items()))
        parasitics = {key[1]: session["parasitics"] for key, session in sessions.items()}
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
    except Exception as error:
        print(f"CHECK hold_account FAIL {type(error).__name__}: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
