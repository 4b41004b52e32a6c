#!/usr/bin/env python3
"""Planted faults: draw them into tests/mutants.csv, and check that the suites catch each."""

import argparse
import csv
import random
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TABLE = ROOT / "tests" / "mutants.csv"
FIELDS = ["id", "file", "line", "operator", "original", "mutated", "suite", "status"]

# files that may receive a fault, and the suite that must catch it. A file
# takes the first row that names it, so a unit with a bench of its own comes
# before its folder.
TARGETS = [
    ("rtl/net/mac_rx.sv", "", "net_rx"),
    ("rtl/sdram/sdram_test.sv", "", "sdramtest"),
    ("rtl/detector/", ".sv", "lane"),
    ("rtl/sdram/", ".sv", "sdram"),
    ("rtl/common/async_fifo.sv", "", "cdc"),
    ("rtl/net/", ".sv", "net"),
    ("rtl/sensor/", ".sv", "sensor"),
    ("rtl/cornerturn/", ".sv", "cornerturn"),
    ("constraints/pins.lpf", "", "pins"),
    ("flow/timing.lpf", "", "clocks"),
    ("rtl/top/clock_gen.sv", "", "clocks"),
]

# fixed operator list
RTL_SWAPS = [
    ("swap_plus_minus", r"(?<=[\w)\]]) \+ (?=[\w(])", " - "),
    ("swap_minus_plus", r"(?<=[\w)\]]) - (?=[\w(])", " + "),
    ("lt_to_le", r"(?<=\w) < (?=[\w(])(?![^;]*\+\+)", " <= "),
    ("le_to_lt", r" <= ", None),
    ("eq_to_ne", r" == ", " != "),
    ("ne_to_eq", r" != ", " == "),
    ("and_to_or", r" && ", " || "),
    ("or_to_and", r" \|\| ", " && "),
    ("invert_bit", r"1'b0", "1'b1"),
    ("invert_bit_one", r"1'b1", "1'b0"),
]
LPF_OPERATORS = [
    ("move_site", r'(LOCATE COMP "[^"]+" SITE ")([A-Z]\d+)(")', None),
    ("change_io_type", r"IO_TYPE=LVCMOS33", "IO_TYPE=LVCMOS25"),
    ("change_frequency", r"(FREQUENCY PORT \"[^\"]+\" )([\d.]+)", None),
]
PLL_OPERATORS = [
    ("change_divider", r"\.(CLKFB_DIV|CLKOS_CPHASE|CLKOP_DIV)\((\d+)\)", None),
]


def candidate_files():
    files = []
    for path, suffix, suite in TARGETS:
        full = ROOT / path
        if full.is_dir():
            files += [(p, suite) for p in sorted(full.glob("*" + suffix))]
        elif full.exists():
            files.append((full, suite))
    taken = set()
    unique = []
    for path, suite in files:
        if path not in taken:
            taken.add(path)
            unique.append((path, suite))
    return unique


def operators_for(path):
    if path.suffix == ".lpf":
        return LPF_OPERATORS
    if path.name == "clock_gen.sv":
        return PLL_OPERATORS
    return RTL_SWAPS


def comparison_at(line):
    # a "<=" inside parentheses is a comparison, elsewhere it is an assignment
    for match in re.finditer(r" <= ", line):
        before = line[:match.start()]
        if before.count("(") > before.count(")"):
            return match
    return None


def applies(name, pattern, line):
    if name == "le_to_lt":
        return comparison_at(line) is not None
    return re.search(pattern, line) is not None


def apply_operator(name, pattern, replacement, line, rng):
    if name == "le_to_lt":
        match = comparison_at(line)
        return line[:match.start()] + " < " + line[match.end():]
    if name == "move_site":
        # another ball of the package in another row of the grid
        match = re.search(pattern, line)
        site = match.group(2)
        new_site = ("B" if site[0] != "B" else "C") + site[1:]
        return line[:match.start(2)] + new_site + line[match.end(2):]
    if name == "change_frequency":
        match = re.search(pattern, line)
        value = float(match.group(2))
        return line[:match.start(2)] + f"{value * 0.8:g}" + line[match.end(2):]
    if name == "change_divider":
        match = re.search(pattern, line)
        value = int(match.group(2))
        return line[:match.start(2)] + str(value + 1) + line[match.end(2):]
    return re.sub(pattern, replacement, line, count=1)


def is_code(line, path):
    stripped = line.strip()
    if not stripped or stripped.startswith("//") or stripped.startswith("#"):
        return False
    if path.suffix == ".sv" and re.match(r"(module|endmodule|import|localparam|parameter|input|output|logic\s*\[?)", stripped):
        return False
    return True


