#!/usr/bin/env python3
"""Add the kit's seal ring and density fill to a final GDS."""
import argparse
import os
import shutil
import subprocess
import sys
import tempfile
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

KIT = "ihp-sg13g2"
GRID = 0.005
# larger cells are macros or pads and take no fill over them on any layer
MACRO_SIZE = 20.0
SEAL_MARGIN = 1.1
OUTLINE_MARGIN = 1.1
TILE_SIZE = 400.0
LAYERS = ["Activ", "GatPoly", "Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
DEFAULT_LAYERS = ["Activ", "GatPoly", "Metal1", "Metal2"]

# spacings after the kit's AFil and GFil rules
FEOL_KEEP = {
    "Activ.filler": [("Activ.drawing", 0.42), ("GatPoly.drawing", 1.1), ("Cont.drawing", 1.1),
                     ("NWell.drawing", 1.0), ("nBuLay.drawing", 1.0), ("TRANS.drawing", 1.0),
                     ("PWell.block", 1.5), ("nSD.block", 1.0), ("SalBlock.drawing", 1.0),
                     ("Activ.nofill", 0.0), ("Activ.filler", 1.0), ("dfpad.drawing", 1.0)],
    "GatPoly.filler": [("Activ.drawing", 1.1), ("GatPoly.drawing", 1.1), ("Cont.drawing", 1.1),
                       ("pSD.drawing", 1.1), ("nSD.block", 1.1), ("SalBlock.drawing", 1.1),
                       ("NWell.drawing", 1.1), ("nBuLay.drawing", 1.1), ("TRANS.drawing", 1.1),
                       ("GatPoly.nofill", 0.0), ("GatPoly.filler", 1.0), ("dfpad.drawing", 1.0)],
}

# Activ and GatPoly fill never overlap, because the kit's LVS would extract
# a transistor from GatPoly fill across Activ fill.
FEOL_GAP = 0.9
FEOL_PASSES = [
    [("Activ.filler", 0.0, 0.0, 4.0, 4.9), ("GatPoly.filler", 4.9, 0.0, 9.8, 4.9)],
    [("GatPoly.filler", 0.0, 0.0, 4.9, 4.9)],
    [("Activ.filler", 0.0, 0.0, 4.0, 4.9)],
    [("GatPoly.filler", 0.0, 0.0, 2.0, 4.9)],
    [("Activ.filler", 0.0, 0.0, 2.0, 2.0)],
]

# MnFil.b and MnFil.c ask 0.42 um
METAL_GAP = 0.5
METAL_KEEP = 0.5
METAL_SIZES = [(4.8, 4.8), (2.0, 4.8), (1.0, 4.8), (1.0, 2.0), (1.0, 1.0)]


class FinishError(Exception):
    pass


def log(start, message):
    print(f"[{time.time() - start:6.1f} s] {message}", flush=True)


def read_layer_table(path):
    table = {}
    for properties in ElementTree.parse(path).getroot().iter("properties"):
        name = properties.findtext("name")
        source = properties.findtext("source")
        if not name or not source or "/" not in source:
            continue
        layer, datatype = source.split("@")[0].split("/")
        table[name] = (int(layer), int(datatype))
    if not table:
        raise FinishError(f"no layers in {path}")
    return table


def check_layers(layout, table):
    known = set(table.values())
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) not in known:
            raise FinishError(f"layer {info.layer}/{info.datatype} is not in the kit's layer table")


def um(value):
    return int(round(value * 1000))


