#!/usr/bin/env python3
import argparse
import hashlib
import re
import sys
import textwrap
from collections import Counter, defaultdict

PAD_MASTER = re.compile(r"sg13g2_IOPad\w+")
SIDES = ("west", "north", "east", "south")
SUPPLY_NETS = ("VDD", "VSS", "IOVDD", "IOVSS")


def fail(message):
    sys.exit(f"pin_order: {message}")


def sections(text):
    found = {}
    for match in re.finditer(r"^(COMPONENTS|PINS|NETS|SPECIALNETS)\b.*?;(.*?)^END \1", text, re.M | re.S):
        found[match.group(1)] = [entry.strip() for entry in match.group(2).split(";") if entry.strip()]
    for name in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
        if name not in found:
            fail(f"DEF has no {name} section")
    return found


def read_def(path):
    with open(path) as source:
        text = source.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not units or not die:
        fail("DEF has no UNITS or DIEAREA line")
    return int(units.group(1)), tuple(int(value) for value in die.groups()), sections(text)


def read_sizes(paths, dbu):
    sizes = {}
    for path in paths:
        with open(path) as source:
            text = source.read()
        for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", text, re.M | re.S):
            sizes[name] = (round(float(width) * dbu), round(float(height) * dbu))
    return sizes


def components(entries):
    placed = {}
    for entry in entries:
        match = re.match(r"- (\S+) (\S+) .*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", entry, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            placed[name] = (master, int(x), int(y), orient)
    return placed


def box(component, sizes):
    master, x, y, orient = component
    if master not in sizes:
        fail(f"no LEF size for {master}")
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


# net name and the port named in it, for every instance pin on a net
def pin_nets(entries):
    nets = {}
    for entry in entries:
        match = re.match(r"- (\S+)", entry)
        if not match:
            continue
        net = match.group(1)
        for instance, pin in re.findall(r"\( (\S+) (\S+) \)", entry):
            if instance not in ("PIN", "*"):
                nets[(instance, pin)] = net
    return nets


# centre of each port shape of each pin, with its direction and use
def pin_ports(entries):
    ports = {}
    for entry in entries:
        match = re.match(r"- (\S+) \+ NET (\S+)", entry)
        if not match:
            continue
        name = match.group(1)
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        use = re.search(r"\+ USE (\w+)", entry)
        centres = []
        for x0, y0, x1, y1, x, y, orient in re.findall(
                r"\+ LAYER \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", entry):
            if orient != "N":
                fail(f"pin {name} has a port in orientation {orient}")
            centres.append((int(x) + (int(x0) + int(x1)) // 2, int(y) + (int(y0) + int(y1)) // 2))
        ports[name] = (direction.group(1) if direction else "", use.group(1) if use else "SIGNAL", centres)
    return ports


def side_of(centre, die):
    x, y = centre
    distances = {"west": x - die[0], "south": y - die[1], "east": die[2] - x, "north": die[3] - y}
    return min(distances, key=distances.get)


def microns(value, dbu):
    return f"{value / dbu:.3f}".rstrip("0").rstrip(".")


def drive(master):
    match = re.search(r"(\d+)mA$", master)
    return f"{match.group(1)} mA" if match else "none"


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="routed layout")
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs of the pad cells and bond pads")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    dbu, die, found = read_def(arguments.def_file)
    sizes = read_sizes(arguments.lef, dbu)
    placed = components(found["COMPONENTS"])
    nets = pin_nets(found["NETS"])
    nets.update(pin_nets(found["SPECIALNETS"]))
    ports = pin_ports(found["PINS"])

    pads = []
    for name, component in placed.items():
        master = component[0]
        if not PAD_MASTER.fullmatch(master):
            continue
        bond_name = f"IO_BOND_{name}"
        if bond_name not in placed:
            fail(f"pad {name} has no bond pad {bond_name}")
        bond = box(placed[bond_name], sizes)
        centre = ((bond[0] + bond[2]) // 2, (bond[1] + bond[3]) // 2)
        cell = box(component, sizes)
        side = side_of(centre, die)
        along = 1 if side in ("west", "east") else 0
        if not cell[along] <= centre[along] <= cell[along + 2]:
            fail(f"bond pad of {name} does not face its pad cell")
        if side_of(((cell[0] + cell[2]) // 2, (cell[1] + cell[3]) // 2), die) != side:
            fail(f"pad {name} and its bond pad lie on different sides")
        net = nets.get((bond_name, "pad"))
        if net is None:
            fail(f"bond pad {bond_name} is on no net")
        if nets.get((name, "pad"), net) != net:
            fail(f"pad {name} and its bond pad are on different nets")
        port = [pin for pin, (_, _, centres) in ports.items() if centre in centres]
        if len(port) != 1:
            fail(f"bond pad of {name} at {centre} carries {len(port)} pins, not 1")
        pads.append({"name": name, "master": master, "side": side, "centre": centre, "port": port[0],
                     "position": centre[along]})

    if not pads:
        fail("no pad cells in the DEF")
    claimed = Counter(pad["centre"] for pad in pads)
    for pin, (_, _, centres) in ports.items():
        for centre in centres:
            if claimed[centre] != 1:
                fail(f"pin {pin} has a port at {centre} that no single bond pad holds")

    by_side = defaultdict(list)
    for pad in pads:
        by_side[pad["side"]].append(pad)
    for side in by_side:
        by_side[side].sort(key=lambda pad: pad["position"])

    with open(arguments.def_file, "rb") as source:
        digest = hashlib.sha256(source.read()).hexdigest()

    introduction = (
        f"These tables are generated by ``make pin-order`` from the routed layout (DEF SHA-256 "
        f"``{digest[:16]}``). The die is {microns(die[2] - die[0], dbu)} by {microns(die[3] - die[1], dbu)} um. "
        "Positions count from the south on the west and east sides and from the west on the north and "
        "south sides. Bond pad centres are in um from the die's lower left corner, seen from above.")
    lines = [".. generated by flow/pin_order.py (make pin-order) from the routed DEF, do not edit", ""]
    lines += textwrap.wrap(introduction, 76, break_on_hyphens=False) + [""]
    for side in SIDES:
        rows = []
        for index, pad in enumerate(by_side.get(side, []), 1):
            direction, use, _ = ports[pad["port"]]
            kind = use.lower() if use in ("POWER", "GROUND") else direction.lower()
            rows.append((str(index), pad["port"], kind, pad["master"], drive(pad["master"]),
                         microns(pad["centre"][0], dbu), microns(pad["centre"][1], dbu)))
        lines += [f"{side.capitalize()} side, {len(rows)} pads:", ""]
        lines += table(("pos.", "signal", "type", "pad cell", "drive", "x (um)", "y (um)"), rows)
        lines.append("")

    rows = []
    for side in SIDES:
        count = Counter(pad["port"] for pad in by_side.get(side, []) if pad["port"] in SUPPLY_NETS)
        signals = sum(1 for pad in by_side.get(side, []) if pad["port"] not in SUPPLY_NETS)
        rows.append((side, *(str(count[net]) for net in SUPPLY_NETS), str(signals), str(len(by_side.get(side, [])))))
    lines += ["Supply and signal pads per side:", ""]
    lines += table(("side", "VDD", "VSS", "IOVDD", "IOVSS", "signal", "all"), rows)

    with open(arguments.output, "w") as target:
        target.write("\n".join(lines) + "\n")
    print(f"pin_order: {len(pads)} pads, "
          + ", ".join(f"{side} {len(by_side.get(side, []))}" for side in SIDES)
          + f", written to {arguments.output}")


if __name__ == "__main__":
    main()