def draw(count, seed, only_files):
    rows = load()
    rng = random.Random(seed + len(rows))
    pool = []
    for path, suite in candidate_files():
        if only_files and str(path.relative_to(ROOT)) not in only_files:
            continue
        lines = path.read_text().splitlines()
        for number, line in enumerate(lines, 1):
            if not is_code(line, path):
                continue
            for name, pattern, replacement in operators_for(path):
                if applies(name, pattern, line):
                    pool.append((path, suite, number, line, name, pattern, replacement))
    # one fault per suite first so every checker is exercised
    by_suite = {}
    for entry in pool:
        by_suite.setdefault(entry[1], []).append(entry)
    picks = []
    suites = sorted(by_suite)
    rng.shuffle(suites)
    for suite in suites:
        if len(picks) >= count:
            break
        picks.append(rng.choice(by_suite[suite]))
    next_id = 1 + max([int(r["id"]) for r in rows] or [0])
    for path, suite, number, line, name, pattern, replacement in picks:
        mutated = apply_operator(name, pattern, replacement, line, rng)
        rows.append(dict(id=str(next_id), file=str(path.relative_to(ROOT)), line=str(number),
                         operator=name, original=line, mutated=mutated, suite=suite, status="active"))
        print(f"drew {next_id}: {path.relative_to(ROOT)}:{number} {name} -> {suite}")
        next_id += 1
    save(rows)


def load():
    if not TABLE.exists():
        return []
    with TABLE.open() as handle:
        return list(csv.DictReader(handle))


def save(rows):
    with TABLE.open("w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=FIELDS)
        writer.writeheader()
        writer.writerows(rows)


def run(only_suites):
    sys.path.insert(0, str(ROOT / "tests"))
    from suites import SUITES
    commands = {s["name"]: s for s in SUITES}
    rows = [r for r in load() if r["status"] == "active"]
    if only_suites:
        rows = [r for r in rows if r["suite"] in only_suites]
    passed = failed = 0
    if not rows:
        print("no planted fault in the table")
        print("0 passed, 1 failed")
        return 1
    tracked = subprocess.run(["git", "ls-files"], cwd=ROOT, capture_output=True, text=True, check=True).stdout.split()
    for row in rows:
        work = ROOT / "build" / "mutants" / row["id"]
        if work.exists():
            shutil.rmtree(work)
        # copy the tracked tree, then plant the fault
        for name in tracked:
            source = ROOT / name
            if source.is_file():
                target = work / name
                target.parent.mkdir(parents=True, exist_ok=True)
                shutil.copy2(source, target)
        target = work / row["file"]
        lines = target.read_text().splitlines(keepends=True) if target.exists() else []
        # find the drawn line by its text, nearest to where it was drawn
        places = [i + 1 for i, text in enumerate(lines) if text.rstrip("\n") == row["original"]]
        if not places:
            print(f"FAIL: fault {row['id']}: the line drawn in {row['file']} is gone; retire the row and draw again")
            failed += 1
            continue
        number = min(places, key=lambda place: abs(place - int(row["line"])))
        lines[number - 1] = row["mutated"] + "\n"
        target.write_text("".join(lines))
        (work / "build").mkdir(exist_ok=True)
        suite = commands.get(row["suite"])
        if suite is None:
            print(f"FAIL: fault {row['id']}: no suite named {row['suite']}")
            failed += 1
            continue
        print(f"fault {row['id']}: {row['file']}:{number} {row['operator']}, running {row['suite']}", flush=True)
        try:
            result = subprocess.run(suite["cmd"], shell=True, cwd=work, capture_output=True, text=True,
                                    timeout=suite.get("timeout", 600))
            caught = result.returncode != 0
            tail = (result.stdout + result.stderr).strip().splitlines()[-1:] or [""]
        except subprocess.TimeoutExpired:
            caught = False
            tail = ["time-out"]
        if caught:
            print(f"ok:   fault {row['id']} caught by {row['suite']} ({tail[0].strip()})")
            passed += 1
        else:
            print(f"FAIL: fault {row['id']} not caught by {row['suite']} ({tail[0].strip()})")
            failed += 1
        shutil.rmtree(work, ignore_errors=True)
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    draw_parser = sub.add_parser("draw")
    draw_parser.add_argument("--count", type=int, default=3)
    draw_parser.add_argument("--seed", type=int, default=2026)
    draw_parser.add_argument("--files", default="", help="draw only in these files, comma-separated")
    run_parser = sub.add_parser("run")
    run_parser.add_argument("--suites", default="")
    args = parser.parse_args()
    if args.command == "draw":
        draw(args.count, args.seed, [f for f in args.files.split(",") if f])
        return 0
    return run([s for s in args.suites.split(",") if s])


if __name__ == "__main__":
    sys.exit(main())
