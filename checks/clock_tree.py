#!/usr/bin/env python3

import argparse
import os
import statistics
import sys

from layout_sessions import CORNERS, Failed, add_arguments, run_corners

DOMAINS = {"core_clk": "core", "cell_clk": "cell", "pkt_clk": "pkt", "reg_clk": "reg"}
SKEW_LIMIT = 0.6
INSERTION_LIMIT = 3.5
SHIFT_LIMIT = 0.4
# the specification's slew limit at registers' clock pins, at the typical
# corner; the clock gates' pins are reported beside it
SLEW_CORNER = "tt_025C_1v80"
SLEW_LIMIT = 0.150


def read_report(path):
    parasitics = ""
    sources = {}
    sinks = []
    slews = {}
    gate_slews = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if line.startswith("# ") and " parasitics " in line:
                parasitics = line.split(" parasitics ", 1)[1].strip()
            elif fields[0] == "source" and len(fields) == 4:
                sources[fields[1]] = float(fields[3])
            elif fields[0] == "sink" and len(fields) == 6:
                arrival = None if fields[4] == "-" else float(fields[4])
                derated = None if fields[5] == "-" else float(fields[5])
                sinks.append({"clock": fields[1], "pin": fields[2], "master": fields[3], "arrival": arrival,
                              "derated": derated})
            elif fields[0] in ("slew", "gate_slew") and len(fields) == 3:
                table = slews if fields[0] == "slew" else gate_slews
                table[fields[1]] = None if fields[2] == "-" else float(fields[2])
            else:
                raise Failed(f"{path}:{number} cannot be read")
    if not parasitics or not sinks or not slews:
        raise Failed(f"{path} has no header, no clock pins or no clock-pin slews")
    missing = [sink["pin"] for sink in sinks if sink["pin"] not in slews]
    if missing:
        raise Failed(f"{path}: {len(missing)} clock pins without a slew, first {missing[0]}")
    if not gate_slews:
        raise Failed(f"{path} has no clock gate's slew")
    return parasitics, sources, sinks, (slews, gate_slews)


def clock_slews(corner, mode, slews, result):
    if corner != SLEW_CORNER:
        return
    slews, gate_slews = slews
    timed = {pin: slew for pin, slew in slews.items() if slew is not None}
    gates = {pin: slew for pin, slew in gate_slews.items() if slew is not None}
    if not timed or not gates:
        raise Failed(f"{corner} {mode}: no register or clock gate has a clock-pin slew")
    gate = max(gates, key=gates.get)
    result["gate_slew"] = max(result["gate_slew"], gates[gate])
    pin = max(timed, key=timed.get)
    if timed[pin] > result["slew"]:
        result["slew"], result["slew_pin"] = timed[pin], pin
    over = [name for name, slew in timed.items() if slew > SLEW_LIMIT]
    if over:
        result["faults"].append(f"{corner} {mode}: {len(over)} clock pins over {SLEW_LIMIT * 1e3:.0f} ps of slew, "
                                f"worst {pin} {timed[pin] * 1e3:.1f} ps")
    result["slew_lines"].append(f"{corner:14} {mode:5} {'regs':5} {len(timed):6} {timed[pin] * 1e3:7.1f}  {pin}")
    result["slew_lines"].append(f"{corner:14} {mode:5} {'gates':5} {len(gates):6} {gates[gate] * 1e3:7.1f}  {gate}")


def is_macro(sink):
    return not sink["master"].startswith("sky130_fd_sc_hd__")


def measure_tree(corner, name, pins, source, result):
    arrivals = [sink["arrival"] - source for sink in pins]
    macros = [sink["arrival"] - source for sink in pins if is_macro(sink)]
    first, last = min(arrivals), max(arrivals)
    mean = statistics.fmean(arrivals)
    derated = max(sink["derated"] - source for sink in pins)
    skew = last - first
    if skew > SKEW_LIMIT:
        result["faults"].append(f"{corner} {name} skew {skew:.3f} ns")
    if last > INSERTION_LIMIT:
        result["faults"].append(f"{corner} {name} insertion {last:.3f} ns")
    macro_text = f"{min(macros):7.3f} {max(macros):7.3f}" if macros else f"{'-':>7} {'-':>7}"
    line = (f"{corner:14} {name:5} {len(pins):6} {first:7.3f} {mean:7.3f} {last:7.3f} {skew:6.3f} "
            f"{derated:7.3f}  {macro_text}")
    return skew, last, line


