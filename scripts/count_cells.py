#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
import tempfile
from collections import Counter
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
RESULTS = ROOT / "build/flow/results/ihp-sg13g2/knoll_stx/base"
TIMEOUT = 600
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}
BUFFER = re.compile(r"^sg13g2_(buf|clkbuf)_\d+$")
TIE = re.compile(r"^sg13g2_tie(hi|lo)$")
SPARE = "spare_"


def placed_kind(inst):
    master = inst.getMaster()
    name = master.getName()
    if inst.getName().startswith(SPARE):
        return "spares"
    if master.isBlock():
        return "macro"
    if master.isFiller() or name.startswith("sg13g2_fill"):
        return "fill"
    if name.startswith("sg13g2_decap"):
        return "decap"
    if master.getType().startswith("CORE_WELLTAP") or master.getType().startswith("ENDCAP") or "tap" in name:
        return "tap"
    if BUFFER.match(name):
        return "buffer"
    if TIE.match(name):
        return "tie"
    if name.startswith("sg13g2_dlygate"):
        return "delay"
    if master.getType() == "CORE_ANTENNACELL" or "antenna" in name:
        return "antenna"
    return "logic"


def dump(odb_path, out):
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, str(odb_path))
    block = db.getChip().getBlock()
    kinds = Counter()
    unplaced = 0
    for inst in block.getInsts():
        kinds[placed_kind(inst)] += 1
        if not inst.isPlaced():
            unplaced += 1
    Path(out).write_text(json.dumps({"kinds": kinds, "unplaced": unplaced}))


def count_netlist(path):
    text = path.read_text()
    modules = re.findall(r"^\s*module\s+(\S+?)\s*\(", text, re.M)
    if len(modules) != 1:
        raise SystemExit(f"FAIL: {path} holds {len(modules)} modules, not one flat module")
    masters = Counter()
    for line in text.splitlines():
        match = re.match(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\($", line)
        if match and match.group(1) not in KEYWORDS:
            masters[match.group(1)] += 1
    if not masters:
        raise SystemExit(f"FAIL: no cell instances found in {path}")
    return masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", type=Path, default=RESULTS / "4_cts.odb")
    parser.add_argument("--netlist", type=Path, default=RESULTS / "1_2_yosys.v")
    parser.add_argument("--dump", type=Path, help=argparse.SUPPRESS)
    args = parser.parse_args()

    if args.dump is not None:
        dump(args.odb, args.dump)
        return 0
    for path in (args.odb, args.netlist):
        if not path.is_file():
            print(f"FAIL: missing {path}")
            return 1

    # synthesized netlist
    masters = count_netlist(args.netlist)
    total = sum(masters.values())
    macros = sum(count for name, count in masters.items() if name.startswith("RM_IHPSG13"))
    buffers = sum(count for name, count in masters.items() if BUFFER.match(name))
    ties = sum(count for name, count in masters.items() if TIE.match(name))
    flops = sum(count for name, count in masters.items() if re.match(r"^sg13g2_s?df", name))
    synthesized = total - macros - buffers - ties
    print(f"synthesized {args.netlist.name}: {total} instances, {macros} macros, {buffers} buffers, {ties} ties, "
          f"{flops} flip-flops")
    print(f"synthesized cells without buffers and ties: {synthesized}")

    # placed database
    with tempfile.TemporaryDirectory() as scratch:
        out = Path(scratch) / "cells.json"
        command = [os.environ.get("OPENROAD_EXE", "openroad"), "-python", "-exit", "-no_splash", "-threads", "1",
                   str(Path(__file__).resolve()), "--odb", str(args.odb.resolve()), "--dump", str(out)]
        try:
            result = subprocess.run(command, capture_output=True, text=True, timeout=TIMEOUT)
        except subprocess.TimeoutExpired:
            print(f"FAIL: database pass timed out after {TIMEOUT} s")
            return 1
        if result.returncode != 0 or not out.is_file():
            print(result.stdout[-2000:], result.stderr[-2000:])
            print(f"FAIL: database pass exited with {result.returncode}")
            return 1
        data = json.loads(out.read_text())
    kinds = data["kinds"]
    placed = sum(count for kind, count in kinds.items() if kind not in ("fill", "decap", "tap", "macro", "spares"))
    detail = ", ".join(f"{kinds.get(kind, 0)} {kind}" for kind in
                       ("logic", "buffer", "delay", "tie", "antenna", "spares", "macro", "fill", "decap", "tap"))
    print(f"placed {args.odb.name}: {detail}")
    print(f"placed cells without fill, tap, decap and spares: {placed}, and {kinds.get('spares', 0)} spares and "
          f"{kinds.get('macro', 0)} macros")
    if data["unplaced"]:
        print(f"FAIL: {data['unplaced']} instances are not placed")
        return 1
    if placed == 0 or synthesized == 0:
        print("FAIL: no cells counted")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
