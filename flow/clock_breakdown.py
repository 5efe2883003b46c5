#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

from check_clocks import MODES, extract_layout

CORNER = "slow"
GATE_MASTER = "sg13g2_slgcp_1"
ARRAY = "u_controller.u_update_engine.u_array."
GROUPS = ["pad", "reference wire", "conditioning", "switch", "scan multiplexer", "root driver"]
FIELDS = {"mode": 2, "corner": 2, "clock": 2, "mean": 3, "trace": 4, "stage": 16, "end": 4,
          "sink": 5, "cell": 3, "complete": 2}


class BreakdownError(Exception):
    pass


def run_session(args, mode, work):
    stem = work / f"{mode}_{CORNER}"
    env = dict(os.environ)
    env.update({
        "LIB_FILES": os.environ["SLOW_LIB_FILES"],
        "ODB_FILE": str(Path(args.odb).resolve()),
        "MODE_SDC": str((Path(args.constraints) / f"{mode}.sdc").resolve()),
        "PLATFORM_DIR": args.platform,
        "PROJECT_ROOT": str(Path(__file__).resolve().parent.parent),
        "SPEF_FILE": str(stem.with_suffix(".spef")),
        "LAYOUT_SPEF": str(args.layout_spef),
        "REPORT_FILE": str(stem.with_suffix(".tsv")),
        "BREAKDOWN_FILE": str(stem) + "_breakdown.tsv",
        "MODE": mode,
        "CORNER": CORNER,
        "CLOCK_PORTS": MODES[mode]["ports"],
        "CLOCK_THROUGH": " ".join(MODES[mode]["through"]),
    })
    if args.sink:
        env["EXTRA_SINKS"] = " ".join(args.sink)
    for name in ("REPORT_FILE", "BREAKDOWN_FILE"):
        Path(env[name]).unlink(missing_ok=True)
    log_path = stem.with_suffix(".log")
    command = [args.tool, "-threads", str(args.threads), "-exit", args.script]
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, env=env, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            raise BreakdownError(f"{mode}: timed out after {args.timeout} s, see {log_path}")
    Path(env["SPEF_FILE"]).unlink(missing_ok=True)
    if result.returncode != 0:
        errors = [line for line in log_path.read_text().splitlines() if "rror" in line]
        detail = errors[-1] if errors else "no error line"
        raise BreakdownError(f"{mode}: layout tool exit {result.returncode}: {detail} (see {log_path})")
    return Path(env["BREAKDOWN_FILE"]), Path(env["REPORT_FILE"])


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise BreakdownError(f"{where}: {text!r} is not a number")


def read_breakdown(path, mode, corner):
    if not path.exists():
        raise BreakdownError(f"{path}: missing")
    data = {"traces": defaultdict(list), "names": {}, "sinks": [], "masters": {}}
    lines = path.read_text().splitlines()
    for index, line in enumerate(lines, 1):
        where = f"{path.name}:{index}"
        fields = line.split("\t")
        if fields[0] not in FIELDS or len(fields) != FIELDS[fields[0]]:
            raise BreakdownError(f"{where}: unparsed line {line[:80]!r}")
        kind = fields[0]
        if kind in ("mode", "corner", "clock", "complete"):
            data[kind] = fields[1]
        elif kind == "mean":
            data["mean"] = number(fields[1], where)
            data["count"] = int(fields[2])
        elif kind == "trace":
            data["names"][fields[1]] = fields[2]
        elif kind == "stage":
            label, group, instance, master, edges = fields[1:6]
            values = [number(text, where) for text in fields[6:11]]
            data["traces"][label].append({
                "group": group, "instance": instance, "master": master, "edges": edges,
                "in": values[0], "out": values[1], "slew": values[2], "wire": values[3], "length": values[4],
                "layers": fields[11], "cuts": int(fields[12]), "via_ohms": number(fields[13], where),
                "wire_ohms": number(fields[14], where), "net": fields[15]})
        elif kind == "end":
            data.setdefault("ends", {})[fields[1]] = number(fields[3], where)
        elif kind == "sink":
            cells = fields[4].split()
            if not cells:
                raise BreakdownError(f"{where}: sink {fields[1]} has no tree cell above it")
            data["sinks"].append((fields[1], fields[2], number(fields[3], where), cells))
        elif kind == "cell":
            data["masters"][fields[1]] = fields[2]
    if data.get("complete") != "yes":
        raise BreakdownError(f"{path}: no closing 'complete' line, the session was cut short")
    if data.get("mode") != mode or data.get("corner") != corner:
        raise BreakdownError(f"{path}: not the breakdown of {mode} at {corner}")
    if not data["sinks"]:
        raise BreakdownError(f"{path}: no core sinks")
    if len(data["sinks"]) != data["count"]:
        raise BreakdownError(f"{path}: {len(data['sinks'])} sinks listed, the report counts {data['count']}")
    for label in ("latest", "mean"):
        stages = data["traces"].get(label)
        if not stages:
            raise BreakdownError(f"{path}: no {label} path found")
        groups = [stage["group"] for stage in stages]
        for group in GROUPS:
            if group not in groups:
                raise BreakdownError(f"{path}: the {label} path has no {group} stage")
        total = stages[0]["in"] + sum(stage["out"] - stage["in"] + stage["wire"] for stage in stages)
        if abs(total - data["ends"][label]) > 1e-3:
            raise BreakdownError(f"{path}: the {label} path's stages add up to {total:.4f} ns, "
                                 f"the sink is at {data['ends'][label]:.4f} ns")
    return data


