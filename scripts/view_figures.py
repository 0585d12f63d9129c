#!/usr/bin/env python3
import argparse
import bisect
import json
import re
import sys
from decimal import Decimal, InvalidOperation, ROUND_HALF_UP
from pathlib import Path

CORNERS = ("slow", "typical", "fast")
LOAD_FF = Decimal(10)
CORE_MARGIN_X = 10.08
RESERVED_STEP = 1.44
# half the 0.20 um wire and the 0.21 um spacing on each side of a reserved track's centre
RESERVED_KEEP = 0.31
TOLERANCE = 0.0005
SUPPLY_USES = ("POWER", "GROUND")
TOP_LAYERS = ("TopMetal2", "TopVia2")
MARGIN_LAYERS = ("Metal2", "Metal3", "Metal4")

# port timing table groups
GROUPS = [
    (("cost_valid", "cost_sof", "cost_soc"), "setup", ("clk",)),
    (("cost_data",), "setup", ("clk",)),
    (("stx_ready",), "setup", ("clk",)),
    (("scan_in[7:0]",), "setup", ("clk",)),
    (("cfg_req", "cfg_we", "cfg_addr", "cfg_wdata"), "setup", ("cfg_clk",)),
    (("scan_in[8]",), "setup", ("cfg_clk",)),
    (("rst_n",), "recovery", ("clk",)),
    (("cfg_rst_n",), "recovery", ("clk", "cfg_clk")),
    (("cost_ready",), "output", ("clk",)),
    (("stx_valid", "stx_data"), "output", ("clk",)),
    (("scan_out[7:0]",), "output", ("clk",)),
    (("cfg_ack", "cfg_rdata"), "output", ("cfg_clk",)),
    (("scan_out[8]",), "output", ("cfg_clk",)),
]
ARC_NAMES = {"setup": "setup, hold to", "recovery": "recovery and setup to", "output": "clock to output from"}
# write_timing_model gives the reset pins' recovery arcs as setup_rising, merged with their setup arcs into the
# clear synchronizers' first stages
RECOVERY_TYPES = ("recovery_rising", "setup_rising")
CONSTRAINT_TABLES = ("rise_constraint", "fall_constraint")
DELAY_TABLES = ("cell_rise", "cell_fall")


def rounded(value, places):
    # the report's floats carry binary noise (0.1015 is stored as 0.10149999999999999),
    # so they are cut to 12 digits before rounding half up as the document does
    if isinstance(value, float):
        value = Decimal(f"{value:.12g}")
    return str(Decimal(value).quantize(Decimal(1).scaleb(-places), rounding=ROUND_HALF_UP))


def um(value):
    text = f"{value:,.3f}"
    return text[:-1] if text.endswith("0") else text


def number(text, where):
    try:
        return Decimal(text.strip())
    except InvalidOperation:
        raise SystemExit(f"FAIL: {where}: '{text.strip()}' is not a number")


