#!/usr/bin/env python3
import argparse
import csv
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

UNITS = [f"lanes, bank {bank}" for bank in range(8)] + [
    "array quadrants and root",
    "operand spine",
    "register file",
    "sequencer",
    "coefficient banks",
    "horizon banks",
    "capture",
    "rx strip and elastic buffer",
    "transmit group",
    "configuration ring",
    "reset control",
    "clock entry",
    "clock tree, shared",
    "pads",
    "physical cells",
    "unassigned",
]

REPAIR_PREFIXES = ["hold", "rebuffer", "fanout", "max_cap", "load_slew", "remap"]


def read_tsv(path):
    with open(path, newline="") as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def table(header, rows):
    cells = [[str(value) for value in row] for row in [header] + rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(cells[0], widths)).rstrip(), rule]
    for row in cells[1:]:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines) + "\n"


def mw(watts):
    return f"{watts * 1e3:.3f}"


def is_register(master):
    return bool(re.match(r"sg13g2_(s?df|dll)", master))


def cell_class(name, master, clock):
    if clock is not None:
        return "clock " + clock["kind"]
    if master.startswith("RM_IHPSG13"):
        return "macro"
    if master.startswith("sg13g2_IOPad") or name.startswith("IO_"):
        return "pad"
    if is_register(master):
        return "register"
    for prefix in REPAIR_PREFIXES:
        if name.startswith(prefix):
            return "repair " + prefix
    if master.startswith("sg13g2_dlygate"):
        return "repair dlygate"
    if re.match(r"sg13g2_(antenna|fill|decap|tap)", master) or master.startswith("sg13g2_Filler"):
        return "physical"
    return "combinational"