def read_report(path):
    values = {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        values[fields[0]] = fields[1:]
    if values.get("complete", [""])[0] != "yes":
        raise BreakdownError(f"{path}: clock report cut short")
    return values


def table(header, rows):
    cells = [[str(value) for value in row] for row in [header] + rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(cells[0], widths)).rstrip(), rule]
    for row in cells[1:]:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines) + "\n\n"


def literal(name):
    return f"``{name}``"


def ns(value):
    return f"{value:.3f}"


def layer_text(layers):
    parts = []
    for part in layers.split(","):
        if part:
            layer, length = part.split("=")
            length = float(length)
            parts.append(f"{layer} {length:.0f}" if length >= 1 else f"{layer} {length:.1f}")
    return ", ".join(parts) or "none"


def via_share(stage):
    total = stage["via_ohms"] + stage["wire_ohms"]
    return f"{100 * stage['via_ohms'] / total:.0f}" if total > 0 else "n/a"


def path_table(stages, sink, late):
    rows = []
    for stage in stages:
        rows.append([stage["group"], literal(stage["instance"]), stage["master"], ns(stage["in"]),
                     ns(stage["out"] - stage["in"]), ns(stage["slew"]), ns(stage["wire"]),
                     f"{stage['length']:.1f}", layer_text(stage["layers"]), stage["cuts"], via_share(stage)])
    rows.append(["sink", literal(sink), "", ns(late), "", "", "", "", "", "", ""])
    return table(["group", "cell", "master", "in", "cell", "slew", "wire", "net um", "layers um", "cuts",
                  "via R %"], rows)


def group_sums(stages):
    sums = {}
    for stage in stages:
        entry = sums.setdefault(stage["group"], [0.0, 0.0])
        entry[0] += stage["out"] - stage["in"]
        entry[1] += stage["wire"]
    return sums


def branch_of(name, kind, cells, masters):
    gates = [index for index, cell in enumerate(cells) if masters.get(cell) == GATE_MASTER]
    if kind == "memory":
        return "memories", None
    if gates:
        return "gate " + cells[gates[-1]], gates[-1]
    if name.startswith("u_controller.u_update_engine.u_transmit."):
        return "transmit group", None
    if name.startswith("u_controller.u_update_engine.u_registers."):
        return "register file", None
    match = re.match(r"u_controller\.u_update_engine\.u_array\.bank\[(\d+)\]\.", name)
    if match:
        return f"lane band {match.group(1)}", None
    return "rest", None


def branch_order(branch):
    if branch.startswith("gate "):
        return (0, branch)
    order = ["memories", "transmit group", "register file"]
    if branch in order:
        return (1 + order.index(branch), branch)
    if branch.startswith("lane band "):
        return (4, int(branch.split()[-1]))
    return (5, branch)


def branch_label(branch):
    if branch.startswith("gate "):
        name = branch[5:]
        if name.startswith(ARRAY):
            name = name[len(ARRAY):]
        return "gate " + literal(name)
    return branch


