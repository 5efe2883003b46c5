#!/usr/bin/env python3
"""Derive the conditioning stage's stretch window at each corner from the kit's Liberty tables."""
import argparse
import bisect
import os
import re
import sys
from pathlib import Path

CORNERS = {
    "slow": ("sg13g2_io_slow_1p08V_3p0V_125C.lib", "sg13g2_stdcell_slow_1p08V_125C.lib"),
    "typical": ("sg13g2_io_typ_1p2V_3p3V_25C.lib", "sg13g2_stdcell_typ_1p20V_25C.lib"),
    "fast": ("sg13g2_io_fast_1p32V_3p6V_m40C.lib", "sg13g2_stdcell_fast_1p32V_m40C.lib"),
}
# half periods of ref_a and ref_b, and the phase that the core root needs
HALF_PERIODS = {"ref_a": 7.692 / 2, "ref_b": 8.518 / 2}
MINIMUM_PHASE = 3.4
# board edges, 20% to 80%, as the pad's 10% to 90% slew
BOARD_EDGES = {"fast edge": 0.12, "0.8 ns edge": 0.8 / 0.6 * 0.8}
# loads in pF: the pad drives its wire to the first tree cell, the delay
# cells and the gate drive their neighbours
PAD_LOAD = 0.03
CHAIN_LOAD = 0.006
GATE_LOAD = 0.01
CELL_SLEW = 0.1


class LibertyError(Exception):
    pass


def cell_text(library, cell):
    match = re.search(r'cell\s*\(\s*"?%s"?\s*\)' % re.escape(cell), library)
    if not match:
        raise LibertyError(f"no cell {cell}")
    depth = 0
    for position in range(library.index("{", match.end()), len(library)):
        if library[position] == "{":
            depth += 1
        elif library[position] == "}":
            depth -= 1
            if depth == 0:
                return library[match.start():position]
    raise LibertyError(f"cell {cell} is cut short")


def arc_table(cell, pin, related, kind):
    pin_match = re.search(r'pin\s*\(\s*"?%s"?\s*\)' % re.escape(pin), cell)
    if not pin_match:
        raise LibertyError(f"no pin {pin}")
    for timing in re.finditer(r"timing\s*\(\s*\)\s*\{", cell[pin_match.end():]):
        start = pin_match.end() + timing.end()
        body = cell[start:start + 20000]
        related_match = re.search(r'related_pin\s*:\s*"?(\w+)"?', body)
        if not related_match or related_match.group(1) != related:
            continue
        table = re.search(kind + r'\s*\(\s*"?\w+"?\s*\)\s*\{(.*?)\}', body, re.S)
        if not table:
            raise LibertyError(f"no {kind} from {related} to {pin}")
        indices = [[float(value) for value in re.findall(r"[-\d.eE]+", text)]
                   for text in re.findall(r'index_\d\s*\(\s*"([^"]*)"', table.group(1))]
        rows = [[float(value) for value in re.findall(r"[-\d.eE]+", text)]
                for text in re.findall(r'"([^"]*)"', re.search(r"values\s*\((.*?)\)\s*;", table.group(1), re.S).group(1))]
        if len(indices) != 2 or len(rows) != len(indices[0]):
            raise LibertyError(f"{kind} from {related} to {pin} is not a slew by load table")
        return indices, rows
    raise LibertyError(f"no arc from {related} to {pin}")


def interpolate(axis, value):
    index = min(max(bisect.bisect_left(axis, value), 1), len(axis) - 1)
    low, high = axis[index - 1], axis[index]
    return index - 1, (value - low) / (high - low)


def lookup(table, slew, load):
    (slews, loads), rows = table
    row, row_fraction = interpolate(slews, slew)
    column, column_fraction = interpolate(loads, load)
    top = rows[row][column] + (rows[row][column + 1] - rows[row][column]) * column_fraction
    bottom = rows[row + 1][column] + (rows[row + 1][column + 1] - rows[row + 1][column]) * column_fraction
    return top + (bottom - top) * row_fraction


def corner_window(io_library, cell_library):
    pad = cell_text(io_library, "sg13g2_IOPadIn")
    long_delay = cell_text(cell_library, "sg13g2_dlygate4sd3_1")
    short_delay = cell_text(cell_library, "sg13g2_buf_1")
    gate = cell_text(cell_library, "sg13g2_nand2_2")
    lag = (lookup(arc_table(long_delay, "X", "A", "cell_rise"), CELL_SLEW, CHAIN_LOAD)
           + lookup(arc_table(short_delay, "X", "A", "cell_rise"), CELL_SLEW, CHAIN_LOAD)
           + lookup(arc_table(gate, "Y", "B", "cell_fall"), CELL_SLEW, GATE_LOAD)
           - lookup(arc_table(gate, "Y", "A", "cell_rise"), CELL_SLEW, GATE_LOAD))
    rows = []
    for edge, slew in BOARD_EDGES.items():
        rise = lookup(arc_table(pad, "p2c", "pad", "cell_rise"), slew, PAD_LOAD)
        fall = lookup(arc_table(pad, "p2c", "pad", "cell_fall"), slew, PAD_LOAD)
        shift = fall - rise
        for reference, half in HALF_PERIODS.items():
            high = half - shift + lag
            low = half + shift - lag
            window = (shift - (half - MINIMUM_PHASE), shift + (half - MINIMUM_PHASE))
            rows.append((edge, reference, rise, fall, lag, window, high, low))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/ihp-sg13g2/lib"))
    arguments = parser.parse_args()
    header = ("corner", "board edge", "reference", "pad rise", "pad fall", "lag", "lag window", "high", "low")
    print(" | ".join(header))
    failed = False
    for corner, (io_name, cell_name) in CORNERS.items():
        try:
            io_library = Path(arguments.platform, io_name).read_text()
            cell_library = Path(arguments.platform, cell_name).read_text()
            rows = corner_window(io_library, cell_library)
        except (OSError, LibertyError) as error:
            print(f"stretch window: {corner}: {error}", file=sys.stderr)
            return 2
        for edge, reference, rise, fall, lag, window, high, low in rows:
            inside = window[0] <= lag <= window[1]
            failed |= not inside
            print(f"{corner} | {edge} | {reference} | {rise:.3f} | {fall:.3f} | {lag:.3f} | "
                  f"{window[0]:.3f} to {window[1]:.3f}{'' if inside else ' MISS'} | {high:.3f} | {low:.3f}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