def main():
    parser = argparse.ArgumentParser(description="tables of the power breakdown record")
    parser.add_argument("run", type=Path, help="sign-off run folder (report.json, power/instances.tsv)")
    parser.add_argument("work", type=Path, help="folder of power_breakdown.tcl's tables")
    parser.add_argument("--timing", type=Path, help="folder of a run with MODE_SDC, for leaf arrivals")
    parser.add_argument("--plan", type=Path, help="write a resize plan of the early leaves to this file")
    parser.add_argument("--guard", type=float, default=0.1,
                        help="ns that a resized leaf's sinks must stay under the latest of its root")
    args = parser.parse_args()

    figures = json.loads((args.run / "report.json").read_text())["figures"]
    instances = {row["instance"]: row for row in read_tsv(args.run / "power" / "instances.tsv")}
    units = {row["instance"]: row for row in read_tsv(args.work / "units.tsv")}
    clock_cells = {row["instance"]: row for row in read_tsv(args.work / "clock_cells.tsv")}
    clock_nets = read_tsv(args.work / "clock_nets.tsv")
    registers = read_tsv(args.work / "registers.tsv")
    rules = read_tsv(args.work / "rules.tsv")

    missing = [name for name in instances if name not in units]
    if missing:
        sys.exit(f"power breakdown: {len(missing)} instances of the power table have no unit, first {missing[0]}")
    missing = [name for name in clock_cells if name not in instances]
    if missing:
        sys.exit(f"power breakdown: clock cell {missing[0]} is not in the power table")

    power = {name: {key: float(row[key]) for key in ("internal_w", "switching_w", "leakage_w", "total_w")}
             for name, row in instances.items()}
    total = sum(entry["total_w"] for entry in power.values())
    if abs(total * 1e3 - figures["power_mw"]) > 1e-3 * figures["power_mw"]:
        sys.exit(f"power breakdown: instances add up to {total * 1e3:.3f} mW, sign-off reports {figures['power_mw']:.3f}")

    # sign-off groups
    print("Sign-off groups (mW)\n")
    rows = [[key.replace("_mw", "").replace("_", " "), f"{figures[key]:.3f}"] for key in (
        "power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
        "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "pad_power_mw")]
    print(table(["group", "mW"], rows))

    # by unit
    by_unit = defaultdict(lambda: defaultdict(float))
    counts = defaultdict(int)
    for name, entry in power.items():
        unit = units[name]["unit"]
        if unit not in UNITS:
            sys.exit(f"power breakdown: unit {unit!r} of {name} is not in the record's list")
        master = units[name]["master"]
        clock = clock_cells.get(name)
        counts[unit] += 1
        if clock is not None and clock["kind"] != "entry":
            column = "tree"
        elif is_register(master):
            column = "registers"
        elif master.startswith("RM_IHPSG13"):
            column = "macros"
        else:
            column = "other"
        by_unit[unit][column] += entry["total_w"]
        by_unit[unit]["total"] += entry["total_w"]
    print("By unit, tree cells booked to the unit of their sinks (mW)\n")
    rows = []
    for unit in UNITS:
        if counts[unit] == 0:
            continue
        values = by_unit[unit]
        rows.append([unit, counts[unit], mw(values["registers"]), mw(values["tree"]), mw(values["macros"]),
                     mw(values["other"]), mw(values["total"]), f"{100 * values['total'] / total:.1f}"])
    rows.append(["total", sum(counts.values()), *(mw(sum(by_unit[unit][column] for unit in UNITS))
                 for column in ("registers", "tree", "macros", "other", "total")), "100.0"])
    print(table(["unit", "cells", "registers", "clock tree", "macros", "other", "total", "%"], rows))

    # tree cells by level and drive
    levels = defaultdict(lambda: [0, 0.0, 0.0])
    for name, clock in clock_cells.items():
        if clock["kind"] not in ("tree", "gate"):
            continue
        level = int(clock["level"])
        key = (min(level, 9), clock["master"])
        levels[key][0] += 1
        levels[key][1] += power[name]["internal_w"]
        levels[key][2] += power[name]["switching_w"]
    print("Tree cells and clock gates by level from their root and by master (mW, level 9 and deeper in one row)\n")
    rows = [[level if level < 9 else "9+", master, count, mw(internal), mw(switching), mw(internal + switching)]
            for (level, master), (count, internal, switching) in sorted(levels.items())]
    print(table(["level", "master", "cells", "internal", "switching", "total"], rows))

    # by cell class
    classes = defaultdict(lambda: [0, 0.0])
    masters = defaultdict(lambda: [0, 0.0, 0.0])
    for name, entry in power.items():
        master = units[name]["master"]
        kind = cell_class(name, master, clock_cells.get(name))
        classes[kind][0] += 1
        classes[kind][1] += entry["total_w"]
        if kind == "register":
            masters[master][0] += 1
            masters[master][1] += entry["internal_w"]
            masters[master][2] += entry["total_w"]
    print("By cell class (mW)\n")
    rows = [[kind, count, mw(watts)] for kind, (count, watts) in sorted(classes.items(), key=lambda item: -item[1][1])]
    print(table(["class", "cells", "total"], rows))
    print("Registers by master (mW)\n")
    rows = [[master, count, mw(internal), mw(watts)] for master, (count, internal, watts) in
            sorted(masters.items(), key=lambda item: -item[1][2])]
    print(table(["master", "cells", "internal", "total"], rows))

    # clock network: cell internal and net switching, wire and pin shares
    nets_by_driver = {row["driver"]: row for row in clock_nets}
    split = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for name, clock in clock_cells.items():
        if clock["master"].startswith("sg13g2_IOPad"):
            continue
        net = nets_by_driver.get(name)
        if net is None:
            sys.exit(f"power breakdown: no clock net driven by {name}")
        wire = float(net["wire_pf"])
        pin = float(net["pin_pf"])
        switching = power[name]["switching_w"]
        key = "entry" if clock["kind"] == "entry" else ("gated" if clock["unit"].startswith("lanes") and
                                                        "u_array" in name else "ungated")
        split[key][0] += 1
        split[key][1] += power[name]["internal_w"]
        split[key][2] += switching
        split[key][3] += switching * wire / (wire + pin) if wire + pin > 0 else 0.0
        split[key][4] += switching * pin / (wire + pin) if wire + pin > 0 else 0.0
    print("Clock network cells: internal power and the switching of the nets they drive (mW)\n")
    rows = [[key, count, mw(internal), mw(switching), mw(wire), mw(pin)]
            for key, (count, internal, switching, wire, pin) in sorted(split.items())]
    sums = [sum(values[column] for values in split.values()) for column in range(5)]
    rows.append(["total", sums[0], mw(sums[1]), mw(sums[2]), mw(sums[3]), mw(sums[4])])
    print(table(["cells", "count", "internal", "net switching", "wire share", "pin share"], rows))

    # nets by rule and tree position; a leaf net drives sinks alone
    by_rule = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    fit = defaultdict(list)
    for net in clock_nets:
        driver = clock_cells.get(net["driver"])
        if driver is None or driver["master"].startswith("sg13g2_IOPad"):
            continue
        position = "leaf" if driver["sinks"] == driver["fanout"] else "upper"
        entry = by_rule[(net["rule"], position)]
        entry[0] += 1
        entry[1] += float(net["wire_pf"])
        entry[2] += float(net["pin_pf"])
        entry[3] += float(net["length_um"])
        lengths = dict((part.split("=")[0], float(part.split("=")[1])) for part in net["layers"].split(";") if part)
        fit[net["rule"]].append((lengths, float(net["wire_pf"])))
    print("Clock nets by routing rule and position (typical extraction)\n")
    rows = [[rule, position, count, f"{wire:.2f}", f"{pin:.2f}", f"{length / 1e3:.1f}",
             f"{1e3 * wire / length:.4f}" if length else "n/a"]
            for (rule, position), (count, wire, pin, length) in sorted(by_rule.items())]
    print(table(["rule", "position", "nets", "wire pF", "pin pF", "length mm", "wire fF/um"], rows))

    # wire capacitance per um and layer, least squares over each rule's nets
    layers = ["Metal2", "Metal3", "Metal4", "Metal5"]
    rows = []
    for rule, samples in sorted(fit.items()):
        size = len(layers)
        normal = [[0.0] * (size + 1) for _ in range(size)]
        for lengths, wire in samples:
            vector = [lengths.get(layer, 0.0) for layer in layers]
            for i in range(size):
                for j in range(size):
                    normal[i][j] += vector[i] * vector[j]
                normal[i][size] += vector[i] * wire
        for column in range(size):
            pivot = max(range(column, size), key=lambda row: abs(normal[row][column]))
            normal[column], normal[pivot] = normal[pivot], normal[column]
            if normal[column][column] == 0:
                sys.exit(f"power breakdown: no {layers[column]} length on {rule} nets to fit")
            for row in range(size):
                if row != column:
                    factor = normal[row][column] / normal[column][column]
                    normal[row] = [a - factor * b for a, b in zip(normal[row], normal[column])]
        values = [normal[i][size] / normal[i][i] for i in range(size)]
        rows.append([rule, len(samples)] + [f"{1e3 * value:.4f}" for value in values])
    print("Clock net wire capacitance per um by layer, fitted over each rule's nets (fF/um)\n")
    print(table(["rule", "nets"] + layers, rows))
    print("Non-default rule against the layers' default width and spacing (um)\n")
    rows = [[row["rule"], row["layer"], row["width_um"], row["spacing_um"], row["default_width_um"],
             row["default_spacing_um"]] for row in rules]
    print(table(["rule", "layer", "width", "spacing", "default width", "default spacing"], rows))

    # register clock pins by unit, and how often their outputs change
    clock_pins = defaultdict(lambda: [0, 0.0, 0.0])
    for row in registers:
        name = row["instance"]
        clock_rate = float(row["clock_per_s"])
        changes = float(row["output_per_s"]) / (clock_rate / 2) if clock_rate > 0 else 0.0
        entry = clock_pins[row["unit"]]
        entry[0] += 1
        entry[1] += power[name]["internal_w"]
        entry[2] += min(changes, 1.0)
    print("Register internal power by unit, and the share of clock cycles in which the output changes\n")
    rows = [[unit, count, mw(internal), f"{100 * changes / count:.2f}"]
            for unit, (count, internal, changes) in sorted(clock_pins.items(), key=lambda item: -item[1][1])]
    print(table(["unit", "registers", "internal mW", "changes %"], rows))

    # what-if resizes
    whatif = args.work / "whatif.tsv"
    if whatif.exists():
        cases = read_tsv(whatif)
        base = float(cases[0]["power_w"])
        print("What-if resizes of ungated buf_8 tree cells, typical corner, activity unchanged (estimates)\n")
        rows = [[case["case"], case["cells"], case["master"] or ("as built" if case["case"] == "baseline" else "per plan"),
                 mw(float(case["power_w"])),
                 mw(base - float(case["power_w"]))] for case in cases]
        print(table(["cells", "count", "to", "power mW", "saving mW"], rows))
    if args.timing:
        leaves = read_tsv(args.timing / "leaves.tsv")
        columns = [key for key in leaves[0] if key not in ("instance", "root", "fanout")]
        roots = sorted({row["root"] for row in leaves})
        print("Latest and earliest sink clock arrival under the ungated buf_8 leaves, per root, at the timing run's corner (ns)\n")
        rows = []
        for column in columns:
            for root in roots:
                values = [float(row[column]) for row in leaves if row["root"] == root]
                rows.append([column, root, len(values), f"{min(values):.3f}", f"{max(values):.3f}"])
        print(table(["case", "root", "leaves", "earliest", "latest"], rows))
        if args.plan:
            write_plan(args.timing, args.plan, args.guard)


def write_plan(timing, path, guard):
    leaves = read_tsv(timing / "leaves.tsv")
    columns = {key.strip(): key for key in leaves[0]}
    for needed in ("baseline", "leaves sg13g2_buf_4", "leaves sg13g2_buf_2"):
        if needed not in columns:
            sys.exit(f"power breakdown: no column {needed!r} in {timing / 'leaves.tsv'}")
    latest = defaultdict(float)
    for row in leaves:
        latest[row["root"]] = max(latest[row["root"]], float(row[columns["baseline"]]))

    # the smallest buffer whose sinks stay clear of the latest sink of the root
    lines = []
    for row in leaves:
        bound = latest[row["root"]] - guard
        for master in ("sg13g2_buf_2", "sg13g2_buf_4"):
            if float(row[columns["leaves " + master]]) <= bound:
                lines.append(f"{row['instance']} {master}\n")
                break
    path.write_text("".join(lines))
    print(f"power breakdown: {len(lines)} of {len(leaves)} leaves in {path}", file=sys.stderr)


if __name__ == "__main__":
    main()
