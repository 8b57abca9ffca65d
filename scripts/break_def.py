#!/usr/bin/env python3
"""usage: break_def.py BUILD OUT_DIR [--stage place|final] [--levels L..]"""

import argparse
import json
import pathlib
import re
import sys

from check_floorplan import MAX_LAYER, layer_number

SIGNAL_PIN = re.compile(r"-\s+\S+\s+\+\s+NET\s+\S+.*\+\s+USE\s+SIGNAL")
CELL = re.compile(r"^(\s*-\s+(\S+)\s+(?!TAPCELL|FILLER|DECAP)[A-Z]\w+_ASAP7_75t_\w+\s.*?\+\s+PLACED\s+)\(\s*-?\d+\s+-?\d+\s*\)")
SEGMENT = re.compile(r"^(\s*(?:NEW|\+\s+ROUTED)\s+)(M\d+)(\s+\(\s*\S+\s+\S+\s*\)\s+\(\s*\S+\s+\S+\s*\)\s*;?\s*)$")
PIN_PAIR = re.compile(r"\(\s*\S+\s+\S+\s*\)")


class Breaker:
    """Copies one DEF and plants the faults that the check must catch."""

    def __init__(self, level, stage, keepout):
        self.level = level
        self.stage = stage
        self.keepout = keepout
        self.faults = []
        self.above = f"M{layer_number(MAX_LAYER[level]) + 1}"
        self.units = None
        self.pin_name = None

    def plant(self, check, name):
        self.faults.append((check, name))

    def run(self, source, target):
        section = None
        net = []
        with open(source) as reader, open(target, "w") as writer:
            for line in reader:
                words = line.split()
                if words[:1] == ["UNITS"]:
                    self.units = int(words[3])
                if words[:1] == ["DIEAREA"]:
                    line = self.die(line)
                if section is None and words and words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                elif words[:2] == ["END", section]:
                    section = None
                elif section == "PINS":
                    line = self.pin(line)
                elif section == "COMPONENTS":
                    line = self.component(line)
                elif section == "NETS" and self.stage == "final":
                    net.append(line)
                    if line.rstrip().endswith(";"):
                        writer.writelines(self.net(net))
                        net = []
                    continue
                writer.write(line)

    def die(self, line):
        # The top's die goes back to the height of the outline before it was made 3:2
        # (598.752 x 395.55 um, W/H = 1.514).
        if self.level != "tsdf_top":
            return line
        numbers = [int(value) for value in re.findall(r"-?\d+", line)]
        if len(numbers) != 4:
            return line
        x1, y1, x2, y2 = numbers
        self.plant("die aspect", "DIEAREA")
        return f"DIEAREA ( {x1} {y1} ) ( {x2} {y1 + round(395.55 * self.units)} ) ;\n"

    def pin(self, line):
        # The lane's first signal pin goes from M4 to M6.
        if self.level != "tsdf_lane" or any(check == "signal pin layers" for check, _ in self.faults):
            return line
        if line.lstrip().startswith("- "):
            self.pin_name = line.split()[1] if SIGNAL_PIN.search(line) else None
        elif self.pin_name and re.search(r"\+\s+LAYER\s+M4\s", line):
            self.plant("signal pin layers", self.pin_name)
            return re.sub(r"(\+\s+LAYER\s+)M4", r"\1M6", line, count=1)
        return line

    def component(self, line):
        # The top's first logic cell goes to the centre of the keep-out.
        if self.level != "tsdf_top" or any(check == "keep-out cells" for check, _ in self.faults):
            return line
        match = CELL.match(line)
        if not match:
            return line
        x1, y1, x2, y2 = self.keepout
        self.plant("keep-out cells", match.group(2))
        centre = f"( {int((x1 + x2) / 2 * self.units)} {int((y1 + y2) / 2 * self.units)} )"
        return match.group(1) + centre + line[match.end():]

    def net(self, lines):
        # The first routed signal net of two or more pins loses its wiring, and the first
        # plain segment of the next one moves one layer above the level's limit.
        routed = [index for index, line in enumerate(lines) if re.match(r"\s*\+\s+ROUTED\s", line)]
        if not routed:
            return lines
        head = "".join(lines[:routed[0]])
        if not re.search(r"\+\s+USE\s+SIGNAL\b", head) or len(PIN_PAIR.findall(re.split(r"\s\+\s", head)[0])) < 2:
            return lines
        name = lines[0].split()[1]
        planted = {check for check, _ in self.faults}
        if "routed nets" not in planted:
            self.plant("routed nets", name)
            return lines[:routed[0]] + ["      ;\n"]
        if "routed layers" not in planted:
            for index, line in enumerate(lines):
                match = SEGMENT.match(line)
                if match:
                    self.plant("routed layers", name)
                    lines[index] = match.group(1) + self.above + match.group(3)
                    break
        return lines


