#!/usr/bin/env python3

import json
import math
import re
import sys

# TARGETS
LANE_UTIL = 0.64
DEPTH_UTIL = 0.60
LANE_RAM = (16.72, 42.0)
DEPTH_RAM = (16.72, 84.0)
STRIP = 12.0            # west and east strips
CHANNEL = 12.0          # largest plain channel between partitions
HUB = 48.0
ASPECT = 1.5            # W / H
KEEPOUT = 40.0
KEEPOUT_HALO = 2.0

# LAYOUT RULES
X_GRID = 0.432          # sites, M3 and M5 tracks
ROW = 0.27
Y_GRID = 2.16           # rows and M4 tracks, for the places of partitions
TAP_ROW = 18.036         # 334 sites: a 14 um row between 2 um halos
BACK_GAP = 4.32         # between the pinless edges of two SRAMs
DEPTH_LOGIC_BAND = 16.0 # below the SRAM row, for the request and return logic
LANE_LOGIC_BAND = 30.0  # below the SRAM row of a lane
CSR_MIN = 24.0          # north-west corner beside the AXI pins

# FROZEN OUTLINE
# The outline was fixed at RTL freeze (commit 58f08fa) by the partitions' synthesized cell
# areas below. Later netlists are placed in that outline, and their own utilization in it
# is reported, so an RTL change after the freeze moves no partition and no pin.
FROZEN_CELL_AREA = {"tsdf_lane": 18811.48, "tsdf_depth": 9061.543}


def down(value, grid):
    return math.floor(value / grid + 1e-9) * grid


def up(value, grid):
    return math.ceil(value / grid - 1e-9) * grid


def read_sizes(lefs):
    sizes = {}
    for path in lefs:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = float(words[1]) * float(words[3])
    return sizes


def scan_twin(master):
    """The scan flop that replaces a plain flop after the floorplan."""
    match = re.match(r"DFF([HL])QNx(\d)_(ASAP7_75t_\w+)$", master)
    if not match:
        return master
    edge, drive, library = match.groups()
    return f"SDF{edge}x{drive}_{library}"