def read_liberty(path):
    if not path.is_file():
        raise SystemExit(f"FAIL: missing {path}")
    text = path.read_text()

    # comments and continuations blanked in place
    text = re.sub(r"/\*.*?\*/", lambda found: re.sub(r"[^\n]", " ", found.group(0)), text, flags=re.S)
    text = text.replace("\\\n", " \n")
    line_starts = [found.end() for found in re.finditer(r"\n", text)]

    def line_of(position):
        return f"{path}:{bisect.bisect_right(line_starts, position) + 1}"

    root = {"kind": "file", "names": [], "attributes": {}, "complex": {}, "groups": [], "line": line_of(0)}
    stack = [root]
    position = 0
    name_pattern = re.compile(r"([A-Za-z_]\w*)[ \t]*")
    # the cell's area comes from OpenSTA without its semicolon, so a simple attribute may end at the line
    simple_pattern = re.compile(r':[ \t]*("[^"\n]*"|[^;\n}]*?)[ \t]*(;|\n|(?=\}))')
    complex_pattern = re.compile(r'\(((?:"[^"]*"|[^()"])*)\)\s*')
    space_pattern = re.compile(r"\s*")
    while True:
        position = space_pattern.match(text, position).end()
        if position == len(text):
            break
        if text[position] == "}":
            if len(stack) == 1:
                raise SystemExit(f"FAIL: {line_of(position)}: a closing brace without its group")
            stack.pop()
            position += 1
            continue
        found = name_pattern.match(text, position)
        if not found:
            raise SystemExit(f"FAIL: {line_of(position)}: cannot parse '{text[position:position + 40].splitlines()[0]}'")
        name, start, position = found.group(1), position, found.end()
        value = simple_pattern.match(text, position)
        arguments = complex_pattern.match(text, position)
        if value:
            stack[-1]["attributes"][name] = value.group(1).strip('"')
            position = value.end()
        elif arguments:
            parts = [part.strip().strip('"') for part in re.findall(r'"[^"]*"|[^,"]+', arguments.group(1))]
            parts = [part for part in parts if part]
            position = arguments.end()
            if text.startswith("{", position):
                group = {"kind": name, "names": parts, "attributes": {}, "complex": {}, "groups": [],
                         "line": line_of(start)}
                stack[-1]["groups"].append(group)
                stack.append(group)
                position += 1
            else:
                stack[-1]["complex"][name] = (parts, line_of(start))
                if text.startswith(";", position):
                    position += 1
        else:
            raise SystemExit(f"FAIL: {line_of(start)}: cannot parse the statement '{name}'")
    if len(stack) != 1:
        raise SystemExit(f"FAIL: {path}: group '{stack[-1]['kind']}' at {stack[-1]['line']} is not closed")

    libraries = [group for group in root["groups"] if group["kind"] == "library"]
    if len(libraries) != 1:
        raise SystemExit(f"FAIL: {path}: {len(libraries)} library groups, not one")
    library = libraries[0]
    cells = [group for group in library["groups"] if group["kind"] == "cell"]
    if len(cells) != 1:
        raise SystemExit(f"FAIL: {path}: {len(cells)} cells, not one")
    if library["attributes"].get("time_unit") != "1ns":
        raise SystemExit(f"FAIL: {path}: time_unit is {library['attributes'].get('time_unit')}, not 1ns")
    load_unit, _ = library["complex"].get("capacitive_load_unit", ([], None))
    scales = {"pf": Decimal(1000), "ff": Decimal(1)}
    if len(load_unit) != 2 or load_unit[1].lower() not in scales:
        raise SystemExit(f"FAIL: {path}: capacitive_load_unit {load_unit} cannot be read")
    load = LOAD_FF / (number(load_unit[0], library["line"]) * scales[load_unit[1].lower()])
    templates = {group["names"][0]: group for group in library["groups"]
                 if group["kind"] == "lu_table_template" and group["names"]}

    # pins, also those inside a bus
    pins = {}
    waiting = list(cells[0]["groups"])
    while waiting:
        group = waiting.pop()
        if group["kind"] in ("bus", "bundle"):
            waiting += group["groups"]
        if group["kind"] != "pin":
            continue
        timings = []
        for timing in (child for child in group["groups"] if child["kind"] == "timing"):
            tables = {}
            for table in timing["groups"]:
                if table["kind"] not in CONSTRAINT_TABLES + DELAY_TABLES:
                    continue
                values, where = table["complex"].get("values", ([], table["line"]))
                values = [number(part, where) for value in values for part in value.split(",") if part.strip()]
                if not values:
                    raise SystemExit(f"FAIL: {table['line']}: {table['kind']} has no values")
                template = table["names"][0] if table["names"] else ""
                if template == "scalar":
                    tables[table["kind"]] = ([], values, table["line"])
                    continue
                if template not in templates:
                    raise SystemExit(f"FAIL: {table['line']}: template '{template}' is not in the library")
                variables = templates[template]["attributes"]
                if table["kind"] in CONSTRAINT_TABLES or "variable_2" in variables or "index_2" in table["complex"]:
                    raise SystemExit(f"FAIL: {table['line']}: {table['kind']} is indexed by "
                                     f"{', '.join(value for key, value in sorted(variables.items()))}; "
                                     "only scalar constraints and delays by load alone are read")
                if variables.get("variable_1") != "total_output_net_capacitance":
                    raise SystemExit(f"FAIL: {table['line']}: {table['kind']} is indexed by "
                                     f"{variables.get('variable_1')}, not total_output_net_capacitance")
                # the table's own index counts, since the scan outputs' tables override the template's
                index, where = table["complex"].get("index_1") or templates[template]["complex"].get("index_1", ([], None))
                index = [number(part, where) for value in index for part in value.split(",") if part.strip()]
                if len(index) != len(values):
                    raise SystemExit(f"FAIL: {table['line']}: {len(values)} values against {len(index)} loads")
                tables[table["kind"]] = (index, values, table["line"])
            timings.append({"related": timing["attributes"].get("related_pin", ""),
                            "type": timing["attributes"].get("timing_type", ""),
                            "tables": tables, "line": timing["line"]})
        for name in group["names"]:
            pins[name] = {"clock": group["attributes"].get("clock") == "true", "timings": timings}
    return pins, load


