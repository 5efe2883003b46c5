#!/usr/bin/env python3
import argparse
import re
import sys

REGISTERS = {"$dff", "$dffe", "$adff", "$adffe", "$ff"}
ENABLED = {"$dff": "$dffe", "$adff": "$adffe"}


class Module:
    def __init__(self, text, name):
        self.text = text
        self.begin = text.index(f"module \\{name}")
        self.end = self.begin + text[self.begin:].index("end")
        self.lines = text[self.begin:self.end]
        self.cells = {}
        self.wires = {}
        self.parse()

    def parse(self):
        index = 0
        while index < len(self.lines):
            line = self.lines[index]
            cell = re.match(r"\s*cell (\S+) (\S+)$", line)
            wire = re.match(r"\s*wire (.*)$", line)
            if cell:
                start = index
                parameters = {}
                connections = {}
                while self.lines[index].strip() != "end":
                    parameter = re.match(r"\s*parameter (\S+) (.+)$", self.lines[index])
                    connection = re.match(r"\s*connect (\S+) (.+)$", self.lines[index])
                    if parameter:
                        parameters[parameter.group(1)] = parameter.group(2)
                    if connection:
                        connections[connection.group(1)] = connection.group(2)
                    index += 1
                self.cells[cell.group(2)] = {"type": cell.group(1), "start": start, "end": index,
                                             "parameters": parameters, "connections": connections}
            elif wire:
                tokens = wire.group(1).split()
                width = int(tokens[tokens.index("width") + 1]) if "width" in tokens else 1
                attributes = {}
                previous = index - 1
                while previous > 0 and self.lines[previous].strip().startswith("attribute "):
                    attributes[self.lines[previous].split()[1]] = previous
                    previous -= 1
                self.wires[tokens[-1]] = {"line": index, "width": width, "attributes": attributes}
            index += 1

    def write(self, path, before, after, added):
        # new wires go first, because a cell may only name declared wires
        output = [self.lines[0]] + [line for line in added if line.startswith("  wire ")]
        for index, line in enumerate(self.lines[1:], 1):
            output.extend(before.get(index, []))
            output.append(after.get(index, line))
        output.extend(line for line in added if not line.startswith("  wire "))
        with open(path, "w") as handle:
            handle.write("\n".join(self.text[:self.begin] + output + self.text[self.end:]))


def clock_gates(module, cell_type):
    before = {}
    after = {}
    added = []
    gates = {name: cell for name, cell in module.cells.items() if cell["type"] == cell_type}
    for number, (name, gate) in enumerate(sorted(gates.items())):
        pins = gate["connections"]
        enable = f"$clock_gate_enable${number}"
        added += [f"  wire {enable}",
                  f"  cell $or $clock_gate_or${number}",
                  "    parameter \\A_SIGNED 0", "    parameter \\A_WIDTH 1",
                  "    parameter \\B_SIGNED 0", "    parameter \\B_WIDTH 1", "    parameter \\Y_WIDTH 1",
                  "    connect \\A " + pins["\\GATE"],
                  "    connect \\B " + pins["\\SCE"],
                  "    connect \\Y " + enable,
                  "  end"]
        gated = 0
        for register in module.cells.values():
            if register["connections"].get("\\CLK") != pins["\\GCLK"]:
                continue
            if register["type"] not in ENABLED or register["parameters"]["\\CLK_POLARITY"] != "1":
                fail(f"{register['type']} behind {name} is not handled")
            after[register["start"]] = module.lines[register["start"]].replace(
                f"cell {register['type']} ", f"cell {ENABLED[register['type']]} ", 1)
            for index in range(register["start"], register["end"]):
                if module.lines[index].strip().startswith("connect \\CLK "):
                    after[index] = "    connect \\CLK " + pins["\\CLK"]
            before[register["end"]] = ["    parameter \\EN_POLARITY 1", "    connect \\EN " + enable]
            gated += 1
        if gated == 0:
            fail(f"nothing is clocked by {name}")
        for index in range(gate["start"], gate["end"] + 1):
            after[index] = ""
        print(f"miter_model: {name} becomes the enable of {gated} registers")
    if not gates:
        fail(f"no {cell_type} found")
    return before, after, added


def bits(module, signal, name):
    match = re.match(r"(\S+)(?: \[(\d+)(?::(\d+))?\])?$", signal)
    if not match or match.group(1) not in module.wires:
        fail(f"{name} drives {signal}, which is not one wire")
    low = int(match.group(3) if match.group(3) else match.group(2) or 0)
    return match.group(1), low


def fail(message):
    print(f"miter_model: {message}")
    sys.exit(1)


def twin(name):
    # flatten names the mutant's objects gate.* and the original's gold.*
    return name.replace("\\gate.", "\\gold.", 1) if "\\gate." in name else None


