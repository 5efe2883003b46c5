#!/usr/bin/env python3
"""Bound the capacitance that the GDS metal fill adds to routed nets, and write parasitics with it."""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from classify_paths import Layout, ReportError, need, plain, read_lef  # noqa: E402

VACUUM = 8.854e-3  # fF/um
ROUTED = ["Metal2", "Metal3", "Metal4", "Metal5"]
FILLED = ["Metal1", "Metal2"]
# spacing of fill to any drawn shape on its layer, from finish_gds.py
# (METAL_KEEP with the fill cell's inset)
FILL_SPACING = 0.5
# A fill edge is wider than a wire, so the plate term is raised by half for
# the field that ends on its top and bottom faces.
EDGE_FRINGE = 1.5
LAYER_NUMBERS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}
FILLER = 22
RESOLUTION = 0.1


def read_stack(path):
    """Bottom and top height of each conductor, and the permittivity, from the kit's ITF."""
    entries = []
    for line in open(need(path)):
        match = re.match(r"\s*(DIELECTRIC|CONDUCTOR)\s+(\S+)\s*\{([^}]*)\}", line)
        if match:
            fields = dict(re.findall(r"(\w+)\s*=\s*([-\w.]+)", match.group(3)))
            entries.append((match.group(1), match.group(2), fields))
    if not entries:
        raise ReportError(f"{path}: no layers")

    # The ITF lists layers from the top, and each conductor sits at the
    # bottom of the dielectric listed just above it.
    stack = {}
    permittivity = []
    level = 0.0
    for kind, name, fields in reversed(entries):
        thickness = float(fields["THICKNESS"])
        if kind == "DIELECTRIC":
            level += thickness
            if name.startswith("ox"):
                permittivity.append(float(fields["ER"]))
        else:
            stack[name] = (level, level + thickness)
    missing = [name for name in ROUTED + FILLED + ["Activ"] if name not in stack]
    if missing or not permittivity:
        raise ReportError(f"{path}: no conductor {missing} or no oxide")
    return stack, max(permittivity)


def ground(width, thickness, height):
    """Wire over a plane, per um (Sakurai and Tamaru)."""
    return 1.15 * width / height + 2.80 * (thickness / height) ** 0.222


def added_capacitance(stack, permittivity, width):
    """Worst added fF/um on each routed layer, with floating fill taken as grounded."""
    epsilon = permittivity * VACUUM
    surface = stack["Activ"][1]
    added = {}
    for layer in ROUTED:
        bottom, top = stack[layer]
        thickness = top - bottom
        lateral = 2 * EDGE_FRINGE * thickness / FILL_SPACING if layer in FILLED else 0.0
        below = nearest_fill_below(layer)
        vertical = 0.0
        if below:
            vertical = (ground(width, thickness, bottom - stack[below][1])
                        - ground(width, thickness, bottom - surface))
        added[layer] = {"lateral": lateral * epsilon, "vertical": vertical * epsilon, "below": below}
    return added


def nearest_fill_below(layer):
    order = list(LAYER_NUMBERS)
    below = [name for name in FILLED if order.index(name) < order.index(layer)]
    return below[-1] if below else ""


def fill_raster(gds, top_name):
    """Fill of each filled layer as a bitmap of RESOLUTION um pixels, in the layout's frame."""
    import klayout.db as db
    import numpy

    layout = db.Layout()
    options = db.LoadLayoutOptions()
    options.layer_map = db.LayerMap()
    for name in FILLED:
        number = LAYER_NUMBERS[name]
        options.layer_map.map(db.LayerInfo(number, FILLER), layout.layer(number, FILLER))
    options.create_other_layers = False
    layout.read(need(gds), options)
    top = layout.cell(top_name) if top_name else layout.top_cells()[0]
    if top is None:
        raise ReportError(f"{gds}: no cell {top_name}")
    box = top.dbbox()
    if box.left < 0 or box.bottom < 0:
        raise ReportError(f"{gds}: layout extends below the origin")
    width = int(box.right / RESOLUTION) + 2
    height = int(box.top / RESOLUTION) + 2
    rasters = {}
    for name in FILLED:
        index = layout.find_layer(LAYER_NUMBERS[name], FILLER)
        bitmap = numpy.zeros((height, width), dtype=bool)
        shapes = 0
        if index is not None:
            iterator = top.begin_shapes_rec(index)
            while not iterator.at_end():
                fill = iterator.shape().dbbox().transformed(iterator.dtrans())
                bitmap[int(round(fill.bottom / RESOLUTION)):int(round(fill.top / RESOLUTION)),
                       int(round(fill.left / RESOLUTION)):int(round(fill.right / RESOLUTION))] = True
                shapes += 1
                iterator.next()
        if shapes == 0:
            raise ReportError(f"{gds}: no {name} fill")
        rasters[name] = bitmap
        print(f"{name} fill: {shapes} shapes, {bitmap.sum() * RESOLUTION ** 2:.0f} um2")
    return rasters


