#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# phy_report.py : PHY pin slack and supply drop report
# ----------------------------------------------------------------------------
"""Usage: phy_report.py OUT.rst TIMING_DIR LAYOUT.def TECH.lef MACRO.lef ..."""

import hashlib
import os
import re
import sys

from tm2_spacing import LAYER, fail, lines, read_def, read_lefs

CURRENT_A = 0.025
SUPPLY_V = 1.20
DROP_LIMIT_PCT = 1.0
PHY = "u_rx_phy"
COLUMNS = [("func", "slow", "setup"), ("func", "slow", "hold"), ("func", "fast", "setup"), ("func", "fast", "hold")]


# ----------------------------------------------------------------------------
# Flat timing results
# ----------------------------------------------------------------------------
def read_slacks(folder, layout):
    slacks = {}
    for mode, corner in sorted({(mode, corner) for mode, corner, _ in COLUMNS} | {("shift", "slow"), ("shift", "fast")}):
        path = os.path.join(folder, f"{mode}_{corner}.tsv")
        if not os.path.exists(path):
            fail(f"{path} is missing: run the flat timing first")
        if os.path.getmtime(path) < os.path.getmtime(layout):
            fail(f"{path} is older than {layout}")
        for line in open(path):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                fail(f"{path}: cannot read '{line.strip()}'")
            slacks[tuple(fields[:4])] = fields[4]
    return slacks


# ----------------------------------------------------------------------------
# Supply feeds
# ----------------------------------------------------------------------------
def feed_drop(shapes, net, sheet_ohms, die_x0):
    """The feed is one straight TopMetal2 line from the west edge into the
    PHY's pin, so its resistance is the sheet resistance times its squares
    from the edge to the middle of the pin."""
    pins = [rect for name, rect in shapes if name == net and rect[0] > die_x0]
    feeds = [rect for name, rect in lines(shapes) if name == net and rect[0] == die_x0]
    if not feeds or not pins:
        fail(f"{net}: no {LAYER} feed from the west edge to the PHY pin")
    x0, y0, x1, y1 = max(feeds, key=lambda rect: rect[2])
    pin = min(pins, key=lambda rect: rect[0])
    if x1 < pin[0] or y0 > pin[3] or y1 < pin[1]:
        fail(f"{net}: the {LAYER} feed {feeds} does not reach the PHY pin {pin}")
    length = (pin[0] + pin[2]) / 2 - x0
    width = y1 - y0
    resistance = sheet_ohms * length / width
    return width, length, resistance, resistance * CURRENT_A


