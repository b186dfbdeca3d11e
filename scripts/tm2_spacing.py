#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# tm2_spacing.py : TopMetal2 wide-line spacing (TM2.bR) on a DEF
# ----------------------------------------------------------------------------
"""Usage: tm2_spacing.py LAYOUT.def MACRO.lef ..."""

import re
import sys

LAYER = "TopMetal2"
WIDE_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def section(text, name):
    match = re.search(rf"^{name} .*?^END {name}", text, re.M | re.S)
    return match.group(0) if match else ""


def statements(block):
    return [part for part in re.split(r"^\s*- ", block, flags=re.M)[1:]]


def place(rects, origin, orient, size):
    """Macro shapes to layout coordinates (N, S, FN and FS only)."""
    width, height = size
    placed = []
    for x0, y0, x1, y1 in rects:
        if orient in ("S", "FN"):
            x0, x1 = width - x1, width - x0
        if orient in ("S", "FS"):
            y0, y1 = height - y1, height - y0
        placed.append((x0 + origin[0], y0 + origin[1], x1 + origin[0], y1 + origin[1]))
    return placed


# ----------------------------------------------------------------------------
# Macro views
# ----------------------------------------------------------------------------
def read_lefs(paths):
    macros = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^\s*MACRO (\S+)(.*?)^\s*END \1\b", text, re.M | re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            shapes = []
            for pin, pin_body in re.findall(r"^\s*PIN (\S+)(.*?)^\s*END \1\b", body, re.M | re.S):
                shapes += [(pin, rect) for rect in layer_rects(pin_body)]
            obstruction = re.search(r"^\s*OBS(.*?)^\s*END\b", body, re.M | re.S)
            if obstruction:
                shapes += [(None, rect) for rect in layer_rects(obstruction.group(1))]
            if shapes:
                if not size:
                    fail(f"{path}: macro {name} has no SIZE")
                macros[name] = ((float(size.group(1)), float(size.group(2))), shapes)
    return macros


def layer_rects(body):
    rects = []
    for layer, shapes in re.findall(r"LAYER (\S+) ;(.*?)(?=LAYER |\bEND\b|$)", body, re.S):
        if layer == LAYER:
            for numbers in re.findall(r"RECT\s+([-\d.\s]+);", shapes):
                rects.append(tuple(float(value) for value in numbers.split()[:4]))
    return rects


# ----------------------------------------------------------------------------
# Layout shapes
# ----------------------------------------------------------------------------
def read_def(path, macros):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units:
        fail(f"{path}: no UNITS")
    scale = float(units.group(1))
    if LAYER in section(text, "NETS"):
        fail(f"{path}: signal wiring on {LAYER} is not read by this check")
    shapes = []

    # Via definitions with a TopMetal2 layer
    vias = {}
    for body in statements(section(text, "VIAS")):
        name = body.split()[0]
        layers = re.search(r"\+ LAYERS (\S+) \S+ (\S+)", body)
        if layers and LAYER in layers.groups():
            cut = [float(value) for value in re.search(r"CUTSIZE (\S+) (\S+)", body).groups()]
            spacing = [float(value) for value in re.search(r"CUTSPACING (\S+) (\S+)", body).groups()]
            enclosure = [float(value) for value in re.search(r"ENCLOSURE (\S+) (\S+) (\S+) (\S+)", body).groups()]
            # A via without ROWCOL has a single cut
            rowcol = re.search(r"ROWCOL (\d+) (\d+)", body)
            rows, columns = [int(value) for value in rowcol.groups()] if rowcol else (1, 1)
            side = 0 if layers.group(1) == LAYER else 2
            half_x = (columns * cut[0] + (columns - 1) * spacing[0]) / 2 + enclosure[side]
            half_y = (rows * cut[1] + (rows - 1) * spacing[1]) / 2 + enclosure[side + 1]
            vias[name] = (-half_x, -half_y, half_x, half_y)
        if "+ RECT" in body:
            fail(f"{path}: via {name} with RECT shapes is not read by this check")

    # Special wiring: straps, rings and feeds
    connections = {}
    for body in statements(section(text, "SPECIALNETS")):
        net = body.split()[0]
        for instance, pin in re.findall(r"\( (\S+) (\S+) \)", body.split("+")[0]):
            connections[(instance, pin)] = net
        tokens = re.findall(r"\([^)]*\)|[^\s()]+", body)
        layer = None
        previous = None
        for index, token in enumerate(tokens):
            if token in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD") and index + 2 < len(tokens):
                offset = 2 if token == "SHIELD" else 1
                layer, width, previous = tokens[index + offset], tokens[index + offset + 1], None
            elif token.startswith("(") and layer:
                values = token.strip("() ").split()
                x = previous[0] if values[0] == "*" else float(values[0])
                y = previous[1] if values[1] == "*" else float(values[1])
                if layer == LAYER and previous:
                    half = float(width) / 2
                    x0, x1 = sorted((previous[0], x))
                    y0, y1 = sorted((previous[1], y))
                    if y0 == y1:
                        y0, y1 = y0 - half, y1 + half
                    else:
                        x0, x1 = x0 - half, x1 + half
                    shapes.append((net, (x0 / scale, y0 / scale, x1 / scale, y1 / scale)))
                previous = (x, y)
            elif token in vias and previous:
                box = vias[token]
                shapes.append((net, tuple((previous[k % 2] + box[k]) / scale for k in range(4))))
            elif token in ("RECT", "POLYGON"):
                layer = None
        for layer, x0, y0, x1, y1 in re.findall(r"\+ RECT (\S+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)", body):
            if layer == LAYER:
                shapes.append((net, tuple(float(value) / scale for value in (x0, y0, x1, y1))))
        if re.search(rf"\+ POLYGON {LAYER}\b", body):
            fail(f"{path}: polygon on {LAYER} in {net} is not read by this check")

    # Pins
    for body in statements(section(text, "PINS")):
        net = re.search(r"\+ NET (\S+)", body)
        for port in re.split(r"\+ PORT", body):
            placement = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (\S+) (\S+) \) (\S+)", port)
            for layer, x0, y0, x1, y1 in re.findall(r"\+ LAYER (\S+)(?: \+ \S+ \S+)* \( (\S+) (\S+) \) \( (\S+) (\S+) \)", port):
                if layer == LAYER:
                    if not placement or placement.group(3) != "N":
                        fail(f"{path}: pin {body.split()[0]} on {LAYER} is not placed in N")
                    dx, dy = float(placement.group(1)), float(placement.group(2))
                    shapes.append((net.group(1) if net else None,
                                   ((float(x0) + dx) / scale, (float(y0) + dy) / scale,
                                    (float(x1) + dx) / scale, (float(y1) + dy) / scale)))

    # Placed macros
    for body in statements(section(text, "COMPONENTS")):
        name, master = body.split()[:2]
        if master in macros:
            placement = re.search(r"\+ (?:FIXED|PLACED) \( (\S+) (\S+) \) (\S+)", body)
            if not placement or placement.group(3) not in ("N", "S", "FN", "FS"):
                fail(f"{path}: {name} is rotated or not placed")
            origin = (float(placement.group(1)) / scale, float(placement.group(2)) / scale)
            size, macro_shapes = macros[master]
            for pin, rect in macro_shapes:
                net = connections.get((name, pin), connections.get(("*", pin), f"{name}/{pin or 'OBS'}"))
                shapes += [(net, placed) for placed in place([rect], origin, placement.group(3), size)]
    return shapes


