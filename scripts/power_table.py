#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# power_table.py : sign-off power by unit, register and SRAM
# -----------------------------------------------------------------------------
import argparse
import csv
import json
import math
import re
import shlex
import sys
from collections import Counter, defaultdict
from pathlib import Path

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
TOLERANCE_MW = 0.01

# Unit rules
# Each rule is (unit, role, instance pattern, cell pattern), first match wins.
# Roles say how cells with generated names are traced through the netlist:
# "logic" owns the cone that reaches it, "pass" is looked through, "stop" is
# neither, "block" is a hardened block counted with its own run's power and
# "traced" is a generated name given to the unit that its cone reaches.
REPEATERS = (r"^(chan_repeater_\d+|wire\d+|rebuffer\d+|split\d+|max_length\d+|hold\d+|input\d+|output\d+"
             r"|fanout\d+|load_slew\d+|max_cap\d+|scan_(in|out)_\d+_buffer)$")
FILL = r"^(FILLER_|ANTENNA_|antenna_|TAP_|DECAP_|PHY_)"
GENERATED = r"^(_\d+_(_\d+)?|remap\d+)$"

TOP_RULES = [
    ("PHY",                           "stop",   r"^u_rx_phy$", None),
    ("partitions",                    "block",  None, r"^kde_(deep_)?partition$"),
    ("partition input ties",          "stop",   r"^u_(electron|kaon|pion|proton)_\d+$", None),
    ("hit FIFO SRAM",                 "stop",   r"^u_hit_fifo\.u_ram\.", None),
    ("hit FIFO logic",                "logic",  r"^u_hit_fifo\.", None),
    ("pixel map 0 SRAM",              "stop",   r"^u_dispatch\.u_pixel_map_0\.", None),
    ("pixel map 1 SRAM",              "stop",   r"^u_dispatch\.u_pixel_map_1\.", None),
    ("dispatcher logic",              "logic",  r"^u_dispatch\.", None),
    ("capture",                       "logic",  r"^u_capture\.", None),
    ("register port, core side",      "logic",  r"^u_regport_core\.", None),
    ("register port, sc side",        "logic",  r"^u_regport_sc\.", None),
    ("ranker",                        "logic",  r"^u_ranker\.", None),
    ("result queue",                  "logic",  r"^u_result_queue\.", None),
    ("reset synchronizers",           "logic",  r"^u_(core|phy|sc)_reset_sync\.", None),
    ("repeaters",                     "pass",   REPEATERS, None),
    ("clock tree",                    "logic",  r"^(clkbuf_|clkload|CTS_|clock_pin_|capture_clkbuf_|partition_clock_)"
                                                r"|^u_phy_clock_mux\.", None),
    ("spares",                        "stop",   r"^spare_", None),
    ("fill and antenna diodes",       "stop",   FILL, None),
    ("(generated names)",             "traced", GENERATED, None),
]

PARTITION_RULES = [
    ("lanes",                         "logic",  r"^g_lanes?\[\d+\]\.", None),
    ("adder tree",                    "logic",  r"^u_adder_tree\.", None),
    ("log unit",                      "logic",  r"^u_log_unit\.", None),
    ("photon accumulator",            "logic",  r"^u_photon_accumulator\.", None),
    ("track accumulator",             "logic",  r"^u_track_accumulator\.", None),
    ("row sequencer",                 "logic",  r"^u_row_sequencer\.", None),
    ("banks",                         "stop",   r"^u_bank_\d+\.", None),
    ("bus capture registers",         "logic",  r"^(op_valid_q|op_q|end_q|time_q|addr_q|count_q|offset_q|part_q"
                                                r"|shift_q|floor_q|part_id_q)[\[$]", None),
    ("row stage and read registers",  "logic",  r"^(bank_data_q|b_[a-z_]+|rvalid_q|rdata_q|row_flags_q)[\[$]", None),
    ("clock tree",                    "logic",  r"^(clkbuf_|clkload|CTS_|clock_pin_|bank_clock_buffer)"
                                                r"|^u_clock_gate\.", None),
    ("spares",                        "stop",   r"^spare_", None),
    ("repeaters",                     "pass",   REPEATERS, None),
    ("fill and antenna diodes",       "stop",   FILL, None),
    ("(generated names)",             "traced", GENERATED, None),
]

RULES = {
    "kde_engine":         TOP_RULES,
    "kde_deep_engine":    TOP_RULES,
    "kde_partition":      PARTITION_RULES,
    "kde_deep_partition": PARTITION_RULES,
}

