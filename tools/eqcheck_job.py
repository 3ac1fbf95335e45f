#!/usr/bin/env python3

import argparse
import glob
import os
import re
import shutil
import subprocess
import sys

CLOCKS = ["core_clk", "cell_clk", "pkt_clk", "reg_clk", "scan_clk"]
SCAN_OUTPUTS = ["scan_out"]
HELD = {"scan_en": 0}


def remove_outputs(text, names):
    """Turn the named outputs of the netlist's top into internal wires."""
    for name in names:
        text = re.sub(r"(\boutput\b)(\s*(?:\[[^\]]*\])?\s*%s\s*;)" % re.escape(name), r"wire\2", text, count=1)
        header = re.search(r"\bmodule\s+\S+\s*\((.*?)\);", text, re.S)
        ports = [port.strip() for port in header.group(1).split(",")]
        kept = ", ".join(port for port in ports if port != name)
        text = text[:header.start(1)] + kept + text[header.end(1):]
    return text


def yaml_list(items):
    return "[" + ", ".join("'%s'" % item for item in items) + "]"


def main():
    parser = argparse.ArgumentParser(description="writes the job that proves a netlist against the RTL")
    parser.add_argument("--netlist", default="build/synth/aal5_sar.v")
    parser.add_argument("--stages", default="build/synth/stages")
    parser.add_argument("--out", default="build/eqcheck")
    parser.add_argument("--top", default="aal5_sar")
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--depth", default="")
    parser.add_argument("--threads", default="4")
    parser.add_argument("--wall", default="3600")
    arguments = parser.parse_args()

    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A", "libs.ref")
    libraries = [
        os.path.join(kit, "sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib"),
        os.path.join(kit, "sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib"),
        os.path.join(kit, "sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib"),
    ]

    # eqcheck refuses links in its paths and inputs in its own folder
    work = os.path.realpath(arguments.out)
    inputs = os.path.join(work, "in")
    shutil.rmtree(inputs, ignore_errors=True)
    os.makedirs(inputs)

    sources = sorted(glob.glob(os.path.join(arguments.rtl, "*.sv")))
    reference = os.path.join(inputs, "reference.v")
    command = ["gatesyn", "ref", "--top", arguments.top, "-o", reference,
               "--findings", reference + ".found", "--all-boxes"]
    for library in libraries:
        command += ["--lib", library]
    for name in SCAN_OUTPUTS:
        command += ["--remove-port", name]
    if arguments.depth:
        command += ["-G", "FIFO_DEPTH=%s" % arguments.depth]
    subprocess.run(command + sources, check=True)

    with open(arguments.netlist) as netlist:
        text = remove_outputs(netlist.read(), SCAN_OUTPUTS)
    with open(os.path.join(inputs, "netlist.v"), "w") as netlist:
        netlist.write(text)
    shutil.copytree(os.path.realpath(arguments.stages), os.path.join(inputs, "stages"))

    # an x in the reference may take any value only where the RTL leaves one
    with open(reference + ".found") as found:
        kinds = {line.split()[0] for line in found if line.strip() and not line.startswith("#")}
    loose = sorted(kinds & {"x", "undriven", "full_case", "parallel_case"})
    if loose:
        print("eqcheck_job: the reference has %s, so golden_x is dont_care" % ", ".join(loose), file=sys.stderr)

    boxes = "in/reference.v.boxes"
    job = [
        "input_paths:",
        "  - ['in/reference.v', '%s']" % boxes,
        "  - ['in/netlist.v', '%s']" % boxes,
        "verilog_design1_top: '%s'" % arguments.top,
        "verilog_design2_top: '%s'" % arguments.top,
        "liberty_files: %s" % yaml_list(libraries),
        "mode: replace",
        "golden_x: %s" % ("dont_care" if loose else "free"),
        "coarse_cells: true",
        "clock: %s" % yaml_list(CLOCKS),
        "control_rule: off",
        "constants: {%s}" % ", ".join("%s: %d" % item for item in HELD.items()),
        "hints: ['in/stages']",
        "threads: %s" % arguments.threads,
        "budget_wall_s: %s" % arguments.wall,
        "report_json: report.json",
        "log_file: eqcheck.log",
        "trace_vcd: difference.vcd",
    ]
    with open(os.path.join(work, "job.yaml"), "w") as handle:
        handle.write("\n".join(job) + "\n")
    print(os.path.join(work, "job.yaml"))


if __name__ == "__main__":
    main()
