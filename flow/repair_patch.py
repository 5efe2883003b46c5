#!/usr/bin/env python3
"""Cells and connections of a functional ECO, from a synthesized netlist.

Reads the netlist of the patched RTL and writes, as a Tcl fragment for
flow/repair_eco.tcl, the cells whose inputs the patch changes (registers
and named kit cells matched by the given patterns) with the synthesized
logic of their input cones. A cone ends at a register, a named cell, a
macro or a constant. Each input of the copied logic is either a net of
the copy or a pin of a cell that the routed design holds under the same
name. Registers that the routed design lacks are added; the clock pins
of added registers name the cell that drives their clock.
"""

import argparse
import fnmatch
import re
import sys

INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\w+)\s*\($")
PIN = re.compile(r"^\s*\.(\w+)\((.*)\),?$")
SYNTHESIZED = re.compile(r"^_\d+_$")
OUTPUTS = {"Y", "X", "Q", "Q_N", "L_HI", "L_LO", "GCLK", "p2c", "A_DOUT", "B_DOUT"}
CLOCK_PINS = {"CLK", "GATE"}


def plain(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


def read_top(path, top):
    cells = {}
    inside = False
    current = None
    with open(path) as netlist:
        for line in netlist:
            if line.startswith("module "):
                inside = line.split()[1].split("(")[0] == top
                continue
            if not inside:
                continue
            if line.startswith("endmodule"):
                break
            match = INSTANCE.match(line)
            if match:
                current = plain(match.group(2))
                cells[current] = {"master": match.group(1), "pins": {}}
                continue
            match = PIN.match(line)
            if match and current is not None:
                cells[current]["pins"][match.group(1)] = plain(match.group(2))
            elif line.strip() == ");":
                current = None
    if not cells:
        sys.exit(f"repair_patch: no cells of module {top} in {path}")
    return cells


def read_components(path):
    names = set()
    inside = False
    with open(path) as layout:
        for line in layout:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                names.add(line.split()[1].replace("\\", ""))
    if not names:
        sys.exit(f"repair_patch: no components in {path}")
    return names


def is_register(master):
    return master.startswith(("sg13g2_df", "sg13g2_sdf", "sg13g2_dl"))


def is_output(cell, pin):
    return pin in OUTPUTS or pin.startswith(("A_DOUT", "B_DOUT"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="boarfish")
    parser.add_argument("--def", dest="def_file", required=True, help="the routed design")
    parser.add_argument("--target", action="append", required=True, help="instance name pattern")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    cells = read_top(args.netlist, args.top)
    existing = read_components(args.def_file)

    # A register keeps its name where only its kind of flip-flop, the
    # suffix after '$', differs between the netlists.
    by_base = {}
    for name in existing:
        if "$" in name:
            by_base.setdefault(name.split("$")[0], []).append(name)

    def routed_name(name):
        if name in existing:
            return name
        matches = by_base.get(name.split("$")[0], []) if "$" in name else []
        return matches[0] if len(matches) == 1 else None

    drivers = {}
    loads = {}
    for name, cell in cells.items():
        for pin, net in cell["pins"].items():
            if is_output(cell, pin):
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))

    targets = sorted(name for name in cells
                     if any(fnmatch.fnmatchcase(name, pattern) for pattern in args.target)
                     and not SYNTHESIZED.match(name))
    if not targets:
        sys.exit("repair_patch: the patterns match no cell")
    for pattern in args.target:
        if not any(fnmatch.fnmatchcase(name, pattern) for name in targets):
            sys.exit(f"repair_patch: pattern {pattern} matches no cell")
    added = [name for name in targets if routed_name(name) is None]
    for name in added:
        if not is_register(cells[name]["master"]):
            sys.exit(f"repair_patch: {name} is not in the routed design and is no register")

    # synthesized logic in the input cones of the targets
    copy = set()
    pending = []
    for name in targets:
        for pin, net in cells[name]["pins"].items():
            if not is_output(cells[name], pin) and pin not in CLOCK_PINS:
                pending.append(net)
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen or net not in drivers:
            continue
        seen.add(net)
        driver = drivers[net][0]
        if driver in copy or not SYNTHESIZED.match(driver) or is_register(cells[driver]["master"]):
            continue
        copy.add(driver)
        pending.extend(n for p, n in cells[driver]["pins"].items() if not is_output(cells[driver], p))

    # an added register may feed only the targets and the copied logic
    for name in added:
        for pin, net in cells[name]["pins"].items():
            if is_output(cells[name], pin):
                for load, _ in loads.get(net, []):
                    if load not in copy and load not in targets:
                        sys.exit(f"repair_patch: added register {name} also drives {load}")

    # names of the copied gates and their nets, clear of the routed design's
    new_cells = set(copy) | set(added)
    cell_names = {name: name for name in added}
    for index, name in enumerate(sorted(copy, key=lambda n: int(n.strip("_")))):
        cell_names[name] = f"repair_gate_{index}"
    net_names = {}

    lines = []
    for name in sorted(new_cells, key=lambda n: cell_names[n]):
        kind = "register" if name in added else "gate"
        lines.append(f"lappend patch_cells [list {{{cell_names[name]}}} {cells[name]['master']} {kind}]")
    for name in targets:
        if name not in added:
            cell_names[name] = routed_name(name)
            lines.append(f"lappend patch_targets {{{cell_names[name]}}}")

    ties = 0
    for name in sorted(new_cells | set(targets), key=lambda n: cell_names.get(n, n)):
        cell = cells[name]
        for pin, net in sorted(cell["pins"].items()):
            if name not in new_cells and (is_output(cell, pin) or pin in CLOCK_PINS):
                continue
            label = cell_names.get(name, name)
            if net in ("1'b0", "1'b1"):
                lines.append(f"lappend patch_pins [list {{{label}}} {pin} tie {net[-1]}]")
                ties += 1
                continue
            driver = drivers.get(net)
            if is_output(cell, pin):
                if net not in net_names:
                    net_names[net] = f"repair_net_{len(net_names)}"
                lines.append(f"lappend patch_pins [list {{{label}}} {pin} new {{{net_names[net]}}}]")
                continue
            if driver is None:
                sys.exit(f"repair_patch: net {net} on {name}/{pin} has no driver")
            if driver[0] in new_cells:
                if net not in net_names:
                    net_names[net] = f"repair_net_{len(net_names)}"
                lines.append(f"lappend patch_pins [list {{{label}}} {pin} new {{{net_names[net]}}}]")
                continue
            anchor = routed_name(driver[0])
            if anchor is None:
                sys.exit(f"repair_patch: {driver[0]}, driving {name}/{pin}, is not in the routed design")
            kind = "clock" if pin in CLOCK_PINS else "at"
            lines.append(f"lappend patch_pins [list {{{label}}} {pin} {kind} {{{anchor}}} {driver[1]}]")

    with open(args.output, "w") as out:
        out.write("# generated by flow/repair_patch.py from " + args.netlist + "\n")
        out.write("set patch_cells {}\nset patch_targets {}\nset patch_pins {}\n")
        out.write("\n".join(lines) + "\n")
    print(f"repair_patch: {len(targets)} targets ({len(added)} added registers), "
          f"{len(copy)} gates, {len(net_names)} new nets, {ties} constant pins")


if __name__ == "__main__":
    main()
