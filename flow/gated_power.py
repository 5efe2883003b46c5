#!/usr/bin/env python3
import argparse
import csv
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

from gating_plan import GATE_CELL, REGISTER, UNITS as GATED, family, mw, plain, read_activity, table
from power_breakdown import UNITS as ROWS

FIGURES = ["power", "internal_power", "switching_power", "leakage_power", "clock_power", "sequential_power",
           "combinational_power", "macro_power", "pad_power"]
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
DECLARATION = re.compile(r"\s*(module|endmodule|input|output|inout|wire|supply0|supply1)\b")
STATEMENT = re.compile(r"\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*)\)\s*", re.S)
PIN = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
PHYSICAL = re.compile(r"sg13g2_(fill|Filler|Corner|decap|antenna|tap)")
SUPPLY_PAD = re.compile(r"sg13g2_IOPad(IO)?V(dd|ss)$")
BUFFER = re.compile(r"sg13g2_(buf|inv)_\d+$")
LIBRARIES = re.compile(r"set ::so::libs \[list (.*)\]")

UNIT_PATTERNS = [
    (r"^u_controller\.u_update_engine\.u_array\.", "array quadrants and root"),
    (r"^u_controller\.u_update_engine\.u_spine\.", "operand spine"),
    (r"^u_controller\.u_update_engine\.u_registers\.", "register file"),
    (r"^u_controller\.u_update_engine\.(u_sequencer|u_table_index|access_)", "sequencer"),
    (r"^u_controller\.u_update_engine\.horizon\[", "horizon banks"),
    (r"^u_controller\.(u_capture_[01]\.|u_update_engine\.u_capture\.)", "capture"),
    (r"^u_controller\.(u_deframer|u_elastic_buffer)\.", "rx strip and elastic buffer"),
    (r"^u_controller\.u_update_engine\.(u_transmit|u_limiter)\.", "transmit group"),
    (r"^u_controller\.(u_ring_node|u_ring_bridge)\.", "configuration ring"),
    (r"^u_controller\.(u_condition_[ab]|u_clock_switch|u_[a-z]+_clock_mux)\.", "clock entry"),
    (r"^ref_[ab]_repeater_", "clock entry"),
    (r"^u_controller\.u_reset_control\.", "reset control"),
    (r"^(u_pad_|IO_)", "pads"),
]
CLASSES = ["entry", "trunk", "leaf", "inferred gate", "under inferred gate", "lane gate", "under lane gate"]


def fail(message):
    sys.exit(f"gated power: {message}")


def read_text(path):
    if not path.is_file():
        fail(f"missing input {path}")
    return path.read_text()


def flat(name):
    """release 2.0's unit boundary '/' as release 1.3's '.'"""
    for prefix in GATED.values():
        if name.startswith(prefix + "/"):
            return prefix + "." + name[len(prefix) + 1:]
    return name


def unit_of(name):
    match = re.match(r"^u_controller\.u_update_engine\.u_array\.bank\[(\d+)\]\.(.*)", name)
    if match:
        return "coefficient banks" if match.group(2).startswith("u_sram.") else f"lanes, bank {match.group(1)}"
    for pattern, unit in UNIT_PATTERNS:
        if re.search(pattern, name):
            return unit
    return ""