def functional_trees(corner, report, result):
    parasitics, sources, sinks, slews = report
    result["parasitics"] = parasitics
    clock_slews(corner, "func", slews, result)

    # port 1 of every macro is held deselected with its clock tied low
    unclocked = [sink["pin"] for sink in sinks if sink["arrival"] is None and not sink["pin"].endswith("/clk1")]
    if unclocked:
        result["faults"].append(f"{corner}: {len(unclocked)} clock pins reached by no clock, first {unclocked[0]}")
    shared = [sink["pin"] for sink in sinks if "," in sink["clock"]]
    if shared:
        result["faults"].append(f"{corner}: {len(shared)} clock pins reached by two clocks, first {shared[0]}")

    domain_of = {}
    for clock, domain in DOMAINS.items():
        if clock not in sources:
            raise Failed(f"{corner}: the functional constraints define no clock {clock}")
        pins = [sink for sink in sinks if sink["clock"] == clock]
        if not pins:
            raise Failed(f"{corner}: no register is clocked by {clock}")
        for sink in pins:
            domain_of[sink["pin"]] = domain
        skew, last, line = measure_tree(corner, domain, pins, sources[clock], result)
        result["skew"] = max(result["skew"], skew)
        result["insertion"] = max(result["insertion"], last)
        result["lines"].append(line)
    return domain_of


def shift_arrivals(corner, report, domain_of, result):
    _, sources, sinks, slews = report
    clock_slews(corner, "shift", slews, result)
    if "scan_clk" not in sources:
        raise Failed(f"{corner}: the shift constraints define no clock scan_clk")

    # scan_clk tree over registers and macros, where port 1 may stay unclocked
    tree = [sink for sink in sinks if sink["clock"] == "scan_clk"]
    if not tree:
        raise Failed(f"{corner}: no clock pin is reached by scan_clk in shift")
    macros = [sink["pin"] for sink in sinks if is_macro(sink) and not sink["pin"].endswith("/clk1")
              and sink["clock"] != "scan_clk"]
    if macros:
        result["faults"].append(f"{corner}: {len(macros)} macro clock pins not on scan_clk in shift, first {macros[0]}")
    result["shift_skew"], result["shift_insertion"], line = measure_tree(corner, "scan_clk", tree, sources["scan_clk"],
                                                                         result)
    result["shift_tree_lines"].append(line)

    # the window counts registers only, the macros being deselected in shift
    registers = [sink for sink in sinks if not is_macro(sink)]
    missing = [sink["pin"] for sink in registers if sink["clock"] != "scan_clk"]
    if missing:
        result["faults"].append(f"{corner}: {len(missing)} registers not on scan_clk in shift, first {missing[0]}")
    arrival = {sink["pin"]: sink["arrival"] - sources["scan_clk"] for sink in registers
               if sink["clock"] == "scan_clk"}
    unknown = [pin for pin in arrival if pin not in domain_of]
    if unknown:
        result["faults"].append(f"{corner}: {len(unknown)} registers in no functional tree, first {unknown[0]}")
    core = [arrival[pin] for pin in arrival if domain_of.get(pin) == "core"]
    if not core:
        raise Failed(f"{corner}: no core register in shift")
    mean = statistics.fmean(core)

    for domain in DOMAINS.values():
        offsets = [arrival[pin] - mean for pin in arrival if domain_of.get(pin) == domain]
        if not offsets:
            raise Failed(f"{corner}: no {domain} register in shift")
        spread = max(-min(offsets), max(offsets))
        result["shift"] = max(result["shift"], spread)
        result["shift_lines"].append(f"{corner:14} {domain:5} {len(offsets):6} {min(offsets):+7.3f} {max(offsets):+7.3f}")
    if result["shift"] > SHIFT_LIMIT:
        result["faults"].append(f"{corner} shift arrival {result['shift']:.3f} ns from the core mean")