def covered(bitmap, x1, y1, x2, y2):
    """Share of a horizontal or vertical line that lies on fill."""
    line = line_pixels(bitmap, x1, y1, x2, y2)
    return line.mean() if line.size else 0.0


def beside(bitmap, x1, y1, x2, y2, half_width):
    """Mean over both sides of the share of a wire that has fill within the near band."""
    offsets = [half_width + FILL_SPACING + step for step in (0.05, 0.15, 0.25)]
    shares = []
    for sign in (-1, 1):
        lines = []
        for offset in offsets:
            if y1 == y2:
                lines.append(line_pixels(bitmap, x1, y1 + sign * offset, x2, y2 + sign * offset))
            else:
                lines.append(line_pixels(bitmap, x1 + sign * offset, y1, x2 + sign * offset, y2))
        merged = lines[0]
        for line in lines[1:]:
            merged = merged | line
        shares.append(merged.mean() if merged.size else 0.0)
    return sum(shares) / 2


def line_pixels(bitmap, x1, y1, x2, y2):
    if y1 == y2:
        row = int(y1 / RESOLUTION)
        first, last = sorted((int(x1 / RESOLUTION), int(x2 / RESOLUTION)))
        return bitmap[row, first:last + 1]
    column = int(x1 / RESOLUTION)
    first, last = sorted((int(y1 / RESOLUTION), int(y2 / RESOLUTION)))
    return bitmap[first:last + 1, column]


def rewrite_spef(source, target, c_unit, per_net):
    """Copy the parasitics with / as divider, escaped slashes in names, a corner's unit and added ground caps."""
    names = {}
    in_map = False
    added_total = 0.0
    nets_changed = 0
    with open(need(source)) as handle, open(target, "w") as out:
        lines = iter(handle)
        for line in lines:
            if line.startswith("*DIVIDER"):
                out.write("*DIVIDER /\n")
                continue
            if line.startswith("*C_UNIT") and c_unit is not None:
                out.write(f"*C_UNIT {c_unit} PF\n")
                continue
            if line.startswith("*NAME_MAP"):
                in_map = True
                out.write(line)
                continue
            if in_map and re.match(r"^\*\d+ ", line):
                index, name = line.split(maxsplit=1)
                name = name.strip()
                names[index] = plain(name)
                out.write(f"{index} {name.replace('/', chr(92) + '/')}\n")
                continue
            if line.startswith("*PORTS") or line.startswith("*D_NET"):
                in_map = False
            if not line.startswith("*D_NET"):
                out.write(line)
                continue
            block = [line]
            for line in lines:
                block.append(line)
                if line.startswith("*END"):
                    break
            header = block[0].split()
            net = names.get(header[1], header[1])
            extra = per_net(net)
            if extra <= 0.0:
                out.writelines(block)
                continue
            nets_changed += 1
            added_total += extra
            out.writelines(add_ground(block, extra))
    return nets_changed, added_total


