#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# spare_table.py : spare-cell tables of the integration notes
# -----------------------------------------------------------------------------
import argparse
import csv
import hashlib
import re
import subprocess
import sys
import textwrap
from pathlib import Path

BEGIN = re.compile(r"^\.\. generated spare cells, tables (\d+) and (\d+)\n.*?^\.\. end generated spare cells$",
                   re.M | re.S)
CONTENTS_WIDTH = 44


def fail(message):
    sys.exit(f"spare_table.py: {message}")


def table(number, title, header, rows):
    """A simple table whose cells may hold several lines."""
    rows = [[cell if isinstance(cell, list) else [cell] for cell in row] for row in rows]
    widths = [max(len(line) for line in [name] + [line for row in rows for line in row[index]])
              for index, name in enumerate(header)]
    rule = "   " + "  ".join("=" * width for width in widths)

    def line(cells):
        return ("   " + "  ".join(cell.ljust(width) for cell, width in zip(cells, widths))).rstrip()

    lines = [f".. table:: Table {number}. {title}", "", rule, line(header), rule]
    for row in rows:
        for index in range(max(len(cell) for cell in row)):
            lines.append(line([cell[index] if index < len(cell) else "" for cell in row]))
    lines.append(rule)
    return lines


def sentence(text):
    return textwrap.wrap(text, 78) + [""]


def plural(count, noun):
    return f"{count} {noun}" if count == 1 else f"{count} {noun}s"


def short(master):
    return master.removeprefix("sg13g2_")


def read_level(name, list_path, log_path):
    log = Path(log_path).read_text() if Path(log_path).exists() else ""
    verdict = re.search(rf"^(PASS|FAIL)  {re.escape(name)}: spare", log, re.M)
    if verdict is None:
        fail(f"{log_path} holds no verdict of the spare check of {name}")
    try:
        with open(list_path) as handle:
            spares = list(csv.DictReader(handle, delimiter="\t"))
    except OSError as error:
        fail(f"cannot read {list_path}: {error}")
    if not spares:
        fail(f"{list_path} lists no spare")
    return verdict.group(1), spares


def serial(spare):
    return int(re.search(r"_(\d+)$", spare["instance"]).group(1))


def is_used(spare):
    return spare.get("used", "-") != "-"


def cluster_rows(spares, with_used):
    clusters = {}
    for spare in spares:
        clusters.setdefault(spare["cluster"], []).append(spare)
    rows = []
    for name, members in clusters.items():
        members.sort(key=serial)
        x = sum(float(spare["x_um"]) for spare in members) / len(members)
        y = sum(float(spare["y_um"]) for spare in members) / len(members)
        count = {kind: sum(spare["kind"] == kind for spare in members) for kind in ("diode", "tie")}
        gates = {}
        for spare in members:
            if spare["kind"] == "gate":
                gates[short(spare["master"])] = gates.get(short(spare["master"]), 0) + 1
        contents = [plural(count["diode"], "diode"), plural(count["tie"], "tie")]
        contents += [f"{number} {master}" if number > 1 else master for master, number in gates.items()]
        flops = [f"{spare['domain']} chain {spare['chain']}" for spare in members if spare["kind"] == "flop"]
        row = [name, f"{x:.1f}, {y:.1f}", str(len(members)),
               textwrap.wrap(", ".join(contents), CONTENTS_WIDTH), flops]
        if with_used:
            row.append([f"{short(spare['master'])} ({serial(spare)})" for spare in members if is_used(spare)])
        rows.append(row)
    return rows


def git_commit():
    try:
        return subprocess.run(["git", "describe", "--always", "--dirty", "--abbrev=7"], check=True,
                              capture_output=True, text=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError) as error:
        fail(f"cannot name the commit: {error}")


def layout_hash(path):
    try:
        return hashlib.sha256(Path(path).read_bytes()).hexdigest()[:8]
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--doc", help="integration notes whose spare-cell tables are written anew")
    parser.add_argument("--level", nargs=4, action="append", required=True, metavar=("NAME", "LIST", "LOG", "DEF"))
    args = parser.parse_args()

    commit = git_commit()
    levels = []
    for name, list_path, log_path, def_path in args.level:
        verdict, spares = read_level(name, list_path, log_path)
        levels.append((name, verdict, spares, layout_hash(def_path)))

    def body(first):
        lines = []
        for number, (name, verdict, spares, digest) in enumerate(levels, first):
            clusters = len({spare["cluster"] for spare in spares})
            gates = sum(spare["kind"] == "gate" for spare in spares)
            used = sum(is_used(spare) for spare in spares)
            if used:
                gate_text = (f"{used} of the {gates} gates are used by a metal-only change, and column Used gives "
                             f"their cell and serial number. A used gate drives its new net, and each of its "
                             f"inputs is on a functional net or still on the cluster's tie. The free gates' "
                             f"outputs are open and their inputs tied low.")
            else:
                gate_text = "No gate is used. The gates' outputs are open and their inputs tied low."
            lines += sentence(
                f"Table {number} lists the {len(spares)} spare cells of {name} in {clusters} clusters, from "
                f"the routed database of commit {commit} (layout {digest}), as make spare-table writes them "
                f"(make spare-check: {verdict}). Positions are the mean of the cluster's cell centres. Each "
                f"flop is given with its clock domain and the scan chain of the level that it lies on. "
                + gate_text)
            header = ("Cluster", "x, y (um)", "Cells", "Contents", "Flops") + (("Used",) if used else ())
            lines += table(number, f"Spare cells of {name}", header, cluster_rows(spares, used > 0))
            lines.append("")
        return lines[:-1]

    Path(args.out).write_text("\n".join(body(1)) + "\n")
    print(f"{args.out}: spare cells of {', '.join(level[0] for level in levels)} from commit {commit}")

    if args.doc:
        failed = [level[0] for level in levels if level[1] != "PASS"]
        if failed:
            fail(f"the spare check of {', '.join(failed)} did not pass, so {args.doc} is left as it is")
        if commit.endswith("-dirty"):
            fail(f"the checkout has uncommitted changes, so {args.doc} is left as it is")
        text = Path(args.doc).read_text()
        match = BEGIN.search(text)
        if match is None:
            fail(f"{args.doc} has no spare-cell tables to write")
        first, last = int(match.group(1)), int(match.group(2))
        if last - first + 1 != len(levels):
            fail(f"{args.doc} holds tables {first} to {last}, for {len(levels)} levels")
        block = "\n".join([match.group(0).splitlines()[0], ""] + body(first) + ["", ".. end generated spare cells"])
        Path(args.doc).write_text(text[:match.start()] + block + text[match.end():])
        print(f"{args.doc}: tables {first} to {last} written")
    return 0


if __name__ == "__main__":
    sys.exit(main())