class Design:
    def __init__(self, layout, table, start):
        self.layout = layout
        self.table = table
        self.start = start
        tops = layout.top_cells()
        if len(tops) != 1:
            raise FinishError(f"expected one top cell, found {len(tops)}")
        self.top = tops[0]
        self.die = self.find_die()
        self.classify_cells()

    def index(self, name, create=False):
        if name not in self.table:
            raise FinishError(f"layer {name} is not in the kit's layer table")
        layer, datatype = self.table[name]
        found = self.layout.find_layer(layer, datatype)
        if found is None and create:
            found = self.layout.layer(layer, datatype)
        return found

    def find_die(self):
        boundary = self.index("prBoundary.boundary")
        if boundary is not None and not self.top.shapes(boundary).is_empty():
            return db.Region(self.top.shapes(boundary)).bbox()
        return self.top.bbox()

    def classify_cells(self):
        filler = {index for index in self.layout.layer_indexes()
                  if self.layout.get_info(index).datatype == self.table["Metal1.filler"][1]}
        placed = {self.index(name) for name in
                  ("prBoundary.boundary", "Activ.drawing", "GatPoly.drawing", "NWell.drawing", "dfpad.drawing")}
        placed.discard(None)
        kinds = {}
        for index in self.top.each_child_cell():
            cell = self.layout.cell(index)
            used = {layer for layer in self.layout.layer_indexes() if not cell.bbox(layer).empty()}
            box = cell.bbox()
            if used and used <= filler:
                kinds[index] = "fill"
            elif max(box.width(), box.height()) > um(MACRO_SIZE):
                kinds[index] = "macro"
            elif used & placed:
                kinds[index] = "cell"
            else:
                kinds[index] = "wire"
        self.fill_cells = {index for index, kind in kinds.items() if kind == "fill"}
        self.macros = {index for index, kind in kinds.items() if kind == "macro"}
        self.small_cells = {index for index, kind in kinds.items() if kind == "cell"}
        self.macro_boxes, self.small_boxes = db.Region(), db.Region()
        for instance in self.top.each_inst():
            kind = kinds[instance.cell_index]
            if kind == "macro":
                self.macro_boxes.insert(instance.bbox())
            elif kind == "cell":
                self.small_boxes.insert(instance.bbox())
        self.macro_boxes.merge()
        self.small_boxes.merge()

    def shapes(self, name, skip):
        index = self.index(name)
        if index is None:
            return None
        iterator = db.RecursiveShapeIterator(self.layout, self.top, index)
        iterator.unselect_cells(list(skip))
        return iterator


def add_seal_ring(design, kit, workdir):
    for name in ("EdgeSeal.drawing", "EdgeSeal.boundary"):
        index = design.index(name)
        if index is not None and not design.top.begin_shapes_rec(index).at_end():
            raise FinishError("the input already has a seal ring")

    script = os.path.join(kit, "libs.tech", "klayout", "tech", "scripts", "sealring.py")
    if not os.path.isfile(script):
        raise FinishError(f"missing {script}")
    klayout = shutil.which("klayout")
    if klayout is None:
        raise FinishError("klayout is not on the path")
    die = design.die.to_dtype(design.layout.dbu)
    ring_file = os.path.join(workdir, "sealring.gds")
    environment = dict(os.environ, PDK=KIT, KLAYOUT_PATH=os.path.join(kit, "libs.tech", "klayout"))
    command = [klayout, "-n", "sg13g2", "-zz", "-r", script,
               "-rd", f"width={die.width():.3f}", "-rd", f"height={die.height():.3f}",
               "-rd", f"output={ring_file}"]
    result = subprocess.run(command, env=environment, capture_output=True, text=True)
    if result.returncode != 0 or not os.path.isfile(ring_file):
        raise FinishError(f"sealring.py failed ({result.returncode}):\n{result.stdout}{result.stderr}")

    ring_layout = db.Layout()
    ring_layout.read(ring_file)
    if abs(ring_layout.dbu - design.layout.dbu) > 1e-12:
        raise FinishError("the seal ring and the design differ in database unit")
    check_layers(ring_layout, design.table)
    source = ring_layout.cell("sealring")
    if source is None:
        raise FinishError("sealring.py wrote no cell named sealring")
    name = design.top.name + "_sealring"
    if design.layout.cell(name) is not None:
        raise FinishError(f"the input already has a cell {name}")
    ring = design.layout.create_cell(name)
    ring.copy_tree(source)
    design.top.insert(db.CellInstArray(ring.cell_index(), db.Trans(design.die.left, design.die.bottom)))

    edge = ring_layout.find_layer(*design.table["EdgeSeal.drawing"])
    inside = db.Region(source.begin_shapes_rec(edge)).holes()
    if inside.is_empty():
        raise FinishError("the seal ring has no inner edge")
    inside.move(design.die.left, design.die.bottom)
    return inside


