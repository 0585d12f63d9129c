#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT = ROOT / "build/kit/ihp-sg13g2"
TIMEOUT = 900
MIN_SIGNAL_PINS = 5
LOWER_LAYERS = ("Metal1", "Metal2", "Metal3")
# a trunk wire on a layer above Metal5 breaks the rule wherever it lies
UPPER_LAYERS = ("TopMetal1", "TopMetal2")
# a clock trunk may drop below Metal4 only in the via stack over one of its pins, taken as the pin's box
# grown by this margin, which covers the router's access patches
PIN_STACK_MARGIN = 1.0
ITEMS = ("a", "b", "c", "d")
# bands of a trunk shape's distance from its nearest pin, in um, for the item c summary
EXCURSION_BANDS = ((PIN_STACK_MARGIN, 5.0), (5.0, 10.0), (10.0, 50.0), (50.0, float("inf")))
RULES = {
    "a": "padding intact on every cell with five or more signal pins",
    "b": "no block wire on a reserved Metal5 track",
    "c": "no clock trunk wire below Metal4",
    "d": "nothing on TopMetal2",
}


def is_fill(master):
    name = master.getName()
    return master.isFiller() or name.startswith("sg13g2_fill") or name.startswith("sg13g2_decap")


def unrouted_kind(net):
    name = net.getName().replace("\\", "")
    iterms = list(net.getITerms())
    bterms = list(net.getBTerms())
    if not iterms and bterms and all(bterm.getIoType() == "INPUT" for bterm in bterms):
        return ("input ports without a load", name)
    if len(iterms) == 1 and not bterms and iterms[0].isOutputSignal():
        master = iterms[0].getInst().getMaster()
        owner = "macro" if master.isBlock() else "cell"
        return (f"{owner} outputs without a load ({master.getName()})", name)
    if not iterms and not bterms:
        return ("nets without terminals", name)
    return (f"nets with {len(iterms)} cell and {len(bterms)} port terminals", name)


def is_sink(iterm):
    inst_master = iterm.getInst().getMaster()
    if iterm.getMTerm().getSigType() != "CLOCK" or not iterm.isInputSignal():
        return False
    return inst_master.isBlock() or not re.match(r"sg13g2_(s?lgcp|buf|inv|clkbuf|clkinv)", inst_master.getName())


def tree_output(iterm):
    name = iterm.getInst().getMaster().getName()
    if re.match(r"sg13g2_s?lgcp", name) and iterm.getMTerm().getName() == "CLK":
        return iterm.getInst().findITerm("GCLK")
    if re.match(r"sg13g2_(buf|inv|clkbuf|clkinv|dlygate)", name):
        for other in iterm.getInst().getITerms():
            if other.isOutputSignal():
                return other
    return None


def clock_tree(block, ports):
    nets = {}
    pending = []
    for name in ports:
        bterm = block.findBTerm(name)
        if bterm is None or bterm.getNet() is None:
            raise SystemExit(f"clock port {name} is missing")
        pending.append(bterm.getNet())
    while pending:
        net = pending.pop()
        if net.getName() in nets:
            continue
        sinks = 0
        other = 0
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                continue
            if is_sink(iterm):
                sinks += 1
                continue
            following = tree_output(iterm)
            if following is not None and following.getNet() is not None:
                pending.append(following.getNet())
            elif following is None:
                other += 1
        nets[net.getName()] = {"net": net, "sinks": sinks, "other": other}
    return nets


def via_boxes(shape):
    via = shape.getTechVia() or shape.getVia()
    x, y = shape.getViaXY()
    return [(box.getTechLayer().getName(), x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax())
            for box in via.getBoxes()]


def wire_shapes(net):
    wire = net.getWire()
    if wire is None:
        return []
    found = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(item):
            shape = item.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                found.append(("via", via.getBottomLayer().getName(), via_boxes(shape)))
            else:
                layer = shape.getTechLayer().getName()
                found.append(("wire", layer, [(layer, shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())]))
    return found


def swire_shapes(net):
    found = []
    for swire in net.getSWires():
        for sbox in swire.getWires():
            if sbox.isVia():
                via = sbox.getTechVia() or sbox.getBlockVia()
                x, y = sbox.getViaXY()
                found.append([(box.getTechLayer().getName(), x + box.xMin(), y + box.yMin(), x + box.xMax(),
                               y + box.yMax()) for box in via.getBoxes()])
            else:
                found.append([(sbox.getTechLayer().getName(), sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax())])
    return found


def listed_dense(kit):
    return set((kit / "rules/pin_dense_masters.txt").read_text().split()[0::2])


