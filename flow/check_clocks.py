#!/usr/bin/env python3
"""Hold the routed clock trees to the specification's insertion, skew and port-register limits."""
import argparse
import os
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

MODES = {
    "func_a": {
        "ports": "core_clk ref_a",
        "through": ["u_pad_ref_a/*", "*u_condition_a.u_nand/*", "*u_clock_switch.u_merge/*",
                    "*u_core_clock_mux.u_mux/*"],
    },
    "func_b": {
        "ports": "core_clk ref_b",
        "through": ["u_pad_ref_b/*", "*u_condition_b.u_nand/*", "*u_clock_switch.u_merge/*",
                    "*u_core_clock_mux.u_mux/*"],
    },
    "shift": {
        "ports": "core_clk scan_clk ring_clk scan_clk",
        "through": ["u_pad_scan_clk/*", "*u_core_clock_mux.u_mux/*"],
    },
}
CORNERS = {"slow": "SLOW_LIB_FILES", "typ": "TYP_LIB_FILES", "fast": "FAST_LIB_FILES"}

# the specification's limits, sections Clock and Transmit margin
LIMITS = [
    ("insertion_late_max", 3.5, "insertion"),
    ("skew_late", 0.6, "core skew"),
    ("tx_spread", 0.1, "tx group spread"),
    ("port_offset_worst", 0.3, "port registers"),
]
# key of each limit in the pending list, as clock-report-KEY
PENDING_KEYS = {"insertion": "insertion", "insertion target": "insertion_target", "core skew": "core_skew",
                "tx group spread": "tx_spread", "port registers": "port_registers"}
NUMBERS = [
    "pad_arrival_late", "pad_arrival_early", "root_arrival_late", "root_arrival_early",
    "sinks", "sinks_unresolved", "register_pins", "unclocked",
    "insertion_late_max", "insertion_late_mean", "insertion_late_min",
    "insertion_early_max", "insertion_early_mean", "insertion_early_min",
    "skew_late", "skew_late_registers", "skew_sta_setup", "skew_sta_hold",
    "tx_divider", "tx_registers", "tx_spread", "port_registers", "port_unresolved", "port_offset_worst",
]
COUNTS = ["sinks", "tx_registers", "port_registers"]


def extract_layout(args, work):
    """Parasitics of the layout's DEF from the open extraction, nominal, for every session."""
    spef = Path(work) / "layout.spef"
    spef.unlink(missing_ok=True)
    env = dict(os.environ)
    env.update({
        "LEF_FILES": " ".join(args.lefs),
        "DEF_FILE": str(Path(args.def_file).resolve()),
        "SPEF_FILE": str(spef),
        "RULES_FILE": args.rules or str(Path(args.platform) / "IHP_rcx_patterns.rules"),
        "PLATFORM_DIR": args.platform,
        "PROJECT_ROOT": str(Path(__file__).resolve().parent.parent),
    })
    command = [args.extract_tool, "-no_splash", "-threads", str(args.threads), "-exit",
               str(Path(__file__).with_name("extract_spef.tcl"))]
    log_path = Path(work) / "extract.log"
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, env=env, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            return None, f"extraction timed out after {args.timeout} s, see {log_path}"
    if result.returncode or not spef.is_file() or spef.stat().st_size == 0:
        return None, f"extraction exit {result.returncode}, see {log_path}"
    return spef, ""


def run_session(args, mode, corner):
    work = Path(args.work)
    stem = work / f"{mode}_{corner}"
    report = stem.with_suffix(".tsv")
    spef = stem.with_suffix(".spef")
    env = dict(os.environ)
    env.update({
        "LIB_FILES": os.environ[CORNERS[corner]],
        "ODB_FILE": str(Path(args.odb).resolve()),
        "MODE_SDC": str(Path(args.constraints) / f"{mode}.sdc"),
        "PLATFORM_DIR": args.platform,
        "PROJECT_ROOT": str(Path(__file__).resolve().parent.parent),
        "SPEF_FILE": str(spef),
        "LAYOUT_SPEF": str(args.layout_spef),
        "REPORT_FILE": str(report),
        "SINK_FILE": str(work / f"{mode}_{corner}_sinks.tsv"),
        "MODE": mode,
        "CORNER": corner,
        "CLOCK_PORTS": MODES[mode]["ports"],
        "CLOCK_THROUGH": " ".join(MODES[mode]["through"]),
    })
    command = [args.tool, "-threads", str(args.threads), "-exit", args.script]
    with open(stem.with_suffix(".log"), "w") as log:
        try:
            result = subprocess.run(command, env=env, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=args.timeout)
            status = f"exit {result.returncode}" if result.returncode else ""
        except subprocess.TimeoutExpired:
            status = f"timed out after {args.timeout} s"
    if not args.keep_spef:
        spef.unlink(missing_ok=True)
    return status


