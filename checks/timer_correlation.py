#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import re
import subprocess
import sys

CORNERS = {"ss": "ss_100C_1v60", "tt": "tt_025C_1v80", "ff": "ff_n40C_1v95"}
RULES = {"ss": "max", "tt": "nom", "ff": "min"}
CUTS = "mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38"
SESSION = os.path.join(os.path.dirname(os.path.abspath(__file__)), "timer_correlation.tcl")


class Failed(Exception):
    pass


def signoff_slacks(folder, mode, corner, side, kind, count):
    path = os.path.join(folder, "timing", mode, CORNERS[corner], "sta.tsv")
    if not os.path.exists(path):
        raise Failed(f"{path} is missing")
    rows = []
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack" and fields[1] == side and fields[2] == kind:
                rows.append((float(fields[4]), fields[5]))
    if not rows:
        raise Failed(f"{path} has no {side} {kind} slack")
    best = {}
    for slack, end in rows:
        best[end] = min(slack, best.get(end, slack))
    return sorted(best.items(), key=lambda item: item[1])[:count]


def signoff_slews(folder, mode, corner):
    path = os.path.join(folder, "timing", mode, CORNERS[corner], "max_slew.rpt")
    slews = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^(\S+)\s+([\d.]+)\s+([\d.]+)\s+(-?[\d.]+) \(VIOLATED\)", line)
            if match and float(match.group(2)) >= 0.5:
                slews[match.group(1)] = float(match.group(3))
    return slews


def clock_path_cells(folder, mode, corner):
    path = os.path.join(folder, "timing", mode, CORNERS[corner], "setup.rpt")
    cells = []
    with open(path) as handle:
        for line in handle:
            match = re.search(r"[\^v] (\S+)/\S+ \((sky130_fd_sc_hd__\S+)\)$", line)
            if "data arrival time" in line:
                break
            if match and re.search(r"clk|clkbuf|mux_cell", match.group(1)):
                cells.append(match.group(1))
    return cells


def run_session(args, tool, label, mode, corner, parasitics, arcs, ends, slews, cuts, lift):
    out = os.path.join(args.out, f"{label}_{mode}_{corner}.tsv")
    env = dict(os.environ)
    env.update({
        "CORR_OUT": out, "CORR_DEF": args.def_file, "CORR_LEFS": " ".join(args.lefs),
        "CORR_LIB": os.path.join(args.cell_libs, f"sky130_fd_sc_hd__{CORNERS[corner]}.lib"),
        "CORR_MACRO_LIBS": " ".join(args.macro_libs), "CORR_PARASITICS": parasitics,
        "CORR_SDC": args.func_sdc if mode == "func" else args.shift_sdc,
        "CORR_ARCS": " ".join(arcs), "CORR_ENDS_max": " ".join(ends["max"]),
        "CORR_ENDS_min": " ".join(ends["min"]), "CORR_SLEW_PINS": " ".join(slews)})
    if cuts:
        env["CORR_CUTS"] = CUTS
    if lift:
        env["CORR_LIFT"] = "test_mode scan_en scan_in[*]"
    log = out.replace(".tsv", ".log")
    with open(log, "w") as handle:
        code = subprocess.run(tool.split() + [SESSION], env=env, stdout=handle, stderr=subprocess.STDOUT).returncode
    if code != 0 or not os.path.exists(out):
        raise Failed(f"{label} {mode} {corner} session failed, see {log}")
    table = {"arc": {}, "end_max": {}, "end_min": {}, "slew": {}, "worst_max": [], "worst_min": []}
    with open(out) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "arc" and len(fields) == 8:
                table["arc"][fields[1]] = {"master": fields[2], "pin": fields[3], "slew_in": float(fields[4]),
                                           "load": float(fields[5]),
                                           "delay": float(fields[6]) if float(fields[6]) >= 0 else None,
                                           "slew_out": float(fields[7])}
            elif fields[0] in ("end_max", "end_min", "slew") and len(fields) == 3 and fields[2] != "missing":
                table[fields[0]][fields[1]] = float(fields[2])
            elif fields[0] in ("worst_max", "worst_min") and len(fields) == 3:
                table[fields[0]].append((fields[1], float(fields[2])))
            elif fields[0] == "slew_count":
                table["slew_count"] = int(fields[1])
    return table