def tiled(design, threads, zone, obstacles):
    processor = db.TilingProcessor()
    processor.dbu = design.layout.dbu
    processor.frame = design.die.to_dtype(design.layout.dbu)
    processor.tile_size(TILE_SIZE, TILE_SIZE)
    border = max([distance for _, distance in obstacles] + [0.0]) + 1.0
    processor.tile_border(border, border)
    processor.threads = threads
    processor.input("zone", zone)
    terms = []
    for number, (source, distance) in enumerate(obstacles):
        distance = max(distance, 0.0)
        processor.input(f"o{number}", source)
        terms.append(f"o{number}.sized({um(distance)})" if distance > 0 else f"o{number}")
    result = db.Region()
    processor.output("result", result)
    expression = f"zone - ({' + '.join(terms)})" if terms else "zone"
    processor.queue(f"_output(result, {expression})")
    processor.execute("fill region")
    result.merge()
    return result


def fill_cell(design, name, boxes, inset):
    cell = design.layout.create_cell(name)
    for layer_name, left, bottom, right, top in boxes:
        box = db.Box(um(inset + left), um(inset + bottom), um(inset + right), um(inset + top))
        cell.shapes(design.index(layer_name, create=True)).insert(box)
    return cell


def fill_passes(design, target, region, name, passes, gap):
    inset = gap / 2
    for number, boxes in enumerate(passes):
        width = max(box[3] for box in boxes)
        height = max(box[4] for box in boxes)
        cell = fill_cell(design, f"{design.top.name}_fill_{name}_{number}", boxes, inset)
        footprint = db.Box(0, 0, um(width + gap), um(height + gap))

        # Parts too narrow for this pass are set aside, which keeps the fill
        # fast, and polygons that took no fill come back separately: both go
        # on to the smaller passes.
        narrow = um(min(width, height) + gap) // 2 - 1
        wide = region.sized(-narrow).sized(narrow)
        remaining, unfilled = db.Region(), db.Region()
        target.fill_region(wide, cell.cell_index(), footprint, None, remaining, db.Vector(0, 0), unfilled)
        region = remaining + unfilled + (region - wide)
        log(design.start, f"{name} pass {number + 1}: {region.count()} polygons left")


def keep_out(design, names, skip, inset):
    obstacles = []
    for name, distance in names:
        source = design.shapes(name, skip)
        if source is not None:
            obstacles.append((source, distance - inset))
    return obstacles


def fill_feol(design, target, inside, threads):
    inset = FEOL_GAP / 2
    zone = (inside.sized(-um(SEAL_MARGIN - inset)) - design.macro_boxes.sized(um(OUTLINE_MARGIN - inset))
            - design.small_boxes.sized(um(OUTLINE_MARGIN - inset)))
    skip = design.small_cells | design.macros
    region = None
    for names in FEOL_KEEP.values():
        allowed = tiled(design, threads, zone, keep_out(design, names, skip, inset))
        region = allowed if region is None else region & allowed
    log(design.start, f"Activ and GatPoly fill area {region.area() * design.layout.dbu ** 2:.0f} um2")
    fill_passes(design, target, region, "feol", FEOL_PASSES, FEOL_GAP)


