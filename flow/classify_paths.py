#!/usr/bin/env python3
"""Class and cause of the worst timing paths, and the endpoints that the hold buffers protect."""
import argparse
import collections
import json
import os
import re
import sys

MODES = ["func_a", "func_b", "shift"]
# capture clock period of each mode, for the share of the period left
PERIOD = {"func_a": 7.692, "func_b": 8.518, "shift": 40.0}
SUMMARY_LINE = re.compile(r"^(\S+) \(([^)]*)\)\s+(\S+) \(([^)]*)\)\s+(-?[0-9.]+)$")
SEQUENTIAL = r"^sg13g2_(s?df|dl[lh]|s?lgcp|IOPad)"
LANE = re.compile(r"bank\[(\d+)\]\.lane\[(\d+)\]\.u_lane/")


class ReportError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def need(path):
    if not os.path.isfile(path):
        raise ReportError(f"missing {path}")
    return path


def read_lef(paths):
    masters = {}
    for path in paths:
        master = pin = None
        for line in open(need(path)):
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "MACRO":
                master = {"size": (0.0, 0.0), "pins": {}}
                masters[words[1]] = master
                pin = None
            elif master is None:
                continue
            elif key == "SIZE":
                master["size"] = (float(words[1]), float(words[3]))
            elif key == "PIN":
                pin = {"direction": "INPUT", "rect": None}
                master["pins"][words[1]] = pin
            elif key == "OBS":
                pin = None
            elif key == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif key == "RECT" and pin is not None and pin["rect"] is None:
                numbers = [float(word) for word in words[1:] if re.fullmatch(r"-?[0-9.]+", word)]
                pin["rect"] = numbers[-4:]
    if not masters:
        raise ReportError("no macros in the LEF files")
    return masters


