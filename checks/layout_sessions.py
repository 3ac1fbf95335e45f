import concurrent.futures
import os
import shlex
import subprocess

# corner and the RC rules that go with it
CORNERS = {"ss_100C_1v60": "max", "tt_025C_1v80": "nom", "ff_n40C_1v95": "min"}
MODES = ["func", "shift"]


class Failed(Exception):
    pass


def add_arguments(parser):
    parser.add_argument("--def", dest="layout", required=True, help="layout with its clock trees built")
    parser.add_argument("--pnr", required=True, help="timing tool command, without the script")
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--cell-libs", required=True, help="folder of the kit's Liberty files")
    parser.add_argument("--macro-libs", nargs="+", required=True)
    parser.add_argument("--func-sdc", required=True)
    parser.add_argument("--shift-sdc", required=True)
    parser.add_argument("--rc", required=True, help="layer RC for placement estimates")
    parser.add_argument("--rules", required=True, help="folder of the kit's extraction rules")
    parser.add_argument("--spef-dir", default="", help="parasitics of the layout, one CORNER.spef each")
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=3)


def run_session(args, script, corner, mode, extra):
    report = os.path.join(args.out, f"{mode}_{corner}.tsv")
    log = os.path.join(args.out, f"{mode}_{corner}.log")
    if os.path.exists(report):
        os.remove(report)
    if args.spef_dir:
        spef = os.path.join(args.spef_dir, f"{corner}.spef")
        if not os.path.exists(spef):
            raise Failed(f"{spef} is missing")
    else:
        spef = os.path.join(args.out, f"{corner}.spef")
    libs = [os.path.join(args.cell_libs, f"sky130_fd_sc_hd__{corner}.lib")] + args.macro_libs
    environment = dict(os.environ, CHECK_CORNER=corner, CHECK_MODE=mode, CHECK_REPORT=report,
                       CHECK_SDC=args.func_sdc if mode == "func" else args.shift_sdc, CHECK_DEF=args.layout,
                       CHECK_LEFS=" ".join(args.lefs), CHECK_LIBS=" ".join(libs), CHECK_RC=args.rc,
                       CHECK_SPEF=spef,
                       CHECK_RULES=os.path.join(args.rules, f"rules.openrcx.sky130A.{CORNERS[corner]}.calibre"),
                       **extra)
    with open(log, "w") as handle:
        status = subprocess.run(shlex.split(args.pnr) + [script], stdout=handle, stderr=subprocess.STDOUT,
                                env=environment).returncode
    if status != 0 or not os.path.exists(report):
        raise Failed(f"the timing session {mode} {corner} failed (exit {status}, see {log})")
    return report


def is_routed(path):
    """True when a net of the layout's NETS section has wires."""
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                inside = True
            elif line.startswith("END NETS"):
                return False
            elif inside and (" ROUTED " in line or line.lstrip().startswith("NEW ")):
                return True
    return False


def extract_corners(args, command, script):
    """Extracts each corner of a routed layout in a session of its own, into
    CORNER.spef under the output folder, which the timing sessions then read."""
    folder = os.path.join(args.out, "parasitics")
    os.makedirs(folder, exist_ok=True)

    def extract(corner):
        spef = os.path.join(folder, f"{corner}.spef")
        log = os.path.join(folder, f"{corner}.log")
        if os.path.exists(spef):
            os.remove(spef)
        rules = os.path.join(args.rules, f"rules.openrcx.sky130A.{CORNERS[corner]}.calibre")
        if not os.path.exists(rules):
            raise Failed(f"{rules} is missing")
        environment = dict(os.environ, CHECK_DEF=args.layout, CHECK_LEFS=" ".join(args.lefs),
                           CHECK_RULES=rules, CHECK_SPEF=spef)
        with open(log, "w") as handle:
            status = subprocess.run(shlex.split(command) + [script], stdout=handle, stderr=subprocess.STDOUT,
                                    env=environment).returncode
        if status != 0 or not os.path.exists(spef):
            raise Failed(f"the extraction at {corner} failed (exit {status}, see {log})")

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        list(pool.map(extract, CORNERS))
    args.spef_dir = folder


def run_corners(args, script, extra=None):
    """Runs the script in both modes at each corner, the corners side by side.
    Shift reads the parasitics that func extracted from a routed layout."""
    if not args.layout:
        raise Failed("no layout with clock trees was found")
    inputs = [args.layout, args.func_sdc, args.shift_sdc, args.rc, script] + args.lefs + args.macro_libs
    inputs += [os.path.join(args.cell_libs, f"sky130_fd_sc_hd__{corner}.lib") for corner in CORNERS]
    for path in inputs:
        if not os.path.exists(path):
            raise Failed(f"{path} is missing")
    os.makedirs(args.out, exist_ok=True)

    def corner_run(corner):
        spef = os.path.join(args.out, f"{corner}.spef")
        if not args.spef_dir and os.path.exists(spef):
            os.remove(spef)
        return {(mode, corner): run_session(args, script, corner, mode, extra or {}) for mode in MODES}

    reports = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for result in pool.map(corner_run, CORNERS):
            reports.update(result)
    return reports
