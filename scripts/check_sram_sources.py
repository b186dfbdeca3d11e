#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_sram_sources.py : no reset flop drives an SRAM write address
# ----------------------------------------------------------------------------
# A reset that clears address or data flops one by one while a write enable
# is still high can write a wrong row. The script traces every write address
# and write data pin of every SRAM in a flat netlist back through the gates
# to its flops, and fails on a flop whose reset pin is not tied off, unless
# an allowance names the macro and the flop with its reason.
#
#   check_sram_sources.py NETLIST [MACRO_GLOB=FLOP_GLOB ...]

import fnmatch
import re
import sys

WRITE_PINS = ("A_ADDR", "A_DIN")
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO"}

instance_pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
pin_pattern = re.compile(r"\.(\w+)\s*\(\s*(\{.*?\}|[^()]*?)\s*\)", re.S)


def bits(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        return [part.strip() for part in expression[1:-1].split(",") if part.strip()]
    return [expression] if expression else []


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: check_sram_sources.py NETLIST [MACRO_GLOB=FLOP_GLOB ...]")
    allowances = [argument.split("=", 1) for argument in sys.argv[2:]]
    try:
        text = open(sys.argv[1]).read()
    except OSError as error:
        sys.exit(f"cannot read the netlist: {error}")

    # Cells and their pins
    cells = {}
    drivers = {}
    for match in instance_pattern.finditer(text):
        master, name, body = match.groups()
        if master in ("module", "wire", "input", "output", "assign"):
            continue
        pins = {pin: bits(net) for pin, net in pin_pattern.findall(body)}
        cells[name.lstrip("\\")] = (master, pins)
        for pin, nets in pins.items():
            if pin in OUTPUT_PINS:
                for net in nets:
                    drivers[net] = name.lstrip("\\")
    for left, right in re.findall(r"assign\s+(\S+)\s*=\s*(\S+)\s*;", text):
        drivers.setdefault(left, ("assign", right))

    ties = {net for net, cell in drivers.items()
            if isinstance(cell, str) and cells[cell][0].startswith("sg13g2_tiehi")}
    ties.add("1'b1")

    macros = [name for name, (master, _) in cells.items() if master.startswith("RM_IHPSG13_")]
    if not macros:
        sys.exit("no SRAM macro found in the netlist")

    # Trace back to flops through gates and buffers
    def sources(net, seen):
        if net in seen:
            return set()
        seen.add(net)
        driver = drivers.get(net)
        if driver is None:
            return set()
        if isinstance(driver, tuple):
            return sources(driver[1], seen)
        master, pins = cells[driver]
        if "df" in master or master.startswith("RM_IHPSG13_"):
            return {driver}
        found = set()
        for pin, nets in pins.items():
            if pin not in OUTPUT_PINS:
                for source in nets:
                    found |= sources(source, seen)
        return found

    faults = 0
    checked = 0
    traced = 0
    for macro in sorted(macros):
        flops = set()
        for pin in WRITE_PINS:
            for net in cells[macro][1].get(pin, []):
                flops |= sources(net, set())
                checked += 1
        if not flops:
            print(f"fault: no flop found behind the write pins of {macro}")
            faults += 1
        traced += len(flops)
        for flop in sorted(flops):
            master, pins = cells[flop]
            if master.startswith("RM_IHPSG13_"):
                continue
            reset = pins.get("RESET_B", ["1'b1"])[0]
            if reset in ties:
                continue
            if any(fnmatch.fnmatch(macro, m) and fnmatch.fnmatch(flop, f) for m, f in allowances):
                continue
            print(f"fault: {macro} write pins reach {flop}, whose reset is {reset}")
            faults += 1

    print(f"SRAM sources: {len(macros)} macros, {checked} write pins, {traced} source flops, {faults} faults")
    sys.exit(1 if faults else 0)


main()