def mode_section(mode, corner, data, report):
    out = []
    title = f"{mode}, {corner} corner"
    out.append(f"{title}\n{'-' * len(title)}\n\n")
    latest_stages = data["traces"]["latest"]
    mean_stages = data["traces"]["mean"]
    latest_name = data["names"]["latest"]
    mean_name = data["names"]["mean"]
    latest = data["ends"]["latest"]
    mean_sink = data["ends"]["mean"]

    out.append(f"The core clock {literal(data['clock'])} has {len(data['sinks'])} sinks. The latest is "
               f"{literal(latest_name)} at {ns(latest)} ns, the mean of all sinks is {ns(data['mean'])} ns, "
               f"and {literal(mean_name)} at {ns(mean_sink)} ns is the sink nearest the mean. "
               f"The clock report of the same session gives {report['insertion_late_max'][0]} ns and "
               f"{report['insertion_late_mean'][0]} ns.\n\n")

    out.append(f"Clock path of the latest sink, {literal(latest_name)}. Times are in ns from the pad's input pin. "
               f"in is the arrival at the stage's input, cell its delay, slew the output slew, and wire the "
               f"delay to the next stage's input. The net columns describe the net that the stage drives.\n\n")
    out.append(path_table(latest_stages, latest_name, latest))
    out.append(f"Clock path of the sink nearest the mean, {literal(mean_name)}.\n\n")
    out.append(path_table(mean_stages, mean_name, mean_sink))

    # where the two paths part
    shared = 0
    while (shared < min(len(latest_stages), len(mean_stages))
           and latest_stages[shared]["instance"] == mean_stages[shared]["instance"]):
        shared += 1
    if shared == 0:
        raise BreakdownError(f"{mode}: the latest and the mean path share no stage")
    last = latest_stages[shared - 1]
    split = last["out"]
    out.append(f"The two paths share {shared} stages, down to {literal(last['instance'])} ({last['group']}), "
               f"whose output is at {ns(split)} ns. From there the latest sink takes {ns(latest - split)} ns "
               f"and the mean sink {ns(mean_sink - split)} ns.\n\n")

    latest_sums = group_sums(latest_stages)
    mean_sums = group_sums(mean_stages)
    groups = list(dict.fromkeys([stage["group"] for stage in latest_stages] +
                                [stage["group"] for stage in mean_stages]))
    rows = []
    for group in groups:
        first = latest_sums.get(group, [0.0, 0.0])
        second = mean_sums.get(group, [0.0, 0.0])
        rows.append([group, ns(first[0]), ns(first[1]), ns(sum(first)), ns(second[0]), ns(second[1]),
                     ns(sum(second)), ns(sum(first) - sum(second))])
    rows.append(["total", ns(sum(value[0] for value in latest_sums.values())),
                 ns(sum(value[1] for value in latest_sums.values())), ns(latest),
                 ns(sum(value[0] for value in mean_sums.values())),
                 ns(sum(value[1] for value in mean_sums.values())), ns(mean_sink), ns(latest - mean_sink)])
    out.append("Delay by group (ns). A wire delay is booked to the stage that drives the net.\n\n")
    out.append(table(["group", "latest cell", "latest wire", "latest", "mean cell", "mean wire", "mean",
                      "difference"], rows))

    # arrivals by branch
    masters = data["masters"]
    branches = defaultdict(list)
    gate_depths = {}
    gate_levels = defaultdict(list)
    sink_branch = {}
    for name, kind, late, cells in data["sinks"]:
        branch, gate_index = branch_of(name, kind, cells, masters)
        branches[branch].append(late)
        sink_branch[name] = branch
        if gate_index is not None:
            gate_depths[branch] = gate_index
            gate_levels[branch].append(len(cells) - 1 - gate_index)
    rows = []
    for branch in sorted(branches, key=branch_order):
        values = branches[branch]
        if branch in gate_depths:
            depth = str(gate_depths[branch])
            low, high = min(gate_levels[branch]), max(gate_levels[branch])
            levels = str(low) if low == high else f"{low}-{high}"
        else:
            depth = levels = "-"
        rows.append([branch_label(branch), depth, levels, len(values), ns(max(values)),
                     ns(sum(values) / len(values)), ns(min(values))])
    out.append(f"Sink arrivals by branch (ns). A sink belongs to the nearest clock gate ({GATE_MASTER}, named "
               f"under {literal(ARRAY[:-1])}) above "
               f"it; memories and the named groups count only ungated sinks, and a lane band holds the "
               f"ungated sinks of one bank. Depth is the gate's tree level with the root driver at 0, and "
               f"levels are the tree cells between the gate and its sinks.\n\n")
    out.append(table(["branch", "depth", "levels", "sinks", "latest", "mean", "earliest"], rows))

    # sinks close to the latest
    near = defaultdict(lambda: [0, 0])
    for name, kind, late, cells in data["sinks"]:
        for column, window in enumerate((0.05, 0.10)):
            if late >= latest - window:
                near[sink_branch[name]][column] += 1
    rows = [[branch_label(branch), near[branch][0], near[branch][1], len(branches[branch])]
            for branch in sorted(near, key=lambda branch: (-near[branch][0], -near[branch][1], branch_order(branch)))]
    rows.append(["total", sum(value[0] for value in near.values()), sum(value[1] for value in near.values()),
                 len(data["sinks"])])
    out.append(f"Sinks within 0.05 ns and within 0.10 ns of the latest arrival ({ns(latest)} ns), by branch.\n\n")
    out.append(table(["branch", "within 0.05", "within 0.10", "sinks"], rows))
    return "".join(out)