def padding(block, dense, checked=None):
    """Placed cells of the dense masters (only those named in checked, if given) with another cell within one
    site in their row, as the count checked, the count of rows and the crowded pairs."""
    rows = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or not inst.isPlaced() or is_fill(master):
            continue
        box = inst.getBBox()
        rows.setdefault(box.yMin(), []).append((box.xMin(), box.xMax(), inst.getName(), master.getName()))
    site = block.getRows()[0].getSite().getWidth()
    dbu = block.getDbUnitsPerMicron()
    dense_cells = 0
    crowded = []
    for cells in rows.values():
        cells.sort()
        for index, (x_low, x_high, name, master) in enumerate(cells):
            if master not in dense or (checked is not None and name not in checked):
                continue
            dense_cells += 1
            neighbours = []
            if index > 0:
                neighbours.append((x_low - cells[index - 1][1], cells[index - 1][2]))
            if index + 1 < len(cells):
                neighbours.append((cells[index + 1][0] - x_high, cells[index + 1][2]))
            for gap, other in neighbours:
                if gap < site:
                    crowded.append(f"{name} ({master}) and {other}, gap {gap / dbu:.2f} um")
    return dense_cells, len(rows), crowded


def crowd_dense_cell(block, dense):
    rows = {}
    for inst in block.getInsts():
        if inst.isPlaced() and not inst.getMaster().isBlock() and not is_fill(inst.getMaster()):
            rows.setdefault(inst.getBBox().yMin(), []).append(inst)
    site = block.getRows()[0].getSite().getWidth()
    for cells in rows.values():
        cells.sort(key=lambda inst: inst.getBBox().xMin())
        for west, east in zip(cells, cells[1:]):
            gap = east.getBBox().xMin() - west.getBBox().xMax()
            if west.getMaster().getName() in dense and gap >= site:
                x, y = east.getLocation()
                east.setPlacementStatus("PLACED")
                east.setLocation(x - gap, y)
                return f"{east.getName()} moved against {west.getName()}"
    raise SystemExit("no pin-dense cell with a free site beside it")


def add_wire(net, paths):
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
    wire = odb.dbWire_create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    for layer, points in paths:
        encoder.newPath(net.getBlock().getTech().findLayer(layer), "ROUTED")
        for x, y in points:
            encoder.addPoint(x, y)
    encoder.end()


