#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

TIMEOUT = 5400

# The kit's antenna deck takes a net as protected when a diffusion joins it on any layer, so a gate whose
# driver connects only through a higher metal passes. This run-time copy evaluates protection layer by
# layer, together with the ratios, and the SRAMs' own metal counts as it is drawn in the GDS.
EDITS = (
    (r"area\(d\) > 0\.16 \? 1 : 0", "0"),
    (r"\{ var =>", '{ "d" => diode, var =>'),
    (r"area\(#\{var\}\)", r"area(d) > 0.16 ? 0 : area(#{var})"),
    (r"^( *)script_dir = .*$", None),
)


def strict_deck(kit_decks, out):
    text = (kit_decks / "antenna.drc").read_text()
    for pattern, replacement in EDITS:
        if replacement is None:
            replacement = r"\1script_dir = '" + str(kit_decks) + "'"
        text, count = re.subn(pattern, replacement, text, flags=re.M)
        if count != 1:
            raise SystemExit(f"FAIL: the kit's antenna deck has {count} matches of {pattern!r}, expected one")
    out.write_text(text)


def make_bad(path):
    import klayout.db as kdb

    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("antenna_bad")

    def box(layer, x1, y1, x2, y2):
        top.shapes(layout.layer(layer, 0)).insert(kdb.Box(int(x1 * 1000), int(y1 * 1000), int(x2 * 1000),
                                                          int(y2 * 1000)))

    # one gate of 0.13 x 1 um under a 100 um2 Metal2 plate, with no diffusion on the net
    box(1, 0, 0, 2, 1)
    box(5, 0.9, -0.5, 1.03, 2.0)
    box(5, 0.8, 2.0, 1.13, 2.5)
    box(6, 0.88, 2.12, 1.04, 2.28)
    box(8, 0.7, 1.95, 1.3, 2.6)
    box(19, 0.9, 2.2, 1.09, 2.39)
    box(10, 0.7, 2.1, 100.7, 3.1)
    layout.write(str(path))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds", type=Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--make-bad", action="store_true", help="write a GDS with one unprotected gate and stop")
    args = parser.parse_args()

    if args.make_bad:
        args.gds.parent.mkdir(parents=True, exist_ok=True)
        make_bad(args.gds)
        print(f"wrote {args.gds}")
        return 0

    kit_decks = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"
    for path in (args.gds, kit_decks / "antenna.drc"):
        if not path.is_file():
            print(f"FAIL: missing {path}")
            return 1
    args.out.mkdir(parents=True, exist_ok=True)
    deck = args.out / "antenna_layered.drc"
    report = args.out / "antenna.lyrdb"
    report.unlink(missing_ok=True)
    strict_deck(kit_decks, deck)

    command = ["klayout", "-b", "-r", str(deck), "-rd", f"input={args.gds.resolve()}", "-rd", f"topcell={args.top}",
               "-rd", f"report={report.resolve()}"]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=TIMEOUT)
    except subprocess.TimeoutExpired:
        print(f"FAIL: klayout timed out after {TIMEOUT} s")
        return 1
    (args.out / "klayout.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not report.is_file():
        print((result.stdout + result.stderr)[-3000:])
        print(f"FAIL: klayout exited with {result.returncode}")
        return 1

    root = ElementTree.parse(report).getroot()
    categories = root.find("categories")
    items = root.find("items")
    if categories is None or items is None or len(categories) == 0:
        print(f"FAIL: {report} has no rule categories")
        return 1
    sites = {}
    for item in items:
        category = item.find("category").text.strip("'")
        values = [value.text or "" for value in item.find("values")]
        polygon = next((value for value in values if value.startswith(("polygon", "box"))), "")
        ratios = [float(number) for name, number in
                  (re.match(r"\[#(\w+)\] float: ([-0-9.e]+)", value).groups() for value in values
                   if value.startswith("[#")) if name.startswith("sum_") or name.endswith("_ratio")]
        point = re.search(r"\(([-0-9.]+),([-0-9.]+)", polygon)
        where = f"({float(point.group(1)):.2f}, {float(point.group(2)):.2f})" if point else "(no location)"
        sites.setdefault(where, []).append((category, max(ratios, default=0.0)))
    print(f"antenna rules by layer on {args.gds} ({args.top}): {len(categories)} rules, {len(items)} markers "
          f"at {len(sites)} gates")
    for where, found in sorted(sites.items()):
        worst = max(ratio for _, ratio in found)
        rules = ", ".join(sorted({category for category, _ in found}))
        print(f"FAIL: {rules}: gate at {where}, ratio {worst:.1f}")
    if sites:
        print("antenna check failed")
        return 1
    print("antenna check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