def main():
    parser = argparse.ArgumentParser(description="clock insertion breakdown of the core clock")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--constraints", required=True, help="folder of MODE.sdc")
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True, help="reStructuredText fragment to write")
    parser.add_argument("--tool", default=os.environ.get("LAYOUT_TOOL"), help="layout tool, LAYOUT_TOOL by default")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR"))
    parser.add_argument("--script", default=str(Path(__file__).with_name("clock_breakdown.tcl")))
    parser.add_argument("--modes", nargs="+", default=["func_a", "func_b"])
    parser.add_argument("--sink", action="append", default=[], help="another sink pin to trace, checked only")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--def", dest="def_file", help="the layout as DEF, for the extraction; the ODB's name by default")
    parser.add_argument("--lefs", nargs="+", default=[], help="technology, cell and macro LEF files of the layout")
    parser.add_argument("--extract-tool", default="openroad", help="the open OpenROAD, which extracts as the sign-off does")
    parser.add_argument("--rules", help="extraction rules; the kit's IHP_rcx_patterns.rules by default")
    args = parser.parse_args()
    args.def_file = args.def_file or str(Path(args.odb).with_suffix(".def"))

    missing = [f"--{name}" for name in ("tool", "platform") if not getattr(args, name)]
    if not os.environ.get("SLOW_LIB_FILES"):
        missing.append("SLOW_LIB_FILES")
    if not Path(args.odb).is_file():
        missing.append(f"layout {args.odb}")
    if not Path(args.def_file).is_file():
        missing.append(f"layout DEF {args.def_file}")
    if not args.lefs:
        missing.append("--lefs")
    missing += [f"constraints {mode}.sdc" for mode in args.modes if not (Path(args.constraints) / f"{mode}.sdc").is_file()]
    missing += [f"mode {mode}" for mode in args.modes if mode not in MODES]
    if missing:
        print(f"clock breakdown: cannot run, missing {', '.join(missing)}", file=sys.stderr)
        return 2

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    args.layout_spef, state = extract_layout(args, work)
    if state:
        print(f"clock breakdown: cannot run, {state}", file=sys.stderr)
        return 2
    sections = []
    try:
        for mode in args.modes:
            start = time.monotonic()
            breakdown_path, report_path = run_session(args, mode, work)
            data = read_breakdown(breakdown_path, mode, CORNER)
            report = read_report(report_path)
            for key, value in (("insertion_late_max", data["ends"]["latest"]), ("insertion_late_mean", data["mean"])):
                if abs(float(report[key][0]) - value) > 1e-4:
                    raise BreakdownError(f"{mode}: {key} {report[key][0]} in the clock report, {value:.4f} here")
            sections.append(mode_section(mode, CORNER, data, report))
            print(f"clock breakdown: {mode} {CORNER} done in {time.monotonic() - start:.0f} s", file=sys.stderr)
    except BreakdownError as error:
        print(f"clock breakdown: {error}", file=sys.stderr)
        return 2

    header = (f".. generated by flow/clock_breakdown.py from {Path(args.odb).absolute()}\n"
              f"   with the constraints in {Path(args.constraints).absolute()}, slow libraries\n\n"
              "Late arrivals at the slow corner with the constraints' derates, as the clock report takes\n"
              "them, in ns from the clock pad's input pin.\n\n")
    Path(args.out).write_text(header + "\n".join(sections))
    args.layout_spef.unlink(missing_ok=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