def read_report(path, mode, corner):
    values = {}
    problems = []
    if not path.exists():
        return values, [f"{path.name}: missing"]
    lines = path.read_text().splitlines()
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if len(fields) != 3 or not fields[0]:
            problems.append(f"{path.name}:{number}: unparsed line")
            continue
        values[fields[0]] = fields[1:]
    if not lines or lines[-1].split("\t")[:2] != ["complete", "yes"]:
        problems.append(f"{path.name}: no closing 'complete' line, the report is cut short")
    for name, expected in (("mode", mode), ("corner", corner)):
        if values.get(name, [""])[0] != expected:
            problems.append(f"{path.name}: {name} is not {expected}")
    for name in NUMBERS:
        try:
            values[name][0] = float(values[name][0])
        except (KeyError, ValueError):
            problems.append(f"{path.name}: {name} missing or not a number")
    if problems:
        return values, problems
    for name in COUNTS:
        if values[name][0] < 1:
            problems.append(f"{path.name}: {name} is empty")
    if values["tx_divider"][0] != 1:
        problems.append(f"{path.name}: {values['tx_divider'][0]:.0f} divider registers drive tx_clk")
    for name in ("sinks_unresolved", "unclocked", "port_unresolved"):
        if values[name][0] != 0:
            problems.append(f"{path.name}: {name} {values[name][0]:.0f} ({values[name][1]})")
    if values.get("clock_path", [""])[0] != "ok":
        problems.append(f"{path.name}: clock path not through {values.get('clock_path', ['', ''])[1]}")
    return values, problems


