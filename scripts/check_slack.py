#!/usr/bin/env python3
"""usage: check_slack.py [--build DIR] [--pending FILE] [--stage place|final] [--levels L..] [--cases FILE]"""

import argparse
import json
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
LEVELS = ("tsdf_lane", "tsdf_depth", "tsdf_top")
FIGURES = ("setup_wns_ps", "hold_wns_ps")
CORNERS = ("SS", "FF")
ROUTED = ("setup", "hold", "drc", "unconstrained")
DRC_LINES = ("violation type:", "srcs:", "bbox =")
LISTED_COUNT = re.compile(r"(\d+) endpoints?\b")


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


def read_drc(path):
    """Violation markers in the router's DRC report, three lines each; an empty report has none."""
    markers, boxes = 0, 0
    for number, line in enumerate(path.read_text().splitlines(), 1):
        text = line.strip()
        if not text:
            continue
        if not text.startswith(DRC_LINES):
            raise ValueError(f"{path}:{number}: unparsed line '{line}'")
        markers += text.startswith("violation type:")
        boxes += text.startswith("bbox =")
    if boxes != markers:
        raise ValueError(f"{path}: {markers} markers but {boxes} boxes")
    return markers


def read_pending(path):
    rows = {}
    for line in path.read_text().splitlines():
        words = line.split(maxsplit=1)
        if words and not words[0].startswith("#"):
            rows[words[0]] = words[1] if len(words) > 1 else ""
    return rows


def routed(build, level, pending):
    folder = pathlib.Path(build) / level
    figures, failing, detail = {}, {}, {}
    try:
        for corner in CORNERS:
            report = folder / f"final_{corner}.rpt"
            figures[corner] = read_report(report)
            for figure in ("setup_wns_ps", "setup_tns_ps", "hold_wns_ps", "unconstrained_endpoints"):
                if figure not in figures[corner] or figures[corner][figure] != figures[corner][figure]:
                    raise ValueError(f"{figure} missing from {report}, or not a number")
        markers = read_drc(folder / "drc.rpt")
    except (OSError, ValueError) as error:
        print(f"FAIL  {level:<11} {'reports':<20} {error}")
        return ["reports"]
    failing["setup"] = any(figures[corner]["setup_wns_ps"] < 0 or figures[corner]["setup_tns_ps"] < 0 for corner in CORNERS)
    detail["setup"] = ", ".join(f"{corner} {figures[corner]['setup_wns_ps']:.1f} ps (TNS {figures[corner]['setup_tns_ps']:.1f})"
                                for corner in CORNERS)
    failing["hold"] = any(figures[corner]["hold_wns_ps"] < 0 for corner in CORNERS)
    detail["hold"] = ", ".join(f"{corner} {figures[corner]['hold_wns_ps']:.1f} ps" for corner in CORNERS)
    failing["drc"] = markers > 0
    detail["drc"] = f"{markers} marker{'' if markers == 1 else 's'}"
    failing["unconstrained"] = any(figures[corner]["unconstrained_endpoints"] > 0 for corner in CORNERS)
    detail["unconstrained"] = ", ".join(f"{corner} {figures[corner]['unconstrained_endpoints']:.0f}" for corner in CORNERS) + " endpoints"

    # The unconstrained row starts with the count that it excuses ("34 endpoints ..."), and
    # passes only while no corner has more. A row without a count excuses nothing.
    key = f"{level}-routed-unconstrained"
    over = False
    if key in pending:
        match = LISTED_COUNT.match(pending[key])
        worst = max(figures[corner]["unconstrained_endpoints"] for corner in CORNERS)
        if not match:
            over = True
            detail["unconstrained"] += ", the row states no count"
        else:
            over = worst > int(match.group(1))
            detail["unconstrained"] += f", {'more than ' if over else ''}{match.group(1)} listed"

    failed = []
    for name in ROUTED:
        key = f"{level}-routed-{name}"
        listed = key in pending
        ok = failing[name] == listed and not (name == "unconstrained" and over)
        state = ("listed" if failing[name] else "listed, stale") if listed else "not listed"
        print(f"{'pass' if ok else 'FAIL'}  {level:<11} {'routed ' + name:<20} {detail[name]}, {key} {state}")
        if not ok:
            failed.append(f"routed {name}")
    return failed


def check_routed(build, levels, pending):
    failed = []
    for level in levels:
        failed += routed(build, level, pending)
        known = {f"{level}-routed-{name}" for name in ROUTED}
        for key in sorted(key for key in pending if key.startswith(f"{level}-routed-") and key not in known):
            print(f"FAIL  {level:<11} {'pending':<20} {key} names no routed figure")
            failed.append("pending")
    print(f"{len(failed)} failed")
    return failed


def check_cases(path):
    # Each case that break_def.py wrote must fail on exactly its own fault, or pass if it names none.
    cases = json.loads(path.read_text())
    if not cases:
        raise ValueError(f"{path} lists no case")
    missed = 0
    for case in cases:
        print(f"== case {case['name']}")
        failed = check_routed(case["build"], [case["level"]], read_pending(pathlib.Path(case["pending"])))
        wanted = [case["fails"]] if case["fails"] else []
        caught = failed == wanted
        print(f"{'caught' if caught else 'MISSED'}  case {case['name']}, wanted {wanted or 'no failure'}, got {failed or 'none'}")
        missed += not caught
    print(f"{len(cases) - missed} of {len(cases)} cases as wanted")
    return missed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=str(ROOT / "build"))
    parser.add_argument("--pending", default=str(ROOT / "signoff" / "pending"))
    parser.add_argument("--stage", choices=("place", "final"), default="place")
    parser.add_argument("--levels", nargs="+", default=list(LEVELS))
    parser.add_argument("--cases", type=pathlib.Path, help="faulty reports from break_def.py, run in place of the build's")
    args = parser.parse_args()

    if args.cases:
        try:
            return 1 if check_cases(args.cases) else 0
        except (OSError, ValueError, KeyError) as error:
            print(f"FAIL  cases: {error!r}")
            return 1
    pending = read_pending(pathlib.Path(args.pending))
    if args.stage == "final":
        return 1 if check_routed(args.build, args.levels, pending) else 0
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
