#!/usr/bin/env python3
import argparse
import os
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.M)
SDF_SUMMARY = {
    "cells": re.compile(r"cells (\d+)/(\d+) matched \((\d+) not found, (\d+) CELLTYPE mismatch\)"),
    "iopath": re.compile(r"IOPATH (\d+) \((\d+) applied\)"),
    "interconnect": re.compile(r"INTERCONNECT/PORT (\d+) \((\d+) applied, (\d+) unresolved\)"),
    "checks": re.compile(r"TIMINGCHECK (\d+) \((\d+) applied\)"),
    "parse": re.compile(r"parse errors (\d+)"),
    "coverage": re.compile(r"coverage: (\d+) of (\d+) annotatable instances fully annotated "
                           r"\((\d+) partial, (\d+) not, (\d+) path rows at default\)"),
}
BENCH = {
    "phases": re.compile(r"core clock root: (\d+) high phases, shortest ([\d.]+) ns; (\d+) low phases, shortest ([\d.]+) ns"),
    "frames": re.compile(r"tx pins: (\d+) drive frames for (\d+) measurement frames, (\d+) matching, "
                        r"setup ([\d.]+) ns, hold ([\d.]+) ns"),
    "limit": re.compile(r"shortest phase allowed ([\d.]+) ns"),
    "release": re.compile(r"rst_n released at ([\d.]+) ns"),
    "simulated": re.compile(r"simulated ([\d.]+) us"),
    "exit": re.compile(r"^simulator exit (\d+)$", re.M),
    "wall": re.compile(r"^wall seconds (\d+)$", re.M),
    "checks": re.compile(r"\[tchk\] timing checks \(report-only, unit (\w+)\): (\d+) violation"),
}
TCHK_HEADER = ["t", "instance", "cell", "check", "t_ref", "t_event", "limit", "short_by"]
SCOPE = "switch_sim_tb.dut."