def main():
    if len(sys.argv) < 5:
        fail(__doc__)
    output, folder, layout, tech = sys.argv[1:5]
    slacks = read_slacks(folder, layout)

    sheet = re.search(rf"LAYER {LAYER}\b.*?RESISTANCE RPERSQ ([\d.eE+-]+)", open(tech).read(), re.S)
    if not sheet:
        fail(f"{tech}: no sheet resistance for {LAYER}")
    sheet_ohms = float(sheet.group(1))
    die = re.search(r"^DIEAREA \( (\S+) (\S+) \)", open(layout).read(), re.M)
    scale = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", open(layout).read(), re.M).group(1))
    shapes = read_def(layout, read_lefs(sys.argv[5:]))
    feeds = {net: feed_drop(shapes, net, sheet_ohms, float(die.group(1)) / scale) for net in ("VDDA", "VSSA")}

    # Pin table
    pins = sorted({key[2] for key in slacks if key[2].startswith(PHY + "/")},
                  key=lambda name: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)])
    if len(pins) != 36:
        fail(f"expected 36 PHY pins in the timing results, found {len(pins)}")
    failures = []
    rows = []
    for pin in pins:
        row = [pin.split("/", 1)[1]]
        for mode, corner, check in COLUMNS:
            value = slacks.get((mode, corner, pin, check), "none")
            if value == "none" or (value != "unchecked" and float(value) < 0):
                failures.append(f"{pin} {mode} {corner} {check} {value}")
            row.append("n/a" if value == "unchecked" else value if value == "none" else f"{float(value):.3f}")
        rows.append(row)
    capture = {}
    for corner in ("slow", "fast"):
        figures = {check: slacks.get(("func", corner, "capture_clock", check))
                   for check in ("early_min", "early_max", "late_min", "late_max", "limit")}
        if None in figures.values():
            fail(f"no phy_clk arrival at the capture registers in func {corner}: run the flat timing first")
        if figures["limit"] != "none" and float(figures["late_max"]) > float(figures["limit"]):
            failures.append(f"phy_clk at the capture registers {corner} {figures['late_max']} over {figures['limit']}")
        capture[corner] = figures
    shift = [float(value) for (mode, _, pin, _), value in slacks.items()
             if mode == "shift" and pin.startswith(PHY + "/") and value not in ("unchecked", "none")]
    if not shift:
        fail("no shift-mode slack at the PHY pins")
    for net, (width, length, resistance, drop) in feeds.items():
        if 100 * drop / SUPPLY_V > DROP_LIMIT_PCT:
            failures.append(f"{net} drop {1000 * drop:.2f} mV")

    # Document
    text = []
    add = text.append
    title = "Receive PHY Interface: Timing and Supply"
    digest = hashlib.sha256(open(layout, "rb").read()).hexdigest()[:8]
    add(f".. Written by scripts/phy_report.py in make signoff from the routed layouts (top layout {digest})")
    add("   and sign-off's extracted corners, and copied here by make handoff-doc. Do not edit.")
    add("")
    add("=" * len(title))
    add(title)
    add("=" * len(title))
    add("")
    add("1 Design")
    add("--------")
    add("")
    add(f"The receive PHY (rx_phy, instance {PHY}) sits at the west end of the engine strip. Its")
    add("received words are captured on phy_clk just east of its keep-out ring, and its supplies")
    add(f"VDDA and VSSA are fed on {LAYER} from the west edge. The figures below come from the routed")
    add("layout of both levels, timed flat with extracted parasitics, 5% OCV derates and the clock")
    add("uncertainty of the constraints. They rest on the PHY's abstract and timing views, so they")
    add("are estimates until the mixed-signal team's own views replace them.")
    add("")
    add("2 Pin Timing")
    add("------------")
    add("")
    add("Table 1 gives the slack in ns at every PHY pin in the functional mode. Outputs are timed")
    add("up to their capture registers, inputs at the pin against word_clk. The reset pin is an")
    add("asynchronous input bounded by one period and has no hold check (n/a).")
    add("")
    add(".. table:: Table 1. Slack at the PHY pins (ns)")
    add("")
    header = ["Pin", "Setup, slow", "Hold, slow", "Setup, fast", "Hold, fast"]
    widths = [max(len(header[i]), *(len(row[i]) for row in rows)) for i in range(len(header))]
    rule = "   " + "  ".join("=" * width for width in widths)
    add(rule)
    add("   " + "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip())
    add(rule)
    for row in rows:
        add("   " + "  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    add(rule)
    add("")
    add("In the shift mode the PHY does not run, and its pins are only bounded by one 40 ns period.")
    add(f"The smallest shift-mode slack there is {min(shift):.3f} ns.")
    add("")
    add("3 Capture Clock")
    add("---------------")
    add("")
    add("The 34 capture registers of rx_data, rx_valid and rx_error are clocked from a branch of")
    add("their own behind the clock mux at the word_clk pin. The PHY's output hold is checked")
    add("against their clock, so its late arrival is bounded by the capture branch's budget of the")
    add("specification where one is stated. Table 2 gives the arrival in ns after word_clk at the")
    add("PHY pin, with the derates, in the functional mode.")
    add("")
    add(".. table:: Table 2. phy_clk arrival at the capture registers (ns)")
    add("")
    add("   ======  ===============  ===============  =====  ======")
    add("   Corner  Early            Late             Bound  Margin")
    add("   ======  ===============  ===============  =====  ======")
    for corner, figures in capture.items():
        bound = figures["limit"]
        margin = "n/a" if bound == "none" else f"{float(bound) - float(figures['late_max']):.3f}"
        early = f"{float(figures['early_min']):.3f} to {float(figures['early_max']):.3f}"
        late = f"{float(figures['late_min']):.3f} to {float(figures['late_max']):.3f}"
        add(f"   {corner:<6}  {early:<15}  {late:<15}  {'n/a' if bound == 'none' else bound:<5}  {margin}")
    add("   ======  ===============  ===============  =====  ======")
    add("")
    add("4 Supply")
    add("--------")
    add("")
    add(f"Table 3 gives the static drop on each PHY supply at {1000 * CURRENT_A:.0f} mA. Each feed is one")
    add(f"straight {LAYER} line from the west edge into the PHY's pin, with no via on the way. Its")
    add(f"resistance is the kit's sheet resistance ({sheet_ohms} ohm per square) times the squares from")
    add(f"the edge to the middle of the pin. The limit is {DROP_LIMIT_PCT}% of {SUPPLY_V:.2f} V on each net.")
    add("")
    add(".. table:: Table 3. Static drop on the PHY supplies")
    add("")
    add("   =====  ========  =========  =======  ========  =========  ======")
    add("   Net    Width um  Length um  Squares  Ohm       Drop mV    Drop %")
    add("   =====  ========  =========  =======  ========  =========  ======")
    for net, (width, length, resistance, drop) in feeds.items():
        add(f"   {net:<5}  {width:<8.2f}  {length:<9.2f}  {length / width:<7.2f}  {resistance:<8.4f}  "
            f"{1000 * drop:<9.3f}  {100 * drop / SUPPLY_V:.3f}")
    add("   =====  ========  =========  =======  ========  =========  ======")
    add("")
    add("5 Figures to Confirm")
    add("--------------------")
    add("")
    add("The figures above rest on the following values of the project's PHY views, which the")
    add("mixed-signal team must confirm or replace with its own views:")
    add("")
    add("* rx_data, rx_valid and rx_error valid at most 3.4 ns and held at least 0.6 ns after")
    add("  word_clk rises at the pin, at every corner")
    add("* rx_enable setup of 1.5 ns and hold of 0.3 ns to word_clk at the pin")
    add("* rst_n asynchronous to word_clk, with no timing arc in the view")
    add(f"* {1000 * CURRENT_A:.0f} mA drawn from VDDA, returned on VSSA")
    add("")
    add("6 Result")
    add("--------")
    add("")
    if failures:
        add("The interface does not meet its limits at: " + ", ".join(failures) + ".")
    else:
        add("Every PHY pin has positive setup and hold slack at both corners, phy_clk reaches the")
        add(f"capture registers within its bound, and each supply drop is below {DROP_LIMIT_PCT}%.")
    os.makedirs(os.path.dirname(os.path.abspath(output)), exist_ok=True)
    with open(output, "w") as handle:
        handle.write("\n".join(text) + "\n")

    worst = min(float(row[i]) for row in rows for i in range(1, 5) if row[i] not in ("n/a", "none"))
    print(f"PHY pins: worst slack {worst:.3f} ns; capture clock late at slow {capture['slow']['late_max']} ns; " +
          ", ".join(f"{net} {1000 * drop:.3f} mV ({100 * drop / SUPPLY_V:.3f}%)" for net, (_, _, _, drop) in feeds.items()))
    print(f"written {output}")
    if failures:
        fail("PHY interface: " + "; ".join(failures))
    print("PASS  PHY interface within its limits")


if __name__ == "__main__":
    main()
