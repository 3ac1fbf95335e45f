#!/usr/bin/env python3
"""Stage by stage trace of each clock's latest paths at one corner: on the
final layout as the clock-tree check reads it (its extraction or the given
parasitics), or on a flow stage with the flow's own wires. Writes one
MODE_CLOCK.txt each under the output folder."""

import argparse
import os
import shlex
import subprocess
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "checks"))
from layout_sessions import Failed, add_arguments, run_session  # noqa: E402

TRACES = [("func", "core_clk"), ("func", "pkt_clk"), ("func", "cell_clk"), ("func", "reg_clk"), ("shift", "scan_clk")]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    add_arguments(parser)
    parser.add_argument("--corner", default="ss_100C_1v60")
    parser.add_argument("--count", type=int, default=3)
    parser.add_argument("--earliest", type=int, default=0, help="earliest sinks to trace as well")
    parser.add_argument("--clocks", default="", help="comma-separated clocks to trace (all by default)")
    parser.add_argument("--stage", default="", help="flow stage to trace with the flow's wires instead")
    args = parser.parse_args()
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "clock_trace.tcl")
    os.makedirs(args.out, exist_ok=True)
    try:
        wanted = [name for name in args.clocks.split(",") if name]
        unknown = [name for name in wanted if name not in [clock for _, clock in TRACES]]
        if unknown:
            raise Failed(f"no trace for clocks {', '.join(unknown)}")
        for mode, clock in TRACES:
            if wanted and clock not in wanted:
                continue
            extra = {"TRACE_CLOCK": clock, "TRACE_COUNT": str(args.count), "TRACE_EARLIEST": str(args.earliest)}
            if args.stage:
                report = os.path.join(args.out, f"{mode}_{clock}.txt")
                log = report + ".log"
                environment = dict(os.environ, TRACE_STAGE=args.stage, TRACE_MODE=mode, CHECK_REPORT=report, **extra)
                with open(log, "w") as handle:
                    status = subprocess.run(shlex.split(args.pnr) + [script], stdout=handle,
                                            stderr=subprocess.STDOUT, env=environment).returncode
                if status != 0 or not os.path.exists(report):
                    raise Failed(f"the trace of {clock} on {args.stage} failed (see {log})")
            else:
                report = run_session(args, script, args.corner, mode, extra)
                os.replace(report, os.path.join(args.out, f"{mode}_{clock}.txt"))
            with open(os.path.join(args.out, f"{mode}_{clock}.txt")) as handle:
                print("".join(handle.readlines()[:2]), end="")
        return 0
    except Failed as error:
        print(f"clock trace failed: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