class Miss(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def split_pin(reference):
    parts = re.split(r"(?<!\\)/", reference)
    if len(parts) == 1:
        return None, reference
    return unescape("/".join(parts[:-1])), parts[-1]


def read_netlist(path):
    with open(path) as source:
        text = source.read()
    instances = {}
    for master, name in INSTANCE.findall(text):
        if master in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        instances[name.lstrip("\\")] = master
    if not instances:
        raise Miss("no instances read from %s" % path)
    return instances


def search(pattern, text, what):
    found = pattern.search(text)
    if not found:
        raise Miss("no %s line" % what)
    return found.groups()


# annotation must be complete apart from entries on cells that the netlist leaves out
def check_annotation(log, sdf_path, instances):
    lines = [line for line in log.splitlines() if line.startswith("[sdf]")]
    if len(lines) != 1:
        raise Miss("%d annotation summaries in the log" % len(lines))
    summary = lines[0]
    matched, cells, not_found, mismatched = map(int, search(SDF_SUMMARY["cells"], summary, "cells"))
    paths, paths_applied = map(int, search(SDF_SUMMARY["iopath"], summary, "IOPATH"))
    wires, wires_applied, unresolved = map(int, search(SDF_SUMMARY["interconnect"], summary, "INTERCONNECT"))
    checks, checks_applied = map(int, search(SDF_SUMMARY["checks"], summary, "TIMINGCHECK"))
    parse_errors = int(search(SDF_SUMMARY["parse"], summary, "parse errors")[0])
    _, _, partial, bare, _ = map(int, search(SDF_SUMMARY["coverage"], summary, "coverage"))
    if matched != cells or not_found or mismatched:
        raise Miss("SDF cells: %d of %d matched, %d not found, %d of another type" % (matched, cells, not_found, mismatched))
    if paths_applied != paths or checks_applied != checks or parse_errors:
        raise Miss("SDF paths %d of %d, checks %d of %d, %d parse errors" % (paths_applied, paths, checks_applied, checks,
                                                                            parse_errors))
    if wires_applied + unresolved != wires:
        raise Miss("SDF wires: %d applied and %d unresolved of %d" % (wires_applied, unresolved, wires))
    macros = sum(1 for master in instances.values() if master.startswith("RM_IHPSG13_"))
    if bare or partial > macros:
        raise Miss("%d instances without delays and %d partly annotated (%d SRAMs)" % (bare, partial, macros))

    absent = 0
    with open(sdf_path) as source:
        for line in source:
            if "(INTERCONNECT " not in line:
                continue
            fields = line.split()
            ends = [split_pin(field)[0] for field in fields[1:3]]
            if any(end is not None and end not in instances for end in ends):
                absent += 1
    if unresolved != absent:
        raise Miss("%d wires unresolved, %d of them lead to cells left out of the netlist" % (unresolved, absent))
    return "%d cells, %d paths, %d checks, %d wires (%d to left-out cells)" % (cells, paths, checks, wires, absent)


# violations after the release are misses, except at the first stage of a
# synchronizer, whose input is asynchronous by design, and at scan lockup
# latches, which feed only scan data pins
def check_violations(report_path, release_ns):
    with open(report_path) as source:
        rows = [line.rstrip("\n").split("\t") for line in source if line.strip()]
    if not rows or rows[0] != TCHK_HEADER:
        raise Miss("timing check report %s has no header" % report_path)
    counts = {"reset": 0, "synchronizer": 0, "lockup": 0}
    misses = []
    for row in rows[1:]:
        if len(row) != len(TCHK_HEADER) or not row[1].startswith(SCOPE) or not row[3].startswith("$"):
            raise Miss("unparsed timing check row: %s" % "\t".join(row))
        name = row[1][len(SCOPE):]
        event_ns = int(row[5]) / 1000.0
        if event_ns < release_ns:
            counts["reset"] += 1
        elif re.search(r"\.stage_1\b", name):
            counts["synchronizer"] += 1
        elif name.startswith("scan_lockup_"):
            counts["lockup"] += 1
        else:
            misses.append("%s on %s at %.3f ns, short by %s ps" % (row[3], name, event_ns, row[7]))
    return len(rows) - 1, counts, misses


def check_run(directory, name, column, instances):
    with open(os.path.join(directory, name + ".log")) as source:
        log = source.read()
    result = {"name": name, "delays": column or "none", "misses": []}
    exit_code = int(search(BENCH["exit"], log, "simulator exit")[0])
    result["wall"] = int(search(BENCH["wall"], log, "wall time")[0])
    limit = float(search(BENCH["limit"], log, "phase limit")[0])
    _, high, _, low = search(BENCH["phases"], log, "clock phase")
    frames, expected, matching, setup, hold = search(BENCH["frames"], log, "drive frame")
    release = float(search(BENCH["release"], log, "reset release")[0])
    result["simulated"] = float(search(BENCH["simulated"], log, "simulated time")[0])
    result.update(limit=limit, high=float(high), low=float(low),
                  frames="%s/%s/%s" % (matching, frames, expected), setup=float(setup), hold=float(hold))
    for line in log.splitlines():
        if line.startswith("SWITCH FAIL"):
            result["misses"].append(line)
    if exit_code != 0 or "SWITCH PASS" not in log:
        result["misses"].append("the testbench did not pass (simulator exit %d)" % exit_code)

    result["violations"] = "-"
    if column:
        sdf_path = os.path.join(directory, name + ".sdf")
        result["annotation"] = check_annotation(log, sdf_path, instances)
        total, counts, misses = check_violations(os.path.join(directory, name + "_tchk.txt"), release)
        summary = BENCH["checks"].search(log)
        if summary and (summary.group(1) != "1ps" or int(summary.group(2)) != total):
            raise Miss("the log counts %s violations in %s, the report %d" % (summary.group(2), summary.group(1), total))
        if not summary and total:
            raise Miss("the log has no timing check summary")
        result["violations"] = "%d (%d in reset, %d first stage, %d lockup)" % (
            total, counts["reset"], counts["synchronizer"], counts["lockup"])
        result["misses"].extend("timing check: " + miss for miss in misses)
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--plain", action="append", default=[], help="run without delays")
    parser.add_argument("--timed", action="append", default=[], help="NAME:min or NAME:max")
    arguments = parser.parse_args()

    runs = [(name, None) for name in arguments.plain]
    for item in arguments.timed:
        name, _, column = item.partition(":")
        if column not in ("min", "max"):
            parser.error("--timed wants NAME:min or NAME:max, not %s" % item)
        runs.append((name, column))
    if not arguments.timed:
        parser.error("no run with delays given")

    failed = False
    try:
        instances = read_netlist(arguments.netlist)
    except (OSError, Miss) as error:
        print("switch check: %s" % error)
        return 1

    print("frames: matching, sent back, measurement frames; setup and hold of the tx pins against rising tx_clk")
    print("%-6s %-6s %6s %9s %9s %7s %7s %7s %8s %5s  %s" % ("run", "delays", "limit", "high (ns)", "low (ns)",
                                                              "frames", "setup", "hold", "sim (us)", "wall",
                                                              "timing checks"))
    results = []
    for name, column in runs:
        try:
            result = check_run(arguments.dir, name, column, instances)
        except (OSError, ValueError, Miss) as error:
            print("%-6s cannot be judged: %s" % (name, error))
            failed = True
            continue
        results.append(result)
        print("%-6s %-6s %6.3f %9.3f %9.3f %7s %7.3f %7.3f %8.1f %4ds  %s" % (
            name, result["delays"], result["limit"], result["high"], result["low"], result["frames"], result["setup"],
            result["hold"], result["simulated"], result["wall"], result["violations"]))
    for result in results:
        if "annotation" in result:
            print("%s annotation: %s" % (result["name"], result["annotation"]))
        for miss in result["misses"][:12]:
            print("%s miss: %s" % (result["name"], miss))
        if len(result["misses"]) > 12:
            print("%s miss: %d more" % (result["name"], len(result["misses"]) - 12))
        failed = failed or bool(result["misses"])
    corners = ", ".join(item.partition(":")[0] for item in arguments.timed)
    print("SWITCH SIMULATION %s (delays at %s)" % ("FAILED" if failed else "PASSED", corners))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
