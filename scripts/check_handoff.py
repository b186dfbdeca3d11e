#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_handoff.py : read-back of the top's hand-off views
# -----------------------------------------------------------------------------
import argparse
import fnmatch
import hashlib
import json
import re
import subprocess
import sys
import tomllib
from pathlib import Path

CHECKS = (("setup", "slow"), ("hold", "fast"))
ROUTING_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
SUPPLY_LAYER = "TopMetal2"
SUPPLY_GAP_UM = 5.0
EDGE_TOLERANCE_UM = 0.001


class Failures:
    def __init__(self):
        self.items = []

    def fail(self, text):
        self.items.append(text)
        print(f"FAIL  {text}")


class Tee:
    def __init__(self, *streams):
        self.streams = streams

    def write(self, text):
        for stream in self.streams:
            stream.write(text)

    def flush(self):
        for stream in self.streams:
            stream.flush()


# -----------------------------------------------------------------------------
# Liberty
# -----------------------------------------------------------------------------
def closing_brace(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index
    raise ValueError("unbalanced braces")


def liberty_pins(path):
    """Pins of the one cell, each with its direction and related clock pins."""
    text = Path(path).read_text()
    pins = {}
    for match in re.finditer(r'\bpin\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', text):
        body = text[match.end() - 1:closing_brace(text, match.end() - 1) + 1]
        direction = re.search(r"\bdirection\s*:\s*(\w+)", body)
        if direction is None:
            continue
        related = set(re.findall(r'\brelated_pin\s*:\s*"?([^";\s]+)"?', body))
        related.discard(match.group(1))
        pins[match.group(1)] = {
            "direction": direction.group(1),
            "clock": re.search(r"\bclock\s*:\s*true", body) is not None,
            "related": related,
        }
    return pins


def insertion_delays(path):
    """Late insertion delay of each clock pin at a sharp edge at the pin."""
    text = Path(path).read_text()
    templates = {}
    for match in re.finditer(r"\blu_table_template\s*\(\s*(\w+)\s*\)\s*\{", text):
        body = text[match.end() - 1:closing_brace(text, match.end() - 1) + 1]
        index = re.search(r'\bindex_1\s*\(\s*"([^"]*)"', body)
        if index:
            templates[match.group(1)] = [float(value) for value in index.group(1).split(",")]
    delays = {}
    for match in re.finditer(r'\bpin\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', text):
        body = text[match.end() - 1:closing_brace(text, match.end() - 1) + 1]
        for timing in re.finditer(r"\btiming\s*\(\s*\)\s*\{", body):
            group = body[timing.end() - 1:closing_brace(body, timing.end() - 1) + 1]
            if not re.search(r"\btiming_type\s*:\s*max_clock_tree_path\b", group):
                continue
            table = re.search(r'\bcell_rise\s*\(\s*(\w+)\s*\)\s*\{(.*?)\}', group, re.S)
            if table is None:
                continue
            index = re.search(r'\bindex_1\s*\(\s*"([^"]*)"', table.group(2))
            index = [float(value) for value in index.group(1).split(",")] if index else templates.get(table.group(1))
            values = re.search(r'\bvalues\s*\(\s*"([^"]*)"', table.group(2))
            if index and values and index[0] == 0.0:
                delays[match.group(1)] = float(values.group(1).split(",")[0])
    return delays


def bus_ports(pins):
    """Ports by base name: direction and the bit indices, None for a scalar."""
    ports = {}
    for name, pin in pins.items():
        bit = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, index = (bit.group(1), int(bit.group(2))) if bit else (name, None)
        ports.setdefault(base, {"direction": pin["direction"], "bits": []})["bits"].append(index)
    return ports


def wrapper_verilog(top, ports):
    lines = [f"module {top}_readback ({', '.join(ports)});"]
    for base, port in ports.items():
        bits = port["bits"]
        width = "" if bits == [None] else f"[{max(bits)}:{min(bits)}] "
        lines.append(f"  {port['direction']} {width}{base};")
    connections = ",\n".join(f"    .{base}({base})" for base in ports)
    lines += [f"  {top} u_block (", connections, "  );", "endmodule", ""]
    return "\n".join(lines)


# -----------------------------------------------------------------------------
# Budgets from the limits file
# -----------------------------------------------------------------------------
def func_entries(entries):
    return [entry for entry in entries if "func" in entry.get("modes", ["func"])]


def clock_entry(limits, name):
    for entry in func_entries(limits.get("timing", {}).get("clock", [])):
        if fnmatch.fnmatchcase(name, entry["name"]):
            return entry
    return None


def port_groups(limits, pins, failures):
    """One group for each budget that the limits give in func mode."""
    groups = []
    entries = func_entries(limits.get("timing", {}).get("port", []))
    for side, key in (("input", "input_ns"), ("output", "output_ns")):
        taken = set()
        for entry in entries:
            if key not in entry:
                continue
            names = sorted(name for name, pin in pins.items()
                           if pin["direction"] == side and not pin["clock"] and name not in taken
                           and fnmatch.fnmatchcase(name, entry["name"]))
            label = f"{entry['name']} {'in' if side == 'input' else 'out'}"
            if not names:
                failures.fail(f"budget {label}: no {side} of the view matches {entry['name']}")
                continue
            taken.update(names)
            clocks = set().union(*(pins[name]["related"] for name in names))
            if len(clocks) != 1:
                failures.fail(f"budget {label}: the view relates its ports to clocks {sorted(clocks) or 'none'}")
                continue
            low, high = entry[key]
            groups.append({"label": label, "side": side, "ports": names, "clock": clocks.pop(),
                           "min": float(low), "max": float(high)})
    return groups


def load(limits, failures):
    driver, load_ff = None, None
    for entry in limits.get("timing", {}).get("port", []):
        if entry.get("name") == "*":
            driver = entry.get("driver", driver)
            load_ff = entry.get("load_ff", load_ff)
    if driver is None or load_ff is None:
        failures.fail("limits give no driver and load for the ports ([[timing.port]] name = \"*\")")
    return driver, load_ff


# -----------------------------------------------------------------------------
# Timing run
# -----------------------------------------------------------------------------
STA_PROCS = r"""
proc tcl_ports {names} {
  set found {}
  foreach name $names { lappend found [get_ports $name] }
  return $found
}

proc worst {label check scene side ports} {
  puts "SECTION $label $check $scene"
  set delay [expr {$check eq "setup" ? "max" : "min"}]
  set direction [expr {$side eq "input" ? "-from" : "-to"}]
  set ends [find_timing_paths $direction [tcl_ports $ports] -path_delay $delay -scenes $scene \
              -sort_by_slack -group_path_count 1]
  if {[llength $ends] == 0} {
    puts "NOPATH $label $check $scene"
    return
  }
  set end [lindex $ends 0]
  set from [get_full_name [get_property $end startpoint]]
  set to [get_full_name [get_property $end endpoint]]
  # The block's delay on the path: from the port to the register for an
  # input, from the clock's edge at its pin to the port for an output
  set points [get_property $end points]
  set delay [get_property [lindex $points end] arrival]
  if {$side eq "input"} {
    set delay [expr {$delay - [get_property [lindex $points 0] arrival]}]
  }
  puts [format "SLACK %s|%s|%s|%.6f|%s|%s|%.6f" $label $check $scene [get_property $end slack] $from $to $delay]
}

# Worst slack of each port of a group, "none" where no path reaches it
proc each_port {label check scene side ports} {
  set delay [expr {$check eq "setup" ? "max" : "min"}]
  set direction [expr {$side eq "input" ? "-from" : "-to"}]
  foreach port $ports {
    set ends [find_timing_paths $direction [get_ports $port] -path_delay $delay -scenes $scene \
                -sort_by_slack -group_path_count 1]
    if {[llength $ends] == 0} {
      puts "PORT $label|$check|$scene|$port|none"
    } else {
      puts [format "PORT %s|%s|%s|%s|%.6f" $label $check $scene $port [get_property [lindex $ends 0] slack]]
    }
  }
}

# Early and late clock arrival at a port budget's reference register
proc reference {label check scene clock pin} {
  puts "SECTION reference $label $check $scene"
  with_output_to_variable text [list report_arrival -digits 6 [get_pins $pin]]
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    puts [format "REF %s|%s|%s|%s|%s|%s" $label $check $scene $early $late $pin]
  }
}
"""


def port_list(group):
    return " ".join("{" + port + "}" for port in group["ports"])


def clock_lines(clocks):
    lines = []
    for name, clock in clocks.items():
        hold, setup = clock["uncertainty"]
        lines += [f"create_clock -name {name} -period {clock['period']} [get_ports {name}]",
                  f"set_clock_uncertainty -setup {setup} [get_clocks {name}]",
                  f"set_clock_uncertainty -hold {hold} [get_clocks {name}]"]
    return lines


def budget_delay(group, check, latency):
    """A group's budget as a port delay, counted from a clock latency."""
    budget = group["max"] if check == "setup" else group["min"]
    if group["side"] == "input":
        return "set_input_delay", budget + latency
    return "set_output_delay", budget - latency


def sta_script(args, groups, clocks, insertion, driver, load_ff, verilog):
    lines = [STA_PROCS, "define_corners slow fast"]
    for corner, cells in (("slow", args.slow_cells), ("fast", args.fast_cells)):
        lines.append(f"read_liberty -corner {corner} {cells}")
        lines.append(f"read_liberty -corner {corner} {args.views}/{args.top}_{corner}.lib")
    lines += [f"read_verilog {verilog}", f"link_design {args.top}_readback"] + clock_lines(clocks)
    # Clocks reach the block's pins with a sharp edge, so that the arrival at
    # its registers is the late insertion delay that the view gives.
    clock_ports = " ".join(clocks)
    lines += ["set_propagated_clock [all_clocks]",
              f"set_input_transition 0 [get_ports {{{clock_ports}}}]",
              f"set_driving_cell -lib_cell {driver} [lsearch -all -inline -not -exact "
              f"[all_inputs] [get_ports {{{clock_ports}}}]]",
              f"set_load {load_ff / 1000.0} [all_outputs]"]

    # Each budget counts from that arrival, as the mean arrival of the
    # registers in the block's own constraints. Hold is then timed with the
    # fast corner's values.
    for check, scene in CHECKS:
        side_delay = "-max" if check == "setup" else "-min"
        for group in groups:
            command, value = budget_delay(group, check, insertion[group["clock"]][scene])
            lines.append(f"{command} {side_delay} {value:.4f} -clock {group['clock']} "
                         f"[tcl_ports {{{port_list(group)}}}]")
        for group in groups:
            lines.append(f"worst {{{group['label']}}} {check} {scene} {group['side']} {{{port_list(group)}}}")
    return "\n".join(lines) + "\n"


def timing(args, limits, failures):
    design_periods = {}
    if args.design:
        with open(args.design) as file:
            for clock in json.load(file).get("clocks", []):
                if clock.get("period_ns") is not None:
                    design_periods[clock["port"]] = float(clock["period_ns"])
        if not design_periods:
            failures.fail(f"{args.design} gives no clock period")
    pins = {}
    delays = {}
    for corner in ("slow", "fast"):
        view = Path(args.views) / f"{args.top}_{corner}.lib"
        if not view.is_file():
            failures.fail(f"view {view} is missing")
            return None
        pins[corner] = liberty_pins(view)
        delays[corner] = insertion_delays(view)
    if set(pins["slow"]) != set(pins["fast"]):
        failures.fail("the slow and fast views have different pins")
        return None
    pins = pins["slow"]

    groups = port_groups(limits, pins, failures)
    clocks = {}
    for group in groups:
        entry = clock_entry(limits, group["clock"])
        if entry is None:
            failures.fail(f"limits give no func period for clock {group['clock']}")
            continue
        # The limits bound a clock's period; the design description gives the
        # period that the block was built and signed off at.
        period = design_periods.get(group["clock"], entry["period_ns"])
        clocks[group["clock"]] = {"period": period,
                                  "uncertainty": entry.get("uncertainty_ns", [0.0, 0.0])}
    insertion = {}
    for name, clock in clocks.items():
        insertion[name] = {corner: delays[corner].get(name) for corner in ("slow", "fast")}
        if None in insertion[name].values():
            failures.fail(f"the views give clock {name} no late insertion delay (max_clock_tree_path)")
            continue
        print(f"clock {name:9} period {clock['period']:7.3f} ns   late insertion delay "
              f"slow {insertion[name]['slow']:.4f} ns, fast {insertion[name]['fast']:.4f} ns")
    driver, load_ff = load(limits, failures)
    if (not groups or driver is None or len(clocks) != len({group["clock"] for group in groups})
            or any(None in values.values() for values in insertion.values())):
        failures.fail("timing run not started")
        return None

    work = Path(args.work)
    verilog = work / f"{args.top}_readback.v"
    verilog.write_text(wrapper_verilog(args.top, bus_ports(pins)))
    output, log = run_sta(args, "readback", sta_script(args, groups, clocks, insertion, driver, load_ff, verilog),
                          failures)
    slacks = read_slacks(output, groups, log, failures)

    print(f"{'budget':14} {'ports':>5}  {'check':6} {'corner':6} {'limit ns':>9} {'slack ns':>9}  worst path")
    for check, scene in CHECKS:
        for group in groups:
            key = (group["label"], check, scene)
            if key not in slacks:
                continue
            limit = group["max"] if check == "setup" else group["min"]
            value, start, end = slacks[key][:3]
            print(f"{group['label']:14} {len(group['ports']):5}  {check:6} {scene:6} {limit:9.3f} "
                  f"{value:9.4f}  {start} -> {end}")
            if value < 0:
                failures.fail(f"{group['label']} {check} {scene}: slack {value:.4f} ns against a "
                              f"budget of {limit} ns")
    return {"groups": groups, "slacks": slacks, "clocks": clocks, "driver": driver, "load_ff": load_ff}


def run_sta(args, name, text, failures):
    work = Path(args.work)
    script = work / f"{name}.tcl"
    script.write_text(text)
    log = work / f"{name}.log"
    try:
        run = subprocess.run([args.sta, "-no_init", "-no_splash", "-exit", str(script)],
                             capture_output=True, text=True, timeout=args.timeout)
        output = run.stdout + run.stderr
        status = run.returncode
    except subprocess.TimeoutExpired as expired:
        output, status = str(expired.stdout or ""), "time-out"
    log.write_text(output)
    if status != 0:
        failures.fail(f"timing run ended with status {status}, see {log}")
    return output, log


def read_slacks(output, groups, log, failures, checks=CHECKS):
    """Worst slack of every group and check; a missing one fails."""
    slacks = {}
    for match in re.finditer(r"^SLACK (.*)$", output, re.M):
        label, check, scene, value, start, end, delay = match.group(1).split("|")
        slacks[(label, check, scene)] = (float(value), start, end, float(delay))
    sections = set(re.findall(r"^SECTION (.+)$", output, re.M))
    for check, scene in checks:
        for group in groups:
            if f"{group['label']} {check} {scene}" not in sections:
                failures.fail(f"section {group['label']} {check} {scene} missing from {log}")
            elif (group["label"], check, scene) not in slacks:
                failures.fail(f"{group['label']} {check} {scene}: no timed path in {log}")
    return slacks


# -----------------------------------------------------------------------------
# Netlist, parasitics and constraints of the set
# -----------------------------------------------------------------------------
SDC_DELAY = re.compile(r"^set_(input|output)_delay\s+(-?[0-9.]+)\s+-clock\s+\[get_clocks\s+\{([^}]+)\}\]"
                       r"\s+-(min|max)\b(.*)\[get_ports\s+\{([^}]+)\}\]\s*$")
SDC_REFERENCE = re.compile(r"-reference_pin\s+\[get_pins\s+\{([^}]+)\}\]")


def corner_sdc(handoff, top, corner):
    return Path(handoff) / f"{top}.func.{corner}.sdc"


def sdc_budgets(path, groups, failures):
    """Each group's port delays in the set's SDC must be the budgets of the
    limits, all at one reference register; returns {(label, bound): pin}."""
    delays = {}
    for line in Path(path).read_text().splitlines():
        match = SDC_DELAY.match(line)
        if match:
            side, value, clock, bound, middle, port = match.groups()
            reference = SDC_REFERENCE.search(middle)
            delays[(side, port, bound)] = (float(value), clock, reference.group(1) if reference else None)
    references = {}
    for group in groups:
        for bound in ("min", "max"):
            found = [delays.get((group["side"], port, bound)) for port in group["ports"]]
            if {entry[:2] if entry else None for entry in found} != {(group[bound], group["clock"])}:
                failures.fail(f"{path.name} {group['label']}: the set's SDC gives {bound} delays "
                              f"{sorted(map(str, {entry[:2] if entry else None for entry in found}))[:3]}, "
                              f"the limits {group[bound]} ns on {group['clock']}")
                continue
            pins = {entry[2] for entry in found}
            if len(pins) != 1 or None in pins:
                failures.fail(f"{path.name} {group['label']}: {bound} delays have reference registers "
                              f"{sorted(map(str, pins))[:3]}, not one")
                continue
            references[(group["label"], bound)] = pins.pop()
    return references


def corner_libs(args, scene):
    return {"slow": args.libs_slow, "typ": args.libs_typ, "fast": args.libs_fast}[scene]


def corner_cells(args, scene):
    return {"slow": args.slow_cells, "typ": args.typ_cells, "fast": args.fast_cells}[scene]


def read_ports(output):
    """Worst slack of every port: {(label, check, scene, port): slack or None}."""
    ports = {}
    for match in re.finditer(r"^PORT (.*)$", output, re.M):
        label, check, scene, port, value = match.group(1).split("|")
        ports[(label, check, scene, port)] = None if value == "none" else float(value)
    return ports


def netlist_session(args, scene, checks, groups, failures, name, every_port=False):
    """The budgets on the routed netlist, as the set's own SDC of one corner
    states them, in a session of that corner alone, as sign-off times them.
    Returns the worst slacks, the reference registers' arrivals and, where
    asked, the worst slack of each port."""
    handoff = Path(args.views)
    constraints = corner_sdc(handoff, args.top, scene)
    if not constraints.is_file():
        failures.fail(f"{constraints} is missing")
        return {}, {}, {}
    references = sdc_budgets(constraints, groups, failures)
    lines = [STA_PROCS, f"define_corners {scene}"]
    lines += [f"read_liberty -corner {scene} {lib}" for lib in corner_libs(args, scene)]
    lines += [f"read_verilog {handoff}/{args.top}.v", f"link_design {args.top}",
              f"read_spef -corner {scene} {handoff}/{args.top}_{scene}.spef",
              f"read_sdc {constraints}"]
    for check in checks:
        bound = "max" if check == "setup" else "min"
        for group in groups:
            ports = port_list(group)
            lines.append(f"worst {{{group['label']}}} {check} {scene} {group['side']} {{{ports}}}")
            if every_port:
                lines.append(f"each_port {{{group['label']}}} {check} {scene} {group['side']} {{{ports}}}")
            pin = references.get((group["label"], bound))
            if pin is not None:
                lines.append(f"reference {{{group['label']}}} {check} {scene} {group['clock']} {{{pin}}}")
    output, log = run_sta(args, name, "\n".join(lines) + "\n", failures)
    slacks = read_slacks(output, groups, log, failures, checks=[(check, scene) for check in checks])
    arrivals = {}
    for match in re.finditer(r"^REF (.*)$", output, re.M):
        label, check, _, early, late, pin = match.group(1).split("|")
        arrivals[(label, check, scene)] = (float(late) if check == "setup" else float(early), pin)
    for check in checks:
        for group in groups:
            if (group["label"], check, scene) not in arrivals:
                failures.fail(f"{group['label']} {check} {scene}: no arrival at its reference register in {log}")
    return slacks, arrivals, read_ports(output)


def netlist_timing(args, groups, view_slacks, failures):
    """The netlist at the read-back's corners. Returns the worst slacks and
    the reference registers' arrivals."""
    slacks, arrivals = {}, {}
    for check, scene in CHECKS:
        found, reached, _ = netlist_session(args, scene, (check,), groups, failures, f"netlist_{scene}")
        slacks.update(found)
        arrivals.update(reached)

    print(f"{'budget':14} {'check':6} {'corner':6} {'views ns':>9} {'netlist ns':>11}  worst path in the netlist")
    for check, scene in CHECKS:
        for group in groups:
            key = (group["label"], check, scene)
            if key not in slacks:
                continue
            value, start, end = slacks[key][:3]
            view = f"{view_slacks[key][0]:9.4f}" if key in view_slacks else f"{'none':>9}"
            print(f"{group['label']:14} {check:6} {scene:6} {view} {value:11.4f}  {start} -> {end}")
            if value < 0:
                failures.fail(f"{group['label']} {check} {scene}: netlist slack {value:.4f} ns")
    return slacks, arrivals


# -----------------------------------------------------------------------------
# Comparison with sign-off's own tables
# -----------------------------------------------------------------------------
# The netlist, timed with sign-off's own netlist and extraction, must give
# sign-off's slack within 0.5 ps.
#
# A view's arcs start from a sharp edge at its clock pin, and the pin carries
# the net from the clock port to the tree's first cell as one capacitance
# (61 fF at sc_clk, 48 fF at core_clk). Sign-off drives that net as RC from
# the limits' driver and counts no wire delay beyond the driver, so in the
# views the registers are clocked up to 7 ps later than in sign-off. Each
# register port input passes an a22oi, whose output slew the writer's timer
# takes otherwise than OpenSTA, so its hold reads up to 8 ps more pessimistic.
# Views minus netlist over every budget port of release 1.1, both checks (record
# Hand-Off Views and Their Read-Back, section Release 1.1 views port by port):
#   slow  -13.8 to +6.6 ps
#   typ    -9.6 to +5.3 ps
#   fast   -7.4 to +5.1 ps
# The bounds are these ranges rounded out to the whole picosecond. The chip
# adds the positive side, where the views are optimistic, as a margin
# (integration notes, section 5). A group's worst slack lies within the same
# bounds, and within them and AGREE_NS against sign-off's tables.
AGREE_NS = 0.0005
CORNERS = ("slow", "typ", "fast")
VIEWS_BOUNDS_NS = {
    "slow": (-0.014, 0.007),
    "typ":  (-0.010, 0.006),
    "fast": (-0.008, 0.006),
}


SDC_DERATE = re.compile(r"^set_timing_derate\s+-(early|late)\s+([0-9.]+)(.*)$")


def derates(path):
    """The corner SDC's on-chip variation, as commands on cell and net delays.
    A view's delay arcs carry none, and take the chip's derates as any cell's
    delays do; its setup and hold arcs were written with the block's own."""
    commands = []
    for line in Path(path).read_text().splitlines():
        match = SDC_DERATE.match(line.strip())
        if not match:
            continue
        side, value, rest = match.groups()
        kinds = [kind for kind in ("cell_delay", "net_delay") if f"-{kind}" in rest] or ["cell_delay", "net_delay"]
        if "-cell_check" in rest and not re.search(r"-(cell|net)_delay", rest):
            continue
        commands += [f"set_timing_derate -{side} {value} -{kind}" for kind in kinds]
    return commands


def views_session(args, scene, checks, groups, clocks, arrivals, driver, load_ff, failures, name,
                  every_port=False):
    """The views under sign-off's conditions: every input, clocks too, driven
    by the limits' driver from a sharp edge, the limits' load on every output,
    the corner SDC's on-chip variation on delays, and each budget placed at
    the arrival of sign-off's reference register, late for setup and early
    for hold, in a session of one corner. Returns the worst slacks and, where
    asked, the worst slack of each port."""
    verilog = Path(args.work) / f"{args.top}_readback.v"
    variation = derates(corner_sdc(args.views, args.top, scene))
    print(f"views at {scene}: {'; '.join(variation) or 'no on-chip variation in the SDC'}")
    lines = [STA_PROCS, f"define_corners {scene}", f"read_liberty -corner {scene} {corner_cells(args, scene)}",
             f"read_liberty -corner {scene} {args.views}/{args.top}_{scene}.lib",
             f"read_verilog {verilog}", f"link_design {args.top}_readback"] + clock_lines(clocks)
    lines += ["set_propagated_clock [all_clocks]",
              f"set_driving_cell -lib_cell {driver} -input_transition_rise 0 -input_transition_fall 0 [all_inputs]",
              f"set_load {load_ff / 1000.0} [all_outputs]"] + variation
    timed = []
    for group in groups:
        if any((group["label"], check, scene) not in arrivals for check in checks):
            failures.fail(f"{group['label']} {scene}: views not timed, for want of a reference arrival")
            continue
        timed.append(group)
        for check in checks:
            side_delay = "-max" if check == "setup" else "-min"
            command, value = budget_delay(group, check, arrivals[(group["label"], check, scene)][0])
            lines.append(f"{command} {side_delay} {value:.6f} -clock {group['clock']} "
                         f"[tcl_ports {{{port_list(group)}}}]")
    for check in checks:
        for group in timed:
            ports = port_list(group)
            lines.append(f"worst {{{group['label']}}} {check} {scene} {group['side']} {{{ports}}}")
            if every_port:
                lines.append(f"each_port {{{group['label']}}} {check} {scene} {group['side']} {{{ports}}}")
    output, log = run_sta(args, name, "\n".join(lines) + "\n", failures)
    slacks = read_slacks(output, timed, log, failures, checks=[(check, scene) for check in checks])
    return slacks, read_ports(output)


def views_at_reference(args, groups, clocks, arrivals, driver, load_ff, failures):
    slacks = {}
    for check, scene in CHECKS:
        found, _ = views_session(args, scene, (check,), groups, clocks, arrivals, driver, load_ff, failures,
                                 f"views_at_reference_{scene}")
        slacks.update(found)
    return slacks


def ps_range(low, high):
    return f"{1000 * low:+.1f} to {1000 * high:+.1f}"


def every_port(args, groups, clocks, driver, load_ff, failures):
    """The views against the netlist at each budget port, at every corner and
    in both checks, under sign-off's conditions (views_session). Sign-off's
    tables hold the worst path of each register, not of each port, so the
    netlist, which gives sign-off's worst slack in every group, stands in."""
    print("SECTION every port")
    print(f"{'budget':14} {'check':6} {'corner':6} {'timed':>5} {'untimed':>7}  {'views - netlist ps':>18}  "
          f"{'bound ps':>14}  port of the largest")
    checks = ("setup", "hold")
    for scene in CORNERS:
        _, arrivals, netlist = netlist_session(args, scene, checks, groups, failures, f"ports_netlist_{scene}",
                                               every_port=True)
        _, views = views_session(args, scene, checks, groups, clocks, arrivals, driver, load_ff, failures,
                                 f"ports_views_{scene}", every_port=True)
        low, high = VIEWS_BOUNDS_NS[scene]
        for check in checks:
            for group in groups:
                differences, untimed, missing, alone = [], 0, [], []
                for port in group["ports"]:
                    key = (group["label"], check, scene, port)
                    if key not in netlist or key not in views:
                        missing.append(port)
                    elif netlist[key] is None and views[key] is None:
                        untimed += 1
                    elif netlist[key] is None or views[key] is None:
                        alone.append(port)
                    else:
                        differences.append((views[key] - netlist[key], port))
                label = f"{group['label']} {check} {scene}"
                if missing:
                    failures.fail(f"{label}: {len(missing)} ports missing from a timing run, {missing[0]} first")
                if alone:
                    failures.fail(f"{label}: {len(alone)} ports with a path in the views or the netlist alone, "
                                  f"{alone[0]} first")
                if not differences:
                    failures.fail(f"{label}: no port timed in both")
                    continue
                least, most = min(differences), max(differences)
                largest = max(differences, key=lambda item: abs(item[0]))
                print(f"{group['label']:14} {check:6} {scene:6} {len(differences):5} {untimed:7}  "
                      f"{ps_range(least[0], most[0]):>18}  {ps_range(low, high):>14}  {largest[1]}")
                outside = [item for item in differences if not low <= item[0] <= high]
                if outside:
                    worst = max(outside, key=lambda item: abs(item[0]))
                    failures.fail(f"{label}: views against the netlist "
                                  f"{1000 * worst[0]:+.1f} ps at {worst[1]}, {len(outside)} ports outside "
                                  f"{ps_range(low, high)} ps")


def signoff_tables(folder, groups, failures):
    """Worst slack of each group in sign-off's endpoint tables of the function
    mode: an input group's paths start at its ports, an output group's end
    there. Returns {(label, check, corner): (slack, endpoint, startpoint)}."""
    found = {}
    for check, scene in CHECKS:
        tables = sorted(Path(folder).glob(f"timing/func/{scene}_*/sta.tsv"))
        if len(tables) != 1:
            failures.fail(f"{folder}: {len(tables)} endpoint tables of the func mode at the {scene} corner, not one")
            continue
        bound = "max" if check == "setup" else "min"
        rows = []
        for line in tables[0].read_text().splitlines():
            cells = line.split("\t")
            if len(cells) == 7 and cells[0] == "slack" and cells[1] == bound and cells[2] in (check, f"output {check}"):
                rows.append((float(cells[4]), cells[5], cells[6]))
        if not rows:
            failures.fail(f"{tables[0]} holds no {check} slack")
            continue
        for group in groups:
            ports = set(group["ports"])
            mine = [row for row in rows if (row[2] if group["side"] == "input" else row[1]) in ports]
            if not mine:
                failures.fail(f"{group['label']} {check} {scene}: no path of the group in {tables[0]}")
                continue
            found[(group["label"], check, scene)] = min(mine)
    return found


def content_digest(path):
    """SHA-256 of a file, without a SPEF's *DATE line, which names the run's time."""
    lines = Path(path).read_bytes().splitlines(keepends=True)
    if Path(path).suffix == ".spef":
        lines = [line for line in lines if not line.startswith(b"*DATE ")]
    return hashlib.sha256(b"".join(lines)).hexdigest()


def same_files(pairs, failures):
    for ours, theirs in pairs:
        if not Path(ours).is_file() or not Path(theirs).is_file():
            failures.fail(f"cannot compare {ours} with {theirs}: missing")
            continue
        digests = [content_digest(name) for name in (ours, theirs)]
        state = "equal" if digests[0] == digests[1] else "DIFFERENT"
        print(f"{state:9} {Path(ours).name} and sign-off's {theirs} (sha256 {digests[0][:16]}, "
              f"{'without *DATE' if Path(ours).suffix == '.spef' else 'whole file'})")
        if digests[0] != digests[1]:
            failures.fail(f"{ours} differs from sign-off's {theirs}")


def compare_signoff(args, groups, clocks, netlist, arrivals, driver, load_ff, failures):
    folder = Path(args.signoff)
    handoff = Path(args.views)
    print(f"comparison with sign-off's run in {folder}")
    pairs = [(handoff / f"{args.top}.v", folder / "layout" / "final.v")]
    for _, scene in CHECKS:
        spefs = sorted((folder / "parasitics").glob(f"{scene}_*.spef"))
        if len(spefs) != 1:
            failures.fail(f"{folder}/parasitics: {len(spefs)} extractions of the {scene} corner, not one")
            continue
        pairs.append((handoff / f"{args.top}_{scene}.spef", spefs[0]))
    same_files(pairs, failures)

    tables = signoff_tables(folder, groups, failures)
    views = views_at_reference(args, groups, clocks, arrivals, driver, load_ff, failures)
    print(f"{'budget':14} {'check':6} {'corner':6} {'sign-off':>10} {'netlist':>10} {'views':>10} "
          f"{'reference':>10} {'delay':>8} {'views bound ps':>14}  worst path in sign-off's tables (ns)")
    for check, scene in CHECKS:
        for group in groups:
            key = (group["label"], check, scene)
            if key not in tables:
                continue
            value, end, start = tables[key]
            mine = netlist[key][0] if key in netlist else None
            view = views[key][0] if key in views else None
            arrival = arrivals[key][0] if key in arrivals else None
            delay = netlist[key][3] if key in netlist else None
            low, high = VIEWS_BOUNDS_NS[scene]
            show = lambda number, width=10: f"{number:+{width}.4f}" if number is not None else f"{'none':>{width}}"
            print(f"{group['label']:14} {check:6} {scene:6} {show(value)} {show(mine)} {show(view)} "
                  f"{show(arrival)} {show(delay, 8)} {ps_range(low - AGREE_NS, high + AGREE_NS):>14}  "
                  f"{start} -> {end}")
            # The bound column is the views'; the netlist is held to AGREE_NS
            for name, number, bounds in (("netlist", mine, (-AGREE_NS, AGREE_NS)),
                                         ("views", view, (low - AGREE_NS, high + AGREE_NS))):
                if number is None:
                    failures.fail(f"{group['label']} {check} {scene}: no {name} slack to compare")
                elif not bounds[0] <= number - value <= bounds[1]:
                    failures.fail(f"{group['label']} {check} {scene}: {name} slack {number:+.4f} ns against "
                                  f"sign-off's {value:+.4f} ns, {1000 * (number - value):+.1f} ps, "
                                  f"outside {ps_range(*bounds)} ps")
                else:
                    print(f"      {name}: {1000 * (number - value):+.1f} ps")


# -----------------------------------------------------------------------------
# LEF abstract against the routed layout
# -----------------------------------------------------------------------------
def numbers(text):
    return [float(value) for value in text.split()]


def parse_lef(path, macro):
    text = Path(path).read_text()
    block = re.search(rf"^MACRO {re.escape(macro)}\s*$(.*?)^END {re.escape(macro)}\s*$", text, re.S | re.M)
    if block is None:
        return None
    body = block.group(1)
    size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", body, re.M)
    pins = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        shapes = []
        layer = None
        for line in pin.group(2).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, *numbers(" ".join(words[1:5]))))
        use = re.search(r"\bUSE\s+(\w+)", pin.group(2))
        pins[pin.group(1)] = {"use": use.group(1) if use else "SIGNAL", "shapes": shapes}
    obstructions = {}
    obs = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.S | re.M)
    if obs:
        layer = None
        for line in obs.group(1).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                obstructions.setdefault(layer, []).append(tuple(numbers(" ".join(words[1:5]))))
    return {"size": numbers(" ".join(size.groups())) if size else None, "pins": pins,
            "obstructions": obstructions}


