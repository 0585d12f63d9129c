#!/usr/bin/env python3
"""The clock trees of a layout by level, with each level's cells, masters, loads and workload power.

Lists the tree cells, clock gates and clocked registers of the sign-off's layout at the typical corner
(scripts/clock_tree_cells.tcl, in OpenROAD) and joins the sign-off's per-instance power of the workload.
Writes, as reStructuredText tables: the tree's cells by level, the leaf clusters' fan-out, the clock
gates with their registers and enable duty, and the free-running register groups that hold their value
in most cycles. Fails on a missing input, a cell without power, an unknown level or an unparsed line.
"""
import argparse
import os
import re
import shutil
import subprocess
import sys
from collections import Counter, defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SIGNOFF = ROOT / "build/signoff/knoll_stx"
CELLS_TCL = ROOT / "scripts/clock_tree_cells.tcl"
TYPICAL = "typ_1p20V_25C"
FIELDS = ["record", "instance", "master", "domain", "depth", "parent", "net", "registers", "gates", "buffers",
          "macros", "diodes", "pin_ff", "wire_ff", "rate_hz", "x_um", "y_um"]
POWER_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

# levels in the order of the tree, from the clock pin down
LEVELS = [
    ("root", "root beside the clock pin"),
    ("trunk", "trunk nodes along the band"),
    ("tap", "taps, one for each eighth of the core"),
    ("branch node", "branch nodes feeding the memory and wide-gate buffers"),
    ("branch", "buffers in front of each memory and wide gate"),
    ("register split", "the builder's split of a tap's registers from its gates"),
    ("balance", "balancing buffers at a branch's root"),
    ("free upper", "builder's levels above the leaves, free-running"),
    ("free leaf", "builder's leaf buffers, free-running"),
    ("gated upper", "builder's levels above the leaves, below a clock gate"),
    ("gated leaf", "builder's leaf buffers, below a clock gate"),
    ("cfg_clk", "cfg_clk tree"),
    ("dummy load", "dummy loads"),
]


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def run_cells(signoff, table):
    openroad = shutil.which("openroad")
    if openroad is None:
        fail("openroad not found")
    power = signoff / "power"
    libs = [Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib"]
    libs += sorted(power.glob("macro*.lib"))
    inputs = {
        "TREE_LIBS": " ".join(str(lib) for lib in libs),
        "TREE_ODB": str(signoff / "layout/final.odb"),
        "TREE_SPEF": str(signoff / f"parasitics/{TYPICAL}.spef"),
        "TREE_ACTIVITY": str(signoff / "activity/activity.tcl"),
        "TREE_OUT": str(table),
    }
    for name, value in inputs.items():
        for path in value.split(" ") if name != "TREE_OUT" else []:
            if not Path(path).is_file():
                fail(f"{name}: {path} is missing")
    if len(libs) < 3:
        fail(f"macro views missing in {power}")
    result = subprocess.run([openroad, "-no_splash", "-no_init", "-threads", "1", "-exit", str(CELLS_TCL)],
                            env={**os.environ, **inputs}, capture_output=True, text=True, timeout=1800)
    if result.returncode != 0 or not re.search(r"^TREE CELLS \d+$", result.stdout, re.M):
        fail(f"{CELLS_TCL.name} failed:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")


def read_tsv(path, header):
    """The rows of a tab-separated table with the given header, as (line number, fields)."""
    with open(path) as source:
        found = source.readline().rstrip("\n").split("\t")
        if found != header:
            fail(f"{path}: header {found}")
        for number, line in enumerate(source, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail(f"{path}:{number}: {len(fields)} fields")
            yield number, fields


def read_table(table):
    rows = []
    for number, fields in read_tsv(table, FIELDS):
        row = dict(zip(FIELDS, fields))
        if row["record"] not in ("port", "tree", "gate", "sink"):
            fail(f"{table}:{number}: record {row['record']}")
        row["instance"] = row["instance"].replace("\\", "")
        row["domain"] = row["domain"].replace("\\", "")
        for key in ("registers", "gates", "buffers", "macros", "diodes", "depth"):
            row[key] = int(row[key])
        for key in ("pin_ff", "wire_ff", "x_um", "y_um"):
            row[key] = float(row[key])
        row["rate_hz"] = None if row["rate_hz"] == "-" else float(row["rate_hz"])
        rows.append(row)
    return rows


def read_power(path):
    return {fields[0]: [float(value) for value in fields[2:]] for _, fields in read_tsv(path, POWER_HEADER)}


def level_of(row):
    name = row["instance"]
    if row["domain"] == "cfg_clk":
        return "cfg_clk"
    if name.startswith("clkload"):
        return "dummy load"
    for pattern, level in ((r"clkbuf_trunk_root$", "root"), (r"clkbuf_trunk_[0-2]_\d+$", "trunk"),
                           (r"clkbuf_trunk_3_\d+$", "tap"), (r"clkbuf_branch_node_", "branch node"),
                           (r"clkbuf_branch_", "branch"), (r"clkbuf_balance_", "balance"),
                           (r"clkbuf_regs_", "register split")):
        if re.match(pattern, name):
            return level
    if not name.startswith("clkbuf_"):
        fail(f"tree cell {name} of no known level")
    gated = row["domain"] != "clk"
    leaf = row["buffers"] == 0 and row["registers"] + row["gates"] + row["macros"] > 0
    return f"{'gated' if gated else 'free'} {'leaf' if leaf else 'upper'}"


def table(headers, lines):
    widths = [max(len(str(item)) for item in column) for column in zip(headers, *lines)]
    rule = " ".join("=" * width for width in widths)
    out = [rule, " ".join(str(item).ljust(width) for item, width in zip(headers, widths)), rule]
    out += [" ".join(str(item).ljust(width) for item, width in zip(line, widths)) for line in lines]
    out.append(rule)
    return "\n".join(out)


def masters_text(counter):
    return ", ".join(f"{count} {master.replace('sg13g2_', '')}" for master, count in counter.most_common())


def report(rows, power, clk_rate):
    trees = [row for row in rows if row["record"] == "tree"]
    gates = {row["instance"]: row for row in rows if row["record"] == "gate"}
    sinks = [row for row in rows if row["record"] == "sink"]
    out = []
    # levels
    by_level = defaultdict(list)
    for row in trees:
        if row["instance"] not in power:
            fail(f"tree cell {row['instance']} has no power")
        by_level[level_of(row)].append(row)
    unknown = set(by_level) - {level for level, _ in LEVELS}
    if unknown:
        fail(f"levels {unknown}")
    lines = []
    totals = [0, 0.0, 0.0, 0.0]
    for level, text in LEVELS:
        cells = by_level.get(level, [])
        if not cells:
            continue
        internal = sum(power[row["instance"]][0] for row in cells) * 1e3
        switching = sum(power[row["instance"]][1] for row in cells) * 1e3
        total = sum(power[row["instance"]][3] for row in cells) * 1e3
        loads = [row["registers"] + row["gates"] + row["buffers"] + row["macros"] for row in cells]
        driving = [row for row in cells if row["net"] != "-"]
        mean = (lambda key: sum(row[key] for row in driving) / len(driving)) if driving else (lambda key: 0.0)
        lines.append([level, len(cells), masters_text(Counter(row["master"] for row in cells)),
                      f"{sum(loads) / len(cells):.1f}", f"{mean('pin_ff'):.1f}", f"{mean('wire_ff'):.1f}",
                      f"{internal:.3f}", f"{switching:.3f}", f"{total:.3f}"])
        totals = [totals[0] + len(cells), totals[1] + internal, totals[2] + switching, totals[3] + total]
    lines.append(["all", totals[0], "", "", "", "", f"{totals[1]:.3f}", f"{totals[2]:.3f}", f"{totals[3]:.3f}"])
    out.append("Tree cells by level\n-------------------\n")
    out.append("Loads are the pins that a cell drives and their capacitance at typical; wire is the extracted wire "
               "capacitance of its output net; power is the workload's at typical, in mW. A dummy load drives "
               "nothing.\n")
    out.append(table(["level", "cells", "masters", "pins", "pin fF", "wire fF", "internal", "switching", "total"],
                     lines))
    out.append("")
    out.append("\n".join(f"- {level}: {text}" for level, text in LEVELS if level in by_level))
    out.append("")
    # leaf clusters
    out.append("Leaf clusters\n-------------\n")
    out.append("A leaf cluster is the sinks (registers, gates, macros) that one leaf buffer drives.\n")
    lines = []
    for level in ("free leaf", "gated leaf"):
        sizes = Counter(row["registers"] + row["gates"] + row["macros"] for row in by_level.get(level, []))
        lines.append([level, sum(sizes.values()), " ".join(f"{size}:{count}" for size, count in sorted(sizes.items())),
                      sum(count for size, count in sizes.items() if size < 4)])
    out.append(table(["level", "clusters", "sinks:clusters", "under 4 sinks"], lines))
    # gates driving sinks directly
    direct = [row for row in gates.values() if row["buffers"] == 0]
    out.append(f"\n{len(direct)} of {len(gates)} clock gates drive their sinks with no buffer between.\n")
    # gates
    below = Counter(row["domain"] for row in sinks)
    free = below.get("clk", 0)
    cfg = below.get("cfg_clk", 0)
    gated = sum(count for domain, count in below.items() if domain not in ("clk", "cfg_clk"))
    out.append("Clock gates and their registers\n-------------------------------\n")
    out.append(f"Of {len(sinks)} registers, {gated} sit below a clock gate, {free} on the free-running clk tree "
               f"and {cfg} on cfg_clk. Duty is the gate output's edge rate over clk's in the workload. Gates "
               f"are grouped by name with their indices taken out, largest group first.\n")
    groups = defaultdict(list)
    for name, row in gates.items():
        groups[re.sub(r"\[\d+\]", "[*]", name)].append((below.get(name, 0), row["rate_hz"] / clk_rate))
    lines = []
    for name, members in sorted(groups.items(), key=lambda item: -sum(count for count, _ in item[1])):
        duties = [duty for _, duty in members]
        counts = [count for count, _ in members]
        lines.append([name, len(members), sum(counts), f"{min(counts)}-{max(counts)}" if min(counts) != max(counts)
                      else str(counts[0]), f"{100 * sum(duties) / len(duties):.2f}", f"{100 * max(duties):.2f}"])
    out.append(table(["gate", "gates", "registers", "each", "mean duty %", "max duty %"], lines))
    # free-running register groups
    out.append("\nFree-running register groups\n----------------------------\n")
    out.append("Registers on the free-running clk tree, grouped by name with their bit and index taken out; "
               "the output rate is the register's Q edges over clk's edges, so 0 holds its value always. A "
               "group of 32 or more that holds in most cycles could take a gate.\n")
    free_groups = defaultdict(list)
    for row in sinks:
        if row["domain"] == "clk":
            if row["rate_hz"] is None:
                fail(f"register {row['instance']} has no output rate")
            free_groups[re.sub(r"(\[\d+\])|(\$\w+)|(_reg)$", "", row["instance"])].append(row["rate_hz"] / clk_rate)
    lines = []
    for name, rates in sorted(free_groups.items(), key=lambda item: -len(item[1])):
        lines.append([name, len(rates), f"{100 * sum(rates) / len(rates):.3f}", f"{100 * max(rates):.3f}"])
    out.append(table(["register group", "registers", "mean output rate %", "max %"], lines))
    return "\n".join(out) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--signoff", default=str(SIGNOFF), help="the sign-off's folder of the layout")
    parser.add_argument("--table", help="the tree table to read, made if missing")
    parser.add_argument("--out", help="the report, else stdout")
    args = parser.parse_args()
    signoff = Path(args.signoff)
    table_path = Path(args.table) if args.table else signoff / "power/clock_tree.tsv"
    if not table_path.is_file():
        run_cells(signoff, table_path)
    power_path = signoff / "power/instances.tsv"
    if not power_path.is_file():
        fail(f"{power_path} is missing")
    rows = read_table(table_path)
    ports = {row["instance"]: row for row in rows if row["record"] == "port"}
    if "clk" not in ports or not ports["clk"]["rate_hz"]:
        fail("no clk rate")
    text = report(rows, read_power(power_path), ports["clk"]["rate_hz"])
    if args.out:
        Path(args.out).write_text(text)
    sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