OTHER = "other"


def fail(message):
    sys.exit(f"power_table.py: FAIL {message}")


# =============================================================================
# Sign-off outputs
# =============================================================================
class Run:
    def __init__(self, folder):
        self.folder = Path(folder)
        report_path = self.folder / "report.json"
        table_path = self.folder / "power" / "instances.tsv"
        try:
            self.report = json.loads(report_path.read_text())
        except (OSError, ValueError) as error:
            fail(f"{report_path}: {error}")
        figures = self.report.get("figures", {})
        power = self.report.get("checks", {}).get("power")
        if power is None or "power_mw" not in figures or "workload_ns" not in figures:
            fail(f"{report_path}: no power check, power_mw or workload_ns")
        self.top = self.report.get("top")
        self.name = self.report.get("name", self.folder.name)
        self.power_mw = figures["power_mw"]
        self.workload_ns = figures["workload_ns"]
        self.notes = power.get("notes", [])
        self.verdict = self.report.get("verdict")
        self.status = power.get("status")
        self.rows = read_instances(table_path)

    def window(self):
        for note in self.notes:
            found = re.match(r"activity is counted from (\d+) to (\d+) ns", note)
            if found:
                return int(found.group(1)), int(found.group(2))
        return None

    def blocks(self):
        """Hardened blocks that count with their own run's power, and that power."""
        blocks = {}
        for note in self.notes:
            found = re.match(r"each (\S+) counts with the ([0-9.]+) mW of its own run", note)
            if found:
                blocks[found.group(1)] = float(found.group(2))
        return blocks

    def libraries(self):
        script = self.folder / "power" / "power.tcl"
        try:
            text = script.read_text()
        except OSError as error:
            fail(f"{script}: {error}")
        found = re.search(r"set ::so::libs \[list (.*?)\]\n", text)
        if not found:
            fail(f"{script}: no Liberty list")
        # Copies kept beside the table are found there after the folder moves
        paths = []
        for path in re.findall(r'"([^"]+)"', found.group(1)):
            beside = self.folder / "power" / Path(path).name
            paths.append(str(beside) if not Path(path).exists() and beside.exists() else path)
        return paths


def read_instances(path):
    try:
        handle = path.open()
    except OSError as error:
        fail(f"{path}: {error}")
    rows = []
    with handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header != COLUMNS:
            fail(f"{path}: header {header}, expected {COLUMNS}")
        for number, fields in enumerate(reader, start=2):
            if len(fields) != len(COLUMNS):
                fail(f"{path}:{number}: {len(fields)} fields, expected {len(COLUMNS)}")
            try:
                values = [float(value) for value in fields[2:]]
            except ValueError:
                fail(f"{path}:{number}: unreadable power {fields[2:]}")
            rows.append({"instance": fields[0], "cell": fields[1], "internal": values[0],
                         "switching": values[1], "leakage": values[2], "total": values[3]})
    if not rows:
        fail(f"{path}: no instances")
    return rows


# =============================================================================
# Liberty
# =============================================================================
class Library:
    """Cell kinds and pin directions, from the Liberty files of the power run."""

    def __init__(self, paths):
        self.sequential = set()
        self.memories = set()
        self.clock_gates = set()
        self.pins = defaultdict(dict)
        for path in paths:
            self.read(Path(path))

    def read(self, path):
        try:
            text = path.read_text(errors="replace")
        except OSError as error:
            fail(f"Liberty {path}: {error}")
        cell = None
        pin = None
        for line in text.splitlines():
            found = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
            if found:
                cell = found.group(1)
                pin = None
                continue
            if cell is None:
                continue
            found = re.match(r"\s*(pin|bus)\s*\(\s*\"?([\w$]+)", line)
            if found:
                pin = found.group(2)
                continue
            if re.match(r"\s*(ff|latch|ff_bank|latch_bank)\s*\(", line):
                self.sequential.add(cell)
            elif re.match(r"\s*memory\s*\(", line):
                self.memories.add(cell)
            elif re.match(r"\s*clock_gating_integrated_cell\s*:", line):
                self.clock_gates.add(cell)
            else:
                found = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
                if found and pin is not None:
                    self.pins[cell].setdefault(pin, found.group(1))

    def is_register(self, cell):
        return cell in self.sequential and cell not in self.clock_gates


# =============================================================================
# Netlist
# =============================================================================
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


