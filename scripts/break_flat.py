#!/usr/bin/env python3
"""usage: break_flat.py REPORTS OUT_DIR"""

import pathlib
import re
import shutil
import sys

SESSIONS = ("func_SS", "func_FF", "shift_SS", "shift_FF")


def edit(path, pattern, replacement):
    text = path.read_text()
    text, count = re.subn(pattern, replacement, text, count=1, flags=re.M)
    if not count:
        sys.exit(f"{path}: nothing matches {pattern}")
    path.write_text(text)


def skew_over_limit(folder):
    for name in ("timing.rpt", "skew.rpt"):
        edit(folder / "func_SS" / name, r"^clocks \w+$", "clocks propagated")
    edit(folder / "func_SS" / "skew.rpt", r"^(group \S+ \S+ \d+) \S+$", r"\1 121.0")
    edit(folder / "func_SS" / "skew.rpt", r"^worst_ps \S+$", "worst_ps 121.0")


def round_trip_of_ten(folder):
    edit(folder / "func_FF" / "roundtrip.rpt", r"response \d+ total \d+$", "response 3 total 10")


def missing_report(folder):
    (folder / "shift_SS" / "timing.rpt").unlink()


def garbled_line(folder):
    edit(folder / "shift_FF" / "timing.rpt", r"^hold_wns_ps .*$", "hold_wns_ps n/a")


def negative_hold(folder):
    edit(folder / "func_FF" / "timing.rpt", r"^hold_wns_ps .*$", "hold_wns_ps -5.0")


def open_endpoint(folder):
    edit(folder / "shift_FF" / "timing.rpt", r"^unconstrained_open \d+$", "unconstrained_open 1")


def unregistered_port(folder):
    edit(folder / "func_SS" / "skew.rpt", r"^unregistered \d+$", "unregistered 1\nunregistered_port u_lane0/rq_seq[0]")


def missing_line(folder):
    edit(folder / "func_SS" / "timing.rpt", r"^setup_wns_ps .*\n", "")


def scan_enable_untimed(folder):
    edit(folder / "shift_SS" / "timing.rpt", r"^scan_en_setup_ps .*$", "scan_en_setup_ps untimed")


def port_twice(folder):
    edit(folder / "func_SS" / "roundtrip.rpt", r"^(lane \S+ pipe \d+) port [1-9]\d* ", r"\1 port 0 ")


# name: (fault, what the failing line must name)
CASES = {
    "skew-over-limit": (skew_over_limit, "func_SS.*skew.*121.0 ps"),
    "round-trip-of-ten": (round_trip_of_ten, "func_FF.*roundtrip.*= 10 cycles"),
    "missing-report": (missing_report, "shift_SS.*report.*missing"),
    "garbled-line": (garbled_line, "shift_FF.*unparsed line"),
    "negative-hold": (negative_hold, "func_FF.*hold.*-5.0 ps"),
    "open-endpoint": (open_endpoint, "shift_FF.*unconstrained.*1 open"),
    "unregistered-port": (unregistered_port, "func_SS.*port registers.*1 not registered"),
    "missing-line": (missing_line, "func_SS.*lacks setup_wns_ps"),
    "port-twice": (port_twice, "func_SS.*roundtrip.*reach depth ports"),
    "scan-enable-untimed": (scan_enable_untimed, "shift_SS.*scan_en.*setup untimed"),
}


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    reports, out = pathlib.Path(sys.argv[1]), pathlib.Path(sys.argv[2])
    shutil.rmtree(out, ignore_errors=True)
    out.mkdir(parents=True)
    for name, (fault, expected) in CASES.items():
        for session in SESSIONS:
            shutil.copytree(reports / session, out / name / session)
        fault(out / name)
    # The make recipe reads a case as two words, so the pattern's spaces become '.'.
    (out / "cases").write_text("".join(f"{name} {expected.replace(' ', '.')}\n" for name, (_, expected) in CASES.items()))
    print(f"{len(CASES)} faulty copies in {out}")


if __name__ == "__main__":
    sys.exit(main())