# ----------------------------------------------------------------------------
# Lines and spacing
# ----------------------------------------------------------------------------
def lines(shapes):
    """Drops shapes inside another of the same net, then joins pieces of one
    net that continue each other in a straight line."""
    kept = []
    for net, rect in sorted(shapes, key=lambda item: -(item[1][2] - item[1][0]) * (item[1][3] - item[1][1])):
        if not any(net == other and rect[0] >= box[0] and rect[1] >= box[1] and rect[2] <= box[2] and rect[3] <= box[3]
                   for other, box in kept):
            kept.append((net, rect))
    joined = True
    while joined:
        joined = False
        for i, (net, a) in enumerate(kept):
            for j, (other, b) in enumerate(kept[i + 1:], i + 1):
                same_row = a[1] == b[1] and a[3] == b[3] and a[0] <= b[2] and b[0] <= a[2]
                same_column = a[0] == b[0] and a[2] == b[2] and a[1] <= b[3] and b[1] <= a[3]
                if net == other and (same_row or same_column):
                    kept[i] = (net, (min(a[0], b[0]), min(a[1], b[1]), max(a[2], b[2]), max(a[3], b[3])))
                    del kept[j]
                    joined = True
                    break
            if joined:
                break
    return kept


def main():
    if len(sys.argv) < 2:
        fail(__doc__.splitlines()[0])
    shapes = read_def(sys.argv[1], read_lefs(sys.argv[2:]))
    if not shapes:
        fail(f"{sys.argv[1]}: no {LAYER} shapes found")
    kept = lines(shapes)
    wide = [(net, rect) for net, rect in kept if min(rect[2] - rect[0], rect[3] - rect[1]) > WIDE_UM]
    print(f"{LAYER}: {len(shapes)} shapes, {len(kept)} lines, {len(wide)} wider than {WIDE_UM} um")

    closest = None
    violations = 0
    seen = set()
    for net, a in wide:
        for other, b in kept:
            if a is b or (b, a) in seen:
                continue
            seen.add((a, b))
            gap_x = max(b[0] - a[2], a[0] - b[2])
            gap_y = max(b[1] - a[3], a[1] - b[3])
            if gap_x > 0 and gap_y < 0:
                gap, run = gap_x, min(a[3], b[3]) - max(a[1], b[1])
            elif gap_y > 0 and gap_x < 0:
                gap, run = gap_y, min(a[2], b[2]) - max(a[0], b[0])
            else:
                continue
            if run <= RUN_UM:
                continue
            if closest is None or gap < closest[0]:
                closest = (gap, net, a, other, b, run)
            if gap < SPACE_UM:
                violations += 1
                print(f"FAIL  {net} {a} and {other} {b}: {gap:.3f} um apart over {run:.1f} um")
    if closest:
        gap, net, a, other, b, run = closest
        print(f"closest wide-line neighbour: {gap:.3f} um ({net} {a}, {other} {b}, run {run:.1f} um)")
    if violations:
        fail(f"TM2.bR: {violations} pairs under {SPACE_UM} um")
    print(f"PASS  TM2.bR: no line wider than {WIDE_UM} um within {SPACE_UM} um of a neighbour over {RUN_UM} um")


if __name__ == "__main__":
    main()
