#!/usr/bin/env python3
"""usage: break_def.py BUILD OUT_DIR"""

import json
import pathlib
import re
import sys


def main():
    # The top's first standard cell goes to the centre of the keep-out, and the lane's
    # first signal pin from M4 to M6.
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    build, out = pathlib.Path(sys.argv[1]), pathlib.Path(sys.argv[2])
    out.mkdir(parents=True, exist_ok=True)
    plan = json.loads((build / "flow" / "floorplan.json").read_text())
    x1, y1, x2, y2 = plan["tsdf_top"]["keepout"]

    text = (build / "tsdf_top" / "place.def").read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    centre = f"( {int((x1 + x2) / 2 * units)} {int((y1 + y2) / 2 * units)} )"
    pattern = re.compile(r"(- \S+ (?!TAPCELL)[A-Z]\w+_ASAP7_75t_\w+ .*?\+ PLACED )\( -?\d+ -?\d+ \)")
    text, count = pattern.subn(lambda match: match.group(1) + centre, text, count=1)
    (out / "tsdf_top.def").write_text(text)

    text = (build / "tsdf_lane" / "place.def").read_text()
    text, pins = re.subn(r"(\+ USE SIGNAL\s+\+ PORT\s+\+ LAYER )M4", r"\1M6", text, count=1)
    (out / "tsdf_lane.def").write_text(text)
    print(f"moved {count} cell into the keep-out, put {pins} lane pin on M6")
    return 0 if count == 1 and pins == 1 else 1


if __name__ == "__main__":
    sys.exit(main())
