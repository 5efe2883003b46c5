#!/usr/bin/env python3
"""Space beside wide TopMetal2 lines in a GDS, after the kit's rule TM2.bR.

The rule asks a space of TM2_bR (5.0 um) between TopMetal2 lines where at
least one line is wider than TM2_bR_w (5.0 um) and the two run parallel for
more than TM2_bR_cr (50.0 um), outside inductor regions. The values are read
from the kit's rule deck settings. The whole TopMetal2 drawing of the layout
is merged; every space or notch under the limit whose parallel run is over
the limit is a marker when one of its two edges lies on a line wider than the
limit for more than that run. Exit 0 with no marker, 1 with any, 2 when the
check cannot run.
"""
import argparse
import json
import os
import sys

import klayout.db as db

KIT = "ihp-sg13g2"
RULE_FILE = os.path.join("libs.tech", "klayout", "tech", "drc", "rule_decks", "sg13g2_tech_default.json")
LAYER_FILE = os.path.join("libs.tech", "klayout", "tech", "sg13g2.lyp")


class CheckError(Exception):
    pass


def kit_values(kit):
    path = os.path.join(kit, RULE_FILE)
    try:
        with open(path) as handle:
            settings = json.load(handle)
    except (OSError, ValueError) as error:
        raise CheckError(f"cannot read {path}: {error}")
    rules = settings.get("drc_rules", settings)
    try:
        return float(rules["TM2_bR"]), float(rules["TM2_bR_w"]), float(rules["TM2_bR_cr"])
    except (KeyError, TypeError, ValueError) as error:
        raise CheckError(f"{path} has no TM2_bR, TM2_bR_w and TM2_bR_cr: {error}")


def kit_layers(kit):
    sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
    from finish_gds import FinishError, read_layer_table
    try:
        table = read_layer_table(os.path.join(kit, LAYER_FILE))
    except (OSError, FinishError) as error:
        raise CheckError(f"cannot read the kit's layer table: {error}")
    for name in ("TopMetal2.drawing", "IND.drawing"):
        if name not in table:
            raise CheckError(f"the kit's layer table has no {name}")
    return table["TopMetal2.drawing"], table["IND.drawing"]


def layer_region(layout, top, layer):
    index = layout.find_layer(*layer)
    if index is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec(index))


def check(path, kit, top_name):
    space, width, run = kit_values(kit)
    metal, inductor = kit_layers(kit)
    if not os.path.isfile(path):
        raise CheckError(f"no layout {path}")
    layout = db.Layout()
    layout.read(path)
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            raise CheckError(f"{path} has no cell {top_name}")
    else:
        top = layout.top_cell()
    dbu = layout.dbu
    lines = layer_region(layout, top, metal) - layer_region(layout, top, inductor)
    lines.merge()
    if lines.is_empty():
        raise CheckError(f"{path} has no TopMetal2 drawing in {top.name}")
    half = int(round(width / 2 / dbu))
    wide = lines.sized(-half).sized(half)
    wide_edges = wide.edges()
    run_dbu = int(round(run / dbu))
    pairs = lines.space_check(int(round(space / dbu)), False, db.Region.Euclidian, None, run_dbu + 1, None)

    def on_wide_line(edge):
        return sum(part.length() for part in (db.Edges([edge]) & wide_edges).each()) > run_dbu

    markers = []
    for pair in pairs.each():
        if on_wide_line(pair.first) or on_wide_line(pair.second):
            box = pair.bbox()
            markers.append((box.center().x * dbu, box.center().y * dbu, pair.distance() * dbu,
                            max(pair.first.length(), pair.second.length()) * dbu))
    markers.sort(key=lambda marker: (marker[1], marker[0]))
    print(f"{path}: {lines.count()} TopMetal2 shapes merged, {wide.count()} wider than {width:.1f} um, "
          f"{pairs.count()} spaces under {space:.1f} um over a run of more than {run:.1f} um")
    for x, y, distance, length in markers:
        print(f"  marker at ({x:.2f}, {y:.2f}): space {distance:.2f} um, edge {length:.2f} um")
    verdict = "PASS" if not markers else "FAIL"
    print(f"{verdict}  TopMetal2 space beside lines wider than {width:.1f} um (TM2.bR, {space:.1f} um over "
          f"more than {run:.1f} um): {len(markers)} markers")
    return 0 if not markers else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--kit", default=os.path.join(os.environ.get("PDK_ROOT", ""), KIT))
    parser.add_argument("--top", default="")
    arguments = parser.parse_args()
    try:
        return check(arguments.gds, arguments.kit, arguments.top)
    except CheckError as error:
        print(f"FAIL  cannot check: {error}")
        return 2
    except Exception as error:  # a crash is never a pass
        print(f"FAIL  cannot check: {type(error).__name__}: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
