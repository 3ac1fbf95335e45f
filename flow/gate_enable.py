#!/usr/bin/env python3
"""Worst setup and hold slack at the clock gates' enable and scan-enable pins
in both modes at every corner, on a layout as the clock-tree check reads it."""

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "checks"))
from layout_sessions import CORNERS, MODES, Failed, add_arguments, run_corners  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    add_arguments(parser)
    args = parser.parse_args()
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "gate_enable.tcl")
    try:
        reports = run_corners(args, script)
        lines = [f"layout {args.layout}", "",
                 f"{'mode':6} {'corner':14} {'pin':5} {'timed':>6} {'setup':>7} {'hold':>7}  worst setup pin; worst hold pin"]
        for mode in MODES:
            for corner in CORNERS:
                with open(reports[mode, corner]) as handle:
                    rows = [line.rstrip("\n").split("\t") for line in handle if not line.startswith("#")]
                if len(rows) != 2 or any(len(row) != 6 for row in rows):
                    raise Failed(f"{reports[mode, corner]} cannot be read")
                for name, timed, setup, setup_pin, hold, hold_pin in rows:
                    if int(timed) == 0:
                        lines.append(f"{mode:6} {corner:14} {name:5} {0:6} {'-':>7} {'-':>7}  held by case analysis")
                        continue
                    lines.append(f"{mode:6} {corner:14} {name:5} {int(timed):6} {float(setup):7.3f} {float(hold):7.3f}  "
                                 f"{setup_pin}; {hold_pin}")
        with open(os.path.join(args.out, "report.txt"), "w") as handle:
            handle.write("\n".join(lines) + "\n")
        print("\n".join(lines))
        return 0
    except Failed as error:
        print(f"gate enables: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