class Run:
    def __init__(self, folder, label):
        self.folder = folder
        self.label = label
        report = json.loads(read_text(folder / "report.json"))
        self.figures = {}
        for key in FIGURES:
            if key + "_mw" not in report.get("figures", {}):
                fail(f"{folder / 'report.json'} has no figure {key}_mw")
            self.figures[key] = report["figures"][key + "_mw"]
        self.read_power(folder / "power" / "instances.tsv")
        self.read_liberty(folder / "power" / "power.tcl")
        netlist = folder / "layout" / "final.v"
        self.read_netlist(netlist)
        missing = [name for name in self.power if name not in self.cells and not PHYSICAL.match(self.master[name])
                   and not SUPPLY_PAD.match(self.master[name])]
        if missing:
            fail(f"{netlist}: {len(missing)} instances of the power table are missing, first {missing[0]}")
        extra = [name for name in self.cells if name not in self.power]
        if extra:
            fail(f"{netlist}: {len(extra)} instances are not in the power table, first {extra[0]}")

    def read_power(self, path):
        self.power = {}
        self.master = {}
        if not path.is_file():
            fail(f"missing input {path}")
        with open(path, newline="") as handle:
            rows = csv.reader(handle, delimiter="\t")
            if next(rows, None) != COLUMNS:
                fail(f"{path}: header is not {' '.join(COLUMNS)}")
            for number, row in enumerate(rows, 2):
                try:
                    if len(row) != len(COLUMNS):
                        raise ValueError
                    values = dict(zip(("internal", "switching", "leakage", "total"), map(float, row[2:])))
                except ValueError:
                    fail(f"{path}:{number}: unparsed line {chr(9).join(row)!r}")
                self.power[row[0]] = values
                self.master[row[0]] = row[1]
        total = sum(values["total"] for values in self.power.values()) * 1e3
        if abs(total - self.figures["power"]) > 1e-3 * self.figures["power"]:
            fail(f"{path}: instances add up to {total:.3f} mW, the report gives {self.figures['power']:.3f}")

    def read_liberty(self, script):
        match = LIBRARIES.search(read_text(script))
        if match is None:
            fail(f"{script} names no Liberty files")
        self.outputs = defaultdict(set)
        self.clocks = defaultdict(set)
        for library in re.findall(r'"([^"]+)"', match.group(1)):
            cell = pin = None
            for line in read_text(Path(library)).splitlines():
                found = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
                if found:
                    cell, pin = found.group(1), None
                    continue
                found = re.match(r'\s*(pin|bus)\s*\(\s*"?([\w\[\]]+)"?\s*\)', line)
                if found:
                    pin = found.group(2)
                    continue
                if cell is None or pin is None:
                    continue
                if re.match(r'\s*direction\s*:\s*"?output"?', line):
                    self.outputs[cell].add(pin)
                elif re.match(r'\s*clock\s*:\s*"?true"?', line):
                    self.clocks[cell].add(pin)

    def read_netlist(self, path):
        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.ports = set()
        text = read_text(path)
        for statement in text.split(";"):
            if not statement.strip() or DECLARATION.match(statement):
                if re.match(r"\s*(output|inout)\b", statement):
                    self.ports.update(plain(word) for word in re.findall(r"(\\\S+|[\w$]+)", statement)[1:]
                                      if not re.fullmatch(r"\d+", word))
                continue
            if re.match(r"\s*assign\b", statement):
                fail(f"{path}: assign statements are not traced: {statement.strip()[:80]!r}")
            match = STATEMENT.fullmatch(statement)
            if match is None:
                fail(f"{path}: unparsed statement {statement.strip()[:80]!r}")
            master, name, body = match.group(1), plain(match.group(2)), match.group(3)
            if master not in self.outputs and not (master.startswith("bondpad_") or PHYSICAL.match(master)):
                fail(f"{path}: no Liberty for {master} ({name})")
            pins = {}
            for pin, net in PIN.findall(body):
                nets = [plain(part.strip()) for part in net.strip().strip("{}").split(",") if part.strip()]
                pins[pin] = nets
                for single in nets:
                    if pin in self.outputs[master]:
                        self.driver[single] = (name, pin)
                    else:
                        self.loads[single].append((name, pin))
            if PIN.sub("", body).strip(" \n\t,"):
                fail(f"{path}: unparsed pins on {name}")
            self.cells[name] = (master, pins)

    def net(self, name, pin):
        nets = self.cells[name][1].get(pin, [])
        return nets[0] if len(nets) == 1 else None

    def trace(self):
        """clock cells from every clock sink pin back through buffers, inverters and clock gates"""
        self.sinks = {}
        self.tree = {}
        self.below = {}
        self.booked = defaultdict(float)
        for name, (master, pins) in self.cells.items():
            if master == GATE_CELL or BUFFER.match(master):
                continue
            for pin in self.clocks[master]:
                net = self.net(name, pin)
                if net is not None:
                    self.sinks[(name, pin)] = net
        for net in set(self.sinks.values()):
            while net in self.driver:
                name, pin = self.driver[net]
                master = self.cells[name][0]
                if not (master == GATE_CELL or BUFFER.match(master)) or name in self.tree:
                    break
                entry = unit_of(flat(name)) == "clock entry"
                self.tree[name] = {"entry": entry}
                net = self.net(name, self.input_pin(name))
                if net is None:
                    fail(f"{self.label}: clock cell {name} has no single input")
        self.children = defaultdict(list)
        self.direct = defaultdict(list)
        self.leaf_of = {}
        for name in self.tree:
            outputs = sorted(self.outputs[self.cells[name][0]])
            output = self.net(name, outputs[0]) if len(outputs) == 1 else None
            if output is None:
                fail(f"{self.label}: clock cell {name} has no single output")
            for load, pin in self.loads[output]:
                if load in self.tree and pin == self.input_pin(load):
                    self.children[name].append(load)
                elif (load, pin) in self.sinks:
                    self.direct[name].append(load)
                    self.leaf_of[load] = name

        def upstream(name):
            parents = []
            net = self.net(name, self.input_pin(name))
            while net in self.driver and self.driver[net][0] in self.tree:
                name = self.driver[net][0]
                parents.append(name)
                net = self.net(name, self.input_pin(name))
            return parents

        for name, info in self.tree.items():
            master = self.cells[name][0]
            gates = [parent for parent in upstream(name) if self.cells[parent][0] == GATE_CELL]
            if info["entry"]:
                kind = "entry"
            elif master == GATE_CELL:
                kind = "inferred gate" if "clockgate$" in name else "lane gate"
            elif gates:
                kind = "under inferred gate" if "clockgate$" in gates[0] else "under lane gate"
            elif any(not self.tree[child]["entry"] and BUFFER.match(self.cells[child][0])
                     for child in self.children[name]):
                kind = "trunk"
            else:
                kind = "leaf"
            info["kind"] = kind
            info["gate"] = gates[0] if gates else None

    def input_pin(self, name):
        return "CLK" if self.cells[name][0] == GATE_CELL else "A"

    def sinks_below(self, name):
        if name not in self.below:
            found = list(self.direct[name])
            for child in self.children[name]:
                found += self.sinks_below(child)
            self.below[name] = found
        return self.below[name]

    def book(self):
        """unit of every instance as the power analysis books it"""
        self.unit = {}
        pending = []
        for name, master in self.master.items():
            if name in self.tree and not self.tree[name]["entry"]:
                continue
            unit = unit_of(flat(name))
            if not unit and (name not in self.cells or PHYSICAL.match(master)):
                unit = "physical cells"
            if not unit:
                outputs = [net for pin, nets in self.cells[name][1].items() if pin in self.outputs[master] for net in nets]
                if not outputs:
                    unit = "physical cells"
            if unit:
                self.unit[name] = unit
            else:
                pending.append(name)
        for _ in range(20):
            left = []
            for name in pending:
                votes = defaultdict(int)
                master, pins = self.cells[name]
                for pin, nets in pins.items():
                    if pin not in self.outputs[master]:
                        continue
                    for net in nets:
                        for load, load_pin in self.loads[net]:
                            if load in self.unit and load not in self.tree:
                                votes[self.unit[load]] += 1
                        if net.split("[")[0] in self.ports:
                            votes["pads"] += 1
                if votes:
                    self.unit[name] = max(votes.items(), key=lambda item: item[1])[0]
                else:
                    left.append(name)
            pending = left
        for name in pending:
            self.unit[name] = "unassigned"
        for name, info in self.tree.items():
            if info["entry"]:
                continue
            units = {self.unit[sink] for sink in self.sinks_below(name)}
            if not units:
                fail(f"{self.label}: clock cell {name} reaches no sink")
            self.unit[name] = units.pop() if len(units) == 1 else "clock tree, shared"
        for name, unit in self.unit.items():
            if unit not in ROWS:
                fail(f"{self.label}: unit {unit!r} of {name} is not a row of the power analysis")

    def leaf_share(self, name, pin):
        """power of the cell driving a pin's net, shared by the net's loads"""
        net = self.net(name, pin)
        if net not in self.driver:
            fail(f"{self.label}: {name}.{pin} has no driver")
        driver = self.driver[net][0]
        share = self.power[driver]["total"] / len(self.loads[net])
        self.booked[self.tree[driver]["kind"] if driver in self.tree else "other"] += share
        return share


