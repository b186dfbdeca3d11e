#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# plant.py : deliberate test bugs in a copy of the built layout
# ----------------------------------------------------------------------------
"""Usage:
  plant.py spef-net FOLDER NET FACTOR                  R and C of NET times FACTOR in every corner
  plant.py spef-heaviest FOLDER PATTERN FACTOR         spef-net on the net matching PATTERN (a glob)
                                                       with the largest capacitance over all corners
  plant.py def-component DEF INSTANCE X Y              INSTANCE placed at X Y (um)
  plant.py def-pin DEF PIN X Y                         PIN placed at X Y (um)
  plant.py def-stripe DEF NET LAYER WIDTH X0 Y0 X1 Y1  stripe of NET added (um)
  plant.py def-width DEF NET LAYER WIDTH               NET's special wiring on LAYER set to WIDTH (um)
  plant.py def-wire DEF NET LAYER X0 Y0 X1 Y1          routed segment of NET added (um)
  plant.py verilog-open NETLIST PIN NET                the one PIN on NET left unconnected
  plant.py verilog-open-pin NETLIST INSTANCE PIN       PIN of INSTANCE left unconnected
  plant.py odb-open-pin DATABASE INSTANCE PIN          PIN of INSTANCE left unconnected, in the router

Only ever run on a scratch copy of the build. Each edit must apply exactly
once, so a name that no longer exists stops the fault instead of leaving the
layout clean."""

import fnmatch
import glob
import os
import re
import subprocess
import sys
import tempfile


def fail(message):
    sys.exit(f"plant.py: {message}")


def read(path):
    try:
        return open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def write(path, text):
    with open(path, "w") as handle:
        handle.write(text)


def once(count, what):
    if count != 1:
        fail(f"{what}: {count} matches, expected exactly 1")


def dbu(text, path):
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units:
        fail(f"{path}: no UNITS")
    return int(units.group(1))


def section_span(text, name, path):
    match = re.search(rf"^{name} .*?^END {name}$", text, re.M | re.S)
    if not match:
        fail(f"{path}: no {name} section")
    return match.span()


# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
def spef_net(folder, net, factor):
    factor = float(factor)
    paths = sorted(glob.glob(os.path.join(folder, "*.spef")))
    if not paths:
        fail(f"no SPEF in {folder}")
    for path in paths:
        text = read(path)
        names = {name: index for index, name in re.findall(r"^(\*\d+) (\S+)$", text, re.M)}
        key = names.get(net, net)
        match = re.search(rf"^\*D_NET {re.escape(key)} (\S+)\n(.*?)^\*END$", text, re.M | re.S)
        if not match:
            fail(f"{path}: no D_NET for {net}")
        total = 0.0
        lines = []
        part = None
        for line in match.group(2).split("\n"):
            fields = line.split()
            if line.startswith("*"):
                part = fields[0] if fields else part
            elif part == "*CAP" and len(fields) == 3:
                value = float(fields[2]) * factor
                total += value
                line = f"{fields[0]} {fields[1]} {value:g}"
            elif part == "*CAP" and len(fields) == 4:
                total += float(fields[3])
            elif part == "*RES" and len(fields) == 4:
                line = f"{fields[0]} {fields[1]} {fields[2]} {float(fields[3]) * factor:g}"
            lines.append(line)
        body = f"*D_NET {key} {total:g}\n" + "\n".join(lines) + "*END"
        write(path, text[:match.start()] + body + text[match.end():])
        print(f"{path}: {net} R and C times {factor:g}, {total:g} in all")


def spef_heaviest(folder, pattern, factor):
    paths = sorted(glob.glob(os.path.join(folder, "*.spef")))
    if not paths:
        fail(f"no SPEF in {folder}")
    totals = {}
    for path in paths:
        text = read(path)
        names = {index: name for index, name in re.findall(r"^(\*\d+) (\S+)$", text, re.M)}
        for key, total in re.findall(r"^\*D_NET (\S+) (\S+)$", text, re.M):
            name = names.get(key, key)
            if fnmatch.fnmatchcase(name, pattern):
                totals[name] = totals.get(name, 0.0) + float(total)
    if not totals:
        fail(f"no net in {folder} matches {pattern}")
    net = max(sorted(totals), key=lambda name: totals[name])
    print(f"{folder}: {net} is the heaviest of {len(totals)} nets matching {pattern}, "
          f"{totals[net]:g} over {len(paths)} corners")
    spef_net(folder, net, factor)


# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
def def_component(path, instance, x, y):
    text = read(path)
    scale = dbu(text, path)
    start, end = section_span(text, "COMPONENTS", path)
    pattern = re.compile(rf"^(\s+- {re.escape(instance)} \S+ .*?\+ PLACED \( )\S+ \S+( \))", re.M)
    block, count = pattern.subn(rf"\g<1>{round(float(x) * scale)} {round(float(y) * scale)}\g<2>",
                                text[start:end])
    once(count, f"placed component {instance}")
    write(path, text[:start] + block + text[end:])
    print(f"{path}: {instance} placed at {x} {y}")


def def_pin(path, pin, x, y):
    text = read(path)
    scale = dbu(text, path)
    start, end = section_span(text, "PINS", path)
    pattern = re.compile(rf"^(\s+- {re.escape(pin)} \+ NET .*?\+ (?:PLACED|FIXED) \( )\S+ \S+( \))", re.M | re.S)
    block, count = pattern.subn(rf"\g<1>{round(float(x) * scale)} {round(float(y) * scale)}\g<2>",
                                text[start:end], count=2)
    once(count, f"pin {pin}")
    write(path, text[:start] + block + text[end:])
    print(f"{path}: pin {pin} placed at {x} {y}")


def special_net(text, net, path):
    start, end = section_span(text, "SPECIALNETS", path)
    match = re.compile(rf"^\s+- {re.escape(net)} .*?;\s*$", re.M | re.S).search(text, start, end)
    if not match:
        fail(f"{path}: no special net {net}")
    return match.span()


def def_stripe(path, net, layer, width, x0, y0, x1, y1):
    text = read(path)
    scale = dbu(text, path)
    start, end = special_net(text, net, path)
    body = text[start:end].rstrip()
    if not body.endswith(";"):
        fail(f"{path}: cannot read the end of {net}")
    x0, y0, x1, y1 = (round(float(value) * scale) for value in (x0, y0, x1, y1))
    line = f"\n      NEW {layer} {round(float(width) * scale)} + SHAPE STRIPE ( {x0} {y0} ) ( {x1} {y1} ) ;"
    write(path, text[:start] + body[:-1].rstrip() + line + text[end:])
    print(f"{path}: {net} stripe on {layer}, {width} um wide, from {x0 / scale} {y0 / scale} to {x1 / scale} {y1 / scale}")


def def_width(path, net, layer, width):
    text = read(path)
    scale = dbu(text, path)
    start, end = special_net(text, net, path)
    block, count = re.subn(rf"((?:ROUTED|NEW) {re.escape(layer)} )\d+", rf"\g<1>{round(float(width) * scale)}",
                           text[start:end])
    once(count, f"{net} wiring on {layer}")
    write(path, text[:start] + block + text[end:])
    print(f"{path}: {net} on {layer} set to {width} um")


def def_wire(path, net, layer, x0, y0, x1, y1):
    text = read(path)
    scale = dbu(text, path)
    start, end = section_span(text, "NETS", path)
    matches = list(re.compile(rf"^\s+- {re.escape(net)} .*?;\s*$", re.M | re.S).finditer(text, start, end))
    once(len(matches), f"net {net}")
    body = matches[0].group(0).rstrip()
    if "+ ROUTED" not in body or not body.endswith(";"):
        fail(f"{path}: {net} has no routing to add to")
    x0, y0, x1, y1 = (round(float(value) * scale) for value in (x0, y0, x1, y1))
    if x0 != x1 and y0 != y1:
        fail(f"{path}: the segment must run along x or y")
    line = f"\n      NEW {layer} ( {x0} {y0} ) ( {x1} {y1} ) ;"
    write(path, text[:matches[0].start()] + body[:-1].rstrip() + line + text[matches[0].start() + len(body):])
    print(f"{path}: {net} wire on {layer} from {x0 / scale} {y0 / scale} to {x1 / scale} {y1 / scale}")


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
def verilog_open(path, pin, net):
    text = read(path)
    text, count = re.subn(rf"\.{pin}\(\s*{re.escape(net)}\s*\)", f".{pin}()", text)
    once(count, f"pin {pin} on net {net}")
    write(path, text)
    print(f"{path}: pin {pin} on net {net} left open")