def add_ground(block, extra):
    header = block[0].split()
    header[2] = f"{float(header[2]) + extra:.6g}"
    result = [" ".join(header) + "\n"]
    start = next((number for number, line in enumerate(block) if line.startswith("*CAP")), None)
    if start is None:
        raise ReportError(f"net {header[1]} has no *CAP section")
    stop = next(number for number in range(start + 1, len(block)) if block[number].startswith("*"))
    grounded = [number for number in range(start + 1, stop) if len(block[number].split()) == 3]
    total = sum(float(block[number].split()[2]) for number in grounded)
    body = list(block[1:])
    if total > 0.0:
        for number in grounded:
            index, node, value = block[number].split()
            value = float(value)
            body[number - 1] = f"{index} {node} {value + extra * value / total:.6g}\n"
    else:
        node = None
        for number in range(start + 1, stop):
            words = block[number].split()
            if len(words) >= 3:
                node = words[1]
                break
        if node is None:
            conn = [line.split()[1] for line in block if line.startswith("*I ") or line.startswith("*P ")]
            if not conn:
                raise ReportError(f"net {header[1]} has no node for the added capacitance")
            node = conn[0]
        indices = [int(block[number].split()[0]) for number in range(start + 1, stop) if block[number].split()]
        body.insert(stop - 1, f"{max(indices, default=0) + 1} {node} {extra:.6g}\n")
    return result + body


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("spef_in")
    parser.add_argument("spef_out")
    parser.add_argument("--c-unit", help="corner's capacitance unit in pF, written into the header")
    parser.add_argument("--def", dest="def_file", help="routed layout, for the length of each net by layer")
    parser.add_argument("--lef", nargs="*", default=[])
    parser.add_argument("--itf", help="the kit's layer stack")
    parser.add_argument("--gds", help="filled GDS, to add capacitance only where fill lies beside or under a segment")
    parser.add_argument("--top", default="")
    parser.add_argument("--wire-width", type=float, default=0.2)
    arguments = parser.parse_args()
    try:
        extra = {}
        names = None
        if arguments.def_file:
            if not arguments.itf:
                raise ReportError("--def needs --itf")
            stack, permittivity = read_stack(arguments.itf)
            added = added_capacitance(stack, permittivity, arguments.wire_width)
            for layer in ROUTED:
                print(f"{layer}: at most {added[layer]['lateral']:.4f} fF/um beside fill on both sides, "
                      f"{added[layer]['vertical']:.4f} fF/um over {added[layer]['below'] or 'no'} fill")
            layout = Layout(arguments.def_file, read_lef(arguments.lef), segments=bool(arguments.gds))
            names = set(layout.nets)
            rasters = fill_raster(arguments.gds, arguments.top) if arguments.gds else None
            totals = {layer: [0.0, 0.0, 0.0] for layer in ROUTED}
            for net, entry in layout.nets.items():
                if rasters is None:
                    extra[net] = sum(entry["length"].get(layer, 0.0)
                                     * (added[layer]["lateral"] + added[layer]["vertical"]) for layer in ROUTED)
                    continue
                capacitance = 0.0
                for layer, x1, y1, x2, y2 in entry["segments"]:
                    if layer not in added:
                        continue
                    length = abs(x2 - x1) + abs(y2 - y1)
                    below = added[layer]["below"]
                    over = covered(rasters[below], x1, y1, x2, y2) if below else 0.0
                    side = beside(rasters[layer], x1, y1, x2, y2, arguments.wire_width / 2) \
                        if layer in rasters else 0.0
                    capacitance += length * (side * added[layer]["lateral"] + over * added[layer]["vertical"])
                    totals[layer][0] += length
                    totals[layer][1] += length * side
                    totals[layer][2] += length * over
                extra[net] = capacitance
            if rasters is not None:
                for layer, (length, side, over) in totals.items():
                    print(f"{layer}: {length:.0f} um routed, {side / length:.3f} beside fill, "
                          f"{over / length:.3f} over fill (length-weighted)")

        missing = []

        def per_net(net):
            if names is not None and net not in names:
                missing.append(net)
            return extra.get(net, 0.0) * 1e-3

        changed, total = rewrite_spef(arguments.spef_in, arguments.spef_out, arguments.c_unit, per_net)
        if missing:
            raise ReportError(f"{len(missing)} nets of the parasitics are not in the DEF, first {missing[0]}")
        print(f"{arguments.spef_out}: {changed} nets with added capacitance, {total:.3f} pF in file units")
    except ReportError as error:
        print(f"fill_bound: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