def read_plan(path):
    """the family table of the gating plan"""
    lines = read_text(path).splitlines()
    for index, line in enumerate(lines):
        if re.match(r"unit\s+family\s+enables\s+gates\s+registers", line) and lines[index - 1].startswith("="):
            break
    else:
        fail(f"{path} holds no gated family table")
    rule = lines[index - 1]
    spans = [(match.start(), match.end()) for match in re.finditer(r"=+", rule)]
    plan = {}
    for line in lines[index + 2:]:
        if line.startswith("="):
            return plan
        fields = [line[start:end if number < len(spans) - 1 else None].strip()
                  for number, (start, end) in enumerate(spans)]
        if fields[0] == "total":
            continue
        try:
            plan[(fields[0], fields[1])] = {"gates": int(fields[3]), "registers": int(fields[4]),
                                            "duty": float(fields[5]) if fields[5] else None,
                                            "pins": float(fields[7]), "leaves": float(fields[8]),
                                            "cost": float(fields[9]), "saving": float(fields[10])}
        except (ValueError, IndexError):
            fail(f"{path}: unparsed plan row {line!r}")
    fail(f"{path}: family table has no closing rule")


def main():
    parser = argparse.ArgumentParser(description="power of the gated release beside the ungated one")
    parser.add_argument("run", type=Path, help="release 2.0 sign-off run folder")
    parser.add_argument("--base", type=Path, required=True, help="release 1.3 sign-off run folder")
    parser.add_argument("--plan", type=Path, default=Path(__file__).resolve().parent.parent / "runs" / "gating-plan.rst",
                        help="gating plan record or its tables")
    parser.add_argument("--work", type=Path, help="folder for the per-instance booking tables")
    args = parser.parse_args()

    plan = read_plan(args.plan)
    old = Run(args.base, "release 1.3")
    new = Run(args.run, "release 2.0")
    for run in (old, new):
        run.trace()
        run.book()
    print(f"Runs: release 1.3 {args.base.resolve()}, release 2.0 {args.run.resolve()}\n")

    # totals
    rows = []
    for key in FIGURES:
        rows.append([key.replace("_", " "), f"{old.figures[key]:.3f}", f"{new.figures[key]:.3f}",
                     f"{new.figures[key] - old.figures[key]:+.3f}"])
    print("Sign-off figures (mW)\n")
    print(table(["group", "1.3", "2.0", "change"], rows))

    # by unit
    totals = [defaultdict(float), defaultdict(float)]
    for side, run in enumerate((old, new)):
        for name, unit in run.unit.items():
            totals[side][unit] += run.power[name]["total"]
    rows = []
    for unit in ROWS:
        if totals[0][unit] == 0 and totals[1][unit] == 0:
            continue
        rows.append([unit, mw(totals[0][unit]), mw(totals[1][unit]), f"{(totals[1][unit] - totals[0][unit]) * 1e3:+.3f}"])
    rows.append(["total", mw(sum(totals[0].values())), mw(sum(totals[1].values())),
                 f"{(sum(totals[1].values()) - sum(totals[0].values())) * 1e3:+.3f}"])
    print("By unit, tree cells booked to their sinks' unit (mW)\n")
    print(table(["unit", "1.3", "2.0", "change"], rows))

    # clock network by class
    classes = [defaultdict(lambda: [0, 0.0]), defaultdict(lambda: [0, 0.0])]
    for side, run in enumerate((old, new)):
        for name, info in run.tree.items():
            classes[side][info["kind"]][0] += 1
            classes[side][info["kind"]][1] += run.power[name]["total"]
        for name in run.cells:
            if unit_of(flat(name)) == "clock entry" and name not in run.tree and not REGISTER.match(run.master[name]):
                classes[side]["entry"][0] += 1
                classes[side]["entry"][1] += run.power[name]["total"]
    rows = []
    for kind in CLASSES:
        first, second = classes[0][kind], classes[1][kind]
        rows.append([kind, first[0], mw(first[1]), second[0], mw(second[1]), f"{(second[1] - first[1]) * 1e3:+.3f}"])
    sums = [[sum(entry[0] for entry in side.values()), sum(entry[1] for entry in side.values())] for side in classes]
    rows.append(["total", sums[0][0], mw(sums[0][1]), sums[1][0], mw(sums[1][1]), f"{(sums[1][1] - sums[0][1]) * 1e3:+.3f}"])
    pins = [sum(run.power[name]["internal"] for name, pin in run.sinks if REGISTER.match(run.master[name]))
            for run in (old, new)]
    rows.append(["register clock pins (internal)", sum(1 for name, pin in old.sinks if REGISTER.match(old.master[name])),
                 mw(pins[0]), sum(1 for name, pin in new.sinks if REGISTER.match(new.master[name])), mw(pins[1]),
                 f"{(pins[1] - pins[0]) * 1e3:+.3f}"])
    print("Clock network cells by class (mW)\n")
    print(table(["class", "1.3 cells", "1.3", "2.0 cells", "2.0", "change"], rows))

    masters = defaultdict(lambda: [0, 0, 0.0, 0.0])
    for side, run in enumerate((old, new)):
        for name, info in run.tree.items():
            entry = masters[(info["kind"], run.master[name])]
            entry[side] += 1
            entry[2 + side] += run.power[name]["total"]
    rows = [[kind, master, first, mw(first_w), second, mw(second_w)]
            for (kind, master), (first, second, first_w, second_w) in
            sorted(masters.items(), key=lambda item: (CLASSES.index(item[0][0]), item[0][1]))]
    print("Clock network cells by class and master (mW)\n")
    print(table(["class", "master", "1.3 cells", "1.3", "2.0 cells", "2.0"], rows))

    # gated families: registers and leaf shares in 1.3 against registers, gates, buffers and leaf shares in 2.0
    density = read_activity(args.run / "activity" / "activity.tcl")
    families = defaultdict(lambda: defaultdict(float))
    gated = {}
    for gate, info in new.tree.items():
        if info["kind"] != "inferred gate":
            continue
        unit = next((key for key, prefix in GATED.items() if gate.startswith(prefix + "/")), None)
        if unit is None:
            fail(f"release 2.0: gate {gate} is in no gated unit")
        registers = [sink for sink in new.sinks_below(gate) if REGISTER.match(new.master[sink])]
        if not registers:
            fail(f"release 2.0: gate {gate} drives no register")
        prefix = GATED[unit] + "/"
        names = {family(unit, register[len(prefix):]) for register in registers if register.startswith(prefix)}
        if len(names) == 0 or any(not register.startswith(prefix) for register in registers):
            fail(f"release 2.0: gate {gate} drives registers outside its unit")
        key = (unit, " / ".join(sorted(names)))
        flat_gate = flat(gate)
        for pin in ("CLK", "GCLK"):
            if f"{flat_gate}.{pin}" not in density:
                fail(f"{args.run}: no activity for {flat_gate}.{pin}")
        duty = density[f"{flat_gate}.GCLK"] / density[f"{flat_gate}.CLK"] if density[f"{flat_gate}.CLK"] else 0.0
        entry = families[key]
        entry["gates"] += 1
        entry["registers"] += len(registers)
        entry["duty"] += duty * len(registers)
        entry["max duty"] = max(entry["max duty"], duty)
        entry["gate"] += new.power[gate]["total"]
        entry["gate leaves"] += new.leaf_share(gate, "CLK")
        entry["buffers"] += sum(new.power[name]["total"] for name, other in new.tree.items() if other["gate"] == gate)
        for register in registers:
            gated[register] = key
            old_name = flat(register)
            if old_name not in old.power:
                fail(f"release 1.3 has no register {old_name}")
            entry["old pins"] += old.power[old_name]["internal"]
            entry["old leaves"] += old.leaf_share(old_name, "CLK")
            entry["new pins"] += new.power[register]["internal"]
        new.booked["inferred gate"] += new.power[gate]["total"]
        new.booked["under inferred gate"] += sum(new.power[name]["total"] for name, other in new.tree.items()
                                                 if other["gate"] == gate)

    rows = []
    sums = defaultdict(float)
    parts = ("old pins", "old leaves", "new pins", "gate", "gate leaves", "buffers")
    for key in sorted(set(families) | set(plan)):
        if key not in families or key not in plan:
            fail(f"family {key[0]}, {key[1]} is only in the {'plan' if key in plan else 'layout'}")
        entry, expected = families[key], plan[key]
        # the layout joins the gates of one enable, so a family may have
        # fewer gates than the plan's synthesis count, never more, and its
        # registers are the plan's
        if entry["registers"] != expected["registers"] or not 0 < entry["gates"] <= expected["gates"]:
            fail(f"family {key[0]}, {key[1]}: {int(entry['gates'])} gates on {int(entry['registers'])} registers "
                 f"in the layout, {expected['gates']} on {expected['registers']} in the plan")
        saving = entry["old pins"] + entry["old leaves"] - sum(entry[name] for name in parts[2:])
        rows.append([key[0], key[1], int(entry["gates"]), int(entry["registers"]),
                     f"{expected['duty']:.3f}", f"{100 * entry['duty'] / entry['registers']:.3f}",
                     *(mw(entry[name]) for name in parts),
                     f"{expected['saving']:.3f}", mw(saving), f"{saving * 1e3 - expected['saving']:+.3f}"])
        for name in ("gates", "registers") + parts:
            sums[name] += entry[name]
        sums["expected"] += expected["saving"]
        sums["plan basis"] += expected["pins"] + expected["leaves"]
        sums["saving"] += saving
    rows.append(["total", "", int(sums["gates"]), int(sums["registers"]), "", "",
                 *(mw(sums[name]) for name in parts), f"{sums['expected']:.3f}", mw(sums["saving"]),
                 f"{sums['saving'] * 1e3 - sums['expected']:+.3f}"])
    print("Gated families: 1.3 clock pins and leaf shares against 2.0 clock pins, gates, the gates' leaf shares "
          "and buffers under the gates (mW)\n")
    print(table(["unit", "family", "gates", "registers", "plan duty %", "duty %", "1.3 pins", "1.3 leaves",
                 "2.0 pins", "gates", "gate leaves", "buffers", "expected", "measured", "difference"], rows))
    basis = sums["old pins"] + sums["old leaves"]
    print(f"1.3 basis here {basis * 1e3:.3f} mW, in the plan {sums['plan basis']:.3f} mW\n")

    # plan against layout, whole chip
    cost = sum(sums[name] for name in parts[2:])
    total = [sum(values["total"] for values in run.power.values()) for run in (old, new)]
    rows = [["gated families", mw(basis), mw(basis - sums["expected"] / 1e3), mw(cost),
             f"{(cost - basis) * 1e3 + sums['expected']:+.3f}"],
            ["rest of the chip", mw(total[0] - basis), mw(total[0] - basis), mw(total[1] - cost),
             f"{(total[1] - cost - total[0] + basis) * 1e3:+.3f}"]]
    rest = [total[0] - basis, total[1] - cost]
    pins = [sum(run.power[name]["internal"] for name, pin in run.sinks if REGISTER.match(run.master[name]))
            for run in (old, new)]
    pieces = [("register clock pins", [pins[0] - sums["old pins"], pins[1] - sums["new pins"]])]
    for label, kinds in (("leaves", ["leaf"]), ("trunk", ["trunk"]), ("clock entry cells", ["entry"]),
                         ("lane gates and their trees", ["lane gate", "under lane gate"])):
        pieces.append((label, [sum(classes[side][kind][1] - run.booked[kind] for kind in kinds)
                               for side, run in enumerate((old, new))]))
    pieces.append(("logic, pads, macros, register data pins", [rest[side] - sum(values[side] for label, values in pieces)
                                                              for side in (0, 1)]))
    for label, values in pieces:
        rows.append(["rest, " + label, mw(values[0]), mw(values[0]), mw(values[1]), f"{(values[1] - values[0]) * 1e3:+.3f}"])
    rows.append(["total", mw(total[0]), mw(total[0] - sums["expected"] / 1e3), mw(total[1]),
                 f"{(total[1] - total[0]) * 1e3 + sums['expected']:+.3f}"])
    print("Plan against layout, the rest of the chip by clock class (mW)\n")
    print(table(["part", "1.3", "2.0 expected", "2.0 measured", "difference"], rows))

    # gates and registers
    def count(run, test):
        return sum(1 for name in run.cells if test(name, run.master[name]))

    def behind_lanes(run):
        return sum(1 for name, pin in run.sinks if REGISTER.match(run.master[name]) and name in run.leaf_of
                   and run.tree[run.leaf_of[name]]["kind"] in ("lane gate", "under lane gate"))

    rows = [
        ["inferred gates", count(old, lambda name, master: master == GATE_CELL and "clockgate$" in name),
         count(new, lambda name, master: master == GATE_CELL and "clockgate$" in name)],
        ["lane gates", count(old, lambda name, master: master == GATE_CELL and "clockgate$" not in name),
         count(new, lambda name, master: master == GATE_CELL and "clockgate$" not in name)],
        ["registers", count(old, lambda name, master: bool(REGISTER.match(master))),
         count(new, lambda name, master: bool(REGISTER.match(master)))],
        ["registers behind inferred gates", 0, len(gated)],
        ["registers behind lane gates", behind_lanes(old), behind_lanes(new)],
        ["instances in the power table", len(old.power), len(new.power)],
    ]
    print("Gates and registers\n")
    print(table(["item", "1.3", "2.0"], rows))

    if args.work:
        args.work.mkdir(parents=True, exist_ok=True)
        for run, stem in ((old, "rel13"), (new, "rel20")):
            with open(args.work / f"{stem}_units.tsv", "w") as handle:
                handle.write("instance\tmaster\tunit\tclass\ttotal_w\n")
                for name in sorted(run.power):
                    kind = run.tree[name]["kind"] if name in run.tree else ""
                    handle.write(f"{name}\t{run.master[name]}\t{run.unit[name]}\t{kind}\t{run.power[name]['total']}\n")


if __name__ == "__main__":
    main()
