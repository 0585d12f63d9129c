#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TABLE = ROOT / "build/signoff/knoll_stx/power/instances.tsv"
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
KINDS = ("clock buffers", "flip-flops", "SRAMs", "other buffers", "logic", "clock gates", "spares",
         "tie cells, diodes and fill")

# the tree step and the clock tree synthesis name their buffers and dummy loads this way
CLOCK_TREE = re.compile(r"^(clkbuf|clkload)")


def kind_of(instance, cell):
    if cell.startswith("RM_IHPSG13_"):
        return "SRAMs"
    if not cell.startswith("sg13g2_"):
        raise ValueError(f"unknown cell {cell} of {instance}")
    if instance.startswith("spare_"):
        return "spares"
    if CLOCK_TREE.match(instance) and re.match(r"^sg13g2_(buf|inv)_\d+$", cell):
        return "clock buffers"
    if re.match(r"^sg13g2_s?dfr", cell) or re.match(r"^sg13g2_dl[hl]", cell):
        return "flip-flops"
    if re.match(r"^sg13g2_s?lgcp", cell):
        return "clock gates"
    if re.match(r"^sg13g2_(buf_\d+|dlygate)", cell):
        return "other buffers"
    if re.match(r"^sg13g2_(tiehi|tielo|antennanp|fill_\d+|decap_\d+)$", cell):
        return "tie cells, diodes and fill"
    return "logic"


def split(path):
    count = defaultdict(int)
    power = defaultdict(lambda: [0.0, 0.0, 0.0, 0.0])
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != HEADER:
            raise ValueError(f"{path}: header {header}, expected {HEADER}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(HEADER):
                raise ValueError(f"{path}:{number}: {len(fields)} fields")
            instance, cell = fields[0], fields[1]
            values = [float(value) for value in fields[2:]]
            kind = kind_of(instance, cell)
            count[kind] += 1
            for index, value in enumerate(values):
                power[kind][index] += value
    if not count:
        raise ValueError(f"{path}: no instances")
    return count, power


def main():
    parser = argparse.ArgumentParser(description="split the sign-off's per-instance power of the workload by cell kind")
    parser.add_argument("table", nargs="?", default=str(TABLE))
    args = parser.parse_args()
    try:
        count, power = split(args.table)
    except (OSError, ValueError) as error:
        print(f"FAIL: {error}")
        return 1

    total = sum(values[3] for values in power.values())
    if total <= 0:
        print(f"FAIL: total power {total} W")
        return 1
    print(f"power by cell kind from {args.table}")
    print(f"{'kind':28} {'cells':>8} {'internal mW':>12} {'switching mW':>13} {'leakage mW':>11} {'total mW':>9} {'share':>7}")
    for kind in KINDS:
        # the antenna diodes carry about 2 nW of negative internal power in all
        internal, switching, leakage, kind_total = (0.0 if abs(value) < 1e-8 else 1e3 * value for value in power[kind])
        print(f"{kind:28} {count[kind]:>8,} {internal:>12.3f} {switching:>13.3f} {leakage:>11.4f} {kind_total:>9.3f} "
              f"{100 * power[kind][3] / total:>6.1f}%")
    print(f"{'total':28} {sum(count.values()):>8,} {'':>12} {'':>13} {'':>11} {1e3 * total:>9.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
