#!/usr/bin/env python3
"""usage: check_flat.py [--reports DIR] [--pending FILE] [--ideal-clocks]"""

import argparse
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
MODES = ("func", "shift")
CORNERS = ("SS", "FF")
SKEW_LIMIT_PS = 120.0
ROUND_TRIP_CYCLES = 9
DEPTH_PORTS = 8

TIMING_KEYS = {
    "mode": str, "corner": str, "clocks": str,
    "setup_wns_ps": float, "setup_tns_ps": float, "hold_wns_ps": float, "hold_tns_ps": float,
    "unannotated_loaded": int,
    "unconstrained_endpoints": int, "unconstrained_cut": int, "unconstrained_idle": int,
    "unconstrained_open": int,
    "scan_en_setup_ps": str, "scan_en_hold_ps": str,
}
ROUND_TRIP_FIELDS = ("lane", "pipe", "port", "request", "depth", "data", "response", "total")


class ReportError(Exception):
    pass


def lines_of(path):
    if not path.is_file():
        raise ReportError(f"{path} is missing")
    rows = [(number, line.split()) for number, line in enumerate(path.read_text().splitlines(), 1)]
    rows = [(number, words) for number, words in rows if words]
    if not rows:
        raise ReportError(f"{path} is empty")
    return rows


def unparsed(path, number, words):
    return ReportError(f"{path}:{number}: unparsed line '{' '.join(words)}'")


def read_timing(path):
    figures = {}
    for number, words in lines_of(path):
        if len(words) != 2 or words[0] not in TIMING_KEYS or words[0] in figures:
            raise unparsed(path, number, words)
        try:
            figures[words[0]] = TIMING_KEYS[words[0]](words[1])
        except ValueError:
            raise unparsed(path, number, words) from None
    missing = [key for key in TIMING_KEYS if key not in figures]
    if missing:
        raise ReportError(f"{path} lacks {', '.join(missing)}")
    return figures


def read_skew(path):
    skew = {"groups": {}, "unused_port": [], "unregistered_port": []}
    for number, words in lines_of(path):
        key = words[0]
        try:
            if key == "clocks" and len(words) == 2:
                skew[key] = words[1]
            elif key in ("ports", "unused", "unregistered") and len(words) == 2:
                skew[key] = int(words[1])
            elif key in ("unused_port", "unregistered_port") and len(words) == 2:
                skew[key].append(words[1])
            elif key == "group" and len(words) == 5:
                skew["groups"][(words[1], words[2])] = (int(words[3]), float(words[4]))
            elif key == "worst_ps" and len(words) == 2:
                skew[key] = float(words[1])
            elif key == "worst_pair" and len(words) == 3:
                skew[key] = words[1:]
            else:
                raise ValueError
        except ValueError:
            raise unparsed(path, number, words) from None
    for key in ("clocks", "ports", "unused", "unregistered", "worst_ps", "worst_pair"):
        if key not in skew:
            raise ReportError(f"{path} lacks {key}")
    if not skew["groups"] or skew["ports"] <= 0:
        raise ReportError(f"{path} pairs no port register")
    if skew["unregistered"] != len(skew["unregistered_port"]) or skew["unused"] != len(skew["unused_port"]):
        raise ReportError(f"{path}: the port counts disagree with the ports listed")
    if abs(skew["worst_ps"] - max(worst for _, worst in skew["groups"].values())) > 0.05:
        raise ReportError(f"{path}: worst_ps is not the worst group")
    return skew


def read_round_trip(path):
    rows = []
    for number, words in lines_of(path):
        if len(words) != 16 or tuple(words[0::2]) != ROUND_TRIP_FIELDS:
            raise unparsed(path, number, words)
        try:
            row = {"lane": words[1], **{key: int(value) for key, value in zip(ROUND_TRIP_FIELDS[1:], words[3::2])}}
        except ValueError:
            raise unparsed(path, number, words) from None
        rows.append(row)
    return rows


def read_pending(path):
    rows = {}
    for line in path.read_text().splitlines():
        words = line.split(maxsplit=1)
        if words and not words[0].startswith("#"):
            rows[words[0]] = words[1] if len(words) > 1 else ""
    return rows


class Verdict:
    def __init__(self):
        self.failed = 0

    def item(self, ok, session, item, text):
        print(f"{'pass' if ok else 'FAIL'}  {session:<9} {item:<13} {text}")
        self.failed += not ok


