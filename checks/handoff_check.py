#!/usr/bin/env python3

import argparse
import os
import re
import shlex
import subprocess
import sys

CORNERS = {"ss": "ss_100C_1v60", "tt": "tt_025C_1v80", "ff": "ff_n40C_1v95"}
GDS_LAYERS = {"li1": 67, "met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
PIN_DATATYPE = 16
DRAWN_DATATYPE = 20
LABEL_DATATYPE = 5

# The model's port slack may differ from the flat timing's by this much (ns),
# since its tables are read at the top's slews and loads.
MODEL_TOLERANCE = 0.25


class Failed(Exception):
    pass


# port declarations of the netlist header, and their bits
def read_ports(netlist):
    if not os.path.exists(netlist):
        raise Failed(f"{netlist} is missing")
    with open(netlist) as handle:
        header = []
        for line in handle:
            if re.match(r"\s*(wire|assign|sky130_\w+)\b", line):
                break
            header.append(line)
    declarations = re.findall(r"^\s*(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(\w+)\s*;", "".join(header), re.M)
    if not declarations:
        raise Failed(f"{netlist} declares no port")
    bits = []
    for direction, width, high, low, name in declarations:
        if width:
            bits += [f"{name}[{index}]" for index in range(int(low), int(high) + 1)]
        else:
            bits.append(name)
    return declarations, bits


def write_top(declarations, path):
    names = [declaration[4] for declaration in declarations]
    lines = [f"module aal5_sar_top ({', '.join(names)});"]
    for direction, width, _, _, name in declarations:
        lines.append(f" {direction} {width + ' ' if width else ''}{name};")
    lines.append(f" aal5_sar u_block ({', '.join(f'.{name}({name})' for name in names)});")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# outline of the abstract, and the layers of each pin's shapes
def read_lef(path):
    if not os.path.exists(path):
        raise Failed(f"{path} is missing")
    with open(path) as handle:
        text = handle.read()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    origin = re.search(r"^\s*ORIGIN\s+([-\d.]+)\s+([-\d.]+)\s*;", text, re.M)
    if size is None:
        raise Failed(f"{path} has no SIZE")
    pins = {}
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.M | re.S):
        use = re.search(r"USE (\w+)", body)
        layers = []
        for port in re.findall(r"PORT\n(.*?)\n\s*END", body, re.S):
            layer = None
            for line in port.splitlines():
                words = line.split()
                if words and words[0] == "LAYER":
                    layer = words[1]
                elif words and words[0] in ("RECT", "POLYGON"):
                    layers.append(layer)
        pins[name] = {"use": use.group(1) if use else "SIGNAL", "layers": layers}
    offset = (float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0)
    return (float(size.group(1)), float(size.group(2))), offset, pins


def check_gds(directory, lef):
    import klayout.db as db

    path = os.path.join(directory, "aal5_sar.gds")
    if not os.path.exists(path):
        raise Failed(f"{path} is missing")
    (width, height), (x_origin, y_origin), pins = lef
    layout = db.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != ["aal5_sar"]:
        raise Failed(f"top cells {tops}, not aal5_sar")
    top = layout.top_cell()
    box = top.dbbox()
    outline = db.DBox(-x_origin, -y_origin, width - x_origin, height - y_origin)
    if box != outline:
        raise Failed(f"bounding box {box} is not the LEF outline {outline}")

    # Signal pins have one shape each, so their labels are counted against
    # the LEF. Supply labels are counted against the supply pin shapes of the
    # GDS, since the LEF adds the grid straps to those pins.
    faults = []
    counts = []
    names = set()
    for layer, number in GDS_LAYERS.items():
        labels = layout.find_layer(number, LABEL_DATATYPE)
        texts = list(top.shapes(labels).each(db.Shapes.STexts)) if labels is not None else []
        pin_layer = layout.find_layer(number, PIN_DATATYPE)
        pin_shapes = list(top.shapes(pin_layer).each()) if pin_layer is not None else []
        drawn_layer = layout.find_layer(number, DRAWN_DATATYPE)
        drawn = db.Region(top.shapes(drawn_layer)) if drawn_layer is not None else db.Region()
        signal_pins = sum(1 for pin in pins.values() if pin["use"] == "SIGNAL" and layer in pin["layers"])
        signal_labels = [text for text in texts if pins.get(text.text_string, {}).get("use") == "SIGNAL"]
        if len(texts) != len(pin_shapes):
            faults.append(f"{layer}: {len(texts)} labels for {len(pin_shapes)} pin shapes")
        if len(signal_labels) != signal_pins:
            faults.append(f"{layer}: {len(signal_labels)} signal labels for {signal_pins} LEF pins")
        uncovered = db.Region([shape.box for shape in pin_shapes if shape.is_box()]) - drawn
        if not uncovered.is_empty():
            faults.append(f"{layer}: {uncovered.count()} pin shapes not on datatype {DRAWN_DATATYPE}")
        names.update(text.text_string for text in texts)
        if texts or pin_shapes:
            counts.append(f"{layer} {len(texts)}")
    missing = sorted(set(pins) - names)
    unknown = sorted(names - set(pins))
    if missing:
        faults.append(f"{len(missing)} LEF pins without a label, such as {missing[:3]}")
    if unknown:
        faults.append(f"{len(unknown)} labels of no LEF pin, such as {unknown[:3]}")
    if faults:
        raise Failed("; ".join(faults))
    return f"top aal5_sar, {box.width():.2f} x {box.height():.2f} um as the LEF, labels {', '.join(counts)}"


