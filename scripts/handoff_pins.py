#!/usr/bin/env python3
"""Compares the signal pins of one level's hand-off views bit by bit.

Usage: scripts/handoff_pins.py CELL LEF VERILOG LIBERTY...

Reads the macro CELL from the LEF abstract, the module CELL's ports from the
netlist and the cell CELL from each Liberty timing view, and prints one line a
view with its count of signal pins. Fails when a view lacks the cell, when
any pin is missing from a view or has another direction there, or when a line
of a pin declaration is not understood. Supply pins of the LEF (USE POWER or
GROUND) are left out, since the netlist and the timing views carry none.
"""
import gzip
import re
import sys


def die(message):
    print("FAIL " + message)
    sys.exit(1)


def bits(name, msb, lsb):
    step = 1 if lsb >= msb else -1
    return ["%s[%d]" % (name, i) for i in range(msb, lsb + step, step)]


def lef_pins(path, cell):
    text = open(path).read()
    match = re.search(r"^\s*MACRO\s+%s\s*$(.*?)^\s*END\s+%s\s*$" % (re.escape(cell), re.escape(cell)),
                      text, re.M | re.S)
    if not match:
        die("%s: no MACRO %s" % (path, cell))
    pins = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", match.group(1), re.M | re.S):
        body = pin.group(2)
        use = re.search(r"^\s*USE\s+(\w+)\s*;", body, re.M)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        direction = re.search(r"^\s*DIRECTION\s+(\w+)", body, re.M)
        if not direction:
            die("%s: pin %s has no DIRECTION" % (path, pin.group(1)))
        pins[pin.group(1).replace("\\", "")] = direction.group(1).lower()
    return pins


def verilog_ports(path, cell):
    text = open(path).read()
    match = re.search(r"^module\s+%s\s*\((.*?)\);(.*?)^endmodule" % re.escape(cell), text, re.M | re.S)
    if not match:
        die("%s: no module %s" % (path, cell))
    header = [name.strip().lstrip("\\").strip() for name in match.group(1).split(",") if name.strip()]
    pins = {}
    declared = set()
    for statement in match.group(2).split(";"):
        statement = statement.strip()
        words = statement.split(None, 1)
        if not words or words[0] not in ("input", "output", "inout"):
            continue
        if len(words) < 2:
            die("%s: declaration without a name: %r" % (path, statement))
        rest = words[1]
        width = re.match(r"\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*(.*)$", rest, re.S)
        names = (width.group(3) if width else rest).split(",")
        for name in names:
            name = name.strip().lstrip("\\").strip()
            if not re.match(r"^[A-Za-z_][\w$\[\]]*$", name):
                die("%s: port name not understood: %r" % (path, name))
            declared.add(name)
            expanded = bits(name, int(width.group(1)), int(width.group(2))) if width else [name]
            for bit in expanded:
                pins[bit] = words[0]
    missing = [name for name in header if name not in declared]
    if missing:
        die("%s: ports without a direction: %s" % (path, " ".join(missing[:10])))
    return pins


def groups(text):
    """Yields (keyword, argument, body) for each group at the top of text."""
    position = 0
    pattern = re.compile(r"(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{")
    while True:
        match = pattern.search(text, position)
        if not match:
            return
        depth = 1
        index = match.end()
        while depth:
            if index >= len(text):
                die("unbalanced braces after %s(%s)" % (match.group(1), match.group(2)))
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
            index += 1
        yield match.group(1), match.group(2), text[match.end():index - 1]
        position = index


def liberty_pins(path, cell):
    opener = gzip.open if path.endswith(".gz") else open
    text = opener(path, "rt").read()
    library = next(groups(text), None)
    if not library or library[0] != "library":
        die("%s: no library group" % path)
    types = {}
    cells = {}
    for keyword, argument, body in groups(library[2]):
        if keyword == "type":
            start = re.search(r"bit_from\s*:\s*(\d+)", body)
            end = re.search(r"bit_to\s*:\s*(\d+)", body)
            if not start or not end:
                die("%s: type %s without bit_from and bit_to" % (path, argument))
            types[argument] = (int(start.group(1)), int(end.group(1)))
        elif keyword == "cell":
            cells[argument] = body
    if cell not in cells:
        die("%s: no cell %s" % (path, cell))
    pins = {}
    for keyword, argument, body in groups(cells[cell]):
        direction = re.search(r"^\s*direction\s*:\s*\"?(\w+)\"?\s*;", body, re.M)
        if keyword == "pin":
            if not direction:
                die("%s: pin %s has no direction" % (path, argument))
            pins[argument] = direction.group(1)
        elif keyword == "bus":
            bus_type = re.search(r"^\s*bus_type\s*:\s*\"?(\w+)\"?\s*;", body, re.M)
            if not bus_type or bus_type.group(1) not in types or not direction:
                die("%s: bus %s without a known type or direction" % (path, argument))
            for bit in bits(argument, *types[bus_type.group(1)]):
                pins[bit] = direction.group(1)
    return pins


def main():
    if len(sys.argv) < 5:
        die("usage: handoff_pins.py CELL LEF VERILOG LIBERTY...")
    cell, lef, verilog = sys.argv[1:4]
    reference = verilog_ports(verilog, cell)
    views = [("LEF " + lef, lef_pins(lef, cell))]
    views += [("Liberty " + path, liberty_pins(path, cell)) for path in sys.argv[4:]]
    print("%s: netlist %s, %d signal pins" % (cell, verilog, len(reference)))
    failed = False
    for label, pins in views:
        missing = sorted(set(reference) - set(pins))
        extra = sorted(set(pins) - set(reference))
        turned = sorted(name for name in set(reference) & set(pins) if pins[name] != reference[name])
        status = "PASS" if not (missing or extra or turned) else "FAIL"
        failed |= status == "FAIL"
        print("%s %s: %d signal pins, %d missing, %d extra, %d of another direction" % (
            status, label, len(pins), len(missing), len(extra), len(turned)))
        for kind, names in (("missing", missing), ("extra", extra), ("direction", turned)):
            if names:
                print("  %s: %s" % (kind, " ".join(names[:8])))
    sys.exit(1 if failed else 0)


main()
