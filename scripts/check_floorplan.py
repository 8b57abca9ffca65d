#!/usr/bin/env python3
"""usage: check_floorplan.py [--build DIR] [--stage place|final] [--levels L..] [--def LEVEL=FILE..] [--faults FILE]"""

import argparse
import json
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
PLATFORM = pathlib.Path("/opt/orfs/flow/platforms/asap7")

# TARGETS
MACRO_GRID = 2.16        # rows and M4 tracks meet
UTILIZATION = {"tsdf_lane": 0.64, "tsdf_depth": 0.60}
OUTLINE_TOLERANCE = 0.01     # outline from the synthesized netlist, before placement
PLACED_TOLERANCE = (0.01, 0.12)  # placed cells may grow by repair and buffering
# The clock tree and the hold repair after routing add about 2 points (the lane went from
# 64.7% placed to 66.6% routed), so the routed band is the placed one raised by 2 points.
FINAL_TOLERANCE = (0.01, 0.14)
MAX_LAYER = {"tsdf_lane": "M5", "tsdf_depth": "M6", "tsdf_top": "M7"}
MAX_SUPPLY_LAYER = {"tsdf_lane": "M5", "tsdf_depth": "M6", "tsdf_top": "M9"}
CHAINS = {"tsdf_lane": {"clk": 4}, "tsdf_depth": {"clk": 4}, "tsdf_top": {"clk": 3, "aclk": 1}}
SLVT_SHARE = 0.35
CHANNEL = 12.0
ASPECT_TOLERANCE = 0.002   # 3:2 within 0.2%
KEEPOUT_SIDE = 44.0
KEEPOUT_LAYERS = ("M1", "M2", "M3", "M4")
ORIENT = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX", "E": "R90", "W": "R270", "FE": "MX90", "FW": "MY90"}
NO_CHAIN_END = re.compile(r"sync", re.IGNORECASE)
EPSILON = 0.01


class Report:
    def __init__(self):
        self.failed = 0
        self.failures = {}

    def item(self, ok, level, name, detail, culprits=()):
        print(f"{'pass' if ok else 'FAIL'}  {level:<11} {name:<24} {detail}")
        if not ok:
            self.failed += 1
            self.failures[(level, name)] = set(culprits)


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name or "")
    return int(match.group(1)) if match else 99


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in pathlib.Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def lef_layers(path):
    """Highest routing layer named by pins and obstructions of an abstract."""
    layers = re.findall(r"LAYER\s+(M\d+)", pathlib.Path(path).read_text())
    return max((layer_number(layer) for layer in layers), default=0)


def read_tech_vias(path):
    """Routing layers that each via of the technology touches, and the names of its cut layers."""
    vias, cuts = {}, set()
    layer, via = None, None
    for line in pathlib.Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER" and via is None and len(words) == 2:
            layer = words[1]
        elif words[0] == "TYPE" and layer and words[1] == "CUT":
            cuts.add(layer)
        elif words[0] == "VIA" and len(words) >= 2:
            via = words[1]
            vias[via] = []
        elif words[0] == "END" and via and len(words) == 2 and words[1] == via:
            via = None
        elif words[0] == "LAYER" and via:
            vias[via].append(words[1])
    return {name: [layer for layer in layers if layer not in cuts] for name, layers in vias.items()}, cuts


