#!/usr/bin/env python3
"""Hold the routed signal and clock nets to Metal1 to Metal5, top metal only at the pads."""
import argparse
import re
import sys
import time

SIGNAL_LAYERS = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5"]
TOP_LAYERS = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
SUPPLY_USES = {"POWER", "GROUND"}
PAD_CELL = re.compile(r"sg13g2_IOPad\w+$")
BOND_PAD = re.compile(r"bondpad_\w+$")
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
SECTIONS = {"VIAS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS"}
NET_ARGUMENTS = {"NONDEFAULTRULE": 1, "SOURCE": 1, "WEIGHT": 1, "ORIGINAL": 1, "PATTERN": 1,
                 "ESTCAP": 1, "FREQUENCY": 1, "XTALK": 1, "SHIELDNET": 1, "FIXEDBUMP": 0, "VOLTAGE": 1}


class CheckError(Exception):
    pass


def lef_blocks(path):
    """Top-level LEF statements as (keyword, name, lines of the block)."""
    with open(path, errors="replace") as handle:
        lines = [line.split() for line in handle]
    index = 0
    while index < len(lines):
        words = lines[index]
        index += 1
        if not words or words[0].startswith("#"):
            continue
        keyword = words[0].upper()
        if keyword in ("LAYER", "VIA", "VIARULE", "MACRO", "SITE", "NONDEFAULTRULE") and len(words) > 1 \
                and words[-1] != ";":
            name = words[1]
        elif keyword in ("UNITS", "PROPERTYDEFINITIONS", "SPACING", "BEGINEXT"):
            name = "ENDEXT" if keyword == "BEGINEXT" else keyword
        else:
            continue
        body = []
        while index < len(lines):
            words = lines[index]
            index += 1
            if words[:1] == ["ENDEXT"] and name == "ENDEXT" or \
                    len(words) > 1 and words[0].upper() == "END" and words[1] == name:
                break
            if words and not words[0].startswith("#"):
                body.append(words)
        else:
            raise CheckError(f"{path}: {keyword} {name} has no END")
        yield keyword, name, body


def read_lefs(paths):
    layers = {}
    vias = {}
    macros = {}
    for path in paths:
        for keyword, name, body in lef_blocks(path):
            if keyword == "LAYER":
                kind = next((w[1] for w in body if w[0].upper() == "TYPE" and len(w) > 1), None)
                layers[name] = kind
            elif keyword == "VIA":
                via = []
                for words in body:
                    if words[0].upper() == "LAYER":
                        via.append(words[1])
                    elif words[0].upper() == "LAYERS":
                        via.extend(words[1:4])
                vias[name] = via
            elif keyword == "MACRO":
                macros[name] = read_macro(path, name, body)
    for name in SIGNAL_LAYERS + TOP_LAYERS:
        if name not in layers:
            raise CheckError(f"the technology LEF defines no layer {name}")
    if not macros:
        raise CheckError("no macros read from the LEF files")
    return layers, vias, macros


def read_macro(path, name, body):
    macro = {"size": None, "origin": (0.0, 0.0), "pins": {}, "shapes": {}}
    pin = None
    layer = None
    in_port = False
    in_obs = False
    for words in body:
        keyword = words[0].upper()
        if keyword == "SIZE" and pin is None and not in_obs:
            macro["size"] = (float(words[1]), float(words[3]))
        elif keyword == "ORIGIN" and pin is None and not in_obs:
            macro["origin"] = (float(words[1]), float(words[2]))
        elif keyword == "PIN" and pin is None and not in_obs:
            pin = words[1]
            macro["pins"].setdefault(pin, set())
            macro["shapes"].setdefault(pin, [])
        elif keyword == "OBS":
            in_obs = True
        elif keyword == "PORT" and pin is not None:
            in_port = True
        elif keyword == "END":
            if in_port:
                in_port = False
            elif in_obs:
                in_obs = False
            elif pin is not None and words[1:2] == [pin]:
                pin = None
            else:
                raise CheckError(f"{path}: unexpected END in macro {name}")
        elif keyword == "LAYER" and in_port:
            layer = words[1]
            macro["pins"][pin].add(layer)
        elif keyword in ("RECT", "POLYGON") and in_port and layer in TOP_LAYERS:
            numbers = [float(w) for w in words[1:] if re.fullmatch(r"-?[\d.]+", w)]
            if keyword == "RECT":
                numbers = numbers[-4:]
            xs, ys = numbers[0::2], numbers[1::2]
            macro["shapes"][pin].append((layer, (min(xs), min(ys), max(xs), max(ys))))
        elif keyword == "VIA" and in_port:
            macro["pins"][pin].add(("via", words[-2] if words[-1] == ";" else words[-1]))
    if macro["size"] is None:
        raise CheckError(f"{path}: macro {name} has no SIZE")
    return macro


