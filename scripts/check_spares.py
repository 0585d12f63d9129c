#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
import tempfile
from collections import Counter, defaultdict
from pathlib import Path

from check_rules import listed_dense, padding
from count_cells import SPARE, placed_kind

ROOT = Path(__file__).resolve().parent.parent
KIT = ROOT / "build/kit/ihp-sg13g2"
MIX = ROOT / "flow/spare_mix.tcl"
TIMEOUT = 900
SPARE_NAME = re.compile(r"^spare_(i\d{3,})_([a-z]+)(\d+)$")
FLOP = re.compile(r"^sg13g2_sdfrbpq_")
TIE_LOW = ("sg13g2_tielo", "L_LO")
TIE_LOADS = 8
REACH_UM = 150.0
SHARE = (1.5, 3.0)
LISTED = 10
BAD = ("open-input", "missing-cell")


def read_mix(path):
    """The island's mix as (kind, master, count), from the Tcl that scripts/spare_mix.py writes."""
    body = re.search(r"^set ::spare_mix \{\n(.*?)^\}", path.read_text(), re.S | re.M)
    if body is None:
        raise ValueError(f"no spare mix in {path}")
    mix = []
    for line in body.group(1).splitlines():
        match = re.fullmatch(r"\s*\{([a-z]+) (sg13g2_\w+) ([1-9]\d*)\}\s*", line)
        if match is None:
            raise ValueError(f"unparsed line in {path}: {line!r}")
        mix.append((match.group(1), match.group(2), int(match.group(3))))
    if not mix:
        raise ValueError(f"empty spare mix in {path}")
    return mix


def run_pass(script, odb_path, extra=()):
    """Runs script's --inside pass in OpenROAD on the database and returns what it wrote."""
    with tempfile.TemporaryDirectory() as scratch:
        out = Path(scratch) / "pass.json"
        command = [os.environ.get("OPENROAD_EXE", "openroad"), "-python", "-exit", "-no_splash", "-threads", "1",
                   str(Path(script).resolve()), str(Path(odb_path).resolve()), "--inside", str(out), *extra]
        try:
            result = subprocess.run(command, capture_output=True, text=True, timeout=TIMEOUT)
        except subprocess.TimeoutExpired:
            raise RuntimeError(f"database pass timed out after {TIMEOUT} s")
        if result.returncode != 0 or not out.is_file():
            print(result.stdout[-3000:], result.stderr[-3000:])
            raise RuntimeError(f"database pass exited with {result.returncode}")
        return json.loads(out.read_text())


def pin_record(iterm):
    net = iterm.getNet()
    record = {"pin": iterm.getMTerm().getName(), "io": iterm.getIoType(), "net": None}
    if net is None:
        return record
    others = [other for other in net.getITerms() if other.getId() != iterm.getId()]
    record.update(net=net.getName(), others=len(others), ports=len(list(net.getBTerms())),
                  drivers=[f"{other.getInst().getName()}/{other.getMTerm().getName()}" for other in others
                           if other.isOutputSignal()],
                  loads=sum(1 for other in net.getITerms() if other.isInputSignal()))
    return record


def make_bad(spares, bad):
    import odb

    gates = [inst for inst in spares if any(iterm.isInputSignal() and iterm.getNet() is not None
                                            for iterm in inst.getITerms())]
    if not gates:
        raise SystemExit("no spare with a connected input")
    inst = gates[0]
    # odb refuses to cut or destroy a dont_touch instance or a pin of a dont_touch net
    inst.setDoNotTouch(False)
    for iterm in inst.getITerms():
        if iterm.getNet() is not None:
            iterm.getNet().setDoNotTouch(False)
    if bad == "missing-cell":
        name = inst.getName()
        odb.dbInst.destroy(inst)
        spares.remove(inst)
        return f"destroyed {name}"
    iterm = next(iterm for iterm in inst.getITerms() if iterm.isInputSignal() and iterm.getNet() is not None)
    iterm.disconnect()
    return f"disconnected {inst.getName()}/{iterm.getMTerm().getName()}"


