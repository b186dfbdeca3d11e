#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_crossing_resets.py : qualified crossing sources carry no reset
# ----------------------------------------------------------------------------
# A field that crosses under a handshake is read by the other domain without
# a synchronizer. A reset of its own domain would clear it at a time that no
# constraint bounds, while the other domain may still be reading it. The
# script takes the sources of every qualified crossing from the sign-off
# configuration and fails on any flop among them in the synthesized netlist
# whose reset or set pin is not tied off, and on a source with no flop.
#
#   check_crossing_resets.py CONFIG NETLIST

import re
import sys
import tomllib

RESET_PINS = ("RESET_B", "SET_B")
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO"}

instance_pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
pin_pattern = re.compile(r"\.(\w+)\s*\(\s*(\{.*?\}|[^()]*?)\s*\)", re.S)


def qualified_sources(path):
    try:
        with open(path, "rb") as handle:
            config = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        sys.exit(f"check_crossing_resets: FAIL, cannot read {path}: {error}")
    sources = []
    for crossing in config.get("crossing", []):
        if crossing.get("scheme") == "qualified":
            sources.extend(crossing.get("from", []))
    if not sources:
        sys.exit(f"check_crossing_resets: FAIL, {path} names no qualified crossing")
    return sources


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: check_crossing_resets.py CONFIG NETLIST")
    sources = qualified_sources(sys.argv[1])
    try:
        text = open(sys.argv[2]).read()
    except OSError as error:
        sys.exit(f"check_crossing_resets: FAIL, cannot read the netlist: {error}")

    # Cells, pins and tie-high nets
    cells = {}
    ties = {"1'b1", "1'h1"}
    for match in instance_pattern.finditer(text):
        master, name, body = match.groups()
        if master in ("module", "wire", "input", "output", "assign"):
            continue
        pins = dict(pin_pattern.findall(body))
        cells[name.lstrip("\\")] = (master, pins)
        if master.startswith("sg13g2_tiehi"):
            ties.update(net.strip() for pin, net in pins.items() if pin in OUTPUT_PINS)
    if not cells:
        sys.exit("check_crossing_resets: FAIL, no cells parsed from the netlist")

    # Flops of each source
    failures = []
    for source in sources:
        flops = [(name, master, pins) for name, (master, pins) in cells.items()
                 if (name == source or name.startswith(source + "[") or name.startswith(source + "$"))
                 and "CLK" in pins]
        if not flops:
            failures.append(f"{source}: no flop in the netlist")
            continue
        reset = [f"{name} ({master}) {pin} on {pins[pin].strip()}"
                 for name, master, pins in flops
                 for pin in RESET_PINS if pin in pins and pins[pin].strip() not in ties]
        for line in reset[:4]:
            failures.append(f"{source}: {line}")
        if len(reset) > 4:
            failures.append(f"{source}: {len(reset) - 4} more flops with a reset")
        print(f"{source}: {len(flops)} flops, {len(reset)} with a reset")

    if failures:
        for line in failures:
            print(f"check_crossing_resets: FAIL, {line}")
        sys.exit(1)
    print(f"check_crossing_resets: PASS, {len(sources)} qualified sources without a reset")


if __name__ == "__main__":
    main()
