#!/usr/bin/env python3
"""Planted faults in the logs of finished network receive cases"""

import argparse
import json
import os
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(ROOT))

from tb.top import net_checks  # noqa: E402
from tb.top.run import Tally, parse_received  # noqa: E402

BUILD = ROOT / os.environ.get("TOP_BUILD", "build/top_tb")


class Quiet(Tally):
    def __init__(self, show):
        super().__init__()
        self.show = show

    def check(self, ok, text):
        self.passed += ok
        self.failed += not ok
        if self.show and not ok:
            print(f"    caught: {text}", flush=True)
        return ok


def lines_of(case):
    path = BUILD / "cases" / case / "received.txt"
    return path.read_text().splitlines() if path.exists() else None


def drop_record(lines):
    records = [i for i, line in enumerate(lines) if line.startswith("R ")]
    return lines[:records[len(records) // 2]] + lines[records[len(records) // 2] + 1:]


def flag_records(lines):
    return lines + ["M records_lost 0 90 0"]


def clear_cut_flags(lines):
    out = []
    for line in lines:
        parts = line.split()
        if parts and parts[0] == "T":
            parts[5] = f"{int(parts[5], 16) & ~1:02x}"
            line = " ".join(parts)
        out.append(line)
    return out


def miscount_cut(lines):
    out = []
    for line in lines:
        parts = line.split()
        if parts and parts[0] == "M" and parts[1] == "trace_counts":
            parts[4] = str(int(parts[4]) + 1)
            line = " ".join(parts)
        out.append(line)
    return out


def trace_inside_pause(lines):
    """A datagram for a frame that the pause must skip, copied from a whole one."""
    run = parse_received_lines(lines)
    pause = [mark for mark in run["marks"] if mark[0] == "pause"][0]
    middle = (int(pause[3]) + int(pause[4])) // 2
    frame = max(n for n, (start, _) in run["frames"].items() if start <= middle)
    whole = next(line for line in lines if line.startswith("T "))
    parts = whole.split()
    parts[2] = str(frame)
    return lines + [" ".join(parts)]


def lose_early_trace(lines):
    """The trace of the frame in progress when the pause starts goes missing."""
    run = parse_received_lines(lines)
    pause = [mark for mark in run["marks"] if mark[0] == "pause"][0]
    frame = max(n for n, (start, _) in run["frames"].items() if start <= int(pause[3]))
    return [line for line in lines if not (line.startswith("T ") and line.split()[2] == str(frame))]


def miscount_abandoned(lines):
    out = []
    for line in lines:
        parts = line.split()
        if parts and parts[0] == "M" and parts[1] == "abandoned":
            parts[2] = str(int(parts[2]) + 1)
            line = " ".join(parts)
        out.append(line)
    return out


def parse_received_lines(lines):
    path = BUILD / "net_plants.txt"
    path.write_text("\n".join(lines) + "\n")
    return parse_received(path)


# case, check, plant
PLANTS = [
    ("pause_short", {"kind": "records_kept"}, drop_record),
    ("pause_short", {"kind": "records_kept"}, flag_records),
    ("link_overload", {"kind": "trace_loss", "trace_wells": 384}, clear_cut_flags),
    ("link_overload", {"kind": "trace_loss", "trace_wells": 384}, miscount_cut),
    ("pause_max", {"kind": "pause_trace", "trace_wells": 384}, trace_inside_pause),
    ("pause_max", {"kind": "pause_trace", "trace_wells": 384}, lose_early_trace),
    ("pause_max", {"kind": "abandoned"}, miscount_abandoned),
]


def main(argv=None):
    parser = argparse.ArgumentParser(description="Plant faults in the logs of the network receive cases")
    parser.parse_args(argv)
    tally = Tally()
    for case, check, plant in PLANTS:
        lines = lines_of(case)
        if not tally.check(lines is not None, f"{case}: run log present for {plant.__name__}"):
            continue
        spec = json.loads((BUILD / "cases" / case / "spec.json").read_text())

        # the check must pass on the log as it is, and fail on the plant
        clean, planted = Quiet(False), Quiet(True)
        net_checks.check(check["kind"], check, clean, parse_received_lines(lines), spec, case, lambda text: None)
        print(f"  {case}: {plant.__name__}", flush=True)
        net_checks.check(check["kind"], check, planted, parse_received_lines(plant(lines)), spec, case,
                         lambda text: None)
        tally.check(clean.failed == 0 and planted.failed > 0,
                    f"{case}: {check['kind']} passes on the run log ({clean.failed} failed) and fails on "
                    f"{plant.__name__} ({planted.failed} failed)")
    print(f"{tally.passed} passed, {tally.failed} failed")
    return 0 if tally.failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