def fill_metal(design, target, inside, name, threads):
    inset = METAL_GAP / 2
    zone = inside.sized(-um(SEAL_MARGIN - inset)) - design.macro_boxes.sized(um(OUTLINE_MARGIN - inset))
    skip = design.macros
    if name == "Metal1":
        zone -= design.small_boxes.sized(um(OUTLINE_MARGIN - inset))
        skip = skip | design.small_cells
    names = [(f"{name}.{suffix}", distance) for suffix, distance in
             (("drawing", METAL_KEEP), ("pin", METAL_KEEP), ("nofill", 0.0), ("slit", 0.0))]
    names += [("TRANS.drawing", 1.0), ("NoMetFiller.drawing", 0.0)]
    obstacles = keep_out(design, names, skip | design.fill_cells, inset)
    obstacles += keep_out(design, [(f"{name}.filler", METAL_GAP)], skip, inset)
    region = tiled(design, threads, zone, obstacles)
    log(design.start, f"{name} fill area {region.area() * design.layout.dbu ** 2:.0f} um2")
    passes = [[(f"{name}.filler", 0.0, 0.0, width, height)] for width, height in METAL_SIZES]
    fill_passes(design, target, region, name.lower(), passes, METAL_GAP)


def check_grid(target):
    grid = um(GRID)
    for instance in target.each_inst():
        vectors = [instance.trans.disp]
        if instance.is_regular_array():
            vectors += [instance.a, instance.b]
        if any(vector.x % grid or vector.y % grid for vector in vectors):
            raise FinishError(f"fill {instance.cell.name} at {instance.trans.disp} is off the {GRID} um grid")


def filled_area(design, target, name):
    index = design.index(name)
    if index is None:
        return 0.0
    return db.Region(target.begin_shapes_rec(index)).area() * design.layout.dbu ** 2


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("--kit", default=os.path.join(os.environ.get("PDK_ROOT", ""), KIT))
    parser.add_argument("--layers", default=",".join(DEFAULT_LAYERS))
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()
    start = time.time()

    if not os.path.isfile(arguments.input):
        raise FinishError(f"missing input {arguments.input}")
    table_file = os.path.join(arguments.kit, "libs.tech", "klayout", "tech", "sg13g2.lyp")
    if not os.path.isfile(table_file):
        raise FinishError(f"missing the kit's layer table {table_file}")
    table = read_layer_table(table_file)
    layers = [name for name in arguments.layers.split(",") if name]
    for name in layers:
        if name not in LAYERS:
            raise FinishError(f"no fill is defined for layer {name}")
        if f"{name}.filler" not in table:
            raise FinishError(f"layer {name}.filler is not in the kit's layer table")

    layout = db.Layout()
    layout.read(arguments.input)
    check_layers(layout, table)
    design = Design(layout, table, start)
    die = design.die.to_dtype(layout.dbu)
    log(start, f"read {arguments.input}: top {design.top.name}, die {die.width():.1f} x {die.height():.1f} um, "
               f"{len(design.macros)} macro and pad masters, {len(design.small_cells)} standard-cell masters")

    with tempfile.TemporaryDirectory() as workdir:
        inside = add_seal_ring(design, arguments.kit, workdir)
    log(start, "seal ring added")

    target = layout.create_cell(f"{design.top.name}_fill")
    if "Activ" in layers or "GatPoly" in layers:
        fill_feol(design, target, inside, arguments.threads)
    for name in layers:
        if name.startswith("Metal"):
            fill_metal(design, target, inside, name, arguments.threads)
    check_grid(target)
    design.top.insert(db.CellInstArray(target.cell_index(), db.Trans()))

    die_area = die.width() * die.height()
    for name in LAYERS:
        area = filled_area(design, target, f"{name}.filler")
        if area > 0:
            log(start, f"{name}: {area:.0f} um2 of fill, {100 * area / die_area:.2f}% of the die")
    layout.write(arguments.output)
    log(start, f"wrote {arguments.output}")


if __name__ == "__main__":
    try:
        main()
    except FinishError as error:
        print(f"finish_gds: {error}", file=sys.stderr)
        sys.exit(1)
