#!/usr/bin/env python3
"""RTL line coverage report"""

import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CLOSING = re.compile(r"^\d+ passed, (\d+) failed$")


class Tally:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, ok, text):
        if ok:
            self.passed += 1
        else:
            self.failed += 1
        print(f"{'PASS' if ok else 'FAIL'} {text}", flush=True)
        return ok


def relative(name, root):
    path = Path(name)
    if path.is_absolute():
        try:
            return str(path.resolve().relative_to(root))
        except ValueError:
            return name
    return str(Path(name))


def read_info(path, root):
    """Hit count of every line with a coverage point, per source file."""
    files = {}
    current = None
    for line in path.read_text().splitlines():
        if line.startswith("SF:"):
            current = files.setdefault(relative(line[3:], root), {})
        elif line.startswith("DA:") and current is not None:
            number, count = line[3:].split(",")[:2]
            current[int(number)] = max(current.get(int(number), 0), int(count))
        elif line == "end_of_record":
            current = None
    return files


def ranges(numbers, lines):
    """Group the uncovered lines into ranges that no covered line interrupts."""
    spans = []
    position = {number: index for index, number in enumerate(sorted(lines))}
    for number in sorted(numbers):
        if spans and position[spans[-1][1]] == position[number] - 1:
            spans[-1][1] = number
        else:
            spans.append([number, number])
    return [f"{a}" if a == b else f"{a}-{b}" for a, b in spans]


def main(argv=None):
    parser = argparse.ArgumentParser(description="Merge the coverage of every bench run and check the RTL's line coverage")
    parser.add_argument("out", nargs="?", default=str(ROOT / "build" / "coverage"), help="folder coverage.sh wrote")
    parser.add_argument("--root", default=str(ROOT), help="tree the benches were built from")
    parser.add_argument("--threshold", type=float, default=90.0, help="least total line coverage in percent")
    parser.add_argument("--markdown", help="also write the tables to this file")
    options = parser.parse_args(argv)
    out = Path(options.out)
    root = Path(options.root).resolve()
    tally = Tally()
    source = out / "source.txt"
    print(f"coverage of {source.read_text().strip() if source.is_file() else 'an unknown tree'}")

    # Check every run that coverage.sh named
    manifest = out / "runs.txt"
    if not tally.check(manifest.is_file(), f"run list {manifest} exists"):
        print(f"{tally.passed} passed, {tally.failed} failed")
        return 1
    runs = [line.split("\t") for line in manifest.read_text().splitlines() if line.strip()]
    tally.check(len(runs) > 0, f"{len(runs)} bench runs listed")
    data = []
    results = []
    for name, dat in runs:
        result_file = out / "results" / name
        result = result_file.read_text().strip() if result_file.is_file() else "never ended"
        results.append((name, result))
        # A run counts only when it ended with no failed check, because a bench
        # that stops early covers less than its closing line suggests
        closing = CLOSING.match(result)
        ran = bool(closing)
        clean = ran and int(closing.group(1)) == 0
        has_data = Path(dat).is_file() and Path(dat).stat().st_size > 0
        if has_data:
            data.append(dat)
        state = "passed" if clean else ("ran with failed checks" if ran else "did not finish")
        tally.check(clean and has_data, f"{name}: {state} ({result}), "
                                        f"{'coverage data written' if has_data else 'no coverage data'}")

    # Merge the data
    tool = shutil.which("verilator_coverage")
    if not tally.check(tool is not None, "verilator_coverage found") or not data:
        print(f"{tally.passed} passed, {tally.failed} failed")
        return 1
    info = out / "merged.info"
    merge = subprocess.run([tool, "--write", str(out / "merged.dat"), "--write-info", str(info)] + data,
                           capture_output=True, text=True)
    if not tally.check(merge.returncode == 0 and info.is_file(), f"merged {len(data)} coverage files"):
        print(merge.stdout[-2000:] + merge.stderr[-2000:])
        print(f"{tally.passed} passed, {tally.failed} failed")
        return 1
    files = read_info(info, root)

    # Count the lines of the design files only
    design = [line.strip() for line in (root / "flow" / "rtl.f").read_text().splitlines() if line.strip()]
    rows = []
    total_lines = total_hit = 0
    for name in design:
        lines = files.get(name, {})
        hit = sum(1 for count in lines.values() if count > 0)
        missed = [number for number, count in lines.items() if count == 0]
        total_lines += len(lines)
        total_hit += hit
        percent = 100.0 * hit / len(lines) if lines else None
        rows.append((name, len(lines), hit, percent, ranges(missed, lines)))

        # Accept a file without points only if it has no procedural code or is instantiated nowhere
        if not lines:
            text = (root / name).read_text()
            if re.search(r"\balways\w*\b", text):
                modules = re.findall(r"^\s*module\s+(\w+)", text, re.M)
                users = [other for other in design if other != name and any(
                    re.search(rf"^\s*{module}\b", (root / other).read_text(), re.M) for module in modules)]
                tally.check(not users, f"{name}: procedural code but no coverage points, "
                            f"{'instantiated in ' + ', '.join(users) if users else 'instantiated nowhere in the design'}")

    # Print the table
    print(f"{'file':40} {'lines':>6} {'hit':>6} {'cover':>7}")
    for name, lines, hit, percent, _ in rows:
        shown = f"{percent:6.1f}%" if percent is not None else "    n/a"
        print(f"{name:40} {lines:6} {hit:6} {shown}")
    total = 100.0 * total_hit / total_lines if total_lines else 0.0
    print(f"{'total':40} {total_lines:6} {total_hit:6} {total:6.1f}%")

    below = [row for row in rows if row[3] is not None and row[3] < options.threshold]
    print(f"{len(below)} files below {options.threshold:g}%")
    for name, lines, hit, percent, missed in below:
        print(f"  {name} {percent:.1f}%: lines {', '.join(missed)}")

    if options.markdown:
        write_markdown(Path(options.markdown), results, rows, total_lines, total_hit, total, options.threshold)
        print(f"tables written to {options.markdown}")

    tally.check(total_lines > 0 and total >= options.threshold,
                f"total line coverage {total:.1f}% ({total_hit} of {total_lines} lines), threshold {options.threshold:g}%")
    print(f"{tally.passed} passed, {tally.failed} failed")
    return 0 if tally.failed == 0 else 1


def write_markdown(path, results, rows, total_lines, total_hit, total, threshold):
    text = ["| Run | Closing line |", "| --- | --- |"]
    text += [f"| {name} | {result} |" for name, result in results]
    text += ["", "| File | Lines | Hit | Coverage |", "| --- | ---: | ---: | ---: |"]
    for name, lines, hit, percent, _ in rows:
        shown = f"{percent:.1f}%" if percent is not None else "no points"
        text.append(f"| {name} | {lines} | {hit} | {shown} |")
    text.append(f"| total | {total_lines} | {total_hit} | {total:.1f}% |")
    text += ["", "| File | Coverage | Lines not hit |", "| --- | ---: | --- |"]
    for name, lines, hit, percent, missed in rows:
        if missed:
            flag = " (below)" if percent < threshold else ""
            text.append(f"| {name} | {percent:.1f}%{flag} | {', '.join(missed)} |")
    path.write_text("\n".join(text) + "\n")


if __name__ == "__main__":
    sys.exit(main())
