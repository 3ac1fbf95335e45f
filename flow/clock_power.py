#!/usr/bin/env python3
"""Clock network power by kind of clock cell, from the per-instance power that
sign-off's power check writes (power/instances.tsv of a sign-off run folder)."""

import argparse
import collections
import os
import re
import sys

KINDS = [
    ("core delay cells", lambda name, cell: name.startswith("core_pad_")),
    ("core trunk and hubs", lambda name, cell: name.startswith("core_trunk_")),
    ("core taps", lambda name, cell: name.startswith("core_tap_")),
    ("core leaf buffers", lambda name, cell: name.startswith("core_leaf_")),
    ("core group cells", lambda name, cell: name.startswith("core_group_")),
    ("clock gates", lambda name, cell: "__sdlclkp_" in cell),
    ("scan_clk branches", lambda name, cell: name.startswith("scan_clk_")),
    ("tree builder's cells", lambda name, cell: name.startswith(("clkbuf_", "clkload"))),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="sign-off run folder of the block")
    args = parser.parse_args()
    path = os.path.join(args.run, "power", "instances.tsv")
    if not os.path.exists(path):
        print(f"clock power: {path} is missing")
        return 1
    power = collections.Counter()
    count = collections.Counter()
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            print(f"clock power: {path} has no instance, cell and total_w columns")
            return 1
        total = header.index("total_w")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                print(f"clock power: {path}:{number} cannot be read")
                return 1
            for kind, match in KINDS:
                if match(fields[0], fields[1]):
                    power[kind] += float(fields[total])
                    count[kind] += 1
                    break
    if not count:
        print(f"clock power: no clock cell in {path}")
        return 1
    print(f"{'kind':24} {'cells':>6} {'mW':>8}")
    for kind, _ in KINDS:
        print(f"{kind:24} {count[kind]:6} {power[kind] * 1e3:8.3f}")
    print(f"{'all':24} {sum(count.values()):6} {sum(power.values()) * 1e3:8.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