def cell_area(netlist, sizes):
    """Cells and area of the netlist's top, counting each kept module once for each instance."""
    header = re.compile(r"^\s*module\s+(\\\S+|[\w$]+)")
    pattern = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[\w$.\[\]]+)\s*\(")
    modules = {}
    order = []
    module = None
    with open(netlist) as handle:
        for line in handle:
            match = header.match(line)
            if match:
                module = match.group(1)
                modules[module] = {"cells": 0, "area": 0.0, "children": []}
                order.append(module)
                continue
            match = pattern.match(line)
            if not match or module is None:
                continue
            master = match.group(1)
            if master in ("module", "input", "output", "inout", "wire", "assign", "endmodule"):
                continue
            if master in sizes:
                if master.startswith("fakeram"):
                    continue
                modules[module]["area"] += sizes.get(scan_twin(master), sizes[master])
                modules[module]["cells"] += 1
            else:
                modules[module]["children"].append(master)

    def total(name):
        entry = modules[name]
        cells, area = entry["cells"], entry["area"]
        for child in entry["children"]:
            if child in modules:
                child_cells, child_area = total(child)
                cells += child_cells
                area += child_area
        return cells, area

    instanced = {child for entry in modules.values() for child in entry["children"]}
    tops = [name for name in order if name not in instanced]
    if len(tops) != 1:
        sys.exit(f"{netlist}: {len(tops)} top modules")
    return total(tops[0])


def lane_width(lane_area, depth_height):
    """Root of 2w + 2 STRIP + HUB = ASPECT (2 A / w + 2 CHANNEL + h_depth)."""
    a = 2.0
    b = 2 * STRIP + HUB - ASPECT * (2 * CHANNEL + depth_height)
    c = -ASPECT * 2 * lane_area
    return (-b + math.sqrt(b * b - 4 * a * c)) / (2 * a)


def depth_min_width():
    return 16 * DEPTH_RAM[0] + 7 * BACK_GAP + 8 * TAP_ROW


def lane_min_height():
    return LANE_RAM[1] + LANE_LOGIC_BAND


def solve(lane_area, depth_area):
    # u_depth is as narrow as its SRAM row allows, so that its logic band is as tall as
    # its area gives: every request and return crosses the row horizontally.
    depth_width = depth_min_width()
    depth_height = max(depth_area / depth_width, DEPTH_RAM[1] + DEPTH_LOGIC_BAND)
    width = lane_width(lane_area, depth_height)
    height = lane_area / width
    if height < lane_min_height():
        height = lane_min_height()
        die_height = 2 * height + 2 * CHANNEL + depth_height
        width = (ASPECT * die_height - 2 * STRIP - HUB) / 2
    die_width = 2 * (STRIP + width) + HUB
    if depth_width > die_width - STRIP - CSR_MIN:
        sys.exit("u_depth does not fit beside u_csr")
    return width, height, depth_width, depth_height


def tcl(value):
    if isinstance(value, dict):
        return "{" + " ".join(f"{key} {tcl(item)}" for key, item in value.items()) + "}"
    if isinstance(value, list):
        return "{" + " ".join(tcl(item) for item in value) + "}"
    return str(value)


def main():
    if len(sys.argv) < 7:
        sys.exit("usage: floorplan.py LANE_NETLIST DEPTH_NETLIST OUT.json OUT.mk OUT.tcl LEF..")
    lane_netlist, depth_netlist, out_json, out_mk, out_tcl = sys.argv[1:6]
    sizes = read_sizes(sys.argv[6:])
    lane_cells, lane_cell_area = cell_area(lane_netlist, sizes)
    depth_cells, depth_cell_area = cell_area(depth_netlist, sizes)
    lane_area = (FROZEN_CELL_AREA["tsdf_lane"] + 4 * LANE_RAM[0] * LANE_RAM[1]) / LANE_UTIL
    depth_area = (FROZEN_CELL_AREA["tsdf_depth"] + 16 * DEPTH_RAM[0] * DEPTH_RAM[1]) / DEPTH_UTIL
    width, height, depth_width, depth_height = solve(lane_area, depth_area)

    # SNAPPING
    # Partition sizes and places sit on a grid common to the rows and to the pin tracks, and
    # snapping rounds the plain channels down, never up.
    lane_w = up(width, X_GRID)
    lane_h = up(max(lane_area / lane_w, height), ROW)
    depth_w = up(depth_width, X_GRID)
    depth_h = up(depth_height, ROW)
    strip = down(STRIP, X_GRID)
    hub = up(HUB, X_GRID)
    upper_y = down(lane_h + CHANNEL, Y_GRID)
    depth_y = down(upper_y + lane_h + CHANNEL, Y_GRID)
    channel = min(upper_y - lane_h, depth_y - upper_y - lane_h)
    die_w = 2 * (strip + lane_w) + hub

    # Snapping the places down takes a few microns out of the height. The die is brought
    # back to 3:2 on the row grid, and the residue lies between u_depth and the north edge,
    # where it is no channel between partitions.
    die_h = max(round(die_w / ASPECT / ROW) * ROW, depth_y + depth_h)

    lanes = {
        "u_lane0": [strip, 0.0, "R0"],
        "u_lane1": [strip, upper_y, "R0"],
        "u_lane2": [die_w - strip - lane_w, 0.0, "MY"],
        "u_lane3": [die_w - strip - lane_w, upper_y, "MY"],
    }
    depth_x = die_w - strip - depth_w
    centre = (die_w / 2, die_h / 3)
    side = KEEPOUT / 2 + KEEPOUT_HALO
    plan = {
        "tsdf_lane": {
            "cells": lane_cells, "cell_area": round(lane_cell_area, 3), "target_area": round(lane_area, 3),
            "width": round(lane_w, 3), "height": round(lane_h, 3),
            "utilization": round((lane_cell_area + 4 * LANE_RAM[0] * LANE_RAM[1]) / (lane_w * lane_h), 4),
        },
        "tsdf_depth": {
            "cells": depth_cells, "cell_area": round(depth_cell_area, 3), "target_area": round(depth_area, 3),
            "width": round(depth_w, 3), "height": round(depth_h, 3),
            "utilization": round((depth_cell_area + 16 * DEPTH_RAM[0] * DEPTH_RAM[1]) / (depth_w * depth_h), 4),
        },
        "tsdf_top": {
            "width": round(die_w, 3), "height": round(die_h, 3), "aspect": round(die_w / die_h, 4),
            "strip": round(strip, 3), "channel": round(channel, 3), "hub": round(hub, 3),
            "north_band": round(die_h - depth_y - depth_h, 3),
            "lanes": {name: [round(x, 3), round(y, 3), orient] for name, (x, y, orient) in lanes.items()},
            "depth": [round(depth_x, 3), round(depth_y, 3), "R0"],
            "csr": [0.0, round(depth_y, 3), round(depth_x, 3), round(die_h, 3)],
            "keepout": [round(centre[0] - side, 3), round(centre[1] - side, 3),
                        round(centre[0] + side, 3), round(centre[1] + side, 3)],
        },
    }
    with open(out_json, "w") as handle:
        json.dump(plan, handle, indent=2)
        handle.write("\n")
    with open(out_mk, "w") as handle:
        for level in ("tsdf_lane", "tsdf_depth", "tsdf_top"):
            entry = plan[level]
            box = f"0 0 {entry['width']} {entry['height']}"
            handle.write(f"{level}_DIE_AREA = {box}\n")
    with open(out_tcl, "w") as handle:
        handle.write(f"set ::floorplan {tcl(plan)}\n")
    print(json.dumps(plan, indent=2))


if __name__ == "__main__":
    main()