def lookup(lib_text, master, pin, slew, load):
    cell = re.search(r'cell\s*\(\s*"?%s"?\s*\)' % re.escape(master), lib_text)
    if not cell:
        return None
    body = lib_text[cell.end():cell.end() + 400000]
    end = re.search(r'\n\s*cell\s*\(', body)
    body = body[:end.start()] if end else body
    for timing in re.finditer(r'related_pin\s*:\s*"%s"\s*;' % re.escape(pin), body):
        window = body[timing.end():timing.end() + 20000]
        table = re.search(r'cell_rise\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\}', window, re.S)
        if not table:
            continue
        text = table.group(2)
        index_1 = [float(v) for v in re.search(r'index_1\s*\(\s*"([^"]+)"', text).group(1).split(",")]
        index_2 = [float(v) for v in re.search(r'index_2\s*\(\s*"([^"]+)"', text).group(1).split(",")]
        rows = re.findall(r'"([^"]+)"', text[text.index("values"):])
        values = [[float(v) for v in row.split(",")] for row in rows]
        return bilinear(index_1, index_2, values, slew, load)
    return None


def bilinear(index_1, index_2, values, x, y):
    def bracket(axis, value):
        for i in range(len(axis) - 2):
            if value < axis[i + 1]:
                return i
        return len(axis) - 2
    i = bracket(index_1, x)
    j = bracket(index_2, y)
    x0, x1, y0, y1 = index_1[i], index_1[i + 1], index_2[j], index_2[j + 1]
    tx = (x - x0) / (x1 - x0)
    ty = (y - y0) / (y1 - y0)
    return ((1 - tx) * (1 - ty) * values[i][j] + tx * (1 - ty) * values[i + 1][j]
            + (1 - tx) * ty * values[i][j + 1] + tx * ty * values[i + 1][j + 1])