def read_netlist(path, library):
    """Output and input nets of each instance of a flat structural netlist."""
    try:
        text = path.read_text()
    except OSError as error:
        fail(f"netlist {path}: {error}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    alias = {}

    def root(net):
        while net in alias:
            net = alias[net]
        return net

    outputs = {}
    inputs = {}
    for statement in text.split(";"):
        tokens = TOKEN.findall(statement)
        if not tokens:
            continue
        if tokens[0] == "assign":
            equal = tokens.index("=")
            left = nets_of(tokens[1:equal])
            right = nets_of(tokens[equal + 1:])
            for a, b in zip(left, right):
                if root(a) != root(b):
                    alias[root(a)] = root(b)
            continue
        if tokens[0] in ("module", "endmodule", "input", "output", "inout", "wire") or len(tokens) < 3:
            continue
        cell = tokens[0]
        name = tokens[1].lstrip("\\")
        directions = library.pins.get(cell)
        if directions is None:
            fail(f"netlist {path}: cell {cell} of {name} has no Liberty")
        driven, read = [], []
        position = 3
        while position < len(tokens):
            if tokens[position] == "." and position + 2 < len(tokens):
                pin = tokens[position + 1]
                depth = 0
                end = position + 2
                while end < len(tokens):
                    if tokens[end] == "(":
                        depth += 1
                    elif tokens[end] == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    end += 1
                nets = nets_of(tokens[position + 3:end])
                direction = directions.get(pin) or directions.get(re.sub(r"\[.*", "", pin), "input")
                (driven if direction == "output" else read).extend(nets)
                position = end + 1
            else:
                position += 1
        outputs[name] = driven
        inputs[name] = read
    for table in (outputs, inputs):
        for name in table:
            table[name] = [root(net) for net in table[name]]
    return outputs, inputs


def nets_of(tokens):
    """Net names in a connection: names, bit-selects and concatenations."""
    nets = []
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token.startswith("\\") or re.match(r"[A-Za-z_]", token):
            name = token.rstrip()
            if position + 3 < len(tokens) and tokens[position + 1] == "[" and tokens[position + 3] == "]":
                name += f"[{tokens[position + 2]}]"
                position += 3
            nets.append(name.lstrip("\\"))
        position += 1
    return nets


# =============================================================================
# Grouping by unit
# =============================================================================
def classify(run, rules, blocks):
    compiled = [(unit, role, re.compile(pattern) if pattern else None, re.compile(cell) if cell else None)
                for unit, role, pattern, cell in rules]
    units = {}
    roles = {}
    for row in run.rows:
        units[row["instance"]] = OTHER
        roles[row["instance"]] = "stop"
        for unit, role, pattern, cell in compiled:
            if cell is not None:
                if not cell.search(row["cell"]):
                    continue
                if row["cell"] not in blocks:
                    fail(f"{run.folder}: {row['instance']} ({row['cell']}) was not counted with its own run's power, "
                         "so that run did not show this GDS")
                break
            if pattern.search(row["instance"]):
                break
        else:
            continue
        units[row["instance"]] = unit
        roles[row["instance"]] = role
    return units, roles


def trace(run, units, roles, library):
    """Give each generated name the unit of the logic that its cone reaches.

    Forward to the first cells of an owning unit, looking through repeaters
    and other generated cells, else back to the cells that drive it. The unit
    that most paths reach wins, then the first in the rule table."""
    generated = [name for name, role in roles.items() if role == "traced"]
    if not generated:
        return {}
    netlist = run.folder / "layout" / "final.v"
    outputs, inputs = read_netlist(netlist, library)
    drivers = defaultdict(list)
    loads = defaultdict(list)
    for name, nets in outputs.items():
        for net in nets:
            drivers[net].append(name)
    for name, nets in inputs.items():
        for net in nets:
            loads[net].append(name)
    missing = [name for name in generated if name not in outputs]
    if missing:
        fail(f"{netlist}: {len(missing)} instances of the power table are not in the netlist, "
             f"such as {missing[0]}")

    def cone(start, step):
        memo = {}
        for first in start:
            stack = [(first, False)]
            while stack:
                name, expanded = stack.pop()
                if name in memo and not expanded:
                    continue
                neighbours = [other for net in step[0][name] for other in step[1][net]]
                if not expanded:
                    memo[name] = None
                    stack.append((name, True))
                    for other in neighbours:
                        if roles.get(other) in ("traced", "pass") and other not in memo:
                            stack.append((other, False))
                    continue
                reached = Counter()
                for other in neighbours:
                    role = roles.get(other)
                    if role == "logic":
                        reached[units[other]] += 1
                    elif role in ("traced", "pass") and memo.get(other):
                        reached.update(memo[other])
                memo[name] = reached
        return memo

    forward = cone(generated, (outputs, loads))
    backward = cone(generated, (inputs, drivers))
    order = {unit: index for index, (unit, *_rest) in enumerate(RULES[run.top])}
    given = {}
    for name in generated:
        reached = forward.get(name) or backward.get(name)
        if reached:
            best = max(reached.items(), key=lambda item: (item[1], -order.get(item[0], 0)))
            given[name] = best[0]
        else:
            given[name] = OTHER
    return given


class Unit:
    def __init__(self):
        self.cells = 0
        self.traced = 0
        self.registers = 0
        self.total = 0.0
        self.register_total = 0.0
        self.leakage = 0.0


def group(run, runs, library):
    rules = RULES.get(run.top)
    if rules is None:
        fail(f"{run.folder}: no unit rules for the design {run.top}")
    named_blocks = run.blocks()
    blocks = {}
    for block, note_mw in named_blocks.items():
        # The note gives four digits, so it picks the run but is not added
        digit = 10 ** (math.floor(math.log10(note_mw)) - 3) if note_mw > 0 else 1e-3
        own = [other for other in runs if other.top == block and abs(other.power_mw - note_mw) <= 0.51 * digit]
        if len(own) != 1:
            fail(f"{run.folder}: each {block} counts with its own run's {note_mw} mW, and {len(own)} of the "
                 "folders given are runs of it with that power; give exactly one")
        blocks[block] = own[0]
    units, roles = classify(run, rules, blocks)
    given = trace(run, units, roles, library)
    inside = {}
    for cell, block in blocks.items():
        block_library = Library(block.libraries())
        registers = [inner for inner in block.rows if block_library.is_register(inner["cell"])]
        inside[cell] = (len(block.rows), len(registers), block.power_mw,
                        1e3 * sum(inner["total"] for inner in registers),
                        1e3 * sum(inner["leakage"] for inner in block.rows))
    table = defaultdict(Unit)
    unmatched = []
    for row in run.rows:
        name = row["instance"]
        unit = given.get(name, units[name])
        entry = table[unit]
        if row["cell"] in blocks:
            cells, registers, total, register_total, leakage = inside[row["cell"]]
            entry.cells += cells
            entry.registers += registers
            entry.total += total
            entry.register_total += register_total
            entry.leakage += leakage
            continue
        entry.cells += 1
        entry.traced += name in given
        entry.total += 1e3 * row["total"]
        entry.leakage += 1e3 * row["leakage"]
        if library.is_register(row["cell"]):
            entry.registers += 1
            entry.register_total += 1e3 * row["total"]
        if unit == OTHER:
            unmatched.append(row)
    return rules, table, unmatched, blocks


# =============================================================================
# Tables
# =============================================================================
def rst_table(header, rows, align=None):
    rows = [[str(cell) for cell in row] for row in rows]
    widths = [max(len(line) for line in [name] + [row[index] for row in rows]) for index, name in enumerate(header)]
    align = align or ["<"] + [">"] * (len(header) - 1)
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(f"{cell:{side}{width}}" for cell, side, width in zip(cells, align, widths)).rstrip()

    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


def heading(text, mark):
    return f"{text}\n{mark * len(text)}"


def unit_section(run, runs, library):
    rules, table, unmatched, blocks = group(run, runs, library)
    order = [unit for unit, *_rest in rules if unit != "(generated names)"]
    order += sorted(unit for unit in table if unit not in order and unit != OTHER) + [OTHER]
    rows = []
    total = Unit()
    for unit in order:
        entry = table.get(unit)
        if entry is None and unit != OTHER:
            continue
        entry = entry or Unit()
        label = unit
        if unit == "partitions":
            count = sum(1 for row in run.rows if row["cell"] in blocks)
            label = f"partitions ({count} x {', '.join(sorted(blocks))})"
        rows.append([label, entry.cells, entry.traced, entry.registers, f"{entry.total:.3f}",
                     f"{entry.register_total:.3f}", f"{entry.leakage:.3f}"])
        for field in ("cells", "traced", "registers", "total", "register_total", "leakage"):
            setattr(total, field, getattr(total, field) + getattr(entry, field))
    rows.append(["total", total.cells, total.traced, total.registers, f"{total.total:.3f}",
                 f"{total.register_total:.3f}", f"{total.leakage:.3f}"])
    difference = total.total - run.power_mw
    window = run.window()
    lines = [heading(f"{run.name}: power by unit", "-"), ""]
    lines.append(f"The table is read from {run.folder} (verdict {run.verdict}, power check {run.status}). "
                 f"Sign-off gives {run.power_mw:.3f} mW over {run.workload_ns:,.0f} ns"
                 + (f", from {window[0]:,} to {window[1]:,} ns of the power run." if window else "."))
    if blocks:
        lines.append("Each partition counts with the power of its own run, "
                     + ", ".join(f"{block.folder} ({block.power_mw:.3f} mW)" for block in blocks.values()) + ".")
    lines += ["",
              "Registers are the flip-flops and latches of the Liberty files, clock gates aside. Cells with "
              "generated names (traced) are given to the unit whose logic their fan-out reaches, or else "
              "their fan-in.", ""]
    lines.append(rst_table(["Unit", "Cells", "Traced", "Registers", "Total (mW)", "Registers (mW)", "Leakage (mW)"],
                           rows))
    lines.append("")
    lines.append(f"The units add up to {total.total:.3f} mW, {difference:+.4f} mW from sign-off's figure.")
    if unmatched:
        lines += ["", f"Instances that no rule matches ({len(unmatched)}):", ""]
        lines += [f"- {row['instance']} ({row['cell']}, {1e3 * row['total']:.4f} mW)" for row in unmatched]
    lines.append("")
    if abs(difference) > TOLERANCE_MW:
        fail(f"{run.folder}: units add up to {total.total:.3f} mW, sign-off gives {run.power_mw:.3f} mW")
    return "\n".join(lines)


def rule_section(tops):
    lines = [heading("Unit rules", "-"), "",
             "Each instance takes the first rule that its name matches, top to bottom.", ""]
    for top in tops:
        rows = []
        for unit, role, pattern, cell in RULES[top]:
            rows.append([unit, role, f"cell ``{cell}``" if cell else f"``{pattern}``"])
        lines += [f"Rules for {top}:", "", rst_table(["Unit", "Role", "Instance name or cell"], rows, ["<", "<", "<"]),
                  ""]
    return "\n".join(lines)


def register_section(run, library, count):
    groups = defaultdict(lambda: [0, 0.0])
    for row in run.rows:
        if not library.is_register(row["cell"]):
            continue
        name = re.sub(r"\$.*$", "", row["instance"])
        name = re.sub(r"(\[\d+\])+$", "", name)
        groups[name][0] += 1
        groups[name][1] += 1e3 * row["total"]
    ranked = sorted(groups.items(), key=lambda item: -item[1][1])
    rows = [[f"``{name}``", bits, f"{mw:.4f}"] for name, (bits, mw) in ranked[:count]]
    total = sum(mw for _bits, mw in groups.values())
    lines = [heading(f"{run.name}: registers", "-"), "",
             f"The {min(count, len(ranked))} register groups of most power, of {len(ranked)} "
             f"({sum(bits for bits, _mw in groups.values())} registers, {total:.3f} mW). Bit indices and "
             "synthesis suffixes are taken off the names.", "",
             rst_table(["Register", "Bits", "Total (mW)"], rows), ""]
    return "\n".join(lines)


# =============================================================================
# SRAM accesses
# =============================================================================
def read_activity(path):
    activity = {}
    try:
        text = path.read_text()
    except OSError as error:
        fail(f"{path}: {error}")
    for number, line in enumerate(text.splitlines(), start=1):
        if not line.strip():
            continue
        if line.startswith("foreach "):
            break
        found = re.match(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$', line)
        if not found:
            fail(f"{path}:{number}: unread line {line[:60]}")
        activity[found.group(1).replace("\\", "")] = (float(found.group(2)), float(found.group(3)))
    if not activity:
        fail(f"{path}: no activity")
    return activity


def sram_section(run, library):
    activity = read_activity(run.folder / "activity" / "activity.tcl")
    window = run.workload_ns * 1e-9
    rows = []
    notes = []
    for row in run.rows:
        cell = row["cell"]
        if cell not in library.memories:
            continue
        pins = library.pins[cell]
        ports = sorted(pin[:-4] for pin in pins if pin.endswith("_CLK") and not pin.endswith("BIST_CLK"))
        if not ports:
            fail(f"{cell}: no clock pin in its Liberty")
        for port in ports:
            needed = [f"{port}_{pin}" for pin in ("CLK", "MEN", "WEN", "REN")]
            if any(pin not in pins for pin in needed):
                fail(f"{cell}: Liberty lacks one of {needed}")
            values = {}
            for pin in needed + [f"{port}_BIST_EN"]:
                key = f"{row['instance']}.{pin}"
                if key not in activity:
                    if pin.endswith("BIST_EN"):
                        continue
                    fail(f"{run.folder}: no activity for {key}")
                values[pin[len(port) + 1:]] = activity[key]
            if values.get("BIST_EN", (0, 0))[1] > 0:
                notes.append(f"{row['instance']} port {port} has BIST_EN high part of the time")
            rate, high = values["CLK"]
            if rate == 0:
                rows.append([f"``{row['instance']}``", port, "-", 0, "0", "0", "0"])
                continue
            period = 4 * high / rate
            cycles = window / period
            edges = rate / 2 * window
            enable = values["MEN"][1]
            write = min(enable, values["WEN"][1])
            read = max(0.0, min(enable, values["REN"][1]) - write)
            if values["WEN"][1] > enable + 1e-6:
                notes.append(f"{row['instance']} port {port}: WEN is high more often than MEN, "
                             "so its writes are an upper bound")
            reads = min(read * cycles, edges)
            writes = min(write * cycles, edges)
            rows.append([f"``{row['instance']}``", port, f"{period * 1e9:.3f}", f"{edges:.0f}",
                         f"{enable:.4f}", f"{reads:.0f}", f"{writes:.0f}"])
    lines = [heading(f"{run.name}: SRAM accesses", "-"), "",
             f"Accesses in the power window of {run.workload_ns:,.0f} ns, estimated from the static "
             "probabilities and toggle rates of the activity that sign-off used. A port reads at a rising clock "
             "edge with MEN and REN high and WEN low, and writes with MEN and WEN high, as the macro's Liberty "
             "states its clock power. The clock period is 4 x P(CLK) / toggle rate, which holds for a gated "
             "clock too, and an access count is P x window / period, capped at the clock edges that the port "
             "saw. WEN is taken to rise only inside MEN. The counts are exact when the enables change only at "
             "their own clock's edges and the gated clock runs while they are high.", "",
             rst_table(["Instance", "Port", "Period (ns)", "Edges", "P(MEN)", "Reads", "Writes"], rows), ""]
    lines += [f"Note: {note}." for note in notes]
    if notes:
        lines.append("")
    return "\n".join(lines)


# =============================================================================
# Main
# =============================================================================
def main():
    parser = argparse.ArgumentParser(description="Sign-off power by unit, from the power check's own tables.")
    parser.add_argument("folders", nargs="+", help="sign-off output folders (report.json, power/instances.tsv)")
    parser.add_argument("--title", default="Power by unit")
    parser.add_argument("--by-register", type=int, nargs="?", const=20, default=0, metavar="N",
                        help="also list the N register groups of most power (default 20)")
    parser.add_argument("--sram", action="store_true", help="also estimate SRAM reads and writes in the window")
    parser.add_argument("--digital", action="store_true", help="also give the power less the PHY")
    arguments = parser.parse_args()

    runs = [Run(folder) for folder in arguments.folders]
    command = shlex.join(["python3", "scripts/power_table.py"] + sys.argv[1:])
    out = [".. Generated by scripts/power_table.py, do not edit by hand:", f"   {command}", "",
           heading(arguments.title, "="), ""]
    out.append(rule_section(sorted({run.top for run in runs if run.top in RULES}, key=list(RULES).index)))
    digital = []
    for run in runs:
        library = Library(run.libraries())
        out.append(unit_section(run, runs, library))
        if arguments.by_register:
            out.append(register_section(run, library, arguments.by_register))
        if arguments.sram:
            out.append(sram_section(run, library))
        phy = 1e3 * sum(row["total"] for row in run.rows if row["instance"] == "u_rx_phy")
        digital.append([run.name, f"{run.power_mw:.3f}", f"{phy:.3f}", f"{run.power_mw - phy:.3f}"])
    if arguments.digital:
        out += [heading("Power less the PHY", "-"), "",
                "The digital power of each run is sign-off's total less the PHY instance u_rx_phy, "
                "which only the tops hold.", "",
                rst_table(["Run", "Total (mW)", "PHY (mW)", "Digital (mW)"], digital), ""]
    print("\n".join(out).rstrip())
    return 0


if __name__ == "__main__":
    sys.exit(main())