class Layout:
    """Placement, connections and routed length per layer of a DEF."""

    def __init__(self, path, masters, segments=False):
        self.masters = masters
        self.keep_segments = segments
        self.cells = {}
        self.ports = {}
        self.nets = {}
        self.net_of = {}
        self.units = 1000.0
        section = None
        statement = []
        with open(need(path)) as handle:
            for line in handle:
                text = line.strip()
                if section is None:
                    if text.startswith("UNITS DISTANCE"):
                        self.units = float(text.split()[3])
                    elif re.match(r"^(COMPONENTS|PINS|NETS) ", text):
                        section = text.split()[0]
                    continue
                if text.startswith("END " + section):
                    section = None
                    continue
                if text.startswith("- "):
                    statement = [text]
                else:
                    statement.append(text)
                if not text.endswith(";"):
                    continue
                self.statement(section, " ".join(statement))
                statement = []
        if not self.cells or not self.nets:
            raise ReportError(f"{path}: no components or nets")

    def statement(self, section, text):
        words = text.split()
        name = plain(words[1])
        if section == "COMPONENTS":
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text)
            if place:
                x, y = int(place.group(1)) / self.units, int(place.group(2)) / self.units
                self.cells[name] = (words[2], x, y, place.group(3))
        elif section == "PINS":
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
            if place:
                self.ports[name] = (int(place.group(1)) / self.units, int(place.group(2)) / self.units)
        else:
            head = text.split(" + ", 1)[0]
            pins = [(plain(instance), pin) for instance, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
            lengths, segments = self.route_length(text)
            self.nets[name] = {"pins": pins, "length": lengths}
            if self.keep_segments:
                self.nets[name]["segments"] = segments
            for pin in pins:
                self.net_of[pin] = name

    def route_length(self, text):
        """Length per layer, and the segments in um when they are kept."""
        lengths = collections.Counter()
        segments = []
        routed = re.search(r"\+ (?:ROUTED|FIXED|COVER) (.*?)(?: \+ (?!ROUTED|FIXED|COVER)|;|$)", text)
        if not routed:
            return lengths, segments
        for part in re.split(r"\bNEW\b", routed.group(1)):
            tokens = part.split()
            if not tokens:
                continue
            layer = tokens[0]
            points = re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", part)
            previous = None
            for x, y in points:
                if previous is None:
                    point = (float(x), float(y))
                else:
                    point = (previous[0] if x == "*" else float(x), previous[1] if y == "*" else float(y))
                    length = (abs(point[0] - previous[0]) + abs(point[1] - previous[1])) / self.units
                    lengths[layer] += length
                    if self.keep_segments and length > 0:
                        segments.append((layer, previous[0] / self.units, previous[1] / self.units,
                                         point[0] / self.units, point[1] / self.units))
                previous = point
        return lengths, segments

    def location(self, instance, pin=None):
        if instance == "PIN":
            return self.ports.get(pin)
        if instance not in self.cells:
            return None
        master, x, y, orient = self.cells[instance]
        width, height = self.masters.get(master, {"size": (0.0, 0.0)})["size"]
        rect = self.masters.get(master, {"pins": {}})["pins"].get(pin, {}).get("rect") if pin else None
        if rect is None or max(width, height) < 20.0:
            return (x + width / 2, y + height / 2)
        px, py = (rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2
        if orient in ("S", "FN"):
            px = width - px
        if orient in ("S", "FS"):
            py = height - py
        return (x + px, y + py)

    def direction(self, instance, pin):
        if instance == "PIN":
            return "PORT"
        master = self.cells.get(instance, ("",))[0]
        return self.masters.get(master, {"pins": {}})["pins"].get(pin, {}).get("direction", "INPUT")

    def net_summary(self, name):
        net = self.nets.get(plain(name))
        if net is None:
            return None
        driver = [pin for pin in net["pins"] if self.direction(*pin) == "OUTPUT"]
        driver = driver or [pin for pin in net["pins"] if pin[0] == "PIN"]
        loads = [pin for pin in net["pins"] if pin not in driver[:1]]
        origin = self.location(*driver[0]) if driver else None
        reach = 0.0
        if origin:
            for pin in loads:
                where = self.location(*pin)
                if where:
                    reach = max(reach, abs(where[0] - origin[0]) + abs(where[1] - origin[1]))
        return {"fanout": len(loads), "length": sum(net["length"].values()), "layers": net["length"],
                "reach": reach}


def split_pin(name):
    if "/" not in name or LANE.search(name) and name.count("/") == 1:
        return name, None
    instance, pin = name.rsplit("/", 1)
    return instance, pin


def unit(name):
    parts = [part for part in re.split(r"[./]", name) if part.startswith("u_") and part != "u_controller"]
    return ".".join(parts[:3]) if parts else name.split("/")[0]


def classify(mode, side, start, end, group, start_cell="", end_cell=""):
    start_instance, _ = split_pin(start)
    end_instance, end_pin = split_pin(end)
    start_port = "/" not in start
    end_port = "/" not in end
    start_lane = LANE.search(start)
    end_lane = LANE.search(end)
    if group == "asynchronous":
        return "reset recovery" if side == "setup" else "reset removal"
    if group == "path delay":
        return "crossing bounded by max_delay"
    if "u_clock_switch." in end:
        return "clock switch register"
    if start_instance.startswith("scan_lockup_") or end_instance.startswith("scan_lockup_"):
        return "lockup latch"
    if start_port or end_port:
        port = start if start_port else end
        if port.startswith("scan_in"):
            return "scan input port"
        return "input port path" if start_port else "output port path"
    if mode == "shift" and end_pin == "SCD":
        return "scan shift path"
    if "u_macro" in start_instance or start_cell.startswith("RM_"):
        return "SRAM read"
    if "u_macro" in end_instance or end_cell.startswith("RM_"):
        return "SRAM input"
    if end_pin == "SCD":
        return "scan data pin, functional mode"
    if "u_spine.operand" in end:
        return "operand spine"
    if start_lane and end_lane:
        if start_lane.groups() == end_lane.groups():
            return "lane accumulator path" if "accumulator" in end else "lane internal path"
        return "lane chain"
    if start_lane and not end_lane:
        return "lane result to " + unit(end)
    if end_lane and not start_lane:
        return "broadcast into lane"
    if "u_registers" in end and "rdata" in end:
        return "register file read"
    return "core logic " + unit(end)


def read_summary(path):
    rows = []
    for number, line in enumerate(open(need(path)), 1):
        text = line.strip()
        if not text or text.startswith("Startpoint") or set(text) == {"-"}:
            continue
        match = SUMMARY_LINE.match(text)
        if not match:
            raise ReportError(f"{path}:{number}: unread line {text[:60]}")
        start, start_cell, end, end_cell, slack = match.groups()
        rows.append({"start": start, "start_cell": start_cell, "end": end,
                     "end_cell": end_cell, "slack": float(slack)})
    return rows


def read_groups(path):
    """Path group of each endpoint, from the worst-path JSON report."""
    groups = {}
    for check in json.load(open(need(path))).get("checks", []):
        groups[check["endpoint"]] = check["path_group"]
    return groups


def path_evidence(check, layout):
    points = check["source_path"]
    stages = []
    wire_delay = cell_delay = 0.0
    for index in range(1, len(points)):
        point, previous = points[index], points[index - 1]
        delay = (point["arrival"] - previous["arrival"]) * 1e9
        if point["instance"] == previous["instance"]:
            cell_delay += delay
            net = layout.net_summary(point.get("net", "")) if layout else None
            stages.append({"cell": point["cell"], "instance": point["instance"], "delay": delay,
                           "cap": point.get("capacitance", 0.0) * 1e12, "slew": point.get("slew", 0.0) * 1e9,
                           "net": point.get("net", ""), "wire": net})
        else:
            wire_delay += delay
    launch = target = 0.0
    if check.get("source_clock_path"):
        clock = check["source_clock_path"]
        launch = (clock[-1]["arrival"] - clock[0]["arrival"]) * 1e9
    if check.get("target_clock_path"):
        clock = check["target_clock_path"]
        target = (clock[-1]["arrival"] - clock[0]["arrival"]) * 1e9
    start_instance = points[0]["instance"] if points else ""
    end_instance = points[-1]["instance"] if points else ""
    distance = None
    if layout and points:
        first = layout.location(*(split_pin(points[0]["pin"]) if start_instance else ("PIN", points[0]["pin"])))
        last = layout.location(*(split_pin(points[-1]["pin"]) if end_instance else ("PIN", points[-1]["pin"])))
        if first and last:
            distance = abs(first[0] - last[0]) + abs(first[1] - last[1])
    worst = sorted(stages, key=lambda stage: -stage["delay"])[:2]
    return {"stages": len(stages), "cell_delay": cell_delay, "wire_delay": wire_delay,
            "launch": launch, "capture": target, "distance": distance, "worst": worst,
            "data": (check["data_arrival_time"] * 1e9 - (points[0]["arrival"] * 1e9 if points else 0.0))}


def describe(evidence):
    parts = []
    for stage in evidence["worst"]:
        wire = stage["wire"]
        text = f"{stage['cell'].replace('sg13g2_', '')} {stage['delay']:.2f} ns into {stage['cap'] * 1000:.0f} fF"
        if wire:
            text += f" (fo {wire['fanout']}, {wire['length']:.0f} um routed, reach {wire['reach']:.0f} um)"
        parts.append(text)
    if evidence["distance"] is not None:
        parts.append(f"start to end {evidence['distance']:.0f} um")
    parts.append(f"{evidence['stages']} cells {evidence['cell_delay']:.2f} ns, wires {evidence['wire_delay']:.2f} ns")
    parts.append(f"clock launch {evidence['launch']:.2f} capture {evidence['capture']:.2f} ns")
    return "; ".join(parts)


def worst_paths(arguments, layout):
    rows = []
    for mode in MODES:
        for side, corner in (("setup", "slow"), ("hold", "fast")):
            report = os.path.join(arguments.paths, mode, corner, f"{side}.json")
            checks = json.load(open(need(report))).get("checks", [])
            if not checks:
                raise ReportError(f"{report}: no paths")
            checks.sort(key=lambda check: check["slack"])
            for rank, check in enumerate(checks[:arguments.count], 1):
                points = check["source_path"]
                start_cell = points[0]["cell"] if points and points[0].get("cell") else ""
                end_cell = points[-1]["cell"] if points and points[-1].get("cell") else ""
                kind = classify(mode, side, check["startpoint"], check["endpoint"], check["path_group"],
                                start_cell, end_cell)
                evidence = path_evidence(check, layout)
                rows.append({"mode": mode, "side": side, "corner": corner, "rank": rank,
                             "start": check["startpoint"], "end": check["endpoint"],
                             "slack": check["slack"] * 1e9, "group": check["path_group"], "class": kind,
                             "evidence": describe(evidence)})
    return rows


def close_classes(arguments):
    """Setup endpoints within 2% of the period, by class."""
    rows = []
    for mode in MODES:
        base = os.path.join(arguments.paths, mode, "slow")
        groups = read_groups(os.path.join(base, "setup.json"))
        limit = 0.02 * PERIOD[mode]
        count = collections.Counter()
        worst = {}
        for row in read_summary(os.path.join(base, "setup_ends.rpt")):
            if row["slack"] >= limit:
                continue
            kind = classify(mode, "setup", row["start"], row["end"], groups.get(row["end"], ""),
                            row["start_cell"], row["end_cell"])
            count[kind] += 1
            worst[kind] = min(worst.get(kind, 1e9), row["slack"])
        for kind in sorted(count, key=lambda name: worst[name]):
            rows.append({"mode": mode, "limit": limit, "class": kind, "endpoints": count[kind], "worst": worst[kind]})
        if not count:
            rows.append({"mode": mode, "limit": limit, "class": "none", "endpoints": 0, "worst": None})
    return rows


def command_paths(arguments):
    masters = read_lef(arguments.lef)
    layout = Layout(arguments.def_file, masters)
    rows = worst_paths(arguments, layout)
    close = close_classes(arguments)
    with open(arguments.output, "w") as handle:
        handle.write("mode\tside\tcorner\trank\tslack_ns\tclass\tgroup\tstartpoint\tendpoint\tevidence\n")
        for row in rows:
            handle.write(f"{row['mode']}\t{row['side']}\t{row['corner']}\t{row['rank']}\t{row['slack']:.4f}\t"
                         f"{row['class']}\t{row['group']}\t{row['start']}\t{row['end']}\t{row['evidence']}\n")
        handle.write("\nmode\tlimit_ns\tclass\tendpoints_below_limit\tworst_ns\n")
        for row in close:
            worst = "" if row["worst"] is None else f"{row['worst']:.4f}"
            handle.write(f"{row['mode']}\t{row['limit']:.3f}\t{row['class']}\t{row['endpoints']}\t{worst}\n")
    print(f"{len(rows)} paths and {len(close)} close classes written to {arguments.output}")


def endpoint_class(layout, instance, pin, entry):
    start = entry.get("start", "")
    if instance == "PIN":
        return "output port"
    master = layout.cells.get(instance, ("",))[0]
    if master.startswith("RM_"):
        return "SRAM input"
    if instance.startswith("scan_lockup_") or start.startswith("scan_lockup_"):
        return "lockup latch"
    if pin == "SCD":
        return "scan input to chain head" if "/" not in start else "scan chain hop"
    if pin == "RESET_B":
        return "reset removal"
    if start and "/" not in start:
        return "input port path"
    if len(entry) <= 1:
        return "not listed (untimed or hold slack over the list limit)"
    functional = [value for key, value in entry.items() if key != "start" and key[1] != "shift"]
    shift = [value for key, value in entry.items() if key != "start" and key[1] == "shift"]
    if not functional:
        return "D pin timed in shift only"
    if shift and min(shift) < min(functional) - 0.1:
        return "D pin worse in shift"
    return "register to register D"


def read_hold(sources):
    """Hold slack of every endpoint by source label, mode and corner, with the worst path's start."""
    slack = {}
    for source in sources:
        label, folder, corners = source.split(":")
        for mode in MODES:
            for corner in corners.split(","):
                for row in read_summary(os.path.join(folder, mode, corner, "hold_ends.rpt")):
                    entry = slack.setdefault(plain(row["end"]), {})
                    entry[(label, mode, corner)] = row["slack"]
                    entry.setdefault("start", row["start"])
    return slack


def worst(entry, label, corner=None):
    values = [value for key, value in entry.items()
              if key != "start" and key[0] == label and (corner is None or key[2] == corner)]
    return min(values) if values else None


def command_buffers(arguments):
    masters = read_lef(arguments.lef)
    before = Layout(arguments.before, masters)
    after = Layout(arguments.after, masters)
    added = {name for name in after.cells if name not in before.cells}
    buffers_added = {name for name in added if re.fullmatch(arguments.pattern, name)}
    if not buffers_added:
        raise ReportError(f"no added cells match {arguments.pattern}")
    others = collections.Counter(after.cells[name][0] for name in added - buffers_added)
    slack = read_hold(arguments.slack)
    labels = [source.split(":")[0] for source in arguments.slack]
    for label in ("before", "after"):
        if label not in labels:
            raise ReportError(f"--slack needs a source labelled {label}")

    # endpoints behind each added buffer, through the logic after it
    ends_of = {}

    def combinational(instance):
        master = after.cells.get(instance, ("",))[0]
        return master.startswith("sg13g2_") and not re.search(SEQUENTIAL, master)

    def endpoints(buffer, seen):
        if buffer in ends_of:
            return ends_of[buffer]
        found = set()
        outputs = [pin for pin, info in masters[after.cells[buffer][0]]["pins"].items()
                   if info["direction"] == "OUTPUT"]
        for output in outputs:
            net = after.net_of.get((buffer, output))
            for instance, pin in after.nets.get(net, {"pins": []})["pins"]:
                if instance == buffer or instance in seen:
                    continue
                if instance in buffers_added or combinational(instance):
                    found |= endpoints(instance, seen | {instance})
                else:
                    found.add((instance, pin))
        ends_of[buffer] = found
        return found

    # A buffer ahead of several endpoints is charged to the one with the
    # least slack before the repair, which is the one that asked for it.
    buffers = collections.Counter()
    shared = collections.Counter()
    kind_of = {}
    for buffer in sorted(buffers_added):
        choices = []
        for instance, pin in endpoints(buffer, {buffer}):
            name = pin if instance == "PIN" else f"{instance}/{pin}"
            entry = slack.get(name, {})
            kind = endpoint_class(after, instance, pin, entry)
            kind_of[name] = kind
            value = worst(entry, "before")
            choices.append((1e9 if value is None else value, kind))
        if not choices:
            buffers["no endpoint"] += 1
            continue
        kind = min(choices)[1]
        buffers[kind] += 1
        if len({choice[1] for choice in choices}) > 1:
            shared[kind] += 1

    with open(arguments.output, "w") as handle:
        handle.write(f"added cells\t{len(added)}\nadded buffers matching {arguments.pattern}\t{len(buffers_added)}\n")
        for master, number in others.most_common():
            handle.write(f"other added\t{master}\t{number}\n")
        columns = ["class", "buffers", "shared_with_other_class", "endpoints", "before_worst",
                   "before_below_0", "before_below_0.05", "before_below_0.1", "before_below_0.2", "after_worst"]
        extra = [label for label in labels if label not in ("before", "after")]
        columns += [f"{label}_worst" for label in extra]
        columns += [f"{label}_minus_{base}_max_below_0.3" for label in extra for base in ("before", "after")
                    if label.startswith(base)]
        handle.write("\n" + "\t".join(columns) + "\n")
        classes = sorted(set(buffers) | set(kind_of.values()), key=lambda name: -buffers.get(name, 0))
        for kind in classes:
            names = [name for name, value in kind_of.items() if value == kind]
            before_values = [value for value in (worst(slack.get(name, {}), "before") for name in names)
                             if value is not None]
            after_values = [value for value in (worst(slack.get(name, {}), "after") for name in names)
                            if value is not None]
            counts = [sum(value < limit for value in before_values) for limit in (0.0, 0.05, 0.1, 0.2)]
            cells = [kind, str(buffers.get(kind, 0)), str(shared.get(kind, 0)), str(len(names)),
                     f"{min(before_values):.3f}" if before_values else "untimed"]
            cells += [str(count) for count in counts]
            cells.append(f"{min(after_values):.3f}" if after_values else "untimed")
            for label in extra:
                values = [value for value in (worst(slack.get(name, {}), label) for name in names)
                          if value is not None]
                cells.append(f"{min(values):.3f}" if values else "untimed")
            for label in extra:
                for base in ("before", "after"):
                    if not label.startswith(base):
                        continue
                    # same endpoint, mode and corner in both views
                    gaps = []
                    for name in names:
                        entry = slack.get(name, {})
                        for key, value in entry.items():
                            reference = entry.get((base, key[1], key[2]))
                            if key != "start" and key[0] == label and reference is not None and reference < 0.3:
                                gaps.append(value - reference)
                    cells.append(f"{max(gaps):.3f}" if gaps else "untimed")
            handle.write("\t".join(cells) + "\n")
        # every hold endpoint of the repaired layout, buffered or not
        handle.write("\nclass\tall_endpoints\tafter_worst\tafter_nominal_worst\tnominal_minus_signoff_max_below_0.3\t"
                     "before_worst\tbefore_below_0.05\tbefore_below_0.1\tbefore_below_0.2\n")
        everything = collections.defaultdict(list)
        for name, entry in slack.items():
            if worst(entry, "after") is None:
                continue
            instance, pin = split_pin(name)
            if pin is None and "/" not in name:
                instance, pin = "PIN", name
            everything[endpoint_class(after, instance, pin, entry)].append(entry)
        for kind in sorted(everything, key=lambda name: -len(everything[name])):
            entries = everything[kind]
            after_values = [worst(entry, "after") for entry in entries]
            nominal = [worst(entry, "after_nominal") for entry in entries if worst(entry, "after_nominal") is not None]
            # the optimism of a nominal extraction, on endpoints near the hold limit
            gaps = [entry[key] - entry[("after",) + key[1:]] for entry in entries for key in entry
                    if key != "start" and key[0] == "after_nominal" and ("after",) + key[1:] in entry
                    and entry[("after",) + key[1:]] < 0.3]
            before_values = [worst(entry, "before") for entry in entries if worst(entry, "before") is not None]
            handle.write(f"{kind}\t{len(entries)}\t{min(after_values):.3f}\t"
                         f"{min(nominal):.3f}\t" if nominal else f"{kind}\t{len(entries)}\t{min(after_values):.3f}\tuntimed\t")
            handle.write(f"{max(gaps):.3f}\t" if gaps else "untimed\t")
            handle.write(f"{min(before_values):.3f}\t" if before_values else "untimed\t")
            handle.write("\t".join(str(sum(value < limit for value in before_values)) for limit in (0.05, 0.1, 0.2)) + "\n")
    print(f"{len(buffers_added)} added buffers, {len(kind_of)} endpoints; written to {arguments.output}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    paths = commands.add_parser("paths", help="worst paths per mode with class and evidence")
    paths.add_argument("--paths", required=True, help="folder of path_report.tcl, MODE/CORNER below it")
    paths.add_argument("--def", dest="def_file", required=True)
    paths.add_argument("--lef", nargs="+", required=True)
    paths.add_argument("--count", type=int, default=10)
    paths.add_argument("--output", required=True)
    buffers = commands.add_parser("buffers", help="hold buffers by the endpoint class they protect")
    buffers.add_argument("--before", required=True, help="DEF before the repair")
    buffers.add_argument("--after", required=True, help="DEF after the repair")
    buffers.add_argument("--slack", nargs="+", required=True,
                         help="LABEL:FOLDER:CORNERS of path_report.tcl runs; before and after are needed")
    buffers.add_argument("--lef", nargs="+", required=True)
    buffers.add_argument("--pattern", default=r"hold\d+")
    buffers.add_argument("--output", required=True)
    arguments = parser.parse_args()
    try:
        if arguments.command == "paths":
            command_paths(arguments)
        else:
            command_buffers(arguments)
    except ReportError as error:
        print(f"classify_paths: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