def survey(odb_path, kit, out, bad):
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, str(odb_path))
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    spares = sorted((inst for inst in block.getInsts() if inst.getName().startswith(SPARE)),
                    key=lambda inst: inst.getName())
    result = {"stage": Path(odb_path).stem, "bad": make_bad(spares, bad) if bad else None}

    # spares and their pins
    result["spares"] = []
    for inst in spares:
        box = inst.getBBox()
        result["spares"].append({
            "name": inst.getName(), "master": inst.getMaster().getName(), "placed": inst.isPlaced(),
            "box": [box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu],
            "orient": inst.getOrient(),
            "pins": [pin_record(iterm) for iterm in inst.getITerms()
                     if iterm.getSigType() not in ("POWER", "GROUND")]})

    # flip-flops of the design and placed cells
    result["flops"] = []
    placed = Counter()
    for inst in block.getInsts():
        if inst.isPlaced():
            placed[placed_kind(inst)] += 1
        if FLOP.match(inst.getMaster().getName()) and not inst.getName().startswith(SPARE):
            box = inst.getBBox()
            result["flops"].append([inst.getName(), (box.xMin() + box.xMax()) / 2 / dbu,
                                    (box.yMin() + box.yMax()) / 2 / dbu])
    result["placed"] = placed
    checked, _, crowded = padding(block, listed_dense(kit), {inst.getName() for inst in spares})
    result["padding"] = {"checked": checked, "violations": crowded}
    Path(out).write_text(json.dumps(result))


def check_mix(spares, mix, failures):
    expected = {f"{kind}{n}": master for kind, master, count in mix for n in range(count)}
    islands = defaultdict(dict)
    for spare in spares:
        match = SPARE_NAME.match(spare["name"])
        if match is None:
            failures.append(f"mix: unparsed spare name {spare['name']}")
            continue
        islands[match.group(1)][match.group(2) + match.group(3)] = spare
    complete = []
    for island, cells in sorted(islands.items()):
        missing = [f"{cell} ({expected[cell]})" for cell in expected if cell not in cells]
        wrong = [f"{cell} is {cells[cell]['master']}, not {expected[cell]}" for cell in expected
                 if cell in cells and cells[cell]["master"] != expected[cell]]
        unknown = sorted(set(cells) - set(expected))
        if missing:
            failures.append(f"mix: incomplete island {island}, missing {', '.join(missing)}")
        if wrong:
            failures.append(f"mix: island {island} has {', '.join(wrong)}")
        if unknown:
            failures.append(f"mix: island {island} has cells outside the mix: {', '.join(unknown)}")
        if not missing and not wrong and not unknown:
            complete.append(island)
    numbers = sorted(int(island[1:]) for island in islands)
    for number in sorted(set(range(numbers[-1] + 1)) - set(numbers)) if numbers else []:
        failures.append(f"mix: island i{number:03d} is missing, the islands run to i{numbers[-1]:03d}")
    mix_text = ", ".join(f"{count} {kind}" for kind, _, count in mix)
    print(f"mix: {len(islands)} islands of {len(expected)} cells ({mix_text}), {len(complete)} complete")
    return islands, complete


def check_placement(spares, crowding, failures):
    unplaced = [spare["name"] for spare in spares if not spare["placed"]]
    failures += [f"placement: {name} is not placed" for name in unplaced]
    failures += [f"placement: crowded {violation}" for violation in crowding["violations"]]
    print(f"placement: {len(spares) - len(unplaced)} of {len(spares)} spares placed, {crowding['checked']} of a "
          f"pin-dense master, {len(crowding['violations'])} with a neighbour within one site")


def check_ties(islands, failures):
    inputs = 0
    outputs = 0
    ties = {}
    for island, cells in sorted(islands.items()):
        for cell, spare in sorted(cells.items()):
            tie = spare["master"] == TIE_LOW[0]
            for pin in spare["pins"]:
                where = f"{spare['name']}/{pin['pin']}"
                if pin["io"] == "OUTPUT" and not tie:
                    outputs += 1
                    if pin["net"] is not None and (pin["others"] or pin["ports"]):
                        failures.append(f"ties: loaded output {where} on {pin['net']} with {pin['others']} pins "
                                        f"and {pin['ports']} ports")
                    continue
                if pin["io"] != "INPUT" or tie:
                    continue
                inputs += 1
                if pin["net"] is None:
                    failures.append(f"ties: open input {where}")
                    continue
                match = re.fullmatch(rf"spare_{island}_(lo\d+)_net", pin["net"])
                source = f"spare_{island}_{match.group(1)}/{TIE_LOW[1]}" if match else None
                if match is None or match.group(1) not in cells or cells[match.group(1)]["master"] != TIE_LOW[0]:
                    failures.append(f"ties: input {where} is on {pin['net']}, not a tie net of island {island}")
                elif pin["drivers"] != [source] or pin["ports"]:
                    failures.append(f"ties: input {where} is on {pin['net']}, driven by "
                                    f"{', '.join(pin['drivers']) or 'nothing'}, not by {source} alone")
                else:
                    ties[pin["net"]] = pin["loads"]
    failures += [f"ties: {net} has {loads} loads, more than {TIE_LOADS}"
                 for net, loads in sorted(ties.items()) if loads > TIE_LOADS]
    opened = sum(1 for failure in failures if failure.startswith("ties: open input"))
    loaded = sum(1 for failure in failures if failure.startswith("ties: loaded output"))
    print(f"ties: {inputs} inputs, {opened} open, on {len(ties)} tie nets of their own island (at most "
          f"{max(ties.values(), default=0)} loads), {outputs} outputs outside the tie-low cells, {loaded} loaded")


