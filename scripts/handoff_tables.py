#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# handoff_tables.py : layout tables of the integration notes
# -----------------------------------------------------------------------------
# Each table stands between a begin marker, which carries its table number,
# and an end marker, and is written anew from the hand-off set and from
# sign-off's run on its layouts. A paragraph's marker carries no number.
#   .. generated pins, table 3
#   .. end generated pins
import argparse
import hashlib
import json
import re
import sys
import textwrap
from decimal import Decimal, InvalidOperation
from pathlib import Path

from check_handoff import edge_of, insertion_delays, parse_def, parse_lef

EDGES = ("north", "south", "west", "east")
PARAGRAPHS = ("ir-drop",)
ORIENTATIONS = {"N": "R0", "S": "R180", "W": "R90", "E": "R270", "FN": "MY", "FS": "MX", "FW": "MX90", "FE": "MY90"}


def table(number, title, header, rows):
    """A cell given as a list runs over several lines, the first cell of a row on one."""
    rows = [[cell if isinstance(cell, list) else [str(cell)] for cell in row] for row in rows]
    widths = [max(len(line) for cell in column for line in cell)
              for column in zip([[str(cell)] for cell in header], *rows)]
    rule = "   " + "  ".join("=" * width for width in widths)
    lines = [f".. table:: Table {number}. {title}", ""]
    lines.append(rule)
    lines.append("   " + "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip())
    lines.append(rule)
    for row in rows:
        for index in range(max(len(cell) for cell in row)):
            cells = [cell[index] if index < len(cell) else "" for cell in row]
            lines.append("   " + "  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip())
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
# Sign-off's reports and the PHY report
# -----------------------------------------------------------------------------
def read_text(path, what):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise SystemExit(f"cannot read {what} {path}: {error.strerror}")


def signoff_report(folder, level, layout):
    """Sign-off's report of a level, which must have passed on the set's layout."""
    path = Path(folder) / "report.json"
    try:
        report = json.loads(read_text(path, "the sign-off report"))
    except json.JSONDecodeError as error:
        raise SystemExit(f"{path}: cannot read the sign-off report ({error})")
    if report.get("verdict") != "PASS":
        raise SystemExit(f"{path}: sign-off of {level} did not pass (verdict {report.get('verdict')})")
    signed = [digest for name, digest in report.get("inputs", {}).items()
              if re.search(rf"/{level}/[^/]+/6_final\.def$", name)]
    if signed != [layout]:
        found = ", ".join(digest[:8] for digest in signed) or "none"
        raise SystemExit(f"{path}: sign-off of {level} ran on layout {found}, not on the set's {layout[:8]}")
    return report


def ir_drop(folder, net):
    """Worst drop in V and in percent from sign-off's IR report of one net."""
    path = Path(folder) / "ir" / f"{net}.log"
    text = read_text(path, "the IR report")
    fields = {}
    for key in ("Net", "Worstcase IR drop", "Percentage drop"):
        match = re.search(rf"^{key}\s*:\s*(\S+)", text, re.M)
        if match is None:
            raise SystemExit(f"{path}: no '{key}' in the IR report")
        fields[key] = match.group(1)
    if fields["Net"] != net:
        raise SystemExit(f"{path}: the IR report is of net {fields['Net']}, not {net}")
    try:
        volts, percent = Decimal(fields["Worstcase IR drop"]), Decimal(fields["Percentage drop"])
    except InvalidOperation:
        raise SystemExit(f"{path}: cannot read the drop '{fields['Worstcase IR drop']}' "
                         f"or '{fields['Percentage drop']}'")
    if not volts.is_finite() or not percent.is_finite() or volts < 0 or percent < 0:
        raise SystemExit(f"{path}: drop {volts} V, {percent}% is not a measurement")
    return volts, percent


def level_drop(folder):
    return max(ir_drop(folder, net)[1] for net in ("VDD", "VSS")).quantize(Decimal("0.01"))


def top_power(report, folder):
    check = report.get("checks", {}).get("power", {})
    if check.get("status") != "pass":
        raise SystemExit(f"{folder}: sign-off's power check did not pass")
    value = check.get("figures", {}).get("power_mw", {}).get("value")
    if not isinstance(value, (int, float)) or not value > 0:
        raise SystemExit(f"{folder}: sign-off's power check gives no power_mw figure ({value})")
    total = [item.get("text", "") for item in check.get("items", []) if item.get("name") == "total"]
    if len(total) != 1 or "test=workload" not in total[0] or " corner typ_" not in total[0]:
        raise SystemExit(f"{folder}: sign-off's power is not of the workload at the typical corner ({total})")
    return value


def rst_table(text, number, path):
    """Header and rows of a simple table, split at the columns of its rule."""
    lines = text.splitlines()
    start = next((index for index, line in enumerate(lines) if line.startswith(f".. table:: Table {number}.")), None)
    if start is None:
        raise SystemExit(f"{path}: no Table {number}")
    rules = [index for index in range(start, len(lines)) if re.fullmatch(r"\s*=+( +=+)*", lines[index])][:3]
    if len(rules) != 3:
        raise SystemExit(f"{path}: Table {number} is not a simple table")
    spans = [match.span() for match in re.finditer(r"=+", lines[rules[0]])]

    def cells(line):
        return [line[begin:end if index < len(spans) - 1 else None].strip()
                for index, (begin, end) in enumerate(spans)]

    header = cells(lines[rules[0] + 1])
    return header, [cells(line) for line in lines[rules[1] + 1:rules[2]] if line.strip()]


def phy_figures(path, layout):
    text = read_text(path, "the PHY report")
    written = re.search(r"\(top layout (\w+)\)", "\n".join(text.splitlines()[:3]))
    if written is None or not layout.startswith(written.group(1)):
        found = written.group(1) if written else "an unnamed layout"
        raise SystemExit(f"{path}: the PHY report was written from {found}, not from the set's top layout {layout[:8]}")
    if "does not meet its limits" in text:
        raise SystemExit(f"{path}: the PHY interface does not meet its limits")

    header, rows = rst_table(text, 1, path)
    columns = [tuple(name.lower().split(", ")) for name in header[1:]]
    if not rows or len(columns) != 4 or any(len(column) != 2 for column in columns):
        raise SystemExit(f"{path}: Table 1 does not give the setup and hold slack of each pin and corner")
    slacks = []
    for row in rows:
        for (check, corner), cell in zip(columns, row[1:]):
            if cell == "n/a":
                continue
            try:
                slacks.append((float(cell), row[0], check, corner))
            except ValueError:
                raise SystemExit(f"{path}: cannot read the {check} slack '{cell}' of {row[0]} at {corner}")
    if not slacks:
        raise SystemExit(f"{path}: Table 1 holds no slack")

    header, rows = rst_table(text, 3, path)
    if "Net" not in header or "Drop mV" not in header or "Drop %" not in header:
        raise SystemExit(f"{path}: Table 3 gives no drop in mV and in %")
    feeds = {row[header.index("Net")]: (row[header.index("Drop mV")], row[header.index("Drop %")]) for row in rows}
    if set(feeds) != {"VDDA", "VSSA"}:
        raise SystemExit(f"{path}: Table 3 gives the nets {', '.join(sorted(feeds))}, not VDDA and VSSA")
    for net, (millivolts, percent) in feeds.items():
        try:
            float(millivolts), float(percent)
        except ValueError:
            raise SystemExit(f"{path}: cannot read the drop of {net} '{millivolts}', '{percent}'")
    current = re.search(r"static drop on each PHY supply at\s+(\d+(?:\.\d+)?) mA", text)
    if current is None:
        raise SystemExit(f"{path}: no current for the supply drop")
    return min(slacks), feeds, current.group(1)


def both_nets(values, unit):
    """One value for VDDA and VSSA, or each net's own where they differ."""
    if values["VDDA"] == values["VSSA"]:
        return f"{values['VDDA'][0]} {unit} each ({values['VDDA'][1]}%)"
    return ", ".join(f"{net} {value[0]} {unit} ({value[1]}%)" for net, value in sorted(values.items()))


def phy_table(number, source, phy, grid, power):
    (slack, pin, check, corner), feeds, current = phy
    report = "Receive PHY Interface: Timing and Supply,"
    slack_text = f"{slack:+.3f} ns at the worst ({pin} {check}, {corner} corner)"
    drop_text = (f"{both_nets(feeds, 'mV')} at {current} mA along the feed; sign-off's grid model "
                 f"{both_nets(grid, 'mV')}")
    power_text = f"{power:.3f} mW, typical corner, workload window, the PHY by its Liberty view"
    rows = [("slack at the PHY pins", textwrap.wrap(slack_text, 44), [report, "Table 1"]),
            ("static drop on VDDA and VSSA", textwrap.wrap(drop_text, 44),
             [report, "Table 3, and sign-off's IR check"]),
            ("power of the top", textwrap.wrap(power_text, 44), ["sign-off's power check"])]
    lines = sentence(f"Table {number} gives them for the layout of {source}, from sign-off's run on that layout "
                     f"and the PHY report written from it.")
    return lines + table(number, "Figures that rest on the PHY's views", ("Figure", "Value", "Source"), rows)


def ir_paragraph(commit, layouts, partition, top, names):
    return sentence(f"Sign-off's run on the layouts of the hand-off set of commit {commit} (partition layout "
                    f"{layouts[names[0]][:8]}, top layout {layouts[names[1]][:8]}) measured "
                    f"{partition}% in the partition and {top}% at the top, {partition + top} points of the 2%.")[:-1]


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--doc", required=True)
    parser.add_argument("--views", required=True, help="the top's folder of the hand-off set")
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition", default="kde_partition")
    parser.add_argument("--manifest", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--phy-lef", required=True)
    parser.add_argument("--keep-out", required=True, help="INSTANCE:RING_UM")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--partition-chains", required=True)
    parser.add_argument("--signoff", required=True, help="sign-off's run of the top")
    parser.add_argument("--partition-signoff", required=True, help="sign-off's run of the partition")
    parser.add_argument("--phy-report", required=True)
    parser.add_argument("--picture", required=True, help="the top's picture, with the layout hash beside it")
    args = parser.parse_args()

    manifest = read_text(args.manifest, "the manifest")
    commit = re.search(r"^source (\S+)", manifest, re.M)
    layouts = dict(re.findall(r"^layout (\w+) 6_final\.def (\w+)$", manifest, re.M))
    if commit is None or set(layouts) != {args.partition, args.top}:
        raise SystemExit(f"{args.manifest} names no source commit or not both layouts")
    if commit.group(1).endswith("-dirty"):
        raise SystemExit("the hand-off set was built from a checkout with uncommitted changes")
    layout = layouts[args.top]
    source = f"the hand-off set of commit {commit.group(1)[:7]} (top layout {layout[:8]})"

    # Every input must be of the set's layouts
    try:
        digest = hashlib.sha256(Path(args.def_file).read_bytes()).hexdigest()
    except OSError as error:
        raise SystemExit(f"cannot read {args.def_file}: {error.strerror}")
    if digest != layout:
        raise SystemExit(f"{args.def_file} is layout {digest[:8]}, not the set's {layout[:8]}")
    pictured = read_text(f"{args.picture}.layout", "the picture's layout hash").split()
    if pictured != ["6_final.def", layout]:
        raise SystemExit(f"{args.picture} is not a picture of the set's top layout {layout[:8]}")
    top_report = signoff_report(args.signoff, args.top, layout)
    signoff_report(args.partition_signoff, args.partition, layouts[args.partition])
    phy = phy_figures(args.phy_report, layout)
    grid = {}
    for net in ("VDDA", "VSSA"):
        volts, percent = ir_drop(args.signoff, net)
        grid[net] = ((1000 * volts).quantize(Decimal("0.01")), percent.quantize(Decimal("0.01")))
    power = top_power(top_report, args.signoff)
    drops = (level_drop(args.partition_signoff), level_drop(args.signoff))

    lef = parse_lef(Path(args.views) / f"{args.top}.lef", args.top)
    instance, ring = args.keep_out.split(":")
    routed = parse_def(args.def_file, instance)
    makers = {
        "pins": lambda number: pin_table(number, source, lef),
        "supplies": lambda number: supply_table(number, source, lef),
        "keep-out": lambda number: keep_out_table(number, source, routed, args.phy_lef, float(ring)),
        "insertion": lambda number: insertion_table(number, source, args.views, args.top),
        "chains": lambda number: chain_table(number, source, args.chains, args.partition_chains),
        "phy-figures": lambda number: phy_table(number, source, phy, grid, power),
        "ir-drop": lambda number: ir_paragraph(commit.group(1)[:7], layouts, *drops, (args.partition, args.top)),
    }

    text = Path(args.doc).read_text()
    written = []

    def replace(match):
        name, number = match.group(1), match.group(2)
        if name not in makers:
            raise SystemExit(f"unknown generated table {name}")
        if (number is None) != (name in PARAGRAPHS):
            raise SystemExit(f"generated {name}: a table's marker needs its number, and a paragraph's has none")
        written.append(name)
        body = "\n".join(makers[name](number and int(number)))
        return f"{match.group(0).splitlines()[0]}\n\n{body}\n\n.. end generated {name}"

    text = re.sub(r"^\.\. generated ([\w-]+)(?:, table (\d+))?\n.*?^\.\. end generated \1$", replace, text,
                  flags=re.S | re.M)
    missing = sorted(set(makers) - set(written))
    if missing:
        raise SystemExit(f"{args.doc} has no markers for {', '.join(missing)}")
    Path(args.doc).write_text(text)
    print(f"{args.doc}: {', '.join(written)} written from {source}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