PAREN = re.compile(r"\([^()]*\)")
PAIR = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
PROPERTY = re.compile(r"(?:^|\s)\+\s")
ROUTE_KEYS = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
ROUTE_SKIP = ("RECT", "VIRTUAL", "TAPER", "N", "S", "E", "W", "FN", "FS", "FE", "FW")
ROUTE_SKIP_NEXT = ("MASK", "STYLE", "TAPERRULE")
SECTIONS = ("VIAS", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS")


class Def:
    """A DEF read line by line, so that a routed level of a few hundred MB fits in memory and time."""

    def __init__(self, path, vias=None, cuts=()):
        self.units = None
        self.die = None
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.nets = {}
        self.uses = {}
        self.routed = set()
        self.wire_top = {}
        self.supply_layers = set()
        self.vias = {name: max((layer_number(layer) for layer in layers), default=99) for name, layers in (vias or {}).items()}
        self.cuts = set(cuts)
        self.counts = {}
        self.read(path)

    def read(self, path):
        section, statement, declared, ended = None, [], {}, False
        handlers = {"VIAS": self.via, "COMPONENTS": self.component, "PINS": self.pin, "BLOCKAGES": self.blockage}
        self.net = None
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                if section is None:
                    words = line.split()
                    if not words:
                        continue
                    if words[0] == "UNITS" and len(words) >= 4:
                        self.units = float(words[3])
                    elif words[0] == "DIEAREA":
                        box = PAIR.findall(line)
                        self.die = [int(value) / self.units for pair in box[:2] for value in pair]
                    elif words[0] in SECTIONS:
                        section = words[0]
                        declared[section] = int(words[1])
                        self.counts[section] = 0
                    elif words[:2] == ["END", "DESIGN"]:
                        ended = True
                    continue
                if line.startswith("END ") and line.split()[1] == section:
                    if statement or self.net is not None:
                        raise ValueError(f"{path}:{number}: {section} ends inside a statement")
                    section = None
                    continue
                try:
                    if section == "NETS":
                        self.net_line(line)
                    elif section == "SPECIALNETS":
                        self.special_line(line)
                    else:
                        statement.append(line.strip())
                        if statement[-1].endswith(";"):
                            handlers[section](" ".join(statement))
                            self.counts[section] += 1
                            statement = []
                except (IndexError, KeyError, ValueError) as error:
                    raise ValueError(f"{path}:{number}: {error}: '{line.strip()[:80]}'") from None
        if not ended or section is not None or self.units is None or self.die is None:
            raise ValueError(f"{path}: cut short (no END DESIGN, or no UNITS or DIEAREA)")
        for name in ("COMPONENTS", "PINS", "NETS"):
            if self.counts.get(name) != declared.get(name):
                raise ValueError(f"{path}: {self.counts.get(name)} {name} read, {declared.get(name)} declared")

    # PLACEMENT
    def via(self, entry):
        name = entry.split()[1]
        layers = re.findall(r"\+\s+(?:RECT|POLYGON)\s+(\S+)", entry)
        stack = re.search(r"\+\s+LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", entry)
        if stack:
            layers += stack.groups()
        self.vias[name] = max((layer_number(layer) for layer in layers if layer not in self.cuts), default=99)

    def component(self, entry):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        if match:
            name, master, _, x, y, orient = match.groups()
            self.components[name] = (master, int(x) / self.units, int(y) / self.units, orient)
        else:
            name = re.search(r"-\s+(\S+)\s+(\S+)", entry)
            self.components[name.group(1)] = (name.group(2), None, None, None)

    def pin(self, entry):
        name = re.search(r"-\s+(\S+)", entry)
        use = re.search(r"\+\s+USE\s+(\S+)", entry)
        layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        net = re.search(r"\+\s+NET\s+(\S+)", entry)
        self.pins[name.group(1)] = {
            "use": use.group(1) if use else "SIGNAL",
            "layer": layer.group(1) if layer else None,
            "at": (int(place.group(1)) / self.units, int(place.group(2)) / self.units) if place else None,
            "shape": [int(value) / self.units for value in layer.groups()[1:]] if layer else None,
            "net": net.group(1) if net else None,
        }

    def blockage(self, entry):
        rect = re.search(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if rect:
            layer = re.search(r"-\s+LAYER\s+(\S+)", entry)
            kind = layer.group(1) if layer else ("PLACEMENT" if "PLACEMENT" in entry else "?")
            self.blockages.append((kind, [int(value) / self.units for value in rect.groups()]))

    # WIRING
    def special_line(self, line):
        words = PAREN.sub(" ", line).split()
        for index, word in enumerate(words[:-1]):
            if word in ("ROUTED", "NEW", "FIXED", "COVER", "RECT", "POLYGON"):
                self.supply_layers.add(layer_number(words[index + 1]))
        self.supply_layers.update(self.vias[word] for word in words if word in self.vias)
        if line.lstrip().startswith("- "):
            self.counts["SPECIALNETS"] += 1

    def net_line(self, line):
        text = line.replace(";", " ; ")
        if self.net is None:
            words = text.split(None, 2)
            if not words:
                return
            if words[0] != "-":
                raise ValueError("no net name")
            self.net, self.mode = words[1], "pins"
            self.nets[self.net] = []
            self.uses[self.net] = "SIGNAL"
            self.counts["NETS"] += 1
            text = words[2] if len(words) > 2 else ""
        if self.mode == "pins":
            cut = PROPERTY.search(text)
            head = text[:cut.start()] if cut else text
            self.nets[self.net] += PAIR.findall(head)
            if PAREN.sub(" ", head).split() not in ([], [";"]):
                raise ValueError("unparsed pin list")
            if not cut:
                if head.split()[-1:] == [";"]:
                    self.net = None
                return
            text = text[cut.start():]
        words = PAREN.sub(" ", text).split()
        index, count = 0, len(words)
        while index < count:
            word = words[index]
            if word == ";":
                self.net = None
                if index + 1 < count:
                    raise ValueError("text after the end of a net")
                return
            if word == "+":
                key = words[index + 1]
                index += 2
                if key == "USE":
                    self.uses[self.net] = words[index]
                    index += 1
                    self.mode = "other"
                elif key in ROUTE_KEYS or key == "SHIELD":
                    index += key == "SHIELD"
                    self.mode = "route"
                    self.routed.add(self.net)
                    self.wire(layer_number(words[index]))
                    index += 1
                else:
                    self.mode = "other"
                continue
            if self.mode == "route":
                if word == "NEW":
                    self.wire(layer_number(words[index + 1]))
                    index += 2
                    continue
                if word in ROUTE_SKIP:
                    index += 1
                elif word in ROUTE_SKIP_NEXT:
                    index += 2
                elif word in self.vias:
                    self.wire(self.vias[word])
                    index += 1
                else:
                    raise ValueError(f"unknown via {word}")
                continue
            if self.mode != "other":
                raise ValueError(f"unexpected '{word}'")
            index += 1

    def wire(self, layer):
        if layer > self.wire_top.get(self.net, 0):
            self.wire_top[self.net] = layer


def unescape(name):
    return name.replace("\\", "")


def inside(box, x1, y1, x2, y2):
    return box[0] <= x1 + EPSILON and box[1] <= y1 + EPSILON and box[2] >= x2 - EPSILON and box[3] >= y2 - EPSILON


def component_box(entry, sizes):
    master, x, y, orient = entry
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def check_layers(report, level, layout, config):
    setting = re.search(r"MAX_ROUTING_LAYER\s*=\s*(\S+)", config)
    value = setting.group(1) if setting else None
    report.item(value == MAX_LAYER[level], level, "max routing layer",
                f"flow setting {value}, target {MAX_LAYER[level]}")
    limit = layer_number(MAX_LAYER[level])
    signal = {name: layer_number(pin["layer"]) for name, pin in layout.pins.items() if pin["use"] == "SIGNAL"}
    highest = max(signal.values(), default=99)
    report.item(highest <= limit, level, "signal pin layers", f"highest M{highest}, limit {MAX_LAYER[level]}",
                [name for name, layer in signal.items() if layer > limit])
    supply = max(layout.supply_layers, default=0)
    report.item(0 < supply <= layer_number(MAX_SUPPLY_LAYER[level]), level, "supply layers",
                f"highest M{supply}, limit {MAX_SUPPLY_LAYER[level]}")


def check_wiring(report, level, layout):
    limit = layer_number(MAX_LAYER[level])
    high = sorted(name for name, layer in layout.wire_top.items() if layer > limit)
    highest = max(layout.wire_top.values(), default=0)
    report.item(bool(layout.wire_top) and not high, level, "routed layers",
                f"highest M{highest} on {len(layout.wire_top)} wired nets, limit {MAX_LAYER[level]}" +
                (f", {len(high)} above: " + ", ".join(high[:4]) if high else ""), high)
    wanted = [name for name, members in layout.nets.items()
              if len(members) >= 2 and layout.uses[name] not in ("POWER", "GROUND")]
    open_nets = sorted(name for name in wanted if name not in layout.routed)
    report.item(bool(wanted) and not open_nets, level, "routed nets",
                f"{len(wanted) - len(open_nets)} of {len(wanted)} nets of two or more pins routed" +
                (": missing " + ", ".join(open_nets[:4]) if open_nets else ""), open_nets)


def check_slvt(report, level, layout, sizes):
    cells = [master for master, *_ in layout.components.values()
             if master in sizes and not master.startswith(("TAPCELL", "FILLER", "DECAP")) and "fakeram" not in master
             and master not in ("tsdf_lane", "tsdf_depth")]
    share = sum(1 for master in cells if master.endswith("_SL")) / max(len(cells), 1)
    report.item(bool(cells) and share <= SLVT_SHARE, level, "slvt share",
                f"{100 * share:.1f}% of {len(cells)} cells, limit {100 * SLVT_SHARE:.0f}%")


def check_utilization(report, level, layout, sizes, plan, tolerance):
    target = UTILIZATION[level]
    outline = plan[level]["utilization"]
    report.item(abs(outline - target) <= OUTLINE_TOLERANCE, level, "outline utilization",
                f"{100 * outline:.1f}% from synthesis, target {100 * target:.0f}% +-{100 * OUTLINE_TOLERANCE:.0f}")
    area = 0.0
    for name, entry in layout.components.items():
        master = entry[0]
        if master.startswith(("FILLER", "DECAP")):
            continue
        width, height = sizes[master]
        area += width * height
    die = (layout.die[2] - layout.die[0]) * (layout.die[3] - layout.die[1])
    placed = area / die
    low, high = tolerance
    report.item(target - low <= placed <= target + high, level, "placed utilization",
                f"{100 * placed:.1f}% with taps and repair, allowed {100 * (target - low):.0f} to {100 * (target + high):.0f}%")


def check_placed(report, level, layout):
    unplaced = [name for name, entry in layout.components.items() if entry[1] is None]
    report.item(not unplaced, level, "every cell placed", f"{len(unplaced)} unplaced")


def edge_of(pin, die):
    """The die edge that a pin's shape touches; shapes are taken as drawn at orientation N."""
    x, y = pin["at"]
    x1, y1, x2, y2 = pin["shape"] or (0, 0, 0, 0)
    box = (x + x1, y + y1, x + x2, y + y2)
    if abs(box[0] - die[0]) < EPSILON:
        return "west"
    if abs(box[2] - die[2]) < EPSILON:
        return "east"
    if abs(box[1] - die[1]) < EPSILON:
        return "south"
    if abs(box[3] - die[3]) < EPSILON:
        return "north"
    return "inside"


def check_pins(report, level, layout, rules):
    for patterns, side, layers, span in rules:
        names = [name for name, pin in layout.pins.items() if pin["use"] == "SIGNAL"
                 and any(re.fullmatch(pattern, name) for pattern in patterns)]
        wrong = []
        for name in names:
            pin = layout.pins[name]
            if pin["at"] is None:
                wrong.append(f"{name} unplaced")
                continue
            edge = edge_of(pin, layout.die)
            along = pin["at"][0] if side in ("north", "south") else pin["at"][1]
            if edge != side or pin["layer"] not in layers or (span and not span[0] - EPSILON <= along <= span[1] + EPSILON):
                wrong.append(f"{name} {edge} {pin['layer']} at {along:.2f}")
        label = "|".join(patterns)
        detail = f"{len(names)} pins {side} on {'/'.join(layers)}"
        if span:
            detail += f" within {span[0]:.1f}-{span[1]:.1f}"
        if wrong:
            detail += ": " + ", ".join(wrong[:4])
        report.item(bool(names) and not wrong, level, f"pins {label[:16]}", detail)


def check_macros(report, level, layout, sizes, master, count, orients):
    rams = sorted(((entry[1], name, entry) for name, entry in layout.components.items() if entry[0] == master),
                  key=lambda item: item[0])
    report.item(len(rams) == count, level, "macro count", f"{len(rams)} {master}, {count} wanted")
    found = [ORIENT.get(entry[3], entry[3]) for _, _, entry in rams]
    wanted = [orients[index % len(orients)] for index in range(len(rams))]
    report.item(found == wanted, level, "macro orientations", f"west to east {' '.join(found)}")
    # The macro placer puts each SRAM on the 2.16 um grid where rows and M4 tracks meet, so
    # its top edge may stand up to one grid step below the die's.
    tops = {round(component_box(entry, sizes)[3], 3) for _, _, entry in rams}
    gaps = [layout.die[3] - top for top in tops]
    report.item(len(tops) == 1 and all(0 <= gap < MACRO_GRID for gap in gaps), level, "macros on north edge",
                f"top edges {sorted(tops)}, die {layout.die[3]:.3f}")


def trace_chains(layout):
    """Chains from scan input ports through SI and QN to scan output ports, across buffers."""
    by_pin = {}
    for net, members in layout.nets.items():
        for inst, pin in members:
            by_pin[(unescape(inst), pin)] = net
    masters = {unescape(name): entry[0] for name, entry in layout.components.items()}

    def step(net):
        # The next scan flop or scan output behind a net, through buffers and inverters.
        frontier, seen = [net], set()
        while frontier:
            current = frontier.pop(0)
            if current in seen:
                continue
            seen.add(current)
            members = layout.nets.get(current, [])
            for inst, pin in members:
                if inst == "PIN" and pin.startswith("scan_out"):
                    return ("out", pin)
                if pin == "SI":
                    return ("flop", unescape(inst))
            for inst, pin in members:
                master = masters.get(unescape(inst), "")
                if pin == "A" and master.startswith(("BUF", "INV", "HB", "CKINV", "CKBUF")):
                    following = by_pin.get((unescape(inst), "Y"))
                    if following:
                        frontier.append(following)
        return (None, None)

    chains = []
    for name, pin in layout.pins.items():
        if not re.fullmatch(r"scan_in\[\d+\]", name) or not pin["net"]:
            continue
        flops = []
        net = pin["net"]
        end = None
        while net:
            kind, target = step(net)
            if kind == "flop" and target not in flops:
                flops.append(target)
                net = by_pin.get((target, "QN"))
                continue
            end = target if kind == "out" else None
            break
        chains.append((name, end, flops))
    return chains


def check_scan(report, level, layout, build):
    chains = [chain for chain in trace_chains(layout) if chain[2]]
    ended = [chain for chain in chains if chain[1]]
    wanted = sum(CHAINS[level].values())
    report.item(len(ended) == wanted and len(chains) == wanted, level, "scan chains",
                f"{len(ended)} stitched from scan_in to scan_out, {wanted} wanted")
    flops = [name for name, entry in layout.components.items() if entry[0].startswith("SDF")]
    covered = sum(len(chain[2]) for chain in ended)
    report.item(covered == len(flops) and covered > 0, level, "scan coverage",
                f"{covered} of {len(flops)} scan flops in chains")
    bad_end = [chain[2][-1] for chain in ended if NO_CHAIN_END.search(chain[2][-1])]
    report.item(not bad_end, level, "chain ends", f"{len(bad_end)} end on a synchronizer" if bad_end else "none ends on a synchronizer")
    record = build / level / "scan_chains.txt"
    clocks = {}
    for line in record.read_text().splitlines():
        match = re.search(r"clock (\S+) .* flops (\d+)", line)
        if match:
            clocks[match.group(1)] = clocks.get(match.group(1), 0) + 1
    report.item(clocks == CHAINS[level], level, "chains by clock", f"{clocks}, wanted {CHAINS[level]}")
    if level == "tsdf_top":
        # The constraints time scan_in[23] and scan_out[23] on aclk.
        ports = re.findall(r"clock aclk in (\S+) out (\S+)", record.read_text())
        report.item(ports == [("scan_in[23]", "scan_out[23]")], level, "aclk chain ports", f"{ports}")


def check_top(report, layout, sizes, plan):
    level = "tsdf_top"
    top = plan[level]
    boxes = {}
    for name, orient in (("u_lane0", "R0"), ("u_lane1", "R0"), ("u_lane2", "MY"), ("u_lane3", "MY"), ("u_depth", "R0")):
        entry = layout.components.get(name)
        if not entry or entry[1] is None:
            report.item(False, level, f"partition {name}", "missing or unplaced")
            continue
        boxes[name] = component_box(entry, sizes)
        found = ORIENT.get(entry[3], entry[3])
        report.item(found == orient, level, f"orientation {name}", f"{found}, wanted {orient}")
    if len(boxes) < 5:
        return
    gaps = {
        "lane0 to lane1": boxes["u_lane1"][1] - boxes["u_lane0"][3],
        "lane2 to lane3": boxes["u_lane3"][1] - boxes["u_lane2"][3],
        "lane1 to depth": boxes["u_depth"][1] - boxes["u_lane1"][3],
        "lane3 to depth": boxes["u_depth"][1] - boxes["u_lane3"][3],
        "west strip": boxes["u_lane0"][0] - layout.die[0],
        "east strip": layout.die[2] - boxes["u_lane2"][2],
        "depth to east edge": layout.die[2] - boxes["u_depth"][2],
    }
    for name, gap in gaps.items():
        report.item(0 <= gap <= CHANNEL + EPSILON, level, f"channel {name}", f"{gap:.3f} um, at most {CHANNEL:.0f}")
    hub = boxes["u_lane2"][0] - boxes["u_lane0"][2]
    report.item(abs(hub - top["hub"]) < EPSILON and hub >= KEEPOUT_SIDE, level, "hub width", f"{hub:.3f} um")
    width, height = layout.die[2] - layout.die[0], layout.die[3] - layout.die[1]
    report.item(abs(width / height / 1.5 - 1) <= ASPECT_TOLERANCE, level, "die aspect",
                f"{width:.3f} x {height:.3f} um, {width / height:.4f}", ["DIEAREA"])

    # KEEP-OUT
    centre = (width / 2, height / 3)
    box = (centre[0] - KEEPOUT_SIDE / 2, centre[1] - KEEPOUT_SIDE / 2, centre[0] + KEEPOUT_SIDE / 2, centre[1] + KEEPOUT_SIDE / 2)
    inside_cells = []
    for name, entry in layout.components.items():
        if entry[1] is None:
            continue
        cell = component_box(entry, sizes)
        if cell[0] < box[2] - EPSILON and cell[2] > box[0] + EPSILON and cell[1] < box[3] - EPSILON and cell[3] > box[1] + EPSILON:
            inside_cells.append(name)
    report.item(not inside_cells, level, "keep-out cells",
                f"{len(inside_cells)} cells in {box[0]:.2f},{box[1]:.2f} {box[2]:.2f},{box[3]:.2f}" +
                (": " + ", ".join(inside_cells[:3]) if inside_cells else ""), inside_cells)
    for kind in ("PLACEMENT",) + KEEPOUT_LAYERS:
        covered = any(found == kind and inside(rect, *box) for found, rect in layout.blockages)
        report.item(covered, level, f"keep-out blockage {kind}", "covers the 44 um box" if covered else "missing")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", type=pathlib.Path, default=ROOT / "build")
    parser.add_argument("--levels", nargs="+", default=["tsdf_lane", "tsdf_depth", "tsdf_top"])
    parser.add_argument("--stage", choices=("place", "final"), default="place")
    parser.add_argument("--def", dest="defs", nargs="*", default=[], help="LEVEL=FILE in place of the stage's DEF")
    parser.add_argument("--faults", type=pathlib.Path, help="list of planted faults from break_def.py, each of which must fail")
    args = parser.parse_args()
    overrides = dict(item.split("=", 1) for item in args.defs)
    faults = {}
    if args.faults:
        try:
            planted = json.loads(args.faults.read_text())
        except (OSError, ValueError) as error:
            print(f"FAIL  all         planted faults           cannot read: {error}")
            return 1
        if planted.get("stage") != args.stage or not planted.get("levels"):
            print(f"FAIL  all         planted faults           stage {planted.get('stage')} or no level, checking {args.stage}")
            return 1
        args.levels = list(planted["levels"])
        overrides.update({level: entry["def"] for level, entry in planted["levels"].items()})
        faults = {(level, check): name for level, entry in planted["levels"].items() for check, name in entry["faults"]}
    tolerance = PLACED_TOLERANCE if args.stage == "place" else FINAL_TOLERANCE
    report = Report()
    lefs = [PLATFORM / "lef" / name for name in ("asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
                                                  "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x64.lef", "fakeram_256x128.lef")]
    try:
        plan = json.loads((args.build / "flow" / "floorplan.json").read_text())
        vias, cuts = read_tech_vias(PLATFORM / "lef" / "asap7_tech_1x_201209.lef")
    except (OSError, ValueError) as error:
        report.item(False, "all", "outline", f"cannot read: {error}")
        return 1
    for level in args.levels:
        try:
            abstracts = [args.build / part / "abstract" / f"{part}.lef" for part in ("tsdf_lane", "tsdf_depth")]
            sizes = read_lef_sizes(lefs + ([path for path in abstracts] if level == "tsdf_top" else []))
            layout = Def(overrides.get(level, args.build / level / f"{args.stage}.def"), vias, cuts)
            config = (ROOT / "flow" / level / "config.mk").read_text()
            check_placed(report, level, layout)
            check_layers(report, level, layout, config)
            if args.stage == "final":
                check_wiring(report, level, layout)
            check_slvt(report, level, layout, sizes)
            if level == "tsdf_lane":
                check_utilization(report, level, layout, sizes, plan, tolerance)
                check_macros(report, level, layout, sizes, "fakeram_256x64", 4, ["MY", "R0"])
                check_pins(report, level, layout, [([r".*"], "east", ["M4"], None)])
            elif level == "tsdf_depth":
                check_utilization(report, level, layout, sizes, plan, tolerance)
                check_macros(report, level, layout, sizes, "fakeram_256x128", 16, ["MY", "R0"])
                centre = (layout.die[2] - layout.die[0]) / 2
                check_pins(report, level, layout, [
                    ([r"rq_.*", r"rs_.*"], "south", ["M5"], (centre - 64, centre + 64)),
                    ([r"cf_.*", r"win_.*"], "south", ["M5"], (centre - 110, centre - 66)),
                    ([r"dl_.*"], "east", ["M4"], None),
                ])
            else:
                check_top(report, layout, sizes, plan)
                width = layout.die[2] - layout.die[0]
                hub = plan["tsdf_top"]["hub"]
                csr_east = plan["tsdf_top"]["csr"][2]
                check_pins(report, level, layout, [
                    ([r"bi_.*", r"bo_.*"], "west", ["M4", "M6"], None),
                    ([r"di_.*"], "east", ["M4", "M6"], None),
                    ([r"s_axi_.*", r"irq"], "north", ["M5", "M7"], (0, csr_east)),
                    ([r"clk", r"aclk", r"rst_n", r"aresetn", r"scan_.*"], "south", ["M5", "M7"],
                     ((width - hub) / 2, (width + hub) / 2)),
                ])
                for part in ("tsdf_lane", "tsdf_depth"):
                    highest = lef_layers(args.build / part / "abstract" / f"{part}.lef")
                    report.item(highest <= layer_number(MAX_SUPPLY_LAYER[part]), part, "abstract layers",
                                f"highest M{highest}, limit {MAX_SUPPLY_LAYER[part]}")
            check_scan(report, level, layout, args.build)
        except (OSError, KeyError, ValueError, AttributeError) as error:
            report.item(False, level, "readable inputs", f"cannot read: {type(error).__name__}: {error}")
    print(f"{report.failed} failed")
    if faults:
        missed = 0
        for (level, check), name in faults.items():
            caught = name in report.failures.get((level, check), ())
            print(f"{'caught' if caught else 'MISSED'}  {level:<11} {check:<24} {name}")
            missed += not caught
        print(f"{len(faults) - missed} of {len(faults)} planted faults caught")
        return 1 if missed else 0
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
