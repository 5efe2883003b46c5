#!/usr/bin/env python3
import argparse
import os
import re
import sys

TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|(\\\S+)|([A-Za-z_][\w$]*)|(\d+'[bBoOdDhH][\w]+|\d+)|(.)", re.S)
DECLARATIONS = ("input", "output", "inout", "wire")


class Fault(Exception):
    pass


def tokens(text):
    for match in TOKEN.finditer(text):
        if match.lastindex:
            yield match.group(match.lastindex), match.start(), match.end()


def read_models(list_file):
    directions = {}
    sequential = set()
    folder = os.path.dirname(os.path.abspath(list_file))
    with open(list_file) as source:
        paths = [os.path.expandvars(line.strip()) for line in source
                 if line.strip() and not line.startswith(("-", "+", "#"))]
    for path in paths:
        if not os.path.isabs(path):
            path = os.path.join(folder, path)
        with open(path) as model:
            text = model.read()
        for name, body in re.findall(r"^\s*module\s+(\w+)\b(.*?)^\s*endmodule", text, re.M | re.S):
            pins = {}
            for kind, names in re.findall(r"^\s*(input|output|inout)\b([^;]*);", body, re.M):
                names = re.sub(r"\[[^\]]*\]|\b(wire|reg)\b", " ", names)
                for pin in re.findall(r"\w+", names):
                    pins[pin] = kind
            directions[name] = pins
            if re.search(r"^\s*ihp_(dff|latch)\w*\s", body, re.M):
                sequential.add(name)
    if not directions:
        raise Fault("no cell models read from %s" % list_file)
    return directions, sequential


def bare(name):
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path, top):
        with open(path) as source:
            self.text = source.read()
        self.top = top
        self.header = None
        self.declarations = []
        self.ports = {}
        self.buses = {}
        self.instances = {}
        self.assigns = []
        self.blocks = {}
        self.parse()

    # the top's statements in full, other modules' port directions alone
    def parse(self):
        statement = []
        start = None
        module = None
        for token, begin, end in tokens(self.text):
            if token == "endmodule":
                module = None
                continue
            if start is None:
                start = begin
            statement.append(token)
            if token == ";":
                if statement[0] == "module":
                    module = bare(statement[1])
                    self.blocks[module] = {}
                if module == self.top:
                    self.statement(statement, start, end)
                elif statement[0] in ("input", "output", "inout"):
                    for name in statement[1:-1]:
                        if name[0].isalpha() or name[0] in "_\\":
                            self.blocks[module][name] = statement[0]
                statement = []
                start = None
        if statement or self.header is None:
            raise Fault("no module %s" % self.top)
        del self.blocks[self.top]

    def statement(self, words, start, end):
        text = self.text[start:end]
        head = words[0]
        if head == "module":
            self.header = text
        elif head in DECLARATIONS:
            self.declarations.append((head, words, text))
            names = [word for word in words[1:-1] if word[0].isalpha() or word[0] in "_\\"]
            for name in names:
                if head != "wire":
                    self.ports[name] = head
                if "[" in words:
                    self.buses[name] = (text, names)
        elif head == "assign":
            equals = words.index("=")
            self.assigns.append((words[1:equals], words[equals + 1:-1], text))
        else:
            self.instance(words, text)

    def instance(self, words, text):
        master = words[0]
        position = 1
        if words[position] == "#":
            depth = 0
            for position in range(position + 1, len(words)):
                depth += {"(": 1, ")": -1}.get(words[position], 0)
                if depth == 0:
                    break
            position += 1
        name = words[position]
        pins = {}
        index = position + 2
        while index < len(words) - 2:
            if words[index] == ".":
                pin = words[index + 1]
                depth = 0
                nets = []
                index += 2
                while True:
                    word = words[index]
                    depth += {"(": 1, ")": -1}.get(word, 0)
                    if depth == 0:
                        break
                    if word not in ("(", "{", "}", ","):
                        nets.append(word)
                    index += 1
                pins[pin] = join_bits(nets)
            index += 1
        if bare(name) in self.instances:
            raise Fault("instance %s twice" % bare(name))
        self.instances[bare(name)] = (master, pins, text)


def join_bits(words):
    nets = []
    for word in words:
        if nets and (word == "[" or "[" in nets[-1] and not nets[-1].endswith("]")):
            nets[-1] += word
        else:
            nets.append(word)
    return [net for net in nets if not re.match(r"\d", net)]


