import argparse
import collections
import re

import klayout.db as db

from picture import Drawing, outline, placement, plain, read_def, read_macros, text

ROOT_CELL = "u_controller.u_core_clock_mux.u_mux"
SELECT_INVERTER = "u_controller.u_core_clock_mux.u_select_n"
SCAN_GATE = "u_controller.u_core_clock_mux.u_gate_1"
SEQUENTIAL = re.compile(r"^sg13g2_(s?df|dl|sdl)|^RM_IHPSG13")
# trunk to leaves
LEVEL_COLOURS = ["#1b0c41", "#4a0c6b", "#781c6d", "#a52c60", "#cf4446", "#ed6925", "#f0a000", "#4a9e2f",
                 "#1f8a8a", "#2060c0"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=800)
    arguments = parser.parse_args()

    sizes, outputs, pin_points = read_macros(arguments.lef)
    die, components, nets, net_use, _ = read_def(arguments.def_file)

    driver = {}
    nets_of = collections.defaultdict(list)
    for name, pins in nets.items():
        for cell, pin in pins:
            if cell in components:
                nets_of[cell].append((pin, name))
                if pin in outputs[components[cell][0]]:
                    driver[name] = cell
    if ROOT_CELL not in components:
        raise SystemExit(f"{ROOT_CELL} is not in {arguments.def_file}")
    roots = [name for pin, name in nets_of[ROOT_CELL] if pin in outputs[components[ROOT_CELL][0]]]
    if len(roots) != 1:
        raise SystemExit(f"{ROOT_CELL} drives {len(roots)} nets")

    def centre(cell, pin=None):
        point = pin_points[components[cell][0]].get(pin)
        if point is None:
            return outline(components[cell], sizes).center()
        return placement(components[cell], sizes) * point

    # tree below the root, a level for every buffer, inverter or gate
    edges = []
    sinks = []
    levels = {roots[0]: 0}
    nodes = collections.Counter()
    queue = collections.deque(roots)
    while queue:
        net = queue.popleft()
        source = driver[net]
        for cell, pin in nets[net]:
            if cell == source or cell not in components:
                continue
            edges.append((levels[net], centre(source), centre(cell, pin)))
            kind = components[cell][0]
            followed = [name for out, name in nets_of[cell]
                        if out in outputs[kind] and net_use.get(name) == "CLOCK"]
            if SEQUENTIAL.match(kind) or not followed:
                sinks.append(centre(cell, pin))
                continue
            nodes[levels[net] + 1] += 1
            for name in followed:
                if name not in levels:
                    levels[name] = levels[net] + 1
                    queue.append(name)
    depth = max(levels.values()) + 1
    if depth > len(LEVEL_COLOURS):
        raise SystemExit(f"the tree has {depth} levels, more than the {len(LEVEL_COLOURS)} colours")

    # entry from the pads back to the root, through every data input but the
    # multiplexers' select, stopping at registers
    entry = []
    pads = []
    seen = set()
    queue = collections.deque([ROOT_CELL])
    while queue:
        cell = queue.popleft()
        kind = components[cell][0]
        for pin, net in nets_of[cell]:
            if pin in outputs[kind] or pin == "S" or net not in driver:
                continue
            source = driver[net]
            # the NAND multiplexer's select arrives through an inverter
            if source == SELECT_INVERTER or cell == SCAN_GATE and pin == "B":
                continue
            entry.append((centre(source), centre(cell)))
            if components[source][0].startswith("sg13g2_IOPad"):
                pads.append(source)
            elif source not in seen and not SEQUENTIAL.match(components[source][0]):
                seen.add(source)
                queue.append(source)
    if not pads:
        raise SystemExit(f"no pad reaches {ROOT_CELL}")

    pixel = die.width() / (arguments.width - 20)
    view_box = db.DBox(die.left - 10 * pixel, die.bottom - 66 * pixel, die.right + 10 * pixel, die.top + 10 * pixel)

    drawing = Drawing()
    frames = drawing.layer("#ffffff", "#c8c8c8", 1, 1)
    memories = drawing.layer("#f7f7f7", "#c0c0c0", 1)
    level_shapes = [drawing.layer(value) for value in LEVEL_COLOURS[:depth]]
    sink_shapes = drawing.layer("#303030")
    entry_shapes = drawing.layer("#000000")
    labels = drawing.layer("#000000")

    frames.insert(die)
    for component in components.values():
        kind = component[0]
        if kind.startswith("RM_IHPSG13"):
            memories.insert(outline(component, sizes))
        elif kind.startswith("sg13g2_IOPad"):
            frames.insert(outline(component, sizes))

    # leaves first, so the trunk stays on top
    for level, start, end in sorted(edges, key=lambda edge: -edge[0]):
        width = pixel * (3.0 if level < 2 else 2.0 if level < 4 else 1.0)
        level_shapes[level].insert(db.DPath([start, end], width).polygon())
    for point in sinks:
        sink_shapes.insert(db.DBox(point, point).enlarged(0.8 * pixel, 0.8 * pixel))
    for start, end in entry:
        entry_shapes.insert(db.DPath([start, end], 2.5 * pixel).polygon())
    root = centre(ROOT_CELL)
    entry_shapes.insert(db.DBox(root, root).enlarged(4 * pixel, 4 * pixel))
    for pad in pads:
        box = outline(components[pad], sizes)
        entry_shapes.insert(box)
        text(labels, plain(pad).removeprefix("u_pad_"), box.center() + db.DVector(0, box.height() / 2 + 8 * pixel))

    # legend
    swatch = 12 * pixel
    top = die.bottom - 12 * pixel
    text(labels, "level (cells)", db.DPoint(die.left, top - swatch / 2), horizontal=db.HAlign.HAlignLeft)
    step = (die.width() - 112 * pixel) / depth
    for level in range(depth):
        x = die.left + 112 * pixel + level * step
        level_shapes[level].insert(db.DBox(x, top - swatch, x + swatch, top))
        text(labels, f"{level} ({nodes[level] if level else 1})", db.DPoint(x + swatch + 4 * pixel, top - swatch / 2),
             horizontal=db.HAlign.HAlignLeft)
    for line, caption in enumerate((
            f"dots: {len(sinks)} sinks; lines run from each driver to its loads",
            "black: clock pads, conditioning and switch up to the core clock multiplexer (level 0)")):
        text(labels, caption, db.DPoint(die.left, top - swatch / 2 - (line + 1) * 18 * pixel),
             horizontal=db.HAlign.HAlignLeft)

    drawing.save(arguments.out, arguments.width, view_box)
    print(f"{arguments.out}: {depth} levels, {sum(nodes.values())} tree cells, {len(sinks)} sinks, "
          f"entry from {', '.join(sorted(plain(pad) for pad in pads))}")


if __name__ == "__main__":
    main()