def parse_def(path, instance):
    """Die area, the named instance's placement, and every pin's shapes in um."""
    units, die, placement, pins = None, None, None, {}
    section = None
    pin = None
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[0] == "DIEAREA":
                die = [float(value) / units for value in re.findall(r"-?\d+", line)]
            elif words[0] in ("COMPONENTS", "PINS"):
                section = words[0]
            elif words[0] == "END" and words[1:2] == [section]:
                section = None
                if words[1] == "PINS":
                    break
            elif section == "COMPONENTS" and words[:2] == ["-", instance]:
                found = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", line)
                if found:
                    placement = (words[2], float(found.group(1)) / units, float(found.group(2)) / units,
                                 found.group(3))
            elif section == "PINS":
                if words[0] == "-":
                    pin = {"use": "SIGNAL", "shapes": [], "pending": []}
                    pins[words[1]] = pin
                use = re.search(r"\+\s+USE\s+(\w+)", line)
                if use:
                    pin["use"] = use.group(1)
                layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if layer:
                    pin["pending"].append((layer.group(1), *[float(value) / units for value in layer.groups()[1:]]))
                place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", line)
                if place:
                    x, y = float(place.group(1)) / units, float(place.group(2)) / units
                    for name, x0, y0, x1, y1 in pin["pending"]:
                        pin["shapes"].append((name, x + x0, y + y0, x + x1, y + y1, place.group(3)))
                    pin["pending"] = []
    return {"die": die, "placement": placement, "pins": pins}