def make_bad(block, tracks, dense, out):
    die = block.getDieArea()
    dbu = block.getDbUnitsPerMicron()
    notes = [crowd_dense_cell(block, dense)]

    # signal wire along a reserved track
    middle = (die.yMin() + die.yMax()) // 2
    track = tracks["first"] + tracks["step"] * ((middle - tracks["first"]) // tracks["step"])
    x = (die.xMin() + die.xMax()) // 2
    add_wire(odb.dbNet_create(block, "bad_reserved_track"), [("Metal5", [(x, track), (x + 10 * dbu, track)])])
    notes.append(f"Metal5 wire on the reserved track at y {track / dbu:.2f} um")

    # metal2 wire on a trunk, far from its pins
    trunk = min((entry["net"] for entry in clock_tree(block, ["clk"]).values()
                 if entry["sinks"] == 0 and entry["net"].getFirstOutput() is not None), key=lambda net: net.getName())
    x, y = trunk.getFirstOutput().getInst().getLocation()
    add_wire(trunk, [("Metal2", [(x + 40 * dbu, y), (x + 40 * dbu, y + 20 * dbu)]),
                     ("TopMetal1", [(x + 60 * dbu, y), (x + 60 * dbu, y + 20 * dbu)])])
    notes.append(f"Metal2 and TopMetal1 wires on {trunk.getName()}")

    add_wire(odb.dbNet_create(block, "bad_topmetal2"), [("TopMetal2", [(x, middle), (x, middle + 10 * dbu)])])
    notes.append("TopMetal2 wire")
    odb.write_db(block.getDb(), str(out))
    return notes


def inspect(odb_path, kit, report, bad):
    global odb
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, str(odb_path))
    block = db.getChip().getBlock()
    tech = db.getTech()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    result = {"stage": Path(odb_path).stem}

    # reserved metal5 tracks
    values = dict(re.findall(r"^set ::(\w+) (\S+)$", (kit / "rules/metal5_tracks.tcl").read_text(), re.M))
    pitch = round(float(values["metal5_pitch"]) * dbu)
    step = pitch * int(values["metal5_reserved_every"])
    first = round(float(values["metal5_offset"]) * dbu) + int(values["metal5_reserved_phase"]) * pitch
    metal5 = tech.findLayer("Metal5")
    keep = round(float(values["metal5_width"]) * dbu / 2) + metal5.getSpacing()
    tracks = {"first": first, "step": step, "keep": keep}

    # pin-dense masters, from the masters' own pins
    dense = {}
    for lib in db.getLibs():
        for master in lib.getMasters():
            if master.isBlock() or is_fill(master):
                continue
            signals = sum(1 for mterm in master.getMTerms() if mterm.getSigType() not in ("POWER", "GROUND"))
            if signals >= MIN_SIGNAL_PINS:
                dense[master.getName()] = signals
    result["dense_list_difference"] = sorted(listed_dense(kit) ^ set(dense))

    if bad is not None:
        result["bad"] = make_bad(block, tracks, dense, bad)
        Path(report).write_text(json.dumps(result))
        return

    # item a
    dense_cells, rows, crowded = padding(block, dense)
    result["a"] = {"checked": dense_cells, "masters": len(dense), "rows": rows, "violations": crowded}

    # items b and d, every shape of the block
    def on_reserved(low, high):
        track = first + step * ((low - keep - first) // step + 1)
        return track - keep < high

    reserved = []
    top_metal2 = []
    counted = {"signal": 0, "special": 0, "pin": 0}
    signal_nets = 0
    routed_nets = 0
    unrouted = []

    def look(kind, owner, boxes):
        for layer, x_low, y_low, x_high, y_high in boxes:
            if layer == "Metal5":
                counted[kind] += 1
                if on_reserved(y_low, y_high):
                    reserved.append(f"{kind} {owner} on Metal5 at y {y_low / dbu:.3f} to {y_high / dbu:.3f} um")
            elif layer in ("TopMetal2", "TopVia2"):
                top_metal2.append(f"{kind} {owner} on {layer}")

    clock_nets = clock_tree(block, ["clk", "cfg_clk"])
    trunk_shapes = 0
    trunk_nets = 0
    trunk_routed = 0
    low_shapes = []
    high_shapes = []
    excursions = []
    largest_excursion = 0.0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            for boxes in swire_shapes(net):
                look("special", net.getName(), boxes)
            continue
        signal_nets += 1
        shapes = wire_shapes(net)
        if shapes:
            routed_nets += 1
        else:
            unrouted.append(unrouted_kind(net))
        for _, _, boxes in shapes:
            look("signal", net.getName(), boxes)
        for boxes in swire_shapes(net):
            look("special", net.getName(), boxes)

        # item c
        entry = clock_nets.get(net.getName())
        if entry is None or entry["sinks"] > 0:
            continue
        trunk_nets += 1
        if not shapes:
            continue
        trunk_routed += 1
        gating = any(re.match(r"sg13g2_s?lgcp", iterm.getInst().getMaster().getName())
                     and iterm.getMTerm().getName() == "CLK" for iterm in net.getITerms())
        margin = round(PIN_STACK_MARGIN * dbu)
        pins = [iterm.getBBox() for iterm in net.getITerms()]
        pins += [box for bterm in net.getBTerms() for pin in bterm.getBPins() for box in pin.getBoxes()]
        pins = [(box.xMin(), box.yMin(), box.xMax(), box.yMax()) for box in pins]
        for kind, layer, boxes in shapes:
            if kind == "wire" and layer in UPPER_LAYERS:
                _, x_low, y_low, _, _ = boxes[0]
                high_shapes.append(f"{net.getName()}: wire on {layer} at ({x_low / dbu:.2f}, {y_low / dbu:.2f}), above Metal5")
                continue
            if layer not in LOWER_LAYERS:
                continue
            trunk_shapes += 1
            x_low = min(box[1] for box in boxes)
            y_low = min(box[2] for box in boxes)
            x_high = max(box[3] for box in boxes)
            y_high = max(box[4] for box in boxes)
            excursion = min(max(pin[0] - x_low, x_high - pin[2], pin[1] - y_low, y_high - pin[3], 0)
                            for pin in pins) if pins else float("inf")
            largest_excursion = max(largest_excursion, excursion / dbu)
            if excursion > margin:
                excursions.append((net.getName(), gating, excursion / dbu))
                low_shapes.append(f"{net.getName()}: {kind} on {layer} at ({x_low / dbu:.2f}, {y_low / dbu:.2f}) "
                                  f"{excursion / dbu:.2f} um from its nearest pin")

    for bterm in block.getBTerms():
        for pin in bterm.getBPins():
            look("pin", bterm.getName(), [(box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(),
                                           box.yMax()) for box in pin.getBoxes()])

    # masters and obstructions on topmetal2, and its tracks
    used = {inst.getMaster().getName(): inst.getMaster() for inst in block.getInsts()}
    for name, master in used.items():
        layers = {box.getTechLayer().getName() for mterm in master.getMTerms() for mpin in mterm.getMPins()
                  for box in mpin.getGeometry() if box.getTechLayer() is not None}
        layers |= {box.getTechLayer().getName() for box in master.getObstructions() if box.getTechLayer() is not None}
        if "Metal5" in layers:
            reserved.append(f"master {name} has Metal5 geometry, which is not checked per instance")
        if layers & {"TopMetal2", "TopVia2"}:
            top_metal2.append(f"master {name} has TopMetal2 geometry")
    for obstruction in block.getObstructions():
        if obstruction.getBBox().getTechLayer().getName() in ("TopMetal2", "TopVia2"):
            top_metal2.append("obstruction on TopMetal2")
    for grid in block.getTrackGrids():
        if grid.getTechLayer().getName() == "TopMetal2":
            top_metal2.append("track grid on TopMetal2")
    obstructed = 0
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        if box.getTechLayer().getName() == "Metal5" and box.getDX() == die.dx():
            obstructed += 1

    result["b"] = {"keep": keep / dbu, "step": step / dbu, "tracks": (die.dy() - first) // step + 1,
                   "obstructed": obstructed, "shapes": counted, "violations": reserved}
    result["c"] = {"clock_nets": len(clock_nets), "trunk_nets": trunk_nets, "trunk_routed": trunk_routed,
                   "lower_shapes": trunk_shapes, "largest_excursion": largest_excursion,
                   "other_loads": sum(entry["other"] for entry in clock_nets.values()), "violations": high_shapes + low_shapes,
                   "excursions": excursions}
    result["d"] = {"violations": top_metal2}
    result["nets"] = {"signal": signal_nets, "routed": routed_nets, "unrouted": unrouted}
    Path(report).write_text(json.dumps(result))


def unrouted_summary(unrouted):
    kinds = {}
    for kind, name in unrouted:
        kinds.setdefault(kind, []).append(name)
    return sorted(kinds.items())


def write_report(path, odb_path, data, failures):
    digest = hashlib.md5()
    with open(odb_path, "rb") as stream:
        for chunk in iter(lambda: stream.read(1 << 20), b""):
            digest.update(chunk)

    def shapes(count):
        return f"{count:,} shape" + ("" if count == 1 else "s")

    a, b, c, d = (data[item] for item in ITEMS)
    counts = {
        "a": f"{len(a['violations']):,} of {a['checked']:,} cells with a neighbour within one site",
        "b": f"{shapes(len(b['violations']))} on {b['tracks']:,} reserved tracks",
        "c": f"{shapes(len(c['violations']))} beyond a pin's via stack, of {c['lower_shapes']:,} below Metal4 "
             f"on {c['trunk_routed']:,} routed trunk nets",
        "d": shapes(len(d["violations"])),
    }
    title = "Product rules of knoll_stx"
    lines = [title, "=" * len(title), "",
             f"Read by ``scripts/check_rules.py`` from ``{Path(odb_path).resolve()}`` "
             f"({Path(odb_path).stat().st_size:,} bytes, md5 ``{digest.hexdigest()}``), with "
             f"{data['nets']['routed']:,} of {data['nets']['signal']:,} signal nets routed.", ""]
    kinds = unrouted_summary(data["nets"]["unrouted"])
    if kinds:
        lines += ["The signal nets without wire are:", ""]
        lines += [f"- {len(names)} {kind}: {', '.join(f'``{name}``' for name in names)}" for kind, names in kinds]
        lines += [""]
    lines += [".. list-table::", "   :header-rows: 1", "",
              "   * - Item", "     - Rule", "     - Count", "     - Verdict"]
    for item in ITEMS:
        verdict = "fail" if any(line.startswith(f"item {item}:") for line in failures) else "pass"
        lines += [f"   * - {item}", f"     - {RULES[item]}", f"     - {counts[item]}", f"     - {verdict}"]
    others = [line for line in failures if not line.startswith("item ")]
    if others:
        lines += ["", "The check also failed as a whole:", ""] + [f"- {line}" for line in others]
    verdict = "failed" if failures else "passed"
    lines += ["", f"The check {verdict}."]
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb", type=Path)
    parser.add_argument("--kit", type=Path, default=KIT)
    parser.add_argument("--make-bad", type=Path, help="write a copy that breaks every rule and stop")
    parser.add_argument("--report", type=Path, help="also write the counts and verdicts to this file")
    parser.add_argument("--inside", type=Path, help=argparse.SUPPRESS)
    args = parser.parse_args()

    if args.inside is not None:
        inspect(args.odb, args.kit, args.inside, args.make_bad)
        return 0

    for path in (args.odb, args.kit / "rules/metal5_tracks.tcl", args.kit / "rules/pin_dense_masters.txt"):
        if not path.is_file():
            print(f"FAIL: missing {path}")
            return 1

    with tempfile.TemporaryDirectory() as scratch:
        out = Path(scratch) / "rules.json"
        command = [os.environ.get("OPENROAD_EXE", "openroad"), "-python", "-exit", "-no_splash", "-threads", "1",
                   str(Path(__file__).resolve()), str(args.odb.resolve()), "--kit", str(args.kit.resolve()),
                   "--inside", str(out)]
        if args.make_bad is not None:
            args.make_bad.parent.mkdir(parents=True, exist_ok=True)
            command += ["--make-bad", str(args.make_bad.resolve())]
        try:
            result = subprocess.run(command, capture_output=True, text=True, timeout=TIMEOUT)
        except subprocess.TimeoutExpired:
            print(f"FAIL: database pass timed out after {TIMEOUT} s")
            return 1
        if result.returncode != 0 or not out.is_file():
            print(result.stdout[-3000:], result.stderr[-3000:])
            print(f"FAIL: database pass exited with {result.returncode}")
            return 1
        data = json.loads(out.read_text())

    if args.make_bad is not None:
        for note in data["bad"]:
            print(f"bad input: {note}")
        print(f"wrote {args.make_bad}")
        return 0
    missing = [item for item in ITEMS if item not in data]
    if missing:
        print(f"FAIL: no result for items {missing}")
        return 1

    a, b, c, d = (data[item] for item in ITEMS)
    nets = data["nets"]
    print(f"product rules on {args.odb} ({data['stage']}), {nets['routed']} of {nets['signal']} signal nets routed")
    for kind, names in unrouted_summary(nets["unrouted"]):
        print(f"without wire: {len(names)} {kind}: {' '.join(names)}")
    print(f"item a: {a['checked']} cells of {a['masters']} pin-dense masters in {a['rows']} rows, "
          f"{len(a['violations'])} with a neighbour within one site")
    print(f"item b: {b['tracks']} reserved Metal5 tracks every {b['step']:.2f} um ({b['obstructed']} obstructed), "
          f"keep-out {b['keep']:.2f} um each side of the centre; Metal5 shapes {b['shapes']['signal']} signal, "
          f"{b['shapes']['special']} special, {b['shapes']['pin']} pin; {len(b['violations'])} on a reserved track")
    print(f"item c: {c['trunk_nets']} clock nets above the leaf level of {c['clock_nets']} "
          f"({c['other_loads']} loads outside the tree), {c['trunk_routed']} routed, {c['lower_shapes']} shapes "
          f"below Metal4 (largest {c['largest_excursion']:.2f} um off a pin), {len(c['violations'])} beyond "
          f"a pin's via stack")
    if c["violations"]:
        spread = [sum(1 for _, _, far in c["excursions"] if low < far <= high)
                  for low, high in EXCURSION_BANDS]
        bands = ", ".join(f"{count} at {low:g} to {high:g} um" if high != float("inf") else f"{count} beyond {low:g} um"
                          for count, (low, high) in zip(spread, EXCURSION_BANDS))
        gating = [(name, far) for name, gate, far in c["excursions"] if gate]
        print(f"item c: of the shapes beyond a pin's via stack, {bands} off the nearest pin; {len(gating)} on "
              f"{len({name for name, _ in gating})} nets that drive clock-gate clock pins, "
              f"{len(c['excursions']) - len(gating)} on "
              f"{len({name for name, gate, _ in c['excursions'] if not gate})} other nets")
    if c["trunk_routed"] == 0:
        print("item c: no clock net above the leaf level has wires yet, so the item is open until routing")
    print(f"item d: {len(d['violations'])} shapes on TopMetal2")

    failures = []
    if data["dense_list_difference"]:
        failures.append(f"pin-dense list differs from the masters: {data['dense_list_difference']}")
    if a["checked"] == 0:
        failures.append("item a: no pin-dense cell is placed")
    if c["trunk_nets"] == 0:
        failures.append("item c: no clock net above the leaf level was found")
    for item in ITEMS:
        for violation in data[item]["violations"][:10]:
            failures.append(f"item {item}: {violation}")
        if len(data[item]["violations"]) > 10:
            failures.append(f"item {item}: {len(data[item]['violations']) - 10} more")
    if args.report is not None:
        write_report(args.report, args.odb, data, failures)
    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        print("product rule check failed")
        return 1
    print("product rule check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