def read_pending(path):
    """Rows of the pending list that name this report's limits."""
    rows = {}
    if not path:
        return rows
    for line in Path(path).read_text().splitlines():
        fields = line.split(None, 1)
        if fields and fields[0].startswith("clock-report-"):
            key = fields[0][len("clock-report-"):]
            if key not in PENDING_KEYS.values():
                print(f"ERROR unknown pending key {fields[0]}")
                sys.exit(2)
            rows[key] = fields[1] if len(fields) > 1 else ""
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True, help="folder of the reports, MODE_CORNER.tsv")
    parser.add_argument("--run", action="store_true", help="run the timer first")
    parser.add_argument("--tool")
    parser.add_argument("--odb")
    parser.add_argument("--platform")
    parser.add_argument("--constraints")
    parser.add_argument("--script", default=str(Path(__file__).with_name("clock_report.tcl")))
    parser.add_argument("--modes", nargs="+", default=list(MODES))
    parser.add_argument("--corners", nargs="+", default=list(CORNERS))
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--keep-spef", action="store_true")
    parser.add_argument("--def", dest="def_file", help="the layout as DEF, for the extraction; the ODB's name by default")
    parser.add_argument("--lefs", nargs="+", default=[], help="technology, cell and macro LEF files of the layout")
    parser.add_argument("--extract-tool", default="openroad", help="the open OpenROAD, which extracts as the sign-off does")
    parser.add_argument("--rules", help="extraction rules; the kit's IHP_rcx_patterns.rules by default")
    parser.add_argument("--pending", help="pending list; a listed miss is open, not failed")
    parser.add_argument("--not-later-than", dest="reference",
                        help="report folder of an earlier layout whose latest core sink this one may not pass")
    parser.add_argument("--insertion-target", type=float,
                        help="a release's own insertion target in ns, under the specification's limit")
    parser.add_argument("--known-miss", action="append", default=[], choices=list(PENDING_KEYS),
                        help="a limit that this layout is known to miss (an early stage, or a layout "
                             "not released); shown, not failed")
    args = parser.parse_args()

    sessions = [(mode, corner) for mode in args.modes for corner in args.corners]
    work = Path(args.work)
    problems = []
    if args.run:
        missing = [name for name in ("tool", "odb", "platform", "constraints") if not getattr(args, name)]
        missing += [CORNERS[corner] for corner in args.corners if not os.environ.get(CORNERS[corner])]
        if not Path(args.odb or "").is_file():
            missing.append(f"layout {args.odb}")
        if not args.def_file and args.odb:
            args.def_file = str(Path(args.odb).with_suffix(".def"))
        if not Path(args.def_file or "").is_file():
            missing.append(f"layout DEF {args.def_file}")
        if not args.lefs:
            missing.append("LEF files")
        missing += [f"LEF {lef}" for lef in args.lefs if not Path(lef).is_file()]
        if missing:
            print(f"cannot run: missing {', '.join(missing)}")
            return 2
        work.mkdir(parents=True, exist_ok=True)
        args.layout_spef, state = extract_layout(args, work)
        if state:
            print(f"ERROR {state}")
            return 2
        for mode, corner in sessions:
            (work / f"{mode}_{corner}.tsv").unlink(missing_ok=True)
        with ThreadPoolExecutor(max_workers=args.jobs) as pool:
            states = pool.map(lambda session: run_session(args, *session), sessions)
            for (mode, corner), state in zip(sessions, states):
                if state:
                    problems.append(f"{mode}_{corner}: timer {state}, see {mode}_{corner}.log")
        if not args.keep_spef:
            args.layout_spef.unlink(missing_ok=True)

    reports = {}
    for mode, corner in sessions:
        values, found = read_report(work / f"{mode}_{corner}.tsv", mode, corner)
        problems += found
        if not found:
            reports[(mode, corner)] = values

    header = ("mode", "corner", "sinks", "root", "ins max", "ins mean", "early max", "skew",
              "skew reg", "sta skew", "tx spread", "port", "result")
    print(" ".join(f"{name:>9}" for name in header))
    pending = read_pending(args.pending)
    misses = []
    open_items = []
    known = []
    limits = list(LIMITS)
    if args.insertion_target is not None:
        limits.append(("insertion_late_max", args.insertion_target, "insertion target"))
    for (mode, corner), values in reports.items():
        missed = []
        for name, limit, label in limits:
            value = values[name][0]
            if abs(value) > limit:
                missed.append(label)
                text = f"{mode} {corner}: {label} {value:.3f} ns over {limit} ns ({values[name][1]})"
                key = PENDING_KEYS[label]
                if label in args.known_miss:
                    known.append(text)
                elif key in pending:
                    open_items.append((key, text))
                else:
                    misses.append(text)
        if args.reference:
            earlier, found = read_report(Path(args.reference) / f"{mode}_{corner}.tsv", mode, corner)
            problems += [f"reference {text}" for text in found]
            if not found and values["insertion_late_max"][0] > earlier["insertion_late_max"][0]:
                missed.append("later than reference")
                misses.append(f"{mode} {corner}: latest core sink {values['insertion_late_max'][0]:.4f} ns, "
                              f"later than {earlier['insertion_late_max'][0]:.4f} ns in {args.reference}")
        row = [mode, corner, f"{values['sinks'][0]:.0f}"]
        row += [f"{values[name][0]:.3f}" for name in (
            "root_arrival_late", "insertion_late_max", "insertion_late_mean", "insertion_early_max",
            "skew_late", "skew_late_registers", "skew_sta_setup", "tx_spread", "port_offset_worst")]
        row.append("MISS" if missed else "pass")
        print(" ".join(f"{field:>9}" for field in row))

    print()
    print("Times in ns from the clock pad's input pin, late arrivals with 5% OCV unless marked early.")
    print("Insertion is judged on the latest arrival at any core sink, the stricter reading, and the")
    print("mean is shown beside it. root is the core clock root at the scan multiplexer output. skew reg")
    print("leaves the memories out and sta skew is the timer's own setup skew, both for comparison only.")
    for text in known:
        print(f"KNOWN {text} (a known miss, named by the caller with --known-miss)")
    for key, text in open_items:
        print(f"OPEN  {text} (pending: {pending[key]})")
    for miss in misses:
        print(f"MISS  {miss}")
    judged = {PENDING_KEYS[label] for _, _, label in limits}
    for key in sorted((set(pending) & judged) - {key for key, _ in open_items}):
        problems.append(f"pending row clock-report-{key} has no miss under it and must be removed")
    for problem in problems:
        print(f"ERROR {problem}")
    for mode, corner in sessions:
        if (mode, corner) not in reports:
            print(f"ERROR {mode} {corner}: no figures, so not passed")
    if problems or len(reports) != len(sessions):
        return 2
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