def covered(box, rects):
    """True where the union of rects covers box (a sweep over the cut lines)."""
    x0, y0, x1, y1 = box
    xs = sorted({x0, x1} | {value for rect in rects for value in (rect[0], rect[2]) if x0 < value < x1})
    ys = sorted({y0, y1} | {value for rect in rects for value in (rect[1], rect[3]) if y0 < value < y1})
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            x, y = (left + right) / 2, (bottom + top) / 2
            if not any(rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3] for rect in rects):
                return False
    return True


def edge_of(rect, width, height):
    layer, x0, y0, x1, y1 = rect[:5]
    if x0 <= EDGE_TOLERANCE_UM:
        return "west"
    if x1 >= width - EDGE_TOLERANCE_UM:
        return "east"
    if y0 <= EDGE_TOLERANCE_UM:
        return "south"
    if y1 >= height - EDGE_TOLERANCE_UM:
        return "north"
    return None


def gap(first, second):
    dx = max(second[1] - first[3], first[1] - second[3], 0.0)
    dy = max(second[2] - first[4], first[2] - second[4], 0.0)
    return (dx * dx + dy * dy) ** 0.5


def abstract(args, failures):
    lef_path = Path(args.views) / f"{args.top}.lef"
    lef = parse_lef(lef_path, args.top) if lef_path.is_file() else None
    if lef is None or lef["size"] is None:
        failures.fail(f"no abstract of {args.top} with a SIZE in {lef_path}")
        return
    layout = parse_def(args.def_file, args.keep_out.split(":")[0])
    width, height = lef["size"]

    print("SECTION abstract outline")
    die = layout["die"]
    if die is None or abs(die[2] - die[0] - width) > EDGE_TOLERANCE_UM or abs(die[3] - die[1] - height) > EDGE_TOLERANCE_UM:
        failures.fail(f"abstract outline {width} x {height} um differs from the layout's die {die}")
    else:
        print(f"outline       {width:.2f} x {height:.2f} um, as the layout's die")

    print("SECTION abstract pins")
    if set(lef["pins"]) != set(layout["pins"]):
        missing = sorted(set(layout["pins"]) - set(lef["pins"]))
        extra = sorted(set(lef["pins"]) - set(layout["pins"]))
        failures.fail(f"abstract pins differ from the layout's: missing {missing[:5]}, extra {extra[:5]}")
    edges = {}
    for name, pin in sorted(lef["pins"].items()):
        placed = layout["pins"].get(name)
        if placed is None:
            continue
        if any(shape[5] != "N" for shape in placed["shapes"]):
            failures.fail(f"pin {name}: placement orientation other than N is not read")
            continue
        ours = sorted(tuple(round(value, 3) if isinstance(value, float) else value for value in shape)
                      for shape in pin["shapes"])
        theirs = sorted(tuple(round(value, 3) if isinstance(value, float) else value for value in shape[:5])
                        for shape in placed["shapes"])
        if ours != theirs:
            failures.fail(f"pin {name}: abstract shapes {ours[:2]} differ from the layout's {theirs[:2]}")
        for shape in pin["shapes"]:
            edge = edge_of(shape, width, height)
            if edge is None:
                failures.fail(f"pin {name}: shape {shape} does not reach the outline")
            edges.setdefault(edge, set()).add(name)
    print("pins          " + ", ".join(f"{edge} {len(names)}" for edge, names in sorted(edges.items(), key=str)))

    print("SECTION abstract supplies")
    supplies = {name: pin for name, pin in lef["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    for name in ("VDD", "VSS", "VDDA", "VSSA"):
        if name not in supplies or not supplies[name]["shapes"]:
            failures.fail(f"supply pin {name} is missing")
    for name, pin in supplies.items():
        layers = {shape[0] for shape in pin["shapes"]}
        if layers != {SUPPLY_LAYER}:
            failures.fail(f"supply pin {name} is on {sorted(layers)}, not on {SUPPLY_LAYER} alone")
    closest = None
    for analog in ("VDDA", "VSSA"):
        for digital in ("VDD", "VSS"):
            for first in supplies.get(analog, {}).get("shapes", []):
                for second in supplies.get(digital, {}).get("shapes", []):
                    distance = gap(first, second)
                    if closest is None or distance < closest[0]:
                        closest = (distance, analog, digital)
    if closest is None:
        failures.fail("no analog and digital supply pins to compare")
    elif closest[0] < SUPPLY_GAP_UM:
        failures.fail(f"{closest[1]} lies {closest[0]:.2f} um from {closest[2]}, under {SUPPLY_GAP_UM} um")
    else:
        counts = ", ".join(f"{name} {len(pin['shapes'])}" for name, pin in sorted(supplies.items()))
        print(f"supplies      {counts} on {SUPPLY_LAYER}; {closest[1]} {closest[0]:.2f} um from {closest[2]} at the closest")

    print("SECTION abstract keep-out")
    instance, ring = args.keep_out.split(":")
    placement = layout["placement"]
    macro = parse_lef(args.phy_lef, placement[0]) if placement else None
    if placement is None or macro is None or macro["size"] is None:
        failures.fail(f"no placement or abstract of {instance}")
        return
    if placement[3] not in ("N", "FS"):
        failures.fail(f"{instance}: orientation {placement[3]} is not read")
        return
    ring = float(ring)
    x, y = placement[1], placement[2]
    keep_out = (max(x - ring, 0.0), max(y - ring, 0.0),
                min(x + macro["size"][0] + ring, width), min(y + macro["size"][1] + ring, height))
    open_layers = [layer for layer in ROUTING_LAYERS
                   if not covered(keep_out, lef["obstructions"].get(layer, []))]
    if open_layers:
        failures.fail(f"keep-out of {instance} {keep_out} is open on {open_layers}")
    else:
        print(f"keep-out      {instance} with its {ring:g} um ring, x {keep_out[0]:.2f} to {keep_out[2]:.2f}, "
              f"y {keep_out[1]:.2f} to {keep_out[3]:.2f} um, blocked on {ROUTING_LAYERS[0]} to {ROUTING_LAYERS[-1]}")


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--limits", required=True)
    parser.add_argument("--design", help="design description, whose clock periods the views are timed at")
    parser.add_argument("--views", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--slow-cells", required=True)
    parser.add_argument("--typ-cells", help="needed with --signoff")
    parser.add_argument("--fast-cells", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--keep-out", required=True, help="INSTANCE:RING_UM")
    parser.add_argument("--phy-lef", required=True)
    parser.add_argument("--libs-slow", nargs="+", required=True, help="Liberty of the netlist's cells and macros")
    parser.add_argument("--libs-typ", nargs="+", help="needed with --signoff")
    parser.add_argument("--libs-fast", nargs="+", required=True)
    parser.add_argument("--timeout", type=float, default=600)
    parser.add_argument("--signoff", help="sign-off's whole run of the top, to compare the set with")
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    sys.stdout = Tee(sys.stdout, open(work / "report.txt", "w"))

    failures = Failures()
    with open(args.limits, "rb") as file:
        limits = tomllib.load(file)

    print(f"read-back of {args.top} from {args.views}")
    print("SECTION views")
    result = timing(args, limits, failures)
    print("SECTION netlist")
    if result:
        netlist, arrivals = netlist_timing(args, result["groups"], result["slacks"], failures)
    else:
        failures.fail("netlist run not started, for want of port groups")
    if args.signoff:
        print("SECTION sign-off")
        if result:
            compare_signoff(args, result["groups"], result["clocks"], netlist, arrivals,
                            result["driver"], result["load_ff"], failures)
        else:
            failures.fail("comparison with sign-off not started, for want of port groups")
        if result and args.typ_cells and args.libs_typ:
            every_port(args, result["groups"], result["clocks"], result["driver"], result["load_ff"], failures)
        else:
            failures.fail("comparison port by port not started, for want of port groups or typical Liberty")
    abstract(args, failures)

    if failures.items:
        print(f"FAIL  read-back of {args.top}: {len(failures.items)} faults")
        return 1
    print(f"PASS  read-back of {args.top}: every port budget met at slow (setup) and fast (hold) "
          f"by the views and the netlist, abstract as laid out"
          + (", views and netlist as sign-off times them, views within their bounds at every port and corner"
             if args.signoff else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