CLEAN = {"setup_wns_ps": 10.0, "setup_tns_ps": 0.0, "hold_wns_ps": 5.0, "unconstrained_endpoints": 0}
MARKER = """  violation type: Short
    srcs: net:_000001_ net:_000002_
    bbox = ( 10.0, 20.0 ) - ( 10.1, 20.1 ) on Layer M2
"""


def write_cases(out, level):
    """Reports of the routed slack gate, each with one fault, and one clean case with a listed fault."""
    cases = [
        ("setup", {"SS": {"setup_wns_ps": -1.5, "setup_tns_ps": -3.0}}, "", "", "routed setup"),
        ("hold", {"FF": {"hold_wns_ps": -0.5}}, "", "", "routed hold"),
        ("unconstrained", {"SS": {"unconstrained_endpoints": 3}}, "", "", "routed unconstrained"),
        ("unconstrained-over", {"FF": {"unconstrained_endpoints": 35}}, "",
         f"{level}-routed-unconstrained  34 endpoints that functional mode does not time\n", "routed unconstrained"),
        ("unconstrained-uncounted", {"SS": {"unconstrained_endpoints": 3}}, "",
         f"{level}-routed-unconstrained  the scan inputs that case analysis cuts\n", "routed unconstrained"),
        ("drc", {}, MARKER, "", "routed drc"),
        ("missing", {"FF": None}, "", "", "reports"),
        ("missing-drc", {}, None, "", "reports"),
        ("drc-unparsed", {}, MARKER + "  an unknown line\n", "", "reports"),
        ("stale", {}, "", f"{level}-routed-setup  no longer failing\n", "routed setup"),
        ("unknown-key", {}, "", f"{level}-routed-slack  misspelt\n", "pending"),
        ("listed", {"SS": {"setup_wns_ps": -1.5, "setup_tns_ps": -3.0, "unconstrained_endpoints": 34}}, MARKER,
         f"{level}-routed-setup  known\n{level}-routed-drc  known\n"
         f"{level}-routed-unconstrained  34 endpoints that functional mode does not time\n", None),
    ]
    listing = []
    for name, changes, drc, pending, fails in cases:
        folder = out / "slack" / name / level
        folder.mkdir(parents=True, exist_ok=True)
        for corner in ("SS", "FF"):
            report = folder / f"final_{corner}.rpt"
            report.unlink(missing_ok=True)
            if changes.get(corner, {}) is None:
                continue
            figures = {**CLEAN, **changes.get(corner, {})}
            report.write_text("".join(f"{key} {value}\n" for key, value in figures.items()))
        (folder / "drc.rpt").unlink(missing_ok=True)
        if drc is not None:
            (folder / "drc.rpt").write_text(drc)
        (folder.parent / "pending").write_text(pending)
        listing.append({"name": name, "build": str(folder.parent), "level": level,
                        "pending": str(folder.parent / "pending"), "fails": fails})
    (out / "slack" / "cases.json").write_text(json.dumps(listing, indent=1) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stage", choices=("place", "final"), default="place")
    parser.add_argument("--levels", nargs="+", default=["tsdf_lane", "tsdf_top"])
    parser.add_argument("build", type=pathlib.Path)
    parser.add_argument("out", type=pathlib.Path)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    plan = json.loads((args.build / "flow" / "floorplan.json").read_text())

    wanted = {"tsdf_lane": ["signal pin layers"], "tsdf_depth": [], "tsdf_top": ["keep-out cells", "die aspect"]}
    listing = {"stage": args.stage, "levels": {}}
    failed = False
    for level in args.levels:
        checks = wanted[level] + (["routed nets", "routed layers"] if args.stage == "final" else [])
        if not checks:
            continue
        breaker = Breaker(level, args.stage, plan["tsdf_top"]["keepout"])
        target = args.out / f"{level}.def"
        try:
            breaker.run(args.build / level / f"{args.stage}.def", target)
        except OSError as error:
            print(f"{level}: cannot copy the layout: {error}")
            return 1
        planted = [check for check, _ in breaker.faults]
        for check, name in breaker.faults:
            print(f"{level}: {check}, {name}")
        if sorted(planted) != sorted(checks):
            print(f"{level}: could not plant {', '.join(sorted(set(checks) - set(planted)))}")
            failed = True
        listing["levels"][level] = {"def": str(target), "faults": breaker.faults}
    (args.out / "faults.json").write_text(json.dumps(listing, indent=1) + "\n")
    if args.stage == "final":
        write_cases(args.out, args.levels[0])
    return 1 if failed or not listing["levels"] else 0


if __name__ == "__main__":
    sys.exit(main())