def def_statements(path, state):
    """Statements of the wanted DEF sections, as (section, tokens)."""
    section = None
    statement = []
    first = 0
    with open(path, errors="replace") as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in SECTIONS and len(words) >= 3 and words[2] == ";":
                    section = words[0]
                    state["declared"][section] = int(words[1])
                    state["count"][section] = 0
                elif words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                    state["units"] = int(words[3])
                elif words[0] in ("FILLS", "BLOCKAGES", "REGIONS", "GROUPS", "NONDEFAULTRULES", "SCANCHAINS",
                                  "PROPERTYDEFINITIONS", "SLOTS", "STYLES", "VIARULES", "PINPROPERTIES",
                                  "BEGINEXT", "TECHNOLOGY"):
                    section = "skip " + words[0]
                continue
            if words[0] == "END" and len(words) == 2 and (words[1] == section or "skip " + words[1] == section):
                if statement:
                    raise CheckError(f"line {number}: {section} ends inside a statement")
                if section in SECTIONS:
                    state["closed"].add(section)
                section = None
                continue
            if words[:1] == ["ENDEXT"] and section == "skip BEGINEXT":
                section = None
                continue
            if section.startswith("skip "):
                continue
            for word in words:
                if word == ";":
                    if statement[:1] != ["-"]:
                        raise CheckError(f"line {number}: {section} statement does not begin with '-'")
                    state["count"][section] += 1
                    yield section, statement, first
                    statement = []
                else:
                    if not statement:
                        first = number
                    statement.append(word)
    if section is not None:
        raise CheckError(f"the file ends inside {section.replace('skip ', '')}, with no END line")


class Net:
    def __init__(self, name):
        self.name = name
        self.use = None
        self.connections = []
        self.wires = {}
        self.length = {}
        self.patches = {}
        self.vias = {}
        self.stray = set()

    def add(self, table, layer, amount=1):
        table[layer] = table.get(layer, 0) + amount


