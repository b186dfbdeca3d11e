#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# handoff_tables.py : layout tables of the integration notes
# -----------------------------------------------------------------------------
# Each table stands between a begin marker, which carries its table number,
# and an end marker, and is written anew from the hand-off set:
#   .. generated pins, table 3
#   .. end generated pins
import argparse
import re
import sys
import textwrap
from pathlib import Path

from check_handoff import edge_of, insertion_delays, parse_def, parse_lef

EDGES = ("north", "south", "west", "east")
ORIENTATIONS = {"N": "R0", "S": "R180", "W": "R90", "E": "R270", "FN": "MY", "FS": "MX", "FW": "MX90", "FE": "MY90"}


def table(number, title, header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "   " + "  ".join("=" * width for width in widths)
    lines = [f".. table:: Table {number}. {title}", ""]
    lines.append(rule)
    lines.append("   " + "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip())
    lines.append(rule)
    for row in rows:
        lines.append("   " + "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def sentence(text):
    return textwrap.wrap(text, 78) + [""]


def spans(values, pitch=None):
    """Runs of evenly spaced values as 'a to b', split where the spacing breaks."""
    values = sorted(values)
    if len(values) == 1:
        return f"{values[0]:.2f}"
    if pitch is None:
        pitch = min(b - a for a, b in zip(values, values[1:]))
    runs, start = [], values[0]
    for previous, value in zip(values, values[1:]):
        if value - previous > pitch * 1.5:
            runs.append((start, previous))
            start = value
    runs.append((start, values[-1]))
    return ", ".join(f"{a:.2f}" if a == b else f"{a:.2f} to {b:.2f}" for a, b in runs)


# -----------------------------------------------------------------------------
# Tables
# -----------------------------------------------------------------------------
def pin_table(number, source, lef):
    width, height = lef["size"]
    groups = {}
    for name, pin in lef["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        base = re.sub(r"\[\d+\]$", "", name)
        for shape in pin["shapes"]:
            edge = edge_of(shape, width, height)
            along = (shape[1] + shape[3]) / 2 if edge in ("north", "south") else (shape[2] + shape[4]) / 2
            group = groups.setdefault((edge, base), {"bits": set(), "layers": set(), "along": [], "sizes": set()})
            group["bits"].add(name)
            group["layers"].add(shape[0])
            group["along"].append(along)
            group["sizes"].add((round(shape[3] - shape[1], 2), round(shape[4] - shape[2], 2)))
    rows = []
    for (edge, base), group in sorted(groups.items(), key=lambda item: (EDGES.index(item[0][0]),
                                                                         min(item[1]["along"]))):
        bits = len(group["bits"])
        axis = "x" if edge in ("north", "south") else "y"
        low, high = min(group["along"]), max(group["along"])
        position = f"{axis} {low:.2f}" if low == high else f"{axis} {low:.2f} to {high:.2f}"
        size = ", ".join(f"{w:g} x {h:g}" for w, h in sorted(group["sizes"]))
        rows.append((edge, base if bits == 1 else f"{base} ({bits})", ", ".join(sorted(group["layers"])), size,
                     position))
    lines = sentence(f"Table {number} lists the signal pins by edge, from the abstract of {source}. "
                     f"Positions are pin centres in um from the south-west corner of the outline, a bus "
                     f"range runs over all its bits, and sizes are x by y.")
    return lines + table(number, "Signal pins by edge", ("Edge", "Ports", "Layers", "Size (um)", "Position (um)"),
                         rows)


def supply_table(number, source, lef):
    width, height = lef["size"]
    rows = []
    for name in ("VDD", "VSS", "VDDA", "VSSA"):
        pin = lef["pins"].get(name)
        if pin is None:
            raise SystemExit(f"no supply pin {name} in the abstract")
        by_edge = {}
        for shape in pin["shapes"]:
            by_edge.setdefault(edge_of(shape, width, height), []).append(shape)
        for edge in EDGES:
            shapes = by_edge.get(edge)
            if not shapes:
                continue
            sizes = {(round(s[3] - s[1], 2), round(s[4] - s[2], 2)) for s in shapes}
            size = ", ".join(f"{w:g} x {h:g}" for w, h in sorted(sizes))
            centres = sorted((s[2] + s[4]) / 2 for s in shapes)
            layers = ", ".join(sorted({s[0] for s in shapes}))
            pitch = min((b - a for a, b in zip(centres, centres[1:])), default=None)
            where = f"y {spans(centres)}" + (f", every {pitch:g}" if pitch else "")
            rows.append((name, edge, len(shapes), layers, size, where))
    lines = sentence(f"Table {number} gives the supply connection points, from the abstract of {source}. "
                     f"Sizes are x by y, and centres are in um from the south edge.")
    return lines + table(number, "Supply connection points",
                         ("Net", "Edge", "Pins", "Layer", "Size (um)", "Centres (um)"), rows)


def keep_out_table(number, source, layout, phy_lef, ring):
    cell, x, y, orientation = layout["placement"]
    macro = parse_lef(phy_lef, cell)
    width, height = macro["size"]
    die = layout["die"]
    rows = [("PHY (u_rx_phy)", ORIENTATIONS.get(orientation, orientation), f"{x:.2f} to {x + width:.2f}", f"{y:.2f} to {y + height:.2f}"),
            (f"keep-out ({ring:g} um ring)", "", f"{max(x - ring, die[0]):.2f} to {min(x + width + ring, die[2]):.2f}",
             f"{max(y - ring, die[1]):.2f} to {min(y + height + ring, die[3]):.2f}")]
    lines = sentence(f"Table {number} gives the PHY and its keep-out in the outline, from the routed layout "
                     f"of {source}.")
    return lines + table(number, "PHY keep-out", ("Area", "Orientation", "x (um)", "y (um)"), rows)


def insertion_table(number, source, views, top):
    delays = {corner: insertion_delays(Path(views) / f"{top}_{corner}.lib") for corner in ("slow", "typ", "fast")}
    clocks = sorted(set().union(*(set(values) for values in delays.values())))
    rows = [(clock, *(f"{delays[corner][clock]:.3f}" if clock in delays[corner] else "none"
                      for corner in ("slow", "typ", "fast"))) for clock in clocks]
    lines = sentence(f"Table {number} gives the late insertion delay of each clock from its pin to the "
                     f"block's registers, as the timing views of {source} state it for a sharp edge at "
                     f"the pin.")
    return lines + table(number, "Insertion delay by corner (ns)", ("Clock", "Slow", "Typical", "Fast"), rows)


def chain_table(number, source, engine_chains, partition_chains):
    def read(path):
        found = {}
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) == 3 and words[0] == "chain":
                found[int(words[1])] = int(words[2])
        return found

    partition = read(partition_chains)
    engine = read(engine_chains)
    names = ("u_electron", "u_pion", "u_kaon", "u_proton")
    rows = []
    for chain, flops in sorted(partition.items()):
        indices = ", ".join(str(index * len(partition) + chain) for index in range(len(names)))
        rows.append((indices, f"partition chain {chain}, {names[0]} to {names[-1]}", "core_clk", flops))
    clocks = {16: "scan_clk", 17: "sc_clk"}
    runs = []
    for chain, flops in sorted(engine.items()):
        key = (clocks.get(chain, "core_clk"), flops)
        if runs and runs[-1][1] == key and runs[-1][0][-1] == chain - 1:
            runs[-1][0].append(chain)
        else:
            runs.append(([chain], key))
    for chains, (clock, flops) in runs:
        indices = str(chains[0]) if len(chains) == 1 else f"{chains[0]} to {chains[-1]}"
        domain = " (phy_clk domain)" if clock == "scan_clk" else ""
        rows.append((indices, f"top{domain}", clock, flops))
    lines = sentence(f"Table {number} lists the scan chains by port index, with their shift clocks and "
                     f"flop counts from the scan stitching of {source}.")
    return lines + table(number, "Scan chains", ("scan_in, scan_out", "Chain", "Shift clock", "Flops"), rows)


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--doc", required=True)
    parser.add_argument("--views", required=True, help="the top's folder of the hand-off set")
    parser.add_argument("--top", required=True)
    parser.add_argument("--manifest", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--phy-lef", required=True)
    parser.add_argument("--keep-out", required=True, help="INSTANCE:RING_UM")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--partition-chains", required=True)
    args = parser.parse_args()

    manifest = Path(args.manifest).read_text()
    commit = re.search(r"^source (\S+)", manifest, re.M)
    layout = re.search(rf"^layout {args.top} 6_final.def (\w+)", manifest, re.M)
    if commit is None or layout is None:
        raise SystemExit(f"{args.manifest} names no source commit or layout")
    if commit.group(1).endswith("-dirty"):
        raise SystemExit("the hand-off set was built from a checkout with uncommitted changes")
    source = f"the hand-off set of commit {commit.group(1)[:7]} (top layout {layout.group(1)[:8]})"

    lef = parse_lef(Path(args.views) / f"{args.top}.lef", args.top)
    instance, ring = args.keep_out.split(":")
    routed = parse_def(args.def_file, instance)
    makers = {
        "pins": lambda number: pin_table(number, source, lef),
        "supplies": lambda number: supply_table(number, source, lef),
        "keep-out": lambda number: keep_out_table(number, source, routed, args.phy_lef, float(ring)),
        "insertion": lambda number: insertion_table(number, source, args.views, args.top),
        "chains": lambda number: chain_table(number, source, args.chains, args.partition_chains),
    }

    text = Path(args.doc).read_text()
    written = []

    def replace(match):
        name, number = match.group(1), int(match.group(2))
        if name not in makers:
            raise SystemExit(f"unknown generated table {name}")
        written.append(name)
        body = "\n".join(makers[name](number))
        return f"{match.group(0).splitlines()[0]}\n\n{body}\n\n.. end generated {name}"

    text = re.sub(r"^\.\. generated ([\w-]+), table (\d+)\n.*?^\.\. end generated \1$", replace, text,
                  flags=re.S | re.M)
    missing = sorted(set(makers) - set(written))
    if missing:
        raise SystemExit(f"{args.doc} has no markers for {', '.join(missing)}")
    Path(args.doc).write_text(text)
    print(f"{args.doc}: {', '.join(written)} written from {source}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