def group_body(text, start):
    depth = 1
    for position in range(start, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[start:position]
    raise Failed("a Liberty group is not closed")


# supply pins and clock latency of a model, from its text
def check_liberty(path):
    if not os.path.exists(path):
        raise Failed(f"{path} is missing")
    with open(path) as handle:
        text = handle.read()
    supplies = re.findall(r'pg_pin\s*\(\s*"?(\w+)"?\s*\)\s*\{[^}]*pg_type\s*:\s*(\w+)', text)
    kinds = {kind for _, kind in supplies}
    if not {"primary_power", "primary_ground"} <= kinds:
        raise Failed(f"{path}: pg_pin groups {supplies}")
    latencies = []
    for match in re.finditer(r'\n\s*pin\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
        group = group_body(text, match.end())
        if not re.search(r"\bclock\s*:\s*true", group):
            continue
        arc = re.search(r"timing_type\s*:\s*max_clock_tree_path;.*?values\s*\(\s*\"([-\d.]+)", group, re.S)
        if arc is None:
            raise Failed(f"{path}: clock pin {match.group(1)} has no clock tree latency")
        latencies.append(f"{match.group(1)} {float(arc.group(1)):.2f}")
    if not latencies:
        raise Failed(f"{path}: no clock pin")
    return f"pg_pin {', '.join(name for name, _ in supplies)}, latency {', '.join(latencies)} ns"


# the pin order against the abstract: every pin shape listed once on its
# layer, in order along each edge
def check_pins(path, lef):
    if not os.path.exists(path):
        raise Failed(f"{path} is missing")
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or not lines[0].startswith("# generated by "):
        raise Failed(f"{path} does not say that it was generated")
    shapes = {}
    edges = {}
    for number, line in enumerate(lines[1:], 2):
        if line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 5 or words[0] not in ("west", "north", "east", "south"):
            raise Failed(f"{path}:{number} cannot be read")
        edge, order, port, layer, offset = words
        previous = edges.get(edge, (-1, -1.0))
        if int(order) != previous[0] + 1 or float(offset) < previous[1]:
            raise Failed(f"{path}:{number} is out of order on the {edge} edge")
        edges[edge] = (int(order), float(offset))
        shapes.setdefault((port, layer), 0)
        shapes[(port, layer)] += 1
    faults = []
    for name, pin in lef[2].items():
        if pin["use"] != "SIGNAL":
            continue
        for layer in set(pin["layers"]):
            if shapes.get((name, layer)) != pin["layers"].count(layer):
                faults.append(f"{name} on {layer}")
    if faults:
        raise Failed(f"{len(faults)} LEF pins not listed as they are, such as {faults[:3]}")
    counts = ", ".join(f"{edge} {order + 1}" for edge, (order, _) in edges.items())
    return f"{lines[0][2:]}; {sum(shapes.values())} pin shapes ({counts}), every LEF signal pin on its layer"


def run_session(reader, script, log, environment):
    env = dict(os.environ)
    env.update(environment)
    with open(log, "w") as handle:
        result = subprocess.run(shlex.split(reader) + [script], env=env, stdout=handle, stderr=subprocess.STDOUT)
    with open(log) as handle:
        lines = handle.read().splitlines()
    marks = {}
    section = None
    warnings = {}
    for line in lines:
        if line.startswith("READBACK "):
            words = line.split()
            if words[1] == "begin":
                section = words[2]
                warnings[section] = []
            elif words[1] == "end":
                marks[f"{words[2]}_read"] = True
                section = None
            else:
                marks[words[1]] = words[2:]
        elif section and re.match(r"\[(WARNING|ERROR)", line):
            warnings[section].append(line)
    errors = [line for line in lines if line.startswith("[ERROR") or line.startswith("Error")]
    if result.returncode != 0 and not errors:
        errors.append(f"exit {result.returncode}")
    return marks, warnings, errors


def slacks(marks, log):
    if "slack" not in marks:
        raise Failed(f"no port slack, see {log}")
    values = dict(zip(marks["slack"][0::2], marks["slack"][1::2]))
    if "none" in values.values():
        raise Failed(f"no constrained port path ({' '.join(marks['slack'])}), see {log}")
    return {key: float(value) for key, value in values.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--reader", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--cell-libs", required=True)
    parser.add_argument("--macro-libs", nargs="+", required=True)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    directory = args.dir
    os.makedirs(args.work, exist_ok=True)
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "handoff_check.tcl")
    view = lambda name: os.path.join(directory, name)
    corner_libs = {corner: [os.path.join(args.cell_libs, f"sky130_fd_sc_hd__{name}.lib")] + args.macro_libs
                   for corner, name in CORNERS.items()}
    results = []

    def record(name, check):
        try:
            results.append((name, "PASS", check()))
        except Failed as fault:
            results.append((name, "FAIL", str(fault)))
        except Exception as fault:
            results.append((name, "FAIL", f"read-back could not run: {fault}"))

    # flat timing of the netlist with each corner's parasitics, and the
    # functional constraints read back at the slow corner
    flat = {}
    sessions = {}
    for corner in CORNERS:
        log = os.path.join(args.work, f"spef_{corner}.log")
        sessions[corner] = (log, run_session(args.reader, script, log, {
            "READBACK_VIEW": "netlist", "READBACK_LEFS": " ".join(args.lefs),
            "READBACK_LIBS": " ".join(corner_libs[corner]), "READBACK_NETLIST": view("aal5_sar.v"),
            "READBACK_SPEF": view(f"aal5_sar_{corner}.spef"), "READBACK_SDC": view("aal5_sar.func.sdc"),
            "READBACK_FLAT": "1"}))

    def netlist_read(log, marks, errors, kind):
        if errors or not marks.get("netlist_read"):
            raise Failed(f"{(errors or ['no link'])[0]}, see {log}")
        count = marks["instances"]
        return f"{kind}: {count[0]} instances, {count[4]} ports, linked"

    log, (marks, warnings, errors) = sessions["ss"]
    record("netlist aal5_sar.v", lambda: netlist_read(log, marks, errors, "read_verilog"))

    pg_log = os.path.join(args.work, "netlist_pg.log")
    pg = run_session(args.reader, script, pg_log, {
        "READBACK_VIEW": "netlist", "READBACK_LEFS": " ".join(args.lefs), "READBACK_LIBS": " ".join(corner_libs["ss"]),
        "READBACK_NETLIST": view("aal5_sar_pg.v"), "READBACK_SDC": view("aal5_sar.shift.sdc")})
    record("netlist aal5_sar_pg.v", lambda: netlist_read(pg_log, pg[0], pg[2], "read_verilog with supplies"))

    def spef_read(corner):
        log, (marks, warnings, errors) = sessions[corner]
        if errors or not marks.get("spef_read"):
            raise Failed(f"{(errors or ['not read'])[0]}, see {log}")
        if warnings.get("spef"):
            raise Failed(f"{len(warnings['spef'])} warnings, such as {warnings['spef'][0]}")
        counts = dict(zip(["unannotated"] + marks.get("unannotated", [])[1::2], marks.get("unannotated", [])[0::2]))
        if counts.get("unannotated") != "0" or counts.get("partial") != "0":
            raise Failed(f"drivers without parasitics {counts.get('unannotated')}, in part {counts.get('partial')}, "
                         f"see {log}")
        flat[corner] = slacks(marks, log)
        return (f"read_spef with the netlist: {marks['instances'][2]} nets, every driver of a net annotated "
                f"({counts['loadless']} outputs drive no load)")

    for corner in CORNERS:
        record(f"spef aal5_sar_{corner}.spef", lambda corner=corner: spef_read(corner))

    def sdc_read(mode, reads):
        path = view(f"aal5_sar.{mode}.sdc")
        if not os.path.exists(path):
            raise Failed(f"{path} is missing")
        with open(path) as handle:
            first = handle.readline()
        if not first.startswith("# generated by "):
            raise Failed(f"{path} does not say that it was generated")
        for log, (marks, warnings, errors) in reads:
            plain = marks.get("sdc_plain", ["unchecked"])
            if plain != ["yes"]:
                raise Failed(f"not plain SDC, {' '.join(plain[1:]) or plain[0]}, see {log}")
            if errors or not marks.get("sdc_read"):
                raise Failed(f"{(errors or ['not read'])[0]}, see {log}")
            if warnings.get("sdc"):
                raise Failed(f"{len(warnings['sdc'])} warnings, such as {warnings['sdc'][0]}")
        sessions_read = f"{len(reads)} sessions" if len(reads) > 1 else "one session"
        return (f"plain SDC, read_sdc with the netlist in {sessions_read}: clocks {' '.join(reads[0][1][0]['clocks'])}, "
                f"no warning")

    record("sdc aal5_sar.func.sdc", lambda: sdc_read("func", [sessions[corner] for corner in CORNERS]))
    record("sdc aal5_sar.shift.sdc", lambda: sdc_read("shift", [(pg_log, pg)]))

    # abstract and model of the block in a top of one instance
    top = os.path.join(args.work, "aal5_sar_top.v")
    ports_file = os.path.join(args.work, "ports.txt")
    try:
        declarations, bits = read_ports(view("aal5_sar.v"))
        write_top(declarations, top)
        with open(ports_file, "w") as handle:
            handle.write("\n".join(bits) + "\n")
    except Failed as fault:
        declarations = None
        top_fault = str(fault)

    # The model's arcs already hold the block's clock latency, so the
    # one-instance top reads the functional constraints with ideal clocks and
    # without the reference pins, which lie inside the block.
    model_sdc = os.path.join(args.work, "model_func.sdc")
    try:
        with open(view("aal5_sar.func.sdc")) as handle:
            text = handle.read().replace("\\\n", " ")
        text = re.sub(r"-reference_pin\s+\[get_pins\s+\{[^}]*\}\]", "", text)
        with open(model_sdc, "w") as handle:
            handle.write(re.sub(r"(?m)^set_propagated_clock\b.*$", "", text))
    except OSError as fault:
        declarations = None
        top_fault = str(fault)

    abstract = {}
    for corner in CORNERS:
        log = os.path.join(args.work, f"abstract_{corner}.log")
        if declarations is None:
            abstract[corner] = (log, ({}, {}, [top_fault]))
            continue
        abstract[corner] = (log, run_session(args.reader, script, log, {
            "READBACK_VIEW": "abstract", "READBACK_LEFS": f"{args.tech_lef} {view('aal5_sar.lef')}",
            "READBACK_LIBS": " ".join(corner_libs[corner][:1] + [view(f"aal5_sar_{corner}.lib")]),
            "READBACK_NETLIST": top, "READBACK_PORTS": ports_file, "READBACK_SDC": model_sdc}))

    def lef_read():
        faults = []
        for corner, (log, (marks, warnings, errors)) in abstract.items():
            if errors or "lef_pins" not in marks:
                raise Failed(f"{(errors or ['not linked'])[0]}, see {log}")
            if marks["lef_pins"][2] != "0":
                faults.append(f"{marks['lef_pins'][2]} ports without a LEF pin, such as {' '.join(marks['lef_pins'][3:])}")
        if faults:
            raise Failed(faults[0])
        marks = abstract["ss"][1][0]
        return f"read_lef and link of a one-instance top: {marks['ports'][0]} ports, {marks['lef_pins'][0]} pins"

    record("lef aal5_sar.lef", lef_read)

    def lib_read(corner):
        log, (marks, warnings, errors) = abstract[corner]
        if errors or "lib_pins" not in marks:
            raise Failed(f"{(errors or ['not linked'])[0]}, see {log}")
        if marks["lib_pins"][1] != "0":
            raise Failed(f"{marks['lib_pins'][1]} ports without a Liberty pin, such as {' '.join(marks['lib_pins'][2:])}")
        contents = check_liberty(view(f"aal5_sar_{corner}.lib"))
        model = slacks(marks, log)
        figures = []
        for key, value in model.items():
            if corner in flat:
                difference = value - flat[corner][key]
                figures.append(f"{key} {value:.2f} ({difference:+.2f})")
                if abs(difference) > MODEL_TOLERANCE:
                    raise Failed(f"{key} slack {value:.3f} ns against {flat[corner][key]:.3f} flat, see {log}")
            else:
                figures.append(f"{key} {value:.2f}")
        if corner not in flat:
            raise Failed(f"no flat timing to compare with, port slack {', '.join(figures)}")
        return f"{contents}, port slack {', '.join(figures)} ns against flat"

    for corner in CORNERS:
        record(f"lib aal5_sar_{corner}.lib", lambda corner=corner: lib_read(corner))

    def gds_read():
        return check_gds(directory, read_lef(view("aal5_sar.lef")))

    record("gds aal5_sar.gds", gds_read)
    record("pins aal5_sar.pins", lambda: check_pins(view("aal5_sar.pins"), read_lef(view("aal5_sar.lef"))))

    report = os.path.join(directory, "readback.txt")
    width = max(len(name) for name, _, _ in results)
    with open(report, "w") as handle:
        for name, verdict, detail in results:
            handle.write(f"{name:<{width}}  {verdict}  {detail}\n")
    with open(report) as handle:
        sys.stdout.write(handle.read())
    failed = sum(1 for _, verdict, _ in results if verdict == "FAIL")
    print(f"CHECK handoff-readback {'FAIL' if failed else 'PASS'} ({failed} of {len(results)} views failed)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