def power_up(module, load):
    before = {}
    after = {}
    added = ["  wire $power_up_initial",
             "  cell $initstate $power_up_state",
             "    connect \\Y $power_up_initial",
             "  end"]
    types = {cell["type"] for cell in module.cells.values()}
    unknown = sorted(kind for kind in types if kind.startswith("$")
                     and ("ff" in kind or "latch" in kind or kind.startswith("$mem")) and kind not in REGISTERS)
    if unknown:
        fail(f"register types not handled: {', '.join(unknown)}")

    reset = 0
    values = {}
    for name, cell in module.cells.items():
        if cell["type"] not in ("$adff", "$adffe"):
            continue
        wire, low = bits(module, cell["connections"]["\\Q"], name)
        if "\\init" in module.wires[wire]["attributes"]:
            reset += 1
            continue
        constant = cell["parameters"]["\\ARST_VALUE"]
        width = int(cell["parameters"]["\\WIDTH"])
        if "'" not in constant:
            constant = f"{width}'" + format(int(constant) & ((1 << width) - 1), f"0{width}b")
        value = values.setdefault(wire, ["x"] * module.wires[wire]["width"])
        for offset, bit in enumerate(reversed(constant.split("'")[1])):
            value[low + offset] = bit
        reset += 1
    for wire, value in values.items():
        before.setdefault(module.wires[wire]["line"], []).append(
            f"  attribute \\init {len(value)}'" + "".join(reversed(value)))

    coupled = 0
    free = []
    for name, cell in module.cells.items():
        if cell["type"] not in ("$dff", "$dffe") or twin(name) is None:
            continue
        original = module.cells.get(twin(name))
        if original is None or original["type"] != cell["type"] or original["parameters"] != cell["parameters"]:
            free.append(name)
            continue
        q = cell["connections"]["\\Q"]
        width = cell["parameters"]["\\WIDTH"]
        if load == "async":
            loaded = "$aldff" if cell["type"] == "$dff" else "$aldffe"
            after[cell["start"]] = module.lines[cell["start"]].replace(f"cell {cell['type']} ", f"cell {loaded} ", 1)
            before[cell["end"]] = ["    parameter \\ALOAD_POLARITY 1",
                                   "    connect \\AD " + original["connections"]["\\Q"],
                                   "    connect \\ALOAD $power_up_initial"]
        else:
            # with one clock edge a step, an asynchronous load would also
            # hold the register over the first edge, so the initial step
            # selects the original's value after the register instead
            raw = f"$power_up_raw${coupled}"
            added += [f"  wire width {width} {raw}",
                      f"  cell $mux $power_up_select${coupled}",
                      f"    parameter \\WIDTH {width}",
                      f"    connect \\A {raw}",
                      "    connect \\B " + original["connections"]["\\Q"],
                      "    connect \\S $power_up_initial",
                      f"    connect \\Y {q}",
                      "  end"]
            hold = None
            if cell["type"] == "$dffe":
                # the enable's hold path must also read the selected value
                if cell["parameters"]["\\EN_POLARITY"] != "1":
                    fail(f"{name} has a low enable")
                hold = f"$power_up_hold${coupled}"
                added += [f"  wire width {width} {hold}",
                          f"  cell $mux $power_up_enable${coupled}",
                          f"    parameter \\WIDTH {width}",
                          f"    connect \\A {q}",
                          "    connect \\B " + cell["connections"]["\\D"],
                          "    connect \\S " + cell["connections"]["\\EN"],
                          f"    connect \\Y {hold}",
                          "  end"]
                after[cell["start"]] = module.lines[cell["start"]].replace("cell $dffe ", "cell $dff ", 1)
            for index in range(cell["start"], cell["end"]):
                line = module.lines[index].strip()
                if line.startswith("connect \\Q "):
                    after[index] = f"    connect \\Q {raw}"
                if hold and line.startswith("connect \\D "):
                    after[index] = f"    connect \\D {hold}"
                if hold and (line.startswith("connect \\EN ") or line.startswith("parameter \\EN_POLARITY ")):
                    after[index] = ""
            if q in module.wires and "\\init" in module.wires[q]["attributes"]:
                after[module.wires[q]["attributes"]["\\init"]] = ""
        coupled += 1

    # the check is added after the simulated reset, which would flag it
    added += ["  wire $power_up_equal",
              "  cell $not $power_up_compare",
              "    parameter \\A_SIGNED 0", "    parameter \\A_WIDTH 1", "    parameter \\Y_WIDTH 1",
              "    connect \\A \\trigger",
              "    connect \\Y $power_up_equal",
              "  end",
              "  cell $assert $power_up_check",
              "    connect \\A $power_up_equal",
              "    connect \\EN 1'1",
              "  end"]
    print(f"miter_model: {reset} reset registers start in reset, "
          f"{coupled} mutant registers start as in the original, {len(free)} start free")
    for name in free:
        print(f"miter_model: free {name}")
    return before, after, added


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=["clock-gates", "power-up"])
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--module", required=True)
    parser.add_argument("--cell", default="sg13g2_slgcp_1")
    parser.add_argument("--load", choices=["step", "async"], default="step")
    arguments = parser.parse_args()

    with open(arguments.source) as handle:
        module = Module(handle.read().split("\n"), arguments.module)
    if arguments.step == "clock-gates":
        edits = clock_gates(module, "\\" + arguments.cell)
    else:
        edits = power_up(module, arguments.load)
    module.write(arguments.target, *edits)


if __name__ == "__main__":
    main()
