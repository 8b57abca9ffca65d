#!/usr/bin/env python3
"""usage: check_slack.py [--build DIR] [--pending FILE] [--levels L..]"""

import argparse
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
LEVELS = ("tsdf_lane", "tsdf_depth", "tsdf_top")
FIGURES = ("setup_wns_ps", "hold_wns_ps")


def read_report(path):
    figures = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if len(words) != 2:
            raise ValueError(f"{path}:{number}: unparsed line '{line}'")
        figures[words[0]] = float(words[1])
    return figures


def read_pending(path):
    rows = {}
    for line in path.read_text().splitlines():
        words = line.split(maxsplit=1)
        if words and not words[0].startswith("#"):
            rows[words[0]] = words[1] if len(words) > 1 else ""
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=str(ROOT / "build"))
    parser.add_argument("--pending", default=str(ROOT / "signoff" / "pending"))
    parser.add_argument("--levels", nargs="+", default=list(LEVELS))
    args = parser.parse_args()

    pending = read_pending(pathlib.Path(args.pending))
    failed = 0
    for level in args.levels:
        report = pathlib.Path(args.build) / level / "place.rpt"
        try:
            figures = read_report(report)
        except (OSError, ValueError) as error:
            print(f"FAIL  {level:<11} report      {error}")
            failed += 1
            continue
        for figure in FIGURES:
            key = f"{level}-placed-{figure.split('_')[0]}"
            if figure not in figures:
                print(f"FAIL  {level:<11} {figure:<13} missing from {report}")
                failed += 1
                continue
            slack = figures[figure]
            listed = key in pending
            # A negative slack passes only while signoff/pending lists it, and a listed
            # row under which nothing fails must go.
            ok = (slack < 0) == listed
            state = "listed" if listed else "not listed"
            print(f"{'pass' if ok else 'FAIL'}  {level:<11} {figure:<13} {slack:9.1f} ps, {key} {state}")
            failed += not ok
    print(f"{failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