def percent(value, reference):
    if reference is None or value is None or abs(reference) < 1e-9:
        return "-"
    return f"{100.0 * (value - reference) / abs(reference):+.1f}%"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--signoff", required=True, help="a sign-off output folder of the same layout")
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--cell-libs", required=True)
    parser.add_argument("--macro-libs", nargs="+", required=True)
    parser.add_argument("--func-sdc", required=True)
    parser.add_argument("--shift-sdc", required=True)
    parser.add_argument("--rules", required=True)
    parser.add_argument("--flow-timer", required=True)
    parser.add_argument("--sta", required=True)
    parser.add_argument("--extra-arcs", nargs="*", default=[])
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    cases = [("func", "ss"), ("shift", "ss"), ("func", "ff"), ("shift", "ff")]
    wanted = {}
    for mode, corner in cases:
        ends = {"max": [e for e, _ in signoff_slacks(args.signoff, mode, corner, "max", "setup", 20)],
                "min": [e for e, _ in signoff_slacks(args.signoff, mode, corner, "min", "hold", 20)]}
        slews = signoff_slews(args.signoff, mode, corner)
        arcs = sorted(set(clock_path_cells(args.signoff, mode, "ss") + args.extra_arcs))
        wanted[(mode, corner)] = (ends, slews, arcs)

    timers = [("flow_own", args.flow_timer, "rules", False, False), ("flow_cuts", args.flow_timer, "rules", True, False),
              ("flow_signoff_rc", args.flow_timer, "spef", False, False),
              ("flow_lifted", args.flow_timer, "spef", False, True), ("sta_signoff_rc", args.sta, "spef", False, False)]
    jobs = {}
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        for mode, corner in cases:
            ends, slews, arcs = wanted[(mode, corner)]
            spef = os.path.join(args.signoff, "parasitics", CORNERS[corner] + ".spef")
            rules = os.path.join(args.rules, f"rules.openrcx.sky130A.{RULES[corner]}.calibre")
            for label, tool, source, cuts, lift in timers:
                parasitics = spef if source == "spef" else rules
                jobs[(label, mode, corner)] = pool.submit(run_session, args, tool, label, mode, corner, parasitics,
                                                          arcs, ends, list(slews), cuts, lift)
        results = {key: job.result() for key, job in jobs.items()}

    lines = []
    for mode, corner in cases:
        ends, slews, arcs = wanted[(mode, corner)]
        signoff = {side: dict(signoff_slacks(args.signoff, mode, corner, side, kind, 10000))
                   for side, kind in (("max", "setup"), ("min", "hold"))}
        lib_text = open(os.path.join(args.cell_libs, f"sky130_fd_sc_hd__{CORNERS[corner]}.lib")).read()
        lines.append(f"## {mode} {corner}")
        lines.append("arcs (ns; load pF from the sign-off parasitics session)")
        lines.append(f"{'instance':34} {'master':28} {'pin':4} {'slew_in':>8} {'load':>8} {'look-up':>8} "
                     f"{'sign-off':>8} {'flow_cuts':>8} {'flow_so':>8} {'flow_own':>8} {'flow/so':>8} {'slew_so':>8} {'slew_flw':>8}")
        for inst in arcs:
            reference = results[("sta_signoff_rc", mode, corner)]["arc"].get(inst)
            if not reference:
                continue
            hand = lookup(lib_text, reference["master"], reference["pin"], reference["slew_in"], reference["load"])
            own = results[("flow_own", mode, corner)]["arc"].get(inst)
            flow_slew = f"{own['slew_out']:8.4f}" if own else f"{'-':>8}"
            so_delay = f"{reference['delay']:8.4f}" if reference["delay"] is not None else f"{'const':>8}"
            figures = [results[(label, mode, corner)]["arc"].get(inst, {}).get("delay")
                       for label in ("flow_cuts", "flow_signoff_rc", "flow_own")]
            cells = " ".join(f"{v:8.4f}" if v is not None else f"{'-':>8}" for v in figures)
            lines.append(f"{inst:34} {reference['master']:28} {reference['pin']:4} {reference['slew_in']:8.4f} "
                         f"{reference['load']:8.4f} {hand if hand is None else round(hand, 4)!s:>8} "
                         f"{so_delay} {cells} {percent(figures[2], reference['delay']):>8} "
                         f"{reference['slew_out']:8.4f} {flow_slew}")
        for side, kind in (("max", "setup"), ("min", "hold")):
            lines.append(f"worst {kind} endpoints of sign-off (slack ns)")
            lines.append(f"{'endpoint':70} {'sign-off':>8} {'sta_so':>8} {'flow_cuts':>8} {'flow_so':>8} {'flow_own':>8}")
            for end in ends[side]:
                figures = [results[(label, mode, corner)][f"end_{side}"].get(end)
                           for label in ("sta_signoff_rc", "flow_cuts", "flow_signoff_rc", "flow_own")]
                cells = " ".join(f"{v:8.4f}" if v is not None else f"{'-':>8}" for v in figures)
                lines.append(f"{end[:70]:70} {signoff[side].get(end, float('nan')):8.4f} {cells}")
        lines.append("pins over the slew limit in sign-off (ns)")
        lines.append(f"{'pin':50} {'sign-off':>8} {'sta_so':>8} {'flow_cuts':>8} {'flow_so':>8} {'flow_own':>8} {'lifted':>8}")
        for pin, value in sorted(slews.items(), key=lambda item: -item[1]):
            figures = [results[(label, mode, corner)]["slew"].get(pin)
                       for label in ("sta_signoff_rc", "flow_cuts", "flow_signoff_rc", "flow_own", "flow_lifted")]
            cells = " ".join(f"{v:8.4f}" if v is not None else f"{'-':>8}" for v in figures)
            lines.append(f"{pin[:50]:50} {value:8.4f} {cells}")
        counts = " ".join(f"{label} {results[(label, mode, corner)].get('slew_count', '-')}"
                          for label, _, _, _, _ in timers)
        lines.append(f"slew violations counted by each timer: {counts}")
        lines.append("")
    report = "\n".join(lines)
    with open(os.path.join(args.out, "correlation.txt"), "w") as handle:
        handle.write(report)
    print(report)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failed as fault:
        print(f"timer correlation: {fault}")
        sys.exit(1)
