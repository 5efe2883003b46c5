#!/usr/bin/env python3
import argparse
import re
import sys


def fail(path, message):
    sys.exit(f"equiv_scan_off: {path}: {message}")


def drop_output(text, path, port):
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    if not header:
        fail(path, "no module header")
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        fail(path, f"no port {port} in the header")
    names.remove(port)
    text = text[:header.start(1)] + ", ".join(names) + text[header.end(1):]

    declaration = re.compile(rf"^\s*output\s+(\[[0-9:]+\]\s*)?{re.escape(port)}\s*;\n", re.M)
    match = declaration.search(text)
    if not match:
        fail(path, f"no output declaration of {port}")
    wire = re.search(rf"^\s*wire\s+(\[[0-9:]+\]\s*)?{re.escape(port)}\s*;", text, re.M)
    replacement = "" if wire else f" wire {match.group(1) or ''}{port};\n"
    return text[:match.start()] + replacement + text[match.end():]


def drop_instances(text, path, pattern):
    statement = re.compile(rf"^\s*\w+\s+\\?{pattern}\s*\([^;]*\);\n", re.M)
    text, count = statement.subn("", text)
    if count == 0:
        fail(path, f"no instance matches {pattern}")
    return text, count


# The pad is compared as a box, so a constant on its port never reaches the
# core. Its core-side net is driven by a tie cell instead and the pad output
# is left open.
def tie_low(text, path, instance, pin):
    statement = re.compile(rf"(^\s*\w+\s+{re.escape(instance)}\s*\([^;]*?\.{pin}\()([^()]*?)(\s*\))", re.M)
    match = statement.search(text)
    if not match:
        fail(path, f"no pin {pin} on {instance}")
    net = match.group(2).strip()
    open_net = f"{instance}_{pin}_open"
    text = text[:match.start(2)] + open_net + text[match.end(2):]
    header_end = re.search(r"module\s+\w+\s*\(.*?\);\n", text, re.S).end()
    text = text[:header_end] + f" wire {open_net};\n" + text[header_end:]
    endmodule = text.rindex("endmodule")
    hold = f" sg13g2_tielo {instance}_{pin}_hold (.L_LO({net} ));\n"
    return text[:endmodule] + hold + text[endmodule:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--output", required=True, help="output port taken off")
    parser.add_argument("--pads", required=True, help="regular expression for the pads of that port")
    parser.add_argument("--tie-low", help="INSTANCE:PIN whose net is held low")
    parser.add_argument("files", nargs="+")
    arguments = parser.parse_args()

    for path in arguments.files:
        with open(path) as source:
            text = source.read()
        text = drop_output(text, path, arguments.output)
        text, count = drop_instances(text, path, arguments.pads)
        if arguments.tie_low:
            instance, pin = arguments.tie_low.split(":")
            text = tie_low(text, path, instance, pin)
        with open(path, "w") as target:
            target.write(text)
        print(f"{path}: {arguments.output} taken off with {count} pads")


if __name__ == "__main__":
    main()