def trace(netlist, directions, sequential, arguments):
    directions = dict(directions, **netlist.blocks)
    drivers = {}
    for name, (master, pins, _) in netlist.instances.items():
        if master not in directions:
            raise Fault("no model of %s (%s)" % (master, bare(name)))
        for pin, nets in pins.items():
            if directions[master].get(pin) == "output":
                for net in nets:
                    drivers.setdefault(net, []).append(("cell", name))
    for targets, sources, text in netlist.assigns:
        for net in join_bits(targets):
            drivers.setdefault(net, []).append(("assign", (join_bits(sources), text)))
    for port, kind in netlist.ports.items():
        if kind == "input":
            drivers.setdefault(port, []).append(("port", port))

    def driver_of(net):
        found = drivers.get(net, [])
        if len(found) != 1:
            base = net.split("[")[0]
            if not found and base in netlist.ports and netlist.ports[base] == "input":
                return "port", net
            raise Fault("net %s has %d drivers" % (net, len(found)))
        return found[0]

    roots = [name for name in netlist.instances if re.search(arguments.root, name)]
    switch = [name for name in netlist.instances if re.search(arguments.switch, name)]
    if len(roots) != 1:
        raise Fault("%d instances match the root pattern %s" % (len(roots), arguments.root))
    if not switch:
        raise Fault("no instance matches the switch pattern %s" % arguments.switch)

    def inputs(name):
        master, pins, _ = netlist.instances[name]
        for pin, nets in pins.items():
            if directions[master].get(pin) in ("input", "inout"):
                for net in nets:
                    yield pin, net

    # fan-in of the root and the switch, closed at ports
    # A register outside the switch would pull in logic on other clocks, so
    # it stops the extraction instead.
    cone = set(roots) | set(switch)
    ports = {}
    assigns = []
    queue = sorted(cone)
    while queue:
        name = queue.pop()
        for pin, net in inputs(name):
            pending = [net]
            while pending:
                kind, item = driver_of(pending.pop())
                if kind == "port":
                    ports[item] = name
                elif kind == "assign":
                    if item[1] not in assigns:
                        assigns.append(item[1])
                    pending.extend(item[0])
                else:
                    driver = item
                    if driver in cone:
                        continue
                    if netlist.instances[item][0] in netlist.blocks:
                        raise Fault("the cone reaches block %s (from %s/%s)" % (driver, name, pin))
                    if netlist.instances[item][0] in sequential and not re.search(arguments.switch, driver):
                        raise Fault("the cone reaches register %s outside the switch (from %s/%s)" % (driver, name, pin))
                    cone.add(driver)
                    queue.append(driver)

    pads = [name for name in netlist.instances if re.search(arguments.reference_pads, name)]
    if len(pads) != 2 or not all(pad in cone for pad in pads):
        raise Fault("reference pads %s are not both in the cone" % pads)
    stages = [name for name in netlist.instances if re.search(arguments.stages, name)]
    if not stages or not all(stage in cone for stage in stages):
        raise Fault("conditioning cells outside the cone: %s" % [stage for stage in stages if stage not in cone])

    # side of each register by its clock's pad, crossing where its data sees
    # ref_sel or the other side's registers
    def reaches(name, pins, stop_at_registers):
        seen = set()
        found = set()
        pending = [net for pin, net in inputs(name) if pin in pins]
        while pending:
            kind, item = driver_of(pending.pop())
            if kind == "port":
                found.add(("port", item))
            elif kind == "assign":
                pending.extend(item[0])
            else:
                driver = item
                if driver in seen:
                    continue
                seen.add(driver)
                if stop_at_registers and netlist.instances[item][0] in sequential:
                    found.add(("register", driver))
                    continue
                if driver in pads:
                    found.add(("pad", driver))
                pending.extend(net for _, net in inputs(driver))
        return found

    registers = {}
    for name in sorted(cone):
        if netlist.instances[name][0] not in sequential:
            continue
        clocks = {item for kind, item in reaches(name, ("CLK", "GATE", "GATE_N"), False) if kind == "pad"}
        if len(clocks) != 1:
            raise Fault("register %s is clocked from %s, not from one reference pad" % (name, sorted(clocks)))
        registers[name] = {"side": clocks.pop(), "data": reaches(name, ("D",), True)}
    select = [port for port, name in ports.items() if re.search(arguments.select_port, port)]
    if len(select) != 1:
        raise Fault("the cone's ports %s hold no single select port" % sorted(ports))
    for name, register in registers.items():
        crossing = ("port", select[0]) in register["data"] or any(
            kind == "register" and registers.get(item, register)["side"] != register["side"]
            for kind, item in register["data"])
        register["crossing"] = crossing

    samples = {}
    for name in registers:
        match = re.search(arguments.sample, name)
        if match:
            if match.group(1) in samples:
                raise Fault("two sample registers of side %s" % match.group(1))
            samples[match.group(1)] = name
    if samples and sorted(samples) != ["a", "b"]:
        raise Fault("sample registers found for side %s alone" % list(samples))
    enables = {}
    for name in registers:
        match = re.search(arguments.enable, name)
        if match:
            enables[match.group(1)] = name
    if sorted(enables) != ["a", "b"]:
        raise Fault("enable registers %s" % enables)
    return cone, ports, assigns, roots[0], registers, samples, enables


