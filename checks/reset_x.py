#!/usr/bin/env python3

import argparse
import json
import os
import re
import shlex
import subprocess
import sys

SAMPLES_LINE = re.compile(r"^reset_x: (\d+) control outputs known at (\d+) samples$")
BENCH_ERROR = re.compile(r"(unknown control output .*|idle outputs wrong.*|pkt_in_ready not raised.*)$")


class Failed(Exception):
    pass


def rtl_files(design, rtl_dir):
    if not os.path.exists(design):
        raise Failed(f"{design} is missing")
    with open(design) as handle:
        files = json.load(handle)["files"]
    if rtl_dir:
        files = [os.path.join(rtl_dir, os.path.basename(path)) for path in files]
    return files


def main():
    parser = argparse.ArgumentParser(description="four-state reset simulation of the RTL or a netlist")
    parser.add_argument("--simulator", required=True, help="four-state simulator command, without files")
    parser.add_argument("--cells", required=True, help="folder of the kit's cell models")
    parser.add_argument("--models", nargs="+", required=True, help="SRAM models")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--rtl-dir", default="", help="folder that replaces the RTL's own, for a changed copy")
    parser.add_argument("--netlist", default="", help="simulate this netlist in place of the RTL")
    parser.add_argument("--bench", default="checks/reset_x_tb.sv")
    parser.add_argument("--log", required=True)
    args = parser.parse_args()

    subject = args.netlist or args.rtl_dir or "rtl"
    try:
        design = [args.netlist] if args.netlist else rtl_files(args.design, args.rtl_dir)
        inputs = [os.path.join(args.cells, "primitives.v"), os.path.join(args.cells, "sky130_fd_sc_hd.v")]
        inputs += args.models + design + [args.bench]
        for path in inputs:
            if not os.path.exists(path):
                raise Failed(f"{path} is missing")

        command = shlex.split(args.simulator) + ["-DFUNCTIONAL", "-DUNIT_DELAY=#1"] + inputs
        command += ["--top", "reset_x_tb"]
        os.makedirs(os.path.dirname(args.log) or ".", exist_ok=True)
        with open(args.log, "w") as log:
            log.write(" ".join(shlex.quote(word) for word in command) + "\n")
            log.flush()
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
        with open(args.log) as log:
            lines = [line.strip() for line in log]

        # the bench prints its closing lines even after an error, so the
        # simulator's exit status decides
        samples = [SAMPLES_LINE.match(line) for line in lines]
        samples = [match for match in samples if match]
        if not samples or "RESET_X PASS" not in lines:
            raise Failed(f"the bench did not finish (exit {status}, see {args.log})")
        if status != 0:
            errors = [BENCH_ERROR.search(line) for line in lines]
            errors = [match.group(1) for match in errors if match]
            first = errors[0] if errors else "no message from the bench"
            raise Failed(f"{len(errors)} errors, first: {first} (exit {status}, see {args.log})")
        outputs, count = samples[-1].groups()
        print(f"CHECK reset_x PASS {outputs} control outputs known at {count} samples ({subject})")
        return 0
    except Failed as error:
        print(f"CHECK reset_x FAIL {error} ({subject})")
        return 1


if __name__ == "__main__":
    sys.exit(main())