def main():
    parser = argparse.ArgumentParser(description="clock tree skew, insertion and shift arrival at every corner")
    add_arguments(parser)
    parser.add_argument("--script", default="checks/clock_tree.tcl")
    args = parser.parse_args()

    try:
        reports = run_corners(args, args.script)
        results = {}
        for corner in CORNERS:
            result = {"lines": [], "shift_tree_lines": [], "shift_lines": [], "faults": [], "skew": 0.0,
                      "insertion": 0.0, "shift": 0.0, "shift_skew": 0.0, "shift_insertion": 0.0,
                      "slew": 0.0, "slew_pin": "", "slew_lines": [], "gate_slew": 0.0}
            domain_of = functional_trees(corner, read_report(reports["func", corner]), result)
            shift_arrivals(corner, read_report(reports["shift", corner]), domain_of, result)
            results[corner] = result

        lines = [f"layout {args.layout}", "",
                 "functional trees, clock arrival from the clock pin without derates, and the latest with the late derate (ns)"]
        lines.append(f"{'corner':14} {'tree':5} {'sinks':>6} {'first':>7} {'mean':>7} {'last':>7} {'skew':>6} "
                     f"{'derated':>7}  macros first, last")
        for corner in CORNERS:
            lines += results[corner]["lines"]
        lines += ["", "shift tree, scan_clk arrival from its pin without derates, and the latest with the late derate (ns)"]
        lines.append(f"{'corner':14} {'clock':8} {'sinks':>6} {'first':>7} {'mean':>7} {'last':>7} {'skew':>6} "
                     f"{'derated':>7}  macros first, last")
        for corner in CORNERS:
            lines += results[corner]["shift_tree_lines"]
        lines += ["", "shift, scan_clk arrival less the mean of the core tree's registers (ns)"]
        lines.append(f"{'corner':14} {'tree':5} {'regs':>6} {'least':>7} {'most':>7}")
        for corner in CORNERS:
            lines += results[corner]["shift_lines"]
        lines += ["", f"clock-pin slew of registers and macros (limit {SLEW_LIMIT * 1e3:.0f} ps), and of the clock gates (ps)",
                  f"{'corner':14} {'mode':5} {'pins':5} {'count':>6} {'worst':>7}  pin"]
        for corner in CORNERS:
            lines += results[corner]["slew_lines"]
        lines += ["", "parasitics: " + "; ".join(f"{corner} {results[corner]['parasitics']}" for corner in CORNERS)]
        faults = [fault for corner in CORNERS for fault in results[corner]["faults"]]
        with open(os.path.join(args.out, "report.txt"), "w") as handle:
            handle.write("\n".join(lines + [""] + faults) + "\n")
        print("\n".join(lines + faults))

        skew = max(result["skew"] for result in results.values())
        insertion = max(result["insertion"] for result in results.values())
        shift = max(result["shift"] for result in results.values())
        shift_insertion = max(result["shift_insertion"] for result in results.values())
        shift_skew = max(result["shift_skew"] for result in results.values())
        slew = results[SLEW_CORNER]["slew"]
        gate_slew = results[SLEW_CORNER]["gate_slew"]
        figures = (f"worst skew {skew:.3f} ns, insertion {insertion:.3f} ns, shift arrival {shift:.3f} ns from the core "
                   f"mean, scan_clk insertion {shift_insertion:.3f} ns, skew {shift_skew:.3f} ns, clock-pin slew "
                   f"{slew * 1e3:.1f} ps at tt (clock gates {gate_slew * 1e3:.1f} ps)")
        if faults:
            raise Failed(f"{figures}; {len(faults)} faults")
        print(f"CHECK clock_tree PASS {figures} ({os.path.basename(args.layout)})")
        return 0
    except Failed as error:
        print(f"CHECK clock_tree FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
