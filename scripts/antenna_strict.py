#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# antenna_strict.py : stricter antenna deck, transform and report
# ----------------------------------------------------------------------------
"""Usage: antenna_strict.py deck KIT.drc STRICT.drc DECK_DIR
       antenna_strict.py report REPORT.lyrdb TOP"""

import sys
import xml.etree.ElementTree as ElementTree

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]

# Cumulative ratio that each metal and via rule compares, as the deck names it
RATIOS = dict(zip(METALS, ["m1_ratio", "sum_m1_m2", "sum_m1_m3", "sum_m1_m4", "sum_m1_m5",
                           "sum_m1_tm1", "sum_m1_tm2"]))
RATIOS.update(zip(VIAS, ["sum_v1", "sum_v1_v2", "sum_v1_v3", "sum_v1_v4", "sum_v1_tv1", "sum_v1_tv2"]))
RULES = (["Ant.a", "Ant.c"]
         + [f"Ant.{rule}_{metal}" for rule in "be" for metal in METALS]
         + [f"Ant.{rule}_{via}" for rule in "df" for via in VIAS]
         + ["Ant.g", "Ant.h", "Ant.i"])


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


# ----------------------------------------------------------------------------
# Deck transform
# ----------------------------------------------------------------------------
# Each edit must hit exactly one line, and nothing else may differ, so a new
# release of the kit's deck that moves these lines stops the check.
def check_deck(kit_path, strict_path, deck_dir):
    kit = read_lines(kit_path)
    strict = read_lines(strict_path)
    if not kit:
        fail(f"{kit_path} is empty")
    if len(kit) != len(strict):
        fail(f"{strict_path} has {len(strict)} lines, the kit's deck {len(kit)}")

    edits = {
        "diode flag held at 0": ("area(d) > 0.16 ? 1 : 0", "put('has_diode', 0)"),
        "diode joined to each layer's nets": ("{ var =>", '{ "d" => diode, var =>'),
        "layer ratio 0 once a diode is joined": ("area(#{var}) / area", "area(d) > 0.16 ? 0 : area(#{var}) / area"),
        "rule values read from the kit": ("script_dir = File", f"script_dir = '{deck_dir}'"),
    }
    changed = [(old, new) for old, new in zip(kit, strict) if old != new]
    for name, (before, after) in edits.items():
        hits = [pair for pair in changed if before in pair[0] and after in pair[1]]
        if len(hits) != 1:
            fail(f"transform '{name}' changed {len(hits)} lines, not 1")
    if len(changed) != len(edits):
        fail(f"transform changed {len(changed)} lines, not {len(edits)}")
    print(f"PASS  stricter deck {strict_path}: {len(changed)} lines changed")


# ----------------------------------------------------------------------------
# Report database
# ----------------------------------------------------------------------------
def check_report(path, top):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"cannot read {path}: {error}")

    if root.tag != "report-database":
        fail(f"{path} is no report database")
    if (root.findtext("top-cell") or "").strip() != top:
        fail(f"{path} reports on cell '{root.findtext('top-cell')}', not {top}")

    categories = {category.findtext("name", "").strip("'")
                  for category in root.iterfind("./categories/category")}
    missing = [rule for rule in RULES if rule not in categories]
    if missing:
        fail(f"{path} lacks {len(missing)} rules: {' '.join(missing)}")

    counts = dict.fromkeys(RULES + sorted(categories - set(RULES)), 0)
    largest = {}
    for item in root.iterfind("./items/item"):
        rule = (item.findtext("category") or "").strip("'")
        if rule not in counts:
            fail(f"{path}: marker of unknown rule '{rule}'")
        counts[rule] += 1
        ratio = f"[#{RATIOS.get(rule.partition('_')[2])}] float: "
        for value in item.iterfind("./values/value"):
            if (value.text or "").startswith(ratio):
                largest[rule] = max(largest.get(rule, 0.0), float(value.text[len(ratio):]))

    for rule, count in counts.items():
        print(f"{rule:16s} {count:6d}" + (f"   largest ratio {largest[rule]:.1f}" if rule in largest else ""))
    total = sum(counts.values())
    if total:
        fail(f"stricter antenna deck: {total} markers on {top}")
    print(f"PASS  stricter antenna deck: 0 markers on {top} in {len(counts)} rules")


if __name__ == "__main__":
    if len(sys.argv) == 5 and sys.argv[1] == "deck":
        check_deck(*sys.argv[2:])
    elif len(sys.argv) == 4 and sys.argv[1] == "report":
        check_report(*sys.argv[2:])
    else:
        fail(__doc__)
