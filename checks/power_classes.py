#!/usr/bin/env python3
import argparse
import collections
import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cell_count  # noqa: E402

GROUPS = [
    ("logic", ("logic", "rebuilt logic", "scan", "tie cells")),
    ("placement and repair buffers", ("placement and repair buffers",)),
    ("clock tree", ("clock tree",)),
    ("port, hold, delay and antenna cells", ("port buffers", "hold cells", "delay cells", "antenna buffers",
                                             "antenna diodes")),
    ("spare cells", ("spare cells",)),
    ("macros", ("macros",)),
    ("fill, decaps and taps", ("fill and decaps", "well taps")),
]


def main():
    parser = argparse.ArgumentParser(description="power of the workload window by cell class")
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--run", required=True, help="sign-off run folder of the block")
    parser.add_argument("--max-total", type=float, required=True, help="mW allowed in the workload window")
    args = parser.parse_args()

    path = os.path.join(args.run, "power", "instances.tsv")
    try:
        sizes, _, _, blocks = cell_count.read_lefs(args.lefs)
        synthesized = cell_count.read_netlist(args.netlist)
        if not os.path.exists(path):
            raise cell_count.Failed(f"{path} is missing")
        group_of = {member: group for group, members in GROUPS for member in members}
        dynamic = collections.Counter()
        leakage = collections.Counter()
        count = collections.Counter()
        with open(path) as handle:
            header = handle.readline().rstrip("\n").split("\t")
            needed = ["instance", "cell", "internal_w", "switching_w", "leakage_w"]
            if any(column not in header for column in needed):
                raise cell_count.Failed(f"{path} lacks one of the columns {', '.join(needed)}")
            index = {column: header.index(column) for column in needed}
            for number, line in enumerate(handle, 2):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != len(header):
                    raise cell_count.Failed(f"{path}:{number} cannot be read")
                name, master = fields[index["instance"]], fields[index["cell"]]
                kind = cell_count.classify(name, master, synthesized, blocks)
                if kind == "clock tree" or "__sdlclkp_" in master or "__dlclkp_" in master:
                    group = "clock tree"
                elif kind in group_of:
                    group = group_of[kind]
                else:
                    raise cell_count.Failed(f"{name} ({master}) falls in no class")
                dynamic[group] += float(fields[index["internal_w"]]) + float(fields[index["switching_w"]])
                leakage[group] += float(fields[index["leakage_w"]])
                count[group] += 1
        if not count:
            raise cell_count.Failed(f"{path} holds no instance")

        # The macros' power is what sign-off states for them, not the Liberty
        # figure of the instance table, and the classes must add up to the total.
        report = os.path.join(args.run, "report.json")
        if not os.path.exists(report):
            raise cell_count.Failed(f"{report} is missing")
        with open(report) as handle:
            figures = json.load(handle)["checks"]["power"]["figures"]
        total = figures["power_mw"]["value"] * 1e-3
        dynamic["macros"] = figures["macro_power_mw"]["value"] * 1e-3 - leakage["macros"]
        listed = sum(dynamic.values()) + sum(leakage.values())
        if abs(listed - total) > 1e-3 * total:
            raise cell_count.Failed(f"the classes add up to {listed * 1e3:.2f} mW, sign-off gives {total * 1e3:.2f} mW")
    except (cell_count.Failed, ValueError, KeyError) as error:
        print(f"CHECK power_classes FAIL {error}")
        return 1

    print(f"{'class':38} {'cells':>7} {'dynamic mW':>11} {'leakage mW':>11} {'total mW':>9}")
    for group, _ in GROUPS:
        print(f"{group:38} {count[group]:7} {dynamic[group] * 1e3:11.3f} {leakage[group] * 1e3:11.4f} "
              f"{(dynamic[group] + leakage[group]) * 1e3:9.3f}")
    total_dynamic = sum(dynamic.values())
    total_leakage = sum(leakage.values())
    print(f"{'all':38} {sum(count.values()):7} {total_dynamic * 1e3:11.3f} {total_leakage * 1e3:11.4f} "
          f"{(total_dynamic + total_leakage) * 1e3:9.3f}")
    print("Clock gates count with the clock tree; the macros' figure is sign-off's stated power.")
    if count["spare cells"]:
        print(f"The {count['spare cells']} spare cells take {leakage['spare cells'] * 1e9:.2f} nW of leakage and "
              f"{dynamic['spare cells'] * 1e9:.2f} nW of dynamic power.")
    total = (total_dynamic + total_leakage) * 1e3
    if total >= args.max_total:
        print(f"CHECK power_classes FAIL {total:.2f} mW in the workload window, not under {args.max_total:g} mW")
        return 1
    print(f"CHECK power_classes PASS {total:.2f} mW in the workload window, under {args.max_total:g} mW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
