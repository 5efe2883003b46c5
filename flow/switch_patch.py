#!/usr/bin/env python3
"""Cells and connections that a functional ECO copies from a netlist.

Reads the synthesized netlist of the patched RTL and writes, as a Tcl
fragment for the ECO script, the unit's new registers with the logic in
their fan-in cone and in the fan-in of the unit's kept registers. Cells
that the RTL instantiates by name (kit cells, pads) are kept and mark the
boundary. Each net of the patch is either new or is found in the routed
database at a pin of a kept cell.
"""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\w+)\s*\($")
PIN = re.compile(r"^\s*\.(\w+)\((.*)\),?$")
SYNTHESIZED = re.compile(r"^_\d+_$")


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
        sys.exit(f"switch_patch: no cells of module {top} in {path}")
    return cells


def is_register(master):
    return master.startswith("sg13g2_df") or master.startswith("sg13g2_sdf")


OUTPUTS = {"Y", "X", "Q", "Q_N", "p2c"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="boarfish")
    parser.add_argument("--unit", required=True, help="instance prefix of the unit")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    cells = read_top(args.netlist, args.top)
    prefix = args.unit + "."
    local = re.compile(r"^u_[a-z0-9_]+$")

    # drivers and loads of every net
    drivers = {}
    loads = {}
    for name, cell in cells.items():
        for pin, net in cell["pins"].items():
            if pin in OUTPUTS:
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))

    # the unit's registers
    unit = [name for name in cells if name.startswith(prefix)]
    kept = {name for name in unit if local.match(name[len(prefix):])}
    registers = [name for name in unit if name not in kept and is_register(cells[name]["master"])]
    if not registers:
        sys.exit(f"switch_patch: no new registers under {args.unit}")
    kept_registers = [name for name in kept if is_register(cells[name]["master"])]

    # fan-in cones through synthesized logic
    new = set(registers)
    pending = []
    for name in registers:
        pending.extend(net for pin, net in cells[name]["pins"].items() if pin not in OUTPUTS)
    for name in kept_registers:
        pending.append(cells[name]["pins"]["D"])
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen or net not in drivers:
            continue
        seen.add(net)
        driver = drivers[net][0]
        if driver in new or not SYNTHESIZED.match(driver) or is_register(cells[driver]["master"]):
            continue
        new.add(driver)
        pending.extend(net for pin, net in cells[driver]["pins"].items() if pin not in OUTPUTS)

    # the cone's logic must serve the unit alone
    for name in new - set(registers):
        for pin, net in cells[name]["pins"].items():
            if pin in OUTPUTS:
                for load, _ in loads.get(net, []):
                    if load not in new and load not in kept:
                        sys.exit(f"switch_patch: {name} also drives {load}")

    # synthesized gates get names of the unit, clear of the routed design's
    cell_names = {name: name for name in new}
    for index, name in enumerate(sorted(n for n in new if SYNTHESIZED.match(n))):
        cell_names[name] = f"{prefix}request_gate_{index}"

    # connections
    clock_pins = {"CLK"}
    net_names = {}
    lines = []
    for name in sorted(new):
        lines.append(f"lappend patch_cells [list {{{cell_names[name]}}} {cells[name]['master']}]")
    for name in sorted(new) + sorted(kept_registers):
        for pin, net in sorted(cells[name]["pins"].items()):
            if name in kept and not (pin == "D" and drivers.get(net, ("",))[0] in new):
                continue
            if net.startswith("1'b"):
                sys.exit(f"switch_patch: constant on {name}/{pin}")
            driver = drivers.get(net)
            if driver and driver[0] in new:
                if net not in net_names:
                    base = net if net.startswith(prefix) else f"{prefix}request_{len(net_names)}"
                    net_names[net] = base
                lines.append(f"lappend patch_pins [list {{{cell_names.get(name, name)}}} {pin} new {{{net_names[net]}}}]")
                continue
            # a net from outside: a kept register's pin, else a kept sink, else the driver
            anchors = [load for load in loads.get(net, []) if load[0] not in new]
            anchors.sort(key=lambda load: (not is_register(cells[load[0]]["master"]), load))
            if not anchors and driver:
                anchors = [driver]
            if not anchors:
                sys.exit(f"switch_patch: net {net} on {name}/{pin} has no kept pin")
            kind = "clock" if pin in clock_pins else "at"
            anchor = anchors[0]
            lines.append(f"lappend patch_pins [list {{{cell_names.get(name, name)}}} {pin} {kind} {{{anchor[0]}}} {anchor[1]}]")

    with open(args.output, "w") as out:
        out.write("# generated by flow/switch_patch.py from " + args.netlist + "\n")
        out.write("set patch_cells {}\nset patch_pins {}\n")
        out.write("\n".join(lines) + "\n")
    print(f"switch_patch: {len(registers)} registers and {len(new) - len(registers)} gates, "
          f"{len(net_names)} new nets")


if __name__ == "__main__":
    main()