def verilog_open_pin(path, instance, pin):
    text = read(path)
    header = re.compile(rf"^\s*\S+\s+\\?{re.escape(instance)}\s*\(", re.M)
    matches = list(header.finditer(text))
    once(len(matches), f"instance {instance}")
    end = text.index(";", matches[0].end())
    body, count = re.subn(rf"\.{pin}\([^()]*\)", f".{pin}()", text[matches[0].end():end])
    once(count, f"pin {pin} of {instance}")
    write(path, text[:matches[0].end()] + body + text[end:])
    print(f"{path}: pin {pin} of {instance} left open")


# ----------------------------------------------------------------------------
# Routed database
# ----------------------------------------------------------------------------
# The database is written back by the router that wrote it, as tools/tools.mk
# names it, since other readers refuse its schema.
def router():
    tools = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "tools", "tools.mk")
    match = re.search(r"^PNR_EXE\s*:?=\s*(\S+)", read(tools), re.M)
    if not match:
        fail(f"{tools} names no PNR_EXE")
    return match.group(1)


ODB_OPEN_PIN = """
read_db {database}
set inst [[ord::get_db_block] findInst {{{instance}}}]
if {{$inst eq "NULL"}} {{
  puts "PLANT no instance {instance}"
  exit 1
}}
set iterm [$inst findITerm {pin}]
if {{$iterm eq "NULL" || [$iterm getNet] eq "NULL"}} {{
  puts "PLANT {instance} has no connected pin {pin}"
  exit 1
}}
puts "PLANT {instance}/{pin} was on [[$iterm getNet] getName]"
set touch [$inst isDoNotTouch]
$inst setDoNotTouch 0
$iterm disconnect
$inst setDoNotTouch $touch
write_db {database}
exit 0
"""


def odb_open_pin(path, instance, pin):
    if not os.path.isfile(path):
        fail(f"cannot read {path}")
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write(ODB_OPEN_PIN.format(database=os.path.abspath(path), instance=instance, pin=pin))
    try:
        result = subprocess.run([router(), "-no_splash", "-no_init", "-exit", script.name],
                                capture_output=True, text=True, timeout=600)
    finally:
        os.unlink(script.name)
    lines = [line for line in result.stdout.splitlines() if line.startswith("PLANT ")]
    if result.returncode != 0 or len(lines) != 1 or "was on" not in lines[0]:
        fail(f"{path}: {' '.join(lines) or result.stdout[-500:] + result.stderr[-500:]}")
    print(f"{path}: {lines[0][6:]}, left unconnected")


COMMANDS = {
    "spef-net": (spef_net, 3),
    "spef-heaviest": (spef_heaviest, 3),
    "def-component": (def_component, 4),
    "def-pin": (def_pin, 4),
    "def-stripe": (def_stripe, 8),
    "def-width": (def_width, 4),
    "def-wire": (def_wire, 7),
    "verilog-open": (verilog_open, 3),
    "verilog-open-pin": (verilog_open_pin, 3),
    "odb-open-pin": (odb_open_pin, 3),
}

if __name__ == "__main__":
    if len(sys.argv) < 2 or sys.argv[1] not in COMMANDS or len(sys.argv) - 2 != COMMANDS[sys.argv[1]][1]:
        fail(__doc__)
    COMMANDS[sys.argv[1]][0](*sys.argv[2:])