class Checker:
    def __init__(self, layers, vias):
        self.layers = layers
        self.vias = dict(vias)
        self.allowed = set(SIGNAL_LAYERS)

    def via_layers(self, name, line):
        layers = self.vias.get(name)
        if layers is None:
            raise CheckError(f"line {line}: via {name} is defined neither in the LEF nor in VIAS")
        return layers

    def read_via(self, tokens, line):
        layers = []
        for index, token in enumerate(tokens):
            if token == "LAYERS":
                layers.extend(tokens[index + 1:index + 4])
            elif token in ("RECT", "POLYGON") and tokens[index - 1] == "+":
                layers.append(tokens[index + 1])
        if not layers:
            raise CheckError(f"line {line}: via {tokens[1]} has no layers")
        self.vias[tokens[1]] = layers

    def layer(self, name, line):
        if name not in self.layers:
            raise CheckError(f"line {line}: unknown layer {name}")
        return name

    def via(self, net, name, line):
        layers = self.via_layers(name, line)
        cut = [layer for layer in layers if self.layers.get(layer) == "CUT"]
        net.add(net.vias, cut[0] if cut else name)
        net.stray.update(layer for layer in layers if layer not in self.allowed)
        return layers

    def wire(self, net, layer, start, end):
        net.add(net.wires, layer)
        net.add(net.length, layer, abs(end[0] - start[0]) + abs(end[1] - start[1]))
        if layer not in self.allowed:
            net.stray.add(layer)

    def patch(self, net, layer):
        net.add(net.patches, layer)
        if layer not in self.allowed:
            net.stray.add(layer)

    def points(self, net, tokens, index, layer, line):
        """Routing points of one path from tokens[index]; returns the index after them."""
        last = None
        previous = None
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                if len(values) not in (2, 3):
                    raise CheckError(f"line {line}: net {net.name}: bad point {' '.join(values)}")
                x = last[0] if values[0] == "*" and last else int(values[0])
                y = last[1] if values[1] == "*" and last else int(values[1])
                if previous is not None:
                    self.wire(net, layer, previous, (x, y))
                last = previous = (x, y)
                index = close + 1
            elif token == "MASK":
                index += 2
            elif token == "RECT":
                if tokens[index + 1] != "(" or tokens[index + 6] != ")":
                    raise CheckError(f"line {line}: net {net.name}: bad RECT")
                self.patch(net, layer)
                index += 7
            elif token == "VIRTUAL":
                close = tokens.index(")", index)
                last = tuple(int(v) for v in tokens[index + 2:close])
                previous = None
                index = close + 1
            elif token in ("NEW", "+"):
                return index
            elif token in self.vias:
                layers = self.via(net, token, line)
                index += 1
                if index < len(tokens) and tokens[index] in ORIENTS:
                    index += 1
                if index < len(tokens) and tokens[index] == "DO":
                    index += 7
                if layer == layers[0]:
                    layer = layers[-1]
                elif layer == layers[-1]:
                    layer = layers[0]
            else:
                raise CheckError(f"line {line}: net {net.name}: unparsed routing word {token}")
        return index

    def net(self, tokens, line, special):
        net = Net(tokens[1])
        index = 2
        while index < len(tokens) and tokens[index] == "(":
            close = tokens.index(")", index)
            net.connections.append((tokens[index + 1], tokens[index + 2]))
            index = close + 1
        while index < len(tokens):
            if tokens[index] != "+" or index + 1 >= len(tokens):
                raise CheckError(f"line {line}: net {net.name}: unparsed word {tokens[index]}")
            keyword = tokens[index + 1]
            index += 2
            if keyword == "USE":
                net.use = tokens[index]
                index += 1
            elif keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD"):
                if keyword == "SHIELD":
                    index += 1
                while True:
                    layer = self.layer(tokens[index], line)
                    index += 1
                    if special:
                        index += 1
                        while tokens[index] == "+" and tokens[index + 1] in ("SHAPE", "STYLE", "MASK"):
                            index += 3
                    else:
                        while tokens[index] in ("TAPER", "TAPERRULE", "STYLE"):
                            index += 1 if tokens[index] == "TAPER" else 2
                    index = self.points(net, tokens, index, layer, line)
                    if index < len(tokens) and tokens[index] == "NEW":
                        index += 1
                        continue
                    break
            elif special and keyword in ("RECT", "POLYGON"):
                layer = self.layer(tokens[index], line)
                self.patch(net, layer)
                index += 1
                while index < len(tokens) and tokens[index] != "+":
                    index += 1
            elif special and keyword == "VIA":
                name = tokens[index]
                index += 1
                while index < len(tokens) and tokens[index] != "+":
                    if tokens[index] == "(":
                        self.via(net, name, line)
                    index += 1
            elif keyword in NET_ARGUMENTS:
                index += NET_ARGUMENTS[keyword]
            elif keyword in ("PROPERTY", "WIDTH", "SPACING"):
                while index < len(tokens) and tokens[index] != "+":
                    index += 1
            else:
                raise CheckError(f"line {line}: net {net.name}: unparsed statement + {keyword}")
        return net


def transform(orient, x, y):
    return {"N": (x, y), "S": (-x, -y), "E": (y, -x), "W": (-y, x),
            "FN": (-x, y), "FS": (x, -y), "FE": (-y, -x), "FW": (y, x)}[orient]


def placed_box(macro, location, box, units):
    """A box of a macro's own coordinates, placed as the component is."""
    x, y, orient = location
    width, height = macro["size"]
    corners = [transform(orient, cx, cy) for cx, cy in ((0, 0), (width, height))]
    shift_x = x / units - min(c[0] for c in corners)
    shift_y = y / units - min(c[1] for c in corners)
    origin_x, origin_y = macro["origin"]
    corners = [transform(orient, cx + origin_x, cy + origin_y) for cx, cy in ((box[0], box[1]), (box[2], box[3]))]
    xs = [round((c[0] + shift_x) * units) for c in corners]
    ys = [round((c[1] + shift_y) * units) for c in corners]
    return (min(xs), min(ys), max(xs), max(ys))