def group(name, arguments):
    for label, pattern in (("multiplexer", arguments.multiplexer), ("switch", arguments.switch),
                           ("conditioning", arguments.stages), ("pad", r"^u_pad_")):
        if re.search(pattern, name):
            return label
    return "path"


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else "\\" + name + " "


def write_netlist(path, netlist, cone, assigns):
    used = set()
    for name in cone:
        for nets in netlist.instances[name][1].values():
            used.update(nets)
    lines = [netlist.header]
    for head, words, text in netlist.declarations:
        if head != "wire":
            lines.append(" " + text)
    declared = set()
    for net in sorted(used):
        base = net.split("[")[0] if not net.startswith("\\") else net
        if base in netlist.ports or base in declared:
            continue
        declared.add(base)
        if base in netlist.buses:
            lines.append(" " + netlist.buses[base][0])
            declared.update(netlist.buses[base][1])
        else:
            lines.append(" wire %s%s;" % (net, " " if net.startswith("\\") else ""))
    lines.append("")
    for text in assigns:
        lines.append(" " + text)
    for name in sorted(cone):
        lines.append(" " + netlist.instances[name][2])
    lines.append("endmodule")
    with open(path, "w") as output:
        output.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", required=True, help="option file that lists the kit's cell models")
    parser.add_argument("--output", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--probes", required=True)
    parser.add_argument("--top", default="boarfish")
    parser.add_argument("--scope", default="dut")
    parser.add_argument("--root", default=r"(^|\.)u_core_clock_mux\.u_mux$")
    parser.add_argument("--multiplexer", default=r"(^|\.)u_core_clock_mux\.")
    parser.add_argument("--switch", default=r"(^|\.)u_clock_switch\.")
    parser.add_argument("--stages", default=r"(^|\.)u_condition_[ab]\.")
    parser.add_argument("--reference-pads", default=r"^u_pad_ref_[ab]$")
    parser.add_argument("--select-port", default=r"^ref_sel$")
    parser.add_argument("--enable", default=r"(?:^|\.)u_clock_switch\.u_enable_([ab])$")
    parser.add_argument("--sample", default=r"(?:^|\.)u_clock_switch\.sample_([ab])\b")
    arguments = parser.parse_args()

    try:
        directions, sequential = read_models(arguments.models)
        netlist = Netlist(arguments.netlist, arguments.top)
        cone, ports, assigns, root, registers, samples, enables = trace(netlist, directions, sequential, arguments)
    except (OSError, Fault) as error:
        print("clock entry: %s" % error)
        return 1

    write_netlist(arguments.output, netlist, cone, assigns)

    # report for the checker
    report = []
    for name in sorted(cone):
        master = netlist.instances[name][0]
        report.append("cell %s %s %s" % (name, master, group(name, arguments)))
    for port in sorted(ports):
        report.append("port %s %s" % (port, ports[port]))
    for name, register in sorted(registers.items()):
        report.append("register %s %s %s" % (name, register["side"], "crossing" if register["crossing"] else "local"))
    for side, name in sorted(samples.items()):
        report.append("sample %s %s" % (side, name))
    with open(arguments.report, "w") as output:
        output.write("\n".join(report) + "\n")

    # probe paths for the testbench
    probes = ["`define SWEEP_ROOT %s.%s.Y" % (arguments.scope, escaped(root))]
    for side, name in sorted(enables.items()):
        probes.append("`define SWEEP_ENABLE_%s %s.%s.Q" % (side.upper(), arguments.scope, escaped(name)))
    for side, name in sorted(samples.items()):
        probes.append("`define SWEEP_SAMPLE_%s %s.%s.Q" % (side.upper(), arguments.scope, escaped(name)))
    with open(arguments.probes, "w") as output:
        output.write("\n".join(probes) + "\n")

    groups = {}
    for name in cone:
        groups[group(name, arguments)] = groups.get(group(name, arguments), 0) + 1
    print("clock entry: %d cells of %d (%s), %d assigns, ports %s" % (
        len(cone), len(netlist.instances), ", ".join("%d %s" % (count, label) for label, count in sorted(groups.items())),
        len(assigns), " ".join("%s>%s" % (port, ports[port]) for port in sorted(ports))))
    for name, register in sorted(registers.items()):
        print("clock entry: register %s on %s, %s" % (name, register["side"],
                                                       "crossing" if register["crossing"] else "local"))
    print("clock entry: sample probes %s" % (" ".join(samples[side] for side in sorted(samples)) or "none"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