def check_reach(islands, complete, flops, reach, failures):
    places = {}
    for island in complete:
        boxes = [spare["box"] for spare in islands[island].values()]
        places[island] = (sum(box[0] + box[2] for box in boxes) / 2 / len(boxes),
                          sum(box[1] + box[3] for box in boxes) / 2 / len(boxes))
    if not flops:
        failures.append("reach: no flip-flop of the design found")
        return
    if not places:
        failures.append("reach: no complete island")
        return
    far = []
    worst = (-1.0, None, None)
    for name, x, y in flops:
        distance, island = min((abs(x - px) + abs(y - py), island) for island, (px, py) in places.items())
        worst = max(worst, (distance, name, island))
        if distance > reach:
            far.append(name)
    distance, name, island = worst
    name = name.replace("\\", "")
    print(f"reach: {len(flops)} flip-flops, {len(far)} farther than {reach:g} um from the nearest of "
          f"{len(places)} complete islands, worst {distance:.2f} um, {name} to {island}")
    if far:
        failures.append(f"reach: {len(far)} flip-flops farther than {reach:g} um from a complete island, "
                        f"worst {distance:.2f} um, {name} to {island}")


def check_counts(islands, spares, mix, placed, failures):
    kinds = Counter({kind: 0 for kind, _, _ in mix})
    for spare in spares:
        match = SPARE_NAME.match(spare["name"])
        kinds[match.group(2) if match else "unparsed"] += 1
    cells = sum(count for kind, count in placed.items() if kind not in ("fill", "decap", "tap", "macro"))
    share = 100 * placed.get("spares", 0) / cells if cells else 0.0
    detail = ", ".join(f"{count} {kind}" for kind, count in kinds.items())
    print(f"counts: {len(islands)} islands, {len(spares)} spares ({detail}), {placed.get('spares', 0)} of "
          f"{cells} placed cells without fill, tap, decap and macros, {share:.2f}% (target {SHARE[0]:g} to "
          f"{SHARE[1]:g}%)")
    if not SHARE[0] <= share <= SHARE[1]:
        failures.append(f"counts: spares are {share:.2f}% of the placed cells, outside {SHARE[0]:g} to {SHARE[1]:g}%")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb", type=Path)
    parser.add_argument("--kit", type=Path, default=KIT)
    parser.add_argument("--mix", type=Path, default=MIX)
    parser.add_argument("--reach", type=float, default=REACH_UM, help="reach target in um")
    parser.add_argument("--bad", choices=BAD, help="break one spare in memory before the check")
    parser.add_argument("--inside", type=Path, help=argparse.SUPPRESS)
    args = parser.parse_args()

    if args.inside is not None:
        survey(args.odb, args.kit, args.inside, args.bad)
        return 0

    failures = []
    try:
        for path in (args.odb, args.mix, args.kit / "rules/pin_dense_masters.txt"):
            if not path.is_file():
                raise ValueError(f"missing {path}")
        mix = read_mix(args.mix)
        extra = ["--kit", str(args.kit.resolve())] + (["--bad", args.bad] if args.bad else [])
        data = run_pass(__file__, args.odb, extra)
    except (ValueError, RuntimeError) as error:
        failures.append(str(error))
    else:
        spares = data["spares"]
        print(f"spare cells of {args.odb} ({data['stage']})")
        if data["bad"]:
            print(f"bad input: {data['bad']}")
        if not spares:
            failures.append("no spare cell found")
        else:
            islands, complete = check_mix(spares, mix, failures)
            check_placement(spares, data["padding"], failures)
            check_ties(islands, failures)
            check_reach(islands, complete, data["flops"], args.reach, failures)
            check_counts(islands, spares, mix, data["placed"], failures)

    items = Counter(failure.split(":")[0] for failure in failures)
    shown = Counter()
    for failure in failures:
        item = failure.split(":")[0]
        shown[item] += 1
        if shown[item] <= LISTED:
            print(f"FAIL: {failure}")
        elif shown[item] == LISTED + 1:
            print(f"FAIL: {item}: {items[item] - LISTED} more")
    if failures:
        print(f"spare check failed: {len(failures)} failures")
        return 1
    print("spare check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