def read_pin(tokens, checker, line):
    """Net and top-layer shapes of one DEF pin, in absolute coordinates."""
    net = tokens[1]
    ports = [[]]
    index = 2
    while index < len(tokens):
        if tokens[index] != "+":
            index += 1
            continue
        keyword = tokens[index + 1]
        index += 2
        if keyword == "NET":
            net = tokens[index]
        elif keyword == "PORT":
            if ports[-1]:
                ports.append([])
        elif keyword in ("LAYER", "POLYGON", "VIA"):
            name = tokens[index]
            layers = [checker.layer(name, line)] if keyword != "VIA" else checker.via_layers(name, line)
            end = index + 1
            while end < len(tokens) and tokens[end] != "+":
                end += 1
            words = tokens[index + 1:end]
            numbers = [int(t) for i, t in enumerate(words) if re.fullmatch(r"-?\d+", t)
                       and (i == 0 or words[i - 1] not in ("MASK", "SPACING", "DESIGNRULEWIDTH"))]
            ports[-1].append(("shape", layers, numbers[0::2], numbers[1::2]))
            index = end
        elif keyword in ("PLACED", "FIXED", "COVER"):
            ports[-1].append(("place", int(tokens[index + 1]), int(tokens[index + 2]), tokens[index + 4]))
            index += 5
    shapes = []
    for port in ports:
        place = next((item for item in port if item[0] == "place"), None)
        for item in port:
            if item[0] != "shape" or not set(item[1]) & set(TOP_LAYERS):
                continue
            if place is None:
                shapes.append((item[1], None))
                continue
            corners = [transform(place[3], x, y) for x, y in zip(item[2], item[3])]
            xs = [place[1] + x for x, _ in corners]
            ys = [place[2] + y for _, y in corners]
            shapes.append((item[1], (min(xs), min(ys), max(xs), max(ys))))
    return net, shapes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    arguments = parser.parse_args()
    started = time.monotonic()

    layers, vias, macros = read_lefs(arguments.lef)
    checker = Checker(layers, vias)
    state = {"declared": {}, "count": {}, "closed": set(), "units": None}
    components = {}
    pins = []
    nets = {}
    supplies = set()
    signal_specials = 0
    for section, tokens, line in def_statements(arguments.def_file, state):
        if section == "VIAS":
            checker.read_via(tokens, line)
        elif section == "COMPONENTS":
            place = next((i for i, t in enumerate(tokens) if t in ("PLACED", "FIXED", "COVER")), None)
            location = None
            if place is not None:
                location = (int(tokens[place + 2]), int(tokens[place + 3]), tokens[place + 5])
            components[tokens[1]] = (tokens[2], location)
        elif section == "PINS":
            pins.append((tokens[1],) + read_pin(tokens, checker, line))
        else:
            net = checker.net(tokens, line, section == "SPECIALNETS")
            if net.use in SUPPLY_USES:
                supplies.add(net.name)
                continue
            signal_specials += section == "SPECIALNETS"
            if net.name in nets:
                # a net with both special and regular wiring is judged on both
                other = nets[net.name]
                other.connections += net.connections
                for table in ("wires", "length", "patches", "vias"):
                    for layer, amount in getattr(net, table).items():
                        other.add(getattr(other, table), layer, amount)
                other.stray |= net.stray
                other.use = other.use or net.use
            else:
                nets[net.name] = net
    for section in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
        if section not in state["declared"]:
            raise CheckError(f"DEF has no {section} section")
        if section not in state["closed"]:
            raise CheckError(f"{section} has no END line")
        if state["count"][section] != state["declared"][section]:
            raise CheckError(f"{section} declares {state['declared'][section]} statements "
                             f"and holds {state['count'][section]}")
    if state["units"] is None:
        raise CheckError("DEF has no UNITS DISTANCE MICRONS")
    for name, (master, _) in components.items():
        if master not in macros:
            raise CheckError(f"no LEF macro {master} ({name})")

    # top-metal pins of instances
    misses = {}
    judged_pins = {}
    pad_shapes = {}
    for net in nets.values():
        for instance, pin in net.connections:
            if instance == "PIN":
                continue
            if instance == "*":
                targets = [(n, c[0]) for n, c in components.items() if pin in macros[c[0]]["pins"]]
            elif instance in components:
                targets = [(instance, components[instance][0])]
            else:
                raise CheckError(f"net {net.name} connects unknown instance {instance}")
            for name, master in targets:
                shapes = macros[master]["pins"].get(pin)
                if shapes is None:
                    raise CheckError(f"net {net.name}: {master} has no pin {pin}")
                top = set()
                for shape in shapes:
                    top |= set(checker.via_layers(shape[1], 0) if isinstance(shape, tuple) else [shape])
                top &= set(TOP_LAYERS)
                if not top:
                    continue
                if BOND_PAD.match(master) or PAD_CELL.match(master) and pin == "pad":
                    judged_pins[master] = judged_pins.get(master, 0) + 1
                    if components[name][1] is None:
                        raise CheckError(f"{name} is not placed")
                    for layer, box in macros[master]["shapes"][pin]:
                        pad_shapes.setdefault(net.name, []).append(
                            (layer, placed_box(macros[master], components[name][1], box, state["units"])))
                else:
                    misses.setdefault(net.name, []).append(
                        f"pin {name}/{pin} of {master} on {', '.join(sorted(top))}")

    # top-metal ports, inside a pad of their own net
    ports = 0
    for pin, net_name, shapes in pins:
        if not shapes:
            continue
        if net_name not in nets:
            if net_name in supplies:
                continue
            raise CheckError(f"pin {pin} names net {net_name}, found in neither NETS nor SPECIALNETS")
        for top, box in shapes:
            ports += 1
            inside = box is not None and any(
                layer in top and p[0] <= box[0] and p[1] <= box[1] and box[2] <= p[2] and box[3] <= p[3]
                for layer, p in pad_shapes.get(net_name, []))
            if not inside:
                misses.setdefault(net_name, []).append(
                    f"port {pin} on {', '.join(sorted(set(top) & set(TOP_LAYERS)))} outside the pad pins of its net")

    # wiring by layer
    pin_misses = sorted(misses)
    stray = sorted(name for name, net in nets.items() if net.stray)
    for name in stray:
        misses.setdefault(name, []).insert(0, f"routing on {', '.join(sorted(nets[name].stray))}")
    totals = {table: {} for table in ("wires", "clock", "length", "patches", "vias")}
    for net in nets.values():
        for table in ("wires", "length", "patches", "vias"):
            for layer, amount in getattr(net, table).items():
                totals[table][layer] = totals[table].get(layer, 0) + amount
        if net.use == "CLOCK":
            for layer, amount in net.wires.items():
                totals["clock"][layer] = totals["clock"].get(layer, 0) + amount
    used = set().union(*(set(table) for table in totals.values()))
    shown = [name for name in layers if name in SIGNAL_LAYERS + TOP_LAYERS or name in used]
    shown += sorted(used - set(shown))
    clocks = sum(net.use == "CLOCK" for net in nets.values())
    print(f"{arguments.def_file}: {len(nets)} signal and clock nets ({clocks} clock, "
          f"{signal_specials} in SPECIALNETS), {len(supplies)} supply nets not judged")
    print(f"{'layer':<10} {'wires':>9} {'clock':>7} {'length um':>11} {'patches':>8} {'vias':>9}")
    for name in shown:
        if layers.get(name) == "CUT":
            print(f"{name:<10} {'-':>9} {'-':>7} {'-':>11} {'-':>8} {totals['vias'].get(name, 0):>9}")
        else:
            print(f"{name:<10} {totals['wires'].get(name, 0):>9} {totals['clock'].get(name, 0):>7} "
                  f"{totals['length'].get(name, 0) / state['units']:>11.1f} "
                  f"{totals['patches'].get(name, 0):>8} {'-':>9}")

    judged = ", ".join(f"{count} {master}" for master, count in sorted(judged_pins.items()))
    results = [
        ("signal wiring on Metal1 to Metal5", not stray,
         f"{len(stray)} of {len(nets)} nets with a wire, via or patch above Metal5"),
        ("top metal only at pad and bond-pad pins", not pin_misses,
         f"{judged or 'no'} pins and {ports} ports on top metal, {len(pin_misses)} of {len(nets)} nets "
         f"with top metal elsewhere"),
    ]
    for name in sorted(misses):
        print(f"MISS  {name}: {'; '.join(misses[name])}")
    for name, passed, detail in results:
        print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}")
    print(f"{sum(r[1] for r in results)} of {len(results)} checks pass, {time.monotonic() - started:.0f} s")
    return 0 if all(r[1] for r in results) else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"FAIL  cannot check: {error}")
        sys.exit(2)
    except Exception as error:
        # a crash would otherwise leave with status 1, which reads as a miss
        print(f"FAIL  cannot check: {type(error).__name__}: {error}")
        sys.exit(2)