def interpolate(index, values, load, where):
    for low, high, below, above in zip(index, index[1:], values, values[1:]):
        if low <= load <= high:
            return below + (above - below) * (load - low) / (high - low)
    raise SystemExit(f"FAIL: {where}: a load of {LOAD_FF} fF lies outside the index {index[0]} to {index[-1]}")


def lookup(report, *keys):
    node, shown = report, ""
    for key in keys:
        if isinstance(node, list):
            found = [item for item in node if isinstance(item, dict) and item.get("name") == key]
            if len(found) != 1:
                raise SystemExit(f"FAIL: the report holds {len(found)} items named {key} under {shown}, not one")
            node, shown = found[0], f"{shown}[{key}]"
        elif isinstance(node, dict) and key in node:
            node, shown = node[key], f"{shown}.{key}" if shown else key
        else:
            raise SystemExit(f"FAIL: the report has no key {shown + '.' if shown else ''}{key}")
    if node is None:
        raise SystemExit(f"FAIL: the report's {shown} is null")
    return node, shown


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", type=Path, required=True, help="folder with knoll_stx.lef and knoll_stx_CORNER.lib")
    parser.add_argument("--report", type=Path, required=True, help="report.json of a sign-off run")
    args = parser.parse_args()
    if not args.views.is_dir():
        raise SystemExit(f"FAIL: missing views folder {args.views}")
    if not args.report.is_file():
        raise SystemExit(f"FAIL: missing {args.report}")

    # abstract
    lef_path = args.views / "knoll_stx.lef"
    if not lef_path.is_file():
        raise SystemExit(f"FAIL: missing {lef_path}")
    size = None
    lef_pins = {}
    obstructions = []
    section = pin = layer = None
    rect_pattern = re.compile(r"RECT\s+(?:MASK\s+\d+\s+)?([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;")
    for count, line in enumerate(lef_path.read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "SIZE" and section is None:
            found = re.fullmatch(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", line.strip())
            if not found:
                raise SystemExit(f"FAIL: {lef_path}:{count}: cannot parse the SIZE line")
            size = (float(found.group(1)), float(found.group(2)))
        elif words[0] == "PIN" and section is None:
            section, pin, layer = "pin", words[1], None
            lef_pins[pin] = {"use": "SIGNAL", "shapes": []}
        elif words[0] == "OBS" and section is None:
            section, layer = "obs", None
        elif section == "pin" and words == ["END", pin]:
            section = None
        elif section == "obs" and words == ["END"]:
            section = None
        elif section and words[0] == "LAYER":
            layer = words[1]
        elif section and words[0] == "RECT":
            found = rect_pattern.fullmatch(line.strip())
            if not found or layer is None:
                raise SystemExit(f"FAIL: {lef_path}:{count}: cannot parse '{line.strip()}'")
            shape = (layer, *map(float, found.groups()))
            if section == "pin":
                lef_pins[pin]["shapes"].append(shape)
            else:
                obstructions.append(shape)
        elif section == "pin" and words[0] == "USE":
            lef_pins[pin]["use"] = words[1].rstrip(";")
        elif section == "obs" or (section == "pin" and words[0] in ("POLYGON", "VIA")):
            raise SystemExit(f"FAIL: {lef_path}:{count}: cannot read '{line.strip()}' in {section.upper()}")
    if size is None:
        raise SystemExit(f"FAIL: {lef_path}: no SIZE line")
    if section is not None:
        raise SystemExit(f"FAIL: {lef_path}: {section.upper()} is not closed")
    if not lef_pins or not obstructions:
        raise SystemExit(f"FAIL: {lef_path}: no {'PIN' if not lef_pins else 'OBS'} section")
    width, height = size

    # models and report
    models = {corner: read_liberty(args.views / f"knoll_stx_{corner}.lib") for corner in CORNERS}
    try:
        report = json.loads(args.report.read_text())
    except json.JSONDecodeError as error:
        raise SystemExit(f"FAIL: {args.report}: not JSON ({error})")

    # abstract against models
    for corner, (pins, _) in models.items():
        if set(pins) != set(lef_pins):
            missing = sorted(set(lef_pins) - set(pins))
            extra = sorted(set(pins) - set(lef_pins))
            raise SystemExit(f"FAIL: knoll_stx_{corner}.lib lacks {missing or 'nothing'} and adds {extra or 'nothing'} "
                             "against the abstract's pins")

    # port timing
    rows = []
    grouped = set()
    for members, kind, clocks in GROUPS:
        cells = []
        for corner in CORNERS:
            pins, load = models[corner]
            ports = []
            for member in members:
                found = re.fullmatch(r"(\w+)(?:\[(\d+)(?::(\d+))?\])?", member)
                base, high, low = found.group(1), found.group(2), found.group(3) or found.group(2)
                if high is None:
                    bits = [name for name in pins if re.fullmatch(rf"{base}(\[\d+\])?", name)]
                else:
                    bits = [f"{base}[{bit}]" for bit in range(int(low), int(high) + 1)]
                    absent = [bit for bit in bits if bit not in pins]
                    if absent:
                        raise SystemExit(f"FAIL: knoll_stx_{corner}.lib has no port {absent[0]}")
                if not bits:
                    raise SystemExit(f"FAIL: knoll_stx_{corner}.lib has no port {member}")
                ports += bits
            grouped.update(ports)

            wanted = {"setup": [(clock, check) for clock in clocks for check in ("setup_rising", "hold_rising")],
                      "recovery": [(clock, "recovery") for clock in clocks],
                      "output": [(clock, "rising_edge") for clock in clocks]}[kind]
            collected = {}
            for port in ports:
                timings = pins[port]["timings"]
                if not timings:
                    continue
                arcs = {}
                for timing in timings:
                    timing_type = "recovery" if kind == "recovery" and timing["type"] in RECOVERY_TYPES else timing["type"]
                    key = (timing["related"], timing_type)
                    if key in arcs:
                        raise SystemExit(f"FAIL: {timing['line']}: {port} has a second {timing['type']} arc "
                                         f"to {timing['related']}")
                    if key not in wanted:
                        raise SystemExit(f"FAIL: {timing['line']}: {port} has an arc {timing['type']} to "
                                         f"'{timing['related']}', none of {wanted}")
                    arcs[key] = timing
                for key in wanted:
                    if key not in arcs:
                        raise SystemExit(f"FAIL: knoll_stx_{corner}.lib: {port} has no {key[1]} arc to {key[0]}")
                    tables = arcs[key]["tables"]
                    needed = {"setup_rising": CONSTRAINT_TABLES, "hold_rising": CONSTRAINT_TABLES,
                              "recovery": ("rise_constraint",), "rising_edge": DELAY_TABLES}[key[1]]
                    for table in needed:
                        if table not in tables:
                            raise SystemExit(f"FAIL: {arcs[key]['line']}: {port} has no {table} in its {key[1]} arc "
                                             f"to {key[0]}")
                    for table, (index, values, where) in tables.items():
                        if key[1] == "rising_edge":
                            if table in DELAY_TABLES:
                                collected.setdefault(key, []).append(interpolate(index, values, load, where))
                        elif table in CONSTRAINT_TABLES:
                            if len(values) != 1:
                                raise SystemExit(f"FAIL: {where}: {table} holds {len(values)} values, not one")
                            collected.setdefault(key, []).append(values[0])
            if not collected:
                raise SystemExit(f"FAIL: knoll_stx_{corner}.lib: no port of {', '.join(members)} has an arc")
            if kind == "output":
                values = collected[wanted[0]]
                cells.append(f"{rounded(max(values), 3)} ({rounded(min(values), 3)})")
            else:
                cells.append(", ".join(rounded(max(collected[key]), 3) for key in wanted))
        rows.append((", ".join(members), f"{ARC_NAMES[kind]} {', '.join(clocks)}", cells))

    print(f"Port timing (worst over bits and edges; clock to output at {LOAD_FF} fF, largest and (smallest); ns)")
    print(f"  {'ports':<40} {'arc':<30} " + " ".join(f"{corner:<16}" for corner in CORNERS).rstrip())
    for ports, arc, cells in rows:
        print(f"  {ports:<40} {arc:<30} " + " ".join(f"{cell:<16}" for cell in cells).rstrip())

    # ports with no arc
    idle = {corner: {name for name, pin in pins.items() if not pin["timings"]} for corner, (pins, _) in models.items()}
    for name in sorted(set.union(*idle.values()) - set.intersection(*idle.values())):
        bare = [corner for corner in CORNERS if name in idle[corner]]
        raise SystemExit(f"FAIL: {name} has no arc at {', '.join(bare)} but has arcs at the other corners")
    for corner, (pins, _) in models.items():
        loose = [name for name, pin in pins.items() if pin["timings"] and name not in grouped and not pin["clock"]]
        if loose:
            raise SystemExit(f"FAIL: knoll_stx_{corner}.lib: {', '.join(sorted(loose))} have arcs but no group")
    supply = sorted(name for name, pin in lef_pins.items() if pin["use"] in SUPPLY_USES)
    buses = {}
    for name in idle["slow"] - set(supply):
        found = re.fullmatch(r"(.+)\[(\d+)\]", name)
        buses.setdefault(found.group(1) if found else name, []).append(int(found.group(2)) if found else None)
    print()
    print("Ports with no arc (all corners)")
    for base, bits in sorted(buses.items()):
        if bits == [None]:
            print(f"  {base}")
            continue
        runs = []
        for bit in sorted(bits, reverse=True):
            if runs and runs[-1][1] == bit + 1:
                runs[-1][1] = bit
            else:
                runs.append([bit, bit])
        spans = ", ".join(f"[{high}]" if high == low else f"[{high}:{low}]" for high, low in runs)
        print(f"  {base} {spans} ({len(bits)} bit{'s' if len(bits) > 1 else ''})")
    print(f"  supply pins {', '.join(supply)}: {'no arc' if set(supply) <= idle['slow'] else 'with arcs'}")

    # clock tree arcs
    print()
    print("Clocks (min_clock_tree_path and max_clock_tree_path, rise and fall; ns)")
    used = {clock for _, _, clocks in GROUPS for clock in clocks}
    for corner, (pins, _) in models.items():
        clocks = sorted(name for name, pin in pins.items() if pin["clock"])
        if not used <= set(clocks):
            raise SystemExit(f"FAIL: knoll_stx_{corner}.lib marks {', '.join(sorted(used - set(clocks)))} as no clock")
        for clock in clocks:
            arcs = {}
            for timing in pins[clock]["timings"]:
                for table in DELAY_TABLES:
                    if table in timing["tables"]:
                        index, values, where = timing["tables"][table]
                        if index or len(values) != 1:
                            raise SystemExit(f"FAIL: {where}: {timing['type']} of {clock} is not scalar")
                        arcs[timing["type"], table] = values[0]
            edges = {}
            for tree in ("min_clock_tree_path", "max_clock_tree_path"):
                for table in DELAY_TABLES:
                    if (tree, table) not in arcs:
                        raise SystemExit(f"FAIL: knoll_stx_{corner}.lib: {clock} has no {table} in {tree}")
                edges[tree] = f"rise {rounded(arcs[tree, 'cell_rise'], 3)}, fall {rounded(arcs[tree, 'cell_fall'], 3)}"
            low = min(arcs["min_clock_tree_path", table] for table in DELAY_TABLES)
            high = max(arcs["max_clock_tree_path", table] for table in DELAY_TABLES)
            print(f"  {clock:<8} {corner:<8} {rounded(low, 3)} to {rounded(high, 3)}   "
                  f"min {edges['min_clock_tree_path']}; max {edges['max_clock_tree_path']}")

    # obstructions by layer
    print()
    print(f"Abstract obstructions ({lef_path.name}, {um(width)} x {um(height)} um; um)")
    layers = {}
    for shape in obstructions:
        layers.setdefault(shape[0], []).append(shape[1:])
    for layer, rects in layers.items():
        print(f"  {layer:<10} {len(rects):>6,} rectangles")

    # reserved tracks
    strips = layers.get("Metal5")
    if not strips:
        raise SystemExit(f"FAIL: {lef_path}: no Metal5 obstruction")
    across = sum(1 for x_low, _, x_high, _ in strips if x_low <= TOLERANCE and x_high >= width - TOLERANCE)
    print(f"  Metal5 strips: {len(strips):,}, {across:,} of them across the whole width")
    covering = strips + [shape[1:] for pin in lef_pins.values() for shape in pin["shapes"] if shape[0] == "Metal5"]
    tracks = int(height / RESERVED_STEP + TOLERANCE) + 1
    closed = []
    for track in range(tracks):
        centre = track * RESERVED_STEP
        if any(y_low < centre + RESERVED_KEEP - TOLERANCE and y_high > centre - RESERVED_KEEP + TOLERANCE
               for _, y_low, _, y_high in covering):
            closed.append(track)
    line = (f"  reserved Metal5 tracks open: {tracks - len(closed)} of {tracks} "
            f"(y = {RESERVED_STEP} * n, n = 0 to {tracks - 1}, gaps of {2 * RESERVED_KEEP:.2f})")
    if closed:
        line += f"; covered at n = {', '.join(map(str, closed[:10]))}" + (" ..." if len(closed) > 10 else "")
    print(line)

    # top layers
    top = [shape for shape in obstructions if shape[0] in TOP_LAYERS]
    top_pins = sorted({name for name, pin in lef_pins.items() for shape in pin["shapes"] if shape[0] in TOP_LAYERS})
    if top or top_pins:
        print(f"  TopMetal2: {len(top)} obstruction rectangles, pins {', '.join(top_pins) or 'none'}")
    else:
        print("  TopMetal2: none (no obstruction, no pin shape)")
    top_metal = layers.get("TopMetal1", [])
    if top_metal:
        print(f"  TopMetal1 obstruction: {len(top_metal)} rectangle{'s' if len(top_metal) > 1 else ''}, "
              f"x = {um(min(rect[0] for rect in top_metal))} to {um(max(rect[2] for rect in top_metal))}, "
              f"y = {um(min(rect[1] for rect in top_metal))} to {um(max(rect[3] for rect in top_metal))}")
    else:
        print("  TopMetal1 obstruction: none")

    # core margins
    core = (CORE_MARGIN_X, width - CORE_MARGIN_X)
    print(f"  outside the core's width (x = {um(core[0])} to {um(core[1])}):")
    for layer in MARGIN_LAYERS:
        if layer not in layers:
            raise SystemExit(f"FAIL: {lef_path}: no {layer} obstruction")
        for side, outside in (("west", lambda rect: rect[0] < core[0] - TOLERANCE),
                              ("east", lambda rect: rect[2] > core[1] + TOLERANCE)):
            reaching = [rect for rect in layers[layer] if outside(rect)]
            if not reaching:
                continue
            edge = min(rect[0] for rect in reaching) if side == "west" else max(rect[2] for rect in reaching)
            wholly = [rect for rect in reaching if rect[2] <= core[0] + TOLERANCE or rect[0] >= core[1] - TOLERANCE]
            line = (f"    {layer}: {len(reaching)} rectangles reach the {side} margin, "
                    f"y = {um(min(rect[1] for rect in reaching))} to {um(max(rect[3] for rect in reaching))}, "
                    f"x out to {um(edge)}")
            if wholly:
                line += (f"; {len(wholly)} lie wholly in it, x = {um(min(rect[0] for rect in wholly))} "
                         f"to {um(max(rect[2] for rect in wholly))}")
            print(line)
        if not any(rect[0] < core[0] - TOLERANCE or rect[2] > core[1] + TOLERANCE for rect in layers[layer]):
            print(f"    {layer}: none")

    # ir drop and power
    print()
    print(f"Sign-off report ({args.report.name}, verdict {lookup(report, 'verdict')[0]})")
    items, items_key = lookup(report, "checks", "ir", "items")
    nets = sorted(item["name"][len("drop/"):] for item in items if str(item.get("name", "")).startswith("drop/"))
    if set(supply) - set(nets):
        raise SystemExit(f"FAIL: {items_key} has no drop item for {', '.join(sorted(set(supply) - set(nets)))}")
    for net in nets:
        text, key = lookup(report, "checks", "ir", "items", f"drop/{net}", "text")
        found = re.match(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (.+)$", text)
        if not found:
            raise SystemExit(f"FAIL: {key}: cannot parse '{text}'")
        print(f"  IR drop {net}: {rounded(found.group(1), 3)} % ({found.group(1)}), {found.group(3)} mV, "
              f"limit {found.group(2)} %, at {found.group(4)}   [{key}]")
    for name, places, unit in (("ir_drop_pct", 3, "%"), ("ir_drop_mv", 2, "mV")):
        value, key = lookup(report, "figures", name)
        print(f"  IR drop worst: {rounded(value, places)} {unit}   [{key}]")
    value, key = lookup(report, "figures", "power_mw")
    print(f"  power: {rounded(value, 1)} mW ({rounded(value, 3)})   [{key}]")
    text, key = lookup(report, "checks", "power", "items", "total", "text")
    print(f"  power run: {text}   [{key}]")

    # endpoint counts
    for name in ("exceptions", "excepted_endpoints", "timed_endpoints"):
        value, key = lookup(report, "figures", name)
        if not isinstance(value, (int, float)) or value != int(value):
            raise SystemExit(f"FAIL: {key} is {value!r}, not a count")
        print(f"  {name.replace('_', ' ')}: {int(value):,}   [{key}]")
    figures, figures_key = lookup(report, "figures")
    split = sorted(name for name in figures if re.fullmatch(r"(excepted|timed)_endpoints_\w+", name))
    for name in split:
        print(f"  {name.replace('_', ' ')}: {figures[name]:,}   [{figures_key}.{name}]")
    if not split:
        print(f"  endpoints per mode: not in the report ({figures_key} holds the totals over the modes only)")
    items, items_key = lookup(report, "checks", "exceptions", "items")
    lines = [item for item in items if re.search(r"\.sdc:\d+", str(item.get("name", "")))]
    for item in lines:
        text, key = lookup(report, "checks", "exceptions", "items", item["name"], "text")
        print(f"  {item['name']}: {text}   [{key}]")
    if not lines:
        print(f"  endpoints per SDC line: not in the report ({items_key} names no SDC line)")

    # port register spread
    items, items_key = lookup(report, "checks", "clocks", "items")
    spreads = [item["name"] for item in items if re.fullmatch(r"port_skew/[^/]+/[^/]+/[^/]+", str(item.get("name", "")))]
    for name in spreads:
        _, mode, corner, clock = name.split("/")
        text, key = lookup(report, "checks", "clocks", "items", name, "text")
        found = re.match(r"([-\d.e]+) ns \(at most ([\d.]+)\), (\S+) at ([-\d.]+), mean ([-\d.]+); "
                         r"(\d+) of (\d+) port registers over", text)
        if not found:
            raise SystemExit(f"FAIL: {key}: cannot parse '{text}'")
        print(f"  port registers {clock} {mode} {corner}: {found.group(7)} within {rounded(found.group(1), 3)} ns "
              f"({found.group(1)}) of the mean {found.group(5)}, limit {found.group(2)}, "
              f"{found.group(6)} over   [{key}]")
    if not spreads:
        print(f"  port registers' spread: not in the report ({items_key} has no port_skew item)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