def check_timing(verdict, session, mode, corner, timing, pending, ideal_ok):
    if (timing["mode"], timing["corner"]) != (mode, corner):
        verdict.item(False, session, "report", f"holds {timing['mode']} at {timing['corner']}")
    for side in ("setup", "hold"):
        slack = timing[f"{side}_wns_ps"]
        key = f"flat-{side}-{mode}-{corner}"
        listed = key in pending
        # A negative slack passes only while signoff/pending lists it, and a listed
        # row under which nothing fails must go.
        state = "listed" if listed else "not listed"
        verdict.item((slack < 0) == listed, session, side,
                     f"{slack:9.1f} ps, TNS {timing[f'{side}_tns_ps']:.1f} ps, {key} {state}")
    count = timing["unconstrained_endpoints"]
    cut, idle, left = timing["unconstrained_cut"], timing["unconstrained_idle"], timing["unconstrained_open"]
    verdict.item(left == 0 and cut + idle + left == count, session, "unconstrained",
                 f"{left} open, {cut} cut by full false paths, {idle} input ports that drive nothing")
    # Shift mode times scan_en into every scan mux and clock gate, and functional mode holds it at 0.
    enable = (timing["scan_en_setup_ps"], timing["scan_en_hold_ps"])
    if mode == "shift":
        timed = all(re.fullmatch(r"-?\d+(\.\d+)?", value) for value in enable)
        verdict.item(timed, session, "scan_en", f"setup {enable[0]} ps, hold {enable[1]} ps; shift mode must time it")
    else:
        verdict.item(enable == ("untimed", "untimed"), session, "scan_en",
                     f"setup {enable[0]}, hold {enable[1]}; functional mode holds it at 0")
    verdict.item(timing["unannotated_loaded"] == 0, session, "parasitics",
                 f"{timing['unannotated_loaded']} loaded nets without parasitics")
    clocks_ok = timing["clocks"] == "propagated" or (ideal_ok and timing["clocks"] == "ideal")
    verdict.item(clocks_ok, session, "clocks", timing["clocks"])


def check_skew(verdict, session, skew, ideal_ok):
    verdict.item(skew["unregistered"] == 0, session, "port registers",
                 f"{skew['ports'] - skew['unused'] - skew['unregistered']} of {skew['ports']} registered at the pin, "
                 f"{skew['unused']} unused, {skew['unregistered']} not registered")
    for pin in skew["unregistered_port"]:
        print(f"        not registered at the pin: {pin}")
    pairs = sum(count for count, _ in skew["groups"].values())
    if skew["clocks"] == "ideal":
        verdict.item(ideal_ok, session, "skew", f"ideal clocks, so the skew of {pairs} pairs is not measured")
        return
    for (near, far), (count, worst) in sorted(skew["groups"].items()):
        verdict.item(worst <= SKEW_LIMIT_PS, session, "skew", f"{near} to {far}: {worst:.1f} ps worst of {count} pairs")
    near, far = skew["worst_pair"]
    print(f"        worst pair {skew['worst_ps']:.1f} ps: {near} and {far}")


def check_round_trip(verdict, session, rows):
    ports = sorted(row["port"] for row in rows)
    verdict.item(ports == list(range(DEPTH_PORTS)), session, "roundtrip",
                 f"lane pipes reach depth ports {ports}")
    for row in rows:
        parts = (row["request"], row["depth"], row["data"], row["response"])
        whole = min(parts) > 0 and row["total"] == row["request"] + max(row["depth"], row["data"]) + row["response"]
        text = (f"{row['lane']} pipe {row['pipe']}, port {row['port']}: {row['request']} + {row['depth']} "
                f"(data {row['data']}) + {row['response']} = {row['total']} cycles")
        verdict.item(whole and 0 < row["total"] <= ROUND_TRIP_CYCLES, session, "roundtrip", text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", default=str(ROOT / "build" / "flat"))
    parser.add_argument("--pending", default=str(ROOT / "signoff" / "pending"))
    parser.add_argument("--ideal-clocks", action="store_true",
                        help="accept ideal clocks, which leave the skew unmeasured (placed data)")
    args = parser.parse_args()

    pending = read_pending(pathlib.Path(args.pending))
    verdict = Verdict()
    for mode in MODES:
        for corner in CORNERS:
            session = f"{mode}_{corner}"
            folder = pathlib.Path(args.reports) / session
            try:
                timing = read_timing(folder / "timing.rpt")
                lines_of(folder / "paths.rpt")
                check_timing(verdict, session, mode, corner, timing, pending, args.ideal_clocks)
                if mode == "func":
                    check_skew(verdict, session, read_skew(folder / "skew.rpt"), args.ideal_clocks)
                    check_round_trip(verdict, session, read_round_trip(folder / "roundtrip.rpt"))
            except (OSError, ReportError) as error:
                verdict.item(False, session, "report", str(error))
    print(f"{verdict.failed} failed")
    return 1 if verdict.failed else 0


if __name__ == "__main__":
    sys.exit(main())
