#!/usr/bin/env python3

import argparse
import hashlib
import importlib.util
import json
import os
import pathlib
import re
import sys
import tempfile
import tomllib

ROOT = pathlib.Path(__file__).resolve().parent.parent
PARTITIONS = ("tsdf_lane", "tsdf_depth")
ORIENT = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}
CLOCKS_AND_RESETS = ("clk", "aclk", "rst_n", "aresetn")
EDGES = ("west", "south", "east", "north")
LAYERS = [f"M{number}" for number in range(1, 10)]
TOLERANCE = 0.0015


class RecordError(Exception):
    pass


def fail(message):
    raise RecordError(message)


def um(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def close(a, b):
    return abs(a - b) <= TOLERANCE


# DEF READER
# Statements are collected up to their semicolon, and only the sections that the tables
# need are parsed. Every file is read to END DESIGN, so that a DEF still being written
# fails rather than giving short tables.
POINT = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+[-\d]+)?\s*\)")
WIRE = re.compile(r"(?:ROUTED|NEW|FIXED|COVER|SHIELD\s+\S+)\s+(M\d+)\s+(?:(\d+)\s+)?(?:\+\s+SHAPE\s+(\S+)\s+)?(\(.*)")


class Def:
    def __init__(self, path, sections, keepout=None):
        self.path = pathlib.Path(path)
        self.units = None
        self.die = None
        self.design = None
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.stripes = {}
        self.over = {}
        self.keepout = keepout
        self.sections = set(sections)
        self.read()

    def where(self, number):
        return f"{self.path}:{number}"

    def read(self):
        if not self.path.is_file():
            fail(f"{self.path}: no such file")
        wanted = set(self.sections)
        section = None
        statement = []
        net = None
        ended = False
        with open(self.path) as handle:
            for number, line in enumerate(handle, 1):
                if section is not None and section not in self.sections:
                    if line.startswith("END "):
                        section = None
                    continue
                words = line.split()
                if not words:
                    continue
                if section is None:
                    if words[0] == "DESIGN" and len(words) >= 2:
                        self.design = words[1]
                    elif words[0] == "UNITS" and len(words) >= 4:
                        self.units = float(words[3])
                    elif words[0] == "DIEAREA":
                        self.die_line(line, number)
                    elif len(words) >= 3 and words[-1] == ";" and words[1].isdigit():
                        section = words[0]
                    elif words[:2] == ["END", "DESIGN"]:
                        ended = True
                        break
                    continue
                if words[0] == "END" and len(words) == 2 and words[1] == section:
                    if statement:
                        fail(f"{self.where(number)}: {section} ends inside a statement")
                    wanted.discard(section)
                    section = None
                    continue
                if section in ("SPECIALNETS", "NETS"):
                    if words[0] == "-":
                        net = words[1]
                    self.wire_line(section, net, line, number)
                    continue
                statement.append(line)
                if line.rstrip().endswith(";"):
                    text = " ".join(statement)
                    statement = []
                    if section == "COMPONENTS":
                        self.component(text, number)
                    elif section == "PINS":
                        self.pin(text, number)
                    elif section == "BLOCKAGES":
                        self.blockage(text, number)
        if not ended:
            fail(f"{self.path}: no END DESIGN, the file is cut short")
        if self.units is None or self.die is None:
            fail(f"{self.path}: no UNITS or DIEAREA")
        if wanted:
            fail(f"{self.path}: no {', '.join(sorted(wanted))} section")

    def die_line(self, line, number):
        if self.units is None:
            fail(f"{self.where(number)}: DIEAREA before UNITS")
        points = [(int(x), int(y)) for x, y in POINT.findall(line)]
        if len(points) != 2:
            fail(f"{self.where(number)}: the die is not a rectangle")
        (x1, y1), (x2, y2) = points
        if x1 != 0 or y1 != 0:
            fail(f"{self.where(number)}: the die does not start at the origin")
        self.die = (x2 / self.units, y2 / self.units)

    def component(self, text, number):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(FIXED|PLACED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text)
        if not match:
            if text.split()[2:3] and text.split()[2] in PARTITIONS:
                fail(f"{self.where(number)}: partition {text.split()[1]} is not placed")
            return
        name, master, _, x, y, orient = match.groups()
        if master in PARTITIONS:
            if orient not in ORIENT:
                fail(f"{self.where(number)}: orientation {orient} of {name}")
            self.components[name] = (master, int(x) / self.units, int(y) / self.units, orient)

    def pin(self, text, number):
        words = text.split()
        name = words[1]
        if re.search(r"\+\s+SPECIAL\b", text) or re.search(r"\+\s+USE\s+(POWER|GROUND)\b", text):
            return
        layer = re.search(r"\+\s+LAYER\s+(\S+)\s+(?:MASK\s+\d+\s+)?(?:SPACING\s+\d+\s+|DESIGNRULEWIDTH\s+\d+\s+)?"
                          r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        place = re.search(r"\+\s+(FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text)
        if not layer or not place:
            fail(f"{self.where(number)}: pin {name} has no layer shape or no place")
        if len(re.findall(r"\+\s+PORT\b", text)) > 1:
            fail(f"{self.where(number)}: pin {name} has more than one port")
        x1, y1, x2, y2 = (int(value) for value in layer.groups()[1:])
        x, y = int(place.group(2)), int(place.group(3))
        cx, cy = turn((x1 + x2) / 2, (y1 + y2) / 2, place.group(4), self.where(number))
        self.pins[name] = (layer.group(1), (x + cx) / self.units, (y + cy) / self.units)

    def blockage(self, text, number):
        kind = re.match(r"\s*-\s+(LAYER\s+(\S+)|PLACEMENT)\b", text)
        if not kind:
            fail(f"{self.where(number)}: unparsed blockage '{text.strip()}'")
        if "POLYGON" in text:
            fail(f"{self.where(number)}: polygon blockages are not read")
        rects = re.findall(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        if not rects:
            fail(f"{self.where(number)}: blockage without a rectangle")
        layer = kind.group(2) or "placement"
        for rect in rects:
            self.blockages.append((layer, tuple(int(value) / self.units for value in rect)))

    def wire_line(self, section, net, line, number):
        match = WIRE.search(line)
        if not match:
            return
        layer, width, shape, rest = match.groups()
        points = []
        last = (None, None)
        for x, y in POINT.findall(rest.split(" RECT ")[0]):
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            if x is None or y is None:
                fail(f"{self.where(number)}: '*' without an earlier point")
            points.append((x, y))
            last = (x, y)
        if len(points) < 2:
            return
        xs = [x / self.units for x, _ in points]
        ys = [y / self.units for _, y in points]
        if section == "SPECIALNETS" and shape == "STRIPE" and width and layer in ("M8", "M9"):
            self.stripes.setdefault((net, layer), []).append((int(width) / self.units, min(xs), min(ys), max(xs), max(ys)))
        if self.keepout:
            x1, y1, x2, y2 = self.keepout
            if max(xs) > x1 and min(xs) < x2 and max(ys) > y1 and min(ys) < y2:
                key = "supply" if section == "SPECIALNETS" else "signal"
                self.over.setdefault(layer, {"signal": 0, "supply": 0})[key] += 1


def turn(x, y, orient, where):
    if orient == "N":
        return x, y
    table = {"S": (-x, -y), "W": (-y, x), "E": (y, -x), "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x)}
    if orient not in table:
        fail(f"{where}: pin orientation {orient}")
    return table[orient]


def digest(path):
    hashed = hashlib.sha256()
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 22), b""):
            hashed.update(chunk)
    return hashed.hexdigest()[:12]


# OTHER INPUTS
def read_outline(path):
    path = pathlib.Path(path)
    if not path.is_file():
        fail(f"{path}: no such file")
    try:
        plan = json.loads(path.read_text())
        top = plan["tsdf_top"]
        for key in ("width", "height", "strip", "hub", "channel", "lanes", "depth", "csr", "keepout"):
            top[key]
        for level in PARTITIONS:
            for key in ("width", "height", "utilization"):
                plan[level][key]
    except (ValueError, KeyError, TypeError) as error:
        fail(f"{path}: unreadable outline ({error!r})")
    return plan


def read_targets(path):
    path = pathlib.Path(path)
    if not path.is_file():
        fail(f"{path}: no such file")
    spec = importlib.util.spec_from_file_location("floorplan_targets", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    try:
        return {name: float(getattr(module, name)) for name in ("KEEPOUT", "KEEPOUT_HALO", "CHANNEL")}
    except AttributeError as error:
        fail(f"{path}: {error}")


def tcl_words(text, where):
    words = []
    index = 0
    while index < len(text):
        if text[index].isspace():
            index += 1
            continue
        if text[index] == "{":
            depth = 0
            for end in range(index, len(text)):
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                if depth == 0:
                    break
            else:
                fail(f"{where}: unbalanced braces")
            words.append(text[index + 1:end])
            index = end + 1
        else:
            end = index
            while end < len(text) and not text[end].isspace():
                end += 1
            words.append(text[index:end])
            index = end
    return words


def read_grid(path):
    path = pathlib.Path(path)
    if not path.is_file():
        fail(f"{path}: no such file")
    text = path.read_text().replace("\\\n", " ")
    match = re.search(r"set\s+::top_grid\s+\[dict\s+create\s+([^\]]*)\]", text)
    if not match:
        fail(f"{path}: no 'set ::top_grid [dict create ...]'")
    words = tcl_words(match.group(1), path)
    if len(words) % 2:
        fail(f"{path}: odd number of words in ::top_grid")
    grid = {}
    try:
        for key, value in zip(words[::2], words[1::2]):
            items = tcl_words(value, path)
            if key == "columns":
                grid[key] = {net: float(offset) for net, offset in zip(items[::2], items[1::2])}
            elif len(items) == 1:
                grid[key] = float(items[0])
            else:
                grid[key] = [float(item) for item in items]
    except ValueError as error:
        fail(f"{path}: {error}")
    needed = ("m9_width", "m9_pitch", "m9_offsets", "bump_pad", "bump_straps", "columns", "m8_width", "m8_pitch")
    missing = [key for key in needed if key not in grid]
    if missing:
        fail(f"{path}: ::top_grid has no {', '.join(missing)}")
    if set(grid["columns"]) != {"VDD", "VSS"}:
        fail(f"{path}: bump columns are not given for VDD and VSS")
    return grid


def read_sources(path, grid):
    path = pathlib.Path(path)
    if not path.is_file():
        fail(f"{path}: no such file")
    try:
        sources = tomllib.loads(path.read_text())["power"]["sources"]
    except (tomllib.TOMLDecodeError, KeyError, TypeError) as error:
        fail(f"{path}: unreadable power sources ({error!r})")
    bumps = {}
    straps = sorted(grid["bump_straps"])
    for net in ("VDD", "VSS"):
        points = sources.get(net)
        if not points:
            fail(f"{path}: no sources for {net}")
        centres = {}
        for point in points:
            if len(point) != 3 or point[0] != "M9":
                fail(f"{path}: source {point} of {net} is not an M9 point")
            column = grid["columns"][net] + round((point[1] - grid["columns"][net] - straps[0]) / grid["m9_pitch"]) * grid["m9_pitch"]
            if not any(close(point[1] - column, strap) for strap in straps):
                fail(f"{path}: source {point} of {net} lies on no bump strap of grid.tcl")
            centres.setdefault((column, point[2]), []).append(point[1])
        for (x, y), xs in centres.items():
            if len(xs) != len(straps):
                fail(f"{path}: bump of {net} at ({x}, {y}) has {len(xs)} source points")
        bumps[net] = {"points": len(points), "bumps": sorted(centres)}
    return bumps


# MEASUREMENTS
def box_of(component, sizes):
    master, x, y, orient = component
    width, height = sizes[master]
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x, y, x + width, y + height)


def check_outline(top, lane, depth, plan, targets):
    problems = []
    want = plan["tsdf_top"]
    if not (close(top.die[0], want["width"]) and close(top.die[1], want["height"])):
        problems.append(f"die {top.die} in the DEF, {want['width']} x {want['height']} in the outline")
    for level, part in (("tsdf_lane", lane), ("tsdf_depth", depth)):
        if not (close(part.die[0], plan[level]["width"]) and close(part.die[1], plan[level]["height"])):
            problems.append(f"{level} is {part.die} in its DEF, {plan[level]['width']} x {plan[level]['height']} in the outline")
    places = dict(want["lanes"])
    places["u_depth"] = want["depth"]
    for name, (x, y, orient) in places.items():
        if name not in top.components:
            problems.append(f"no partition {name} in the top's DEF")
            continue
        _, px, py, porient = top.components[name]
        if not (close(px, x) and close(py, y) and ORIENT[porient] == orient):
            problems.append(f"{name} at ({px}, {py}) {ORIENT[porient]} in the DEF, ({x}, {y}) {orient} in the outline")
    extra = set(top.components) - set(places)
    if extra:
        problems.append(f"partitions {sorted(extra)} are not in the outline")
    placement = [box for layer, box in top.blockages if layer == "placement"]
    if len(placement) != 1:
        problems.append(f"{len(placement)} placement blockages in the top's DEF, one expected")
    elif not all(close(a, b) for a, b in zip(placement[0], want["keepout"])):
        problems.append(f"placement blockage {placement[0]} against the outline's keep-out {want['keepout']}")
    else:
        side = placement[0][2] - placement[0][0]
        if not close(side, targets["KEEPOUT"] + 2 * targets["KEEPOUT_HALO"]):
            problems.append(f"the blockage is {side} um wide, not the keep-out and its halo")
    if problems:
        fail("the DEFs and the outline disagree: " + "; ".join(problems))


def channels(boxes):
    rows = []
    names = sorted(boxes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            a, b = boxes[first], boxes[second]
            overlap_x = min(a[2], b[2]) - max(a[0], b[0])
            overlap_y = min(a[3], b[3]) - max(a[1], b[1])
            if overlap_x > TOLERANCE and overlap_y < TOLERANCE:
                low, high = (a, b) if a[1] < b[1] else (b, a)
                gap = (max(a[0], b[0]), low[3], min(a[2], b[2]), high[1])
                axis = "y"
            elif overlap_y > TOLERANCE and overlap_x < TOLERANCE:
                low, high = (a, b) if a[0] < b[0] else (b, a)
                gap = (low[2], max(a[1], b[1]), high[0], min(a[3], b[3]))
                axis = "x"
            else:
                continue
            between = [name for name in names if name not in (first, second)
                       and boxes[name][0] < gap[2] - TOLERANCE and boxes[name][2] > gap[0] + TOLERANCE
                       and boxes[name][1] < gap[3] - TOLERANCE and boxes[name][3] > gap[1] + TOLERANCE]
            if between:
                continue
            width = gap[3] - gap[1] if axis == "y" else gap[2] - gap[0]
            rows.append((first, second, gap, width))
    if not rows:
        fail("no channel between partitions was found")
    return rows


def edge_of(x, y, width, height):
    distances = {"west": x, "east": width - x, "south": y, "north": height - y}
    edge = min(distances, key=distances.get)
    if distances[edge] > 1.0:
        fail(f"pin at ({x:.3f}, {y:.3f}) lies on no edge")
    return edge


def interface(name):
    base = name.split("[")[0]
    if base in CLOCKS_AND_RESETS:
        return "clocks and resets"
    if base.startswith("s_axi_"):
        return "s_axi_*"
    if "_" in base:
        return base.split("_")[0] + "_*"
    return base


def pin_groups(design):
    width, height = design.die
    groups = {}
    for name, (layer, x, y) in design.pins.items():
        edge = edge_of(x, y, width, height)
        along = y if edge in ("west", "east") else x
        groups.setdefault((interface(name), edge), []).append((along, layer))
    if not groups:
        fail(f"{design.path}: no signal pins")
    rows = []
    for (group, edge), pins in groups.items():
        pins.sort()
        places = [along for along, _ in pins]
        steps = [b - a for a, b in zip(places, places[1:])]
        rows.append({
            "interface": group, "edge": edge, "pins": len(pins),
            "layers": ", ".join(sorted({layer for _, layer in pins}, key=lambda layer: int(layer[1:]))),
            "from": places[0], "to": places[-1],
            "pitch": (places[-1] - places[0]) / (len(pins) - 1) if len(pins) > 1 else None,
            "closest": min(steps) if steps else None,
        })
    rows.sort(key=lambda row: (EDGES.index(row["edge"]), row["from"]))
    return rows


def grid_rows(top, grid):
    rows = []
    for layer in ("M8", "M9"):
        for net in ("VDD", "VSS"):
            stripes = top.stripes.get((net, layer), [])
            wanted = grid["m8_width"] if layer == "M8" else grid["m9_width"]
            full = [stripe for stripe in stripes if close(stripe[0], wanted)]
            if not full:
                fail(f"{top.path}: no {um(wanted)} um {layer} stripe of {net}")
            if layer == "M8":
                centres = sorted({round(stripe[2], 3) for stripe in full})
            else:
                centres = sorted({round(stripe[1], 3) for stripe in full})
            rows.append((layer, net, wanted, len(centres), centres[0], centres[-1]))
    return rows


# TABLES
def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append((("   * - " if index == 0 else "     - ") + str(cell)).rstrip())
    lines.append("")
    return lines


def span(low, high):
    return f"{um(low)} to {um(high)}"


def write_tables(out, top, lane, depth, plan, targets, grid, bumps, label, inputs):
    width, height = top.die
    sizes = {"tsdf_lane": lane.die, "tsdf_depth": depth.die}
    boxes = {name: box_of(component, sizes) for name, component in top.components.items()}
    lanes = sorted(name for name in boxes if top.components[name][0] == "tsdf_lane")
    east_edge = max(box[2] for box in boxes.values())
    west_edge = min(box[0] for box in boxes.values())
    depth_box = boxes["u_depth"]
    lane_top = max(boxes[name][3] for name in lanes)
    west_lanes = [name for name in lanes if boxes[name][0] < width / 2]
    east_lanes = [name for name in lanes if boxes[name][0] >= width / 2]
    if not west_lanes or not east_lanes:
        fail("the lanes do not stand on both sides of the hub")
    hub = (max(boxes[name][2] for name in west_lanes), 0.0, min(boxes[name][0] for name in east_lanes), lane_top)
    csr = plan["tsdf_top"]["csr"]
    blockage = [box for layer, box in top.blockages if layer == "placement"][0]
    halo = targets["KEEPOUT_HALO"]
    keepout = (blockage[0] + halo, blockage[1] + halo, blockage[2] - halo, blockage[3] - halo)
    centre = ((keepout[0] + keepout[2]) / 2, (keepout[1] + keepout[3]) / 2)
    routing = sorted({layer for layer, _ in top.blockages if layer != "placement"}, key=lambda layer: int(layer[1:]))

    lines = [".. Generated by scripts/floorplan_record.py (make floorplan-record); do not edit.", ""]
    source = f" of {label}" if label else ""
    lines += [f"Measured on the final DEFs{source} and the outline in build/flow/floorplan.json. The DEFs' "
              f"sha256 sums begin with {inputs['top']} (tsdf_top), {inputs['lane']} (tsdf_lane) and "
              f"{inputs['depth']} (tsdf_depth).", ""]

    lines += ["Die and partitions", "------------------", ""]
    lines += table(["item", "x (um)", "y (um)", "width x height (um)", "orientation"], [
        ["die", span(0, width), span(0, height),
         f"{um(width)} x {um(height)} (W / H = {width / height:.4f}, {width * height:,.0f} um2)", ""],
    ] + [
        [f"``{name}``", span(box[0], box[2]), span(box[1], box[3]),
         f"{um(box[2] - box[0])} x {um(box[3] - box[1])}", f"{ORIENT[top.components[name][3]]} ({top.components[name][3]})"]
        for name, box in sorted(boxes.items(), key=lambda item: (item[0] == "u_depth", item[0]))
    ])
    lines += ["Outline utilization is "
              f"{plan['tsdf_lane']['utilization'] * 100:.1f}% for the lane and "
              f"{plan['tsdf_depth']['utilization'] * 100:.1f}% for ``u_depth`` "
              "(synthesized cells and SRAMs over the partition's area).", ""]

    lines += ["Regions of the top", "------------------", ""]
    regions = [
        ("west strip", (0.0, 0.0, west_edge, depth_box[1])),
        ("east strip", (east_edge, 0.0, width, height)),
        ("hub", hub),
        ("``u_csr`` corner", tuple(csr)),
        ("north band", (depth_box[0], depth_box[3], depth_box[2], height)),
    ]
    lines += table(["region", "x (um)", "y (um)", "width x height (um)"], [
        [name, span(box[0], box[2]), span(box[1], box[3]), f"{um(box[2] - box[0])} x {um(box[3] - box[1])}"]
        for name, box in regions
    ])

    lines += ["Channels", "--------", "", "Gaps between facing partitions, from their places in the top's DEF.", ""]
    lines += table(["between", "x (um)", "y (um)", "width (um)", "kind"], [
        [f"``{a}`` and ``{b}``", span(gap[0], gap[2]), span(gap[1], gap[3]), um(gap_width),
         "hub" if gap_width > targets["CHANNEL"] else "channel"]
        for a, b, gap, gap_width in channels(boxes)
    ])

    lines += ["Keep-out", "--------", ""]
    lines += table(["item", "x (um)", "y (um)", "size (um)"], [
        ["keep-out", span(keepout[0], keepout[2]), span(keepout[1], keepout[3]),
         f"{um(keepout[2] - keepout[0])} x {um(keepout[3] - keepout[1])}"],
        [f"blockage with the {um(halo)} um halo", span(blockage[0], blockage[2]), span(blockage[1], blockage[3]),
         f"{um(blockage[2] - blockage[0])} x {um(blockage[3] - blockage[1])}"],
        ["centre", um(centre[0]), um(centre[1]),
         f"W / 2 = {um(width / 2)}, H / 3 = {um(height / 3)}"],
    ])
    if not routing:
        fail(f"{top.path}: the keep-out has no routing blockage")
    layers = ", ".join(routing[:-1]) + f" and {routing[-1]}" if len(routing) > 1 else routing[0]
    lines += [f"The blockage holds no cells and no routing on {layers}. "
              "Wire segments of the top that cross the keep-out itself:", ""]
    lines += table(["layer", "signal wires", "supply shapes"], [
        [layer, top.over.get(layer, {}).get("signal", 0), top.over.get(layer, {}).get("supply", 0)] for layer in LAYERS
    ])

    for title, design in (("Pins of tsdf_top", top), ("Pins of tsdf_lane", lane), ("Pins of tsdf_depth", depth)):
        lines += [title, "-" * len(title), ""]
        if design is not top:
            lines += ["In the partition's own coordinates, as placed at R0.", ""]
        rows = [[f"``{row['interface']}``" if row["interface"] != "clocks and resets" else row["interface"],
                 row["edge"], row["layers"], row["pins"], span(row["from"], row["to"]),
                 f"{row['pitch']:.3f}" if row["pitch"] is not None else "",
                 f"{row['closest']:.3f}" if row["closest"] is not None else ""]
                for row in pin_groups(design)]
        lines += table(["interface", "edge", "layers", "pins", "span along the edge (um)", "pitch (um)", "closest (um)"], rows)

    lines += ["Bumps and grid", "--------------", ""]
    rows = []
    for net in ("VDD", "VSS"):
        found = bumps[net]["bumps"]
        xs = sorted({x for x, _ in found})
        ys = sorted({y for _, y in found})
        rows.append([net, len(found), f"{len(xs)} x {len(ys)}", span(xs[0], xs[-1]), span(ys[0], ys[-1]),
                     um(grid["m9_pitch"]), bumps[net]["points"]])
    lines += table(["rail", "bumps", "columns x rows", "centres x (um)", "centres y (um)", "pitch (um)",
                    "source points"], rows)
    offsets = ", ".join(um(value) for value in grid["m9_offsets"])
    straps = ", ".join(um(value) for value in grid["bump_straps"])
    lines += [f"A bump is {um(grid['bump_pad'])} um across. Each column has M9 straps "
              f"{um(grid['m9_width'])} um wide at {offsets} um from its centre, and the bump's two source "
              f"points lie on the straps at {straps} um.", ""]
    lines += table(["layer", "rail", "width (um)", "stripes", "first centre (um)", "last centre (um)"], [
        [layer, net, um(stripe_width), count, um(first), um(last)]
        for layer, net, stripe_width, count, first, last in grid_rows(top, grid)
    ])
    lines += [f"M8 rows of one rail repeat every {um(grid['m8_pitch'])} um (y), and M9 straps are "
              "counted by their x centres.", ""]

    text = "\n".join(lines).rstrip("\n") + "\n"
    out = pathlib.Path(out)
    out.parent.mkdir(parents=True, exist_ok=True)
    handle, temporary = tempfile.mkstemp(dir=out.parent, prefix=".floorplan_tables.")
    with os.fdopen(handle, "w") as stream:
        stream.write(text)
    os.replace(temporary, out)


def main():
    parser = argparse.ArgumentParser(description="Floorplan tables from the final DEFs and the outline.")
    parser.add_argument("--build", default=str(ROOT / "build"))
    parser.add_argument("--top")
    parser.add_argument("--lane")
    parser.add_argument("--depth")
    parser.add_argument("--outline")
    parser.add_argument("--grid", default=str(ROOT / "flow/tsdf_top/grid.tcl"))
    parser.add_argument("--targets", default=str(ROOT / "flow/floorplan.py"))
    parser.add_argument("--power", default=str(ROOT / "signoff/tsdf_top.power.toml"))
    parser.add_argument("--label", default="", help="the run that built the DEFs, e.g. 'run 57'")
    parser.add_argument("--out", default=str(ROOT / "doc/floorplan_tables.rst"))
    args = parser.parse_args()
    build = pathlib.Path(args.build)
    paths = {
        "top": pathlib.Path(args.top or build / "tsdf_top/final.def"),
        "lane": pathlib.Path(args.lane or build / "tsdf_lane/final.def"),
        "depth": pathlib.Path(args.depth or build / "tsdf_depth/final.def"),
    }
    try:
        plan = read_outline(args.outline or build / "flow/floorplan.json")
        targets = read_targets(args.targets)
        grid = read_grid(args.grid)
        bumps = read_sources(args.power, grid)
        lane = Def(paths["lane"], ["PINS"])
        depth = Def(paths["depth"], ["PINS"])
        keepout = plan["tsdf_top"]["keepout"]
        halo = targets["KEEPOUT_HALO"]
        inner = (keepout[0] + halo, keepout[1] + halo, keepout[2] - halo, keepout[3] - halo)
        top = Def(paths["top"], ["COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS"], keepout=inner)
        for design, name in ((top, "tsdf_top"), (lane, "tsdf_lane"), (depth, "tsdf_depth")):
            if design.design != name:
                fail(f"{design.path}: design {design.design}, expected {name}")
        check_outline(top, lane, depth, plan, targets)
        inputs = {key: digest(path) for key, path in paths.items()}
        write_tables(args.out, top, lane, depth, plan, targets, grid, bumps, args.label, inputs)
    except RecordError as error:
        sys.exit(f"floorplan_record: {error}")
    print(f"floorplan_record: wrote {args.out}")


if __name__ == "__main__":
    main()
