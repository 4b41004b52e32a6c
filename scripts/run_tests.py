#!/usr/bin/env python3
"""Test runner for the pulse-caller image."""

import argparse
import concurrent.futures
import os
import re
import runpy
import signal
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

CLOSING = re.compile(r"^(?:\w+:\s*)?(\d+) passed, (\d+) failed(?:, \d+ skipped)?\s*$")
PYTEST_CLOSING = re.compile(r"^=*\s*(.*\d+ (?:passed|failed).*) in [\d.]+s")

DESCRIPTION = """\
Run the test suites of a group and print one closing line for the run.

A failing suite fails the run unless the known-failures file names every
failed check of it. An entry excuses a suite only when each check it names
matches exactly its listed count of output lines and the suite's closing line
counts no other failed check. A time-out, a crash, a missing closing line or
any other failed check of a listed suite fails the run. A named check that
passes fails the run as well, until its entry is removed, because a stale
entry would excuse the same check when it fails again later.
"""


class KnownFailureError(Exception):
    pass


def parse_counts(text):
    # take the last closing line a suite printed
    for line in reversed(text.splitlines()):
        match = CLOSING.match(line.strip())
        if match:
            return int(match.group(1)), int(match.group(2))
        match = PYTEST_CLOSING.search(line)
        if match:
            summary = match.group(1)
            passed = sum(int(n) for n in re.findall(r"(\d+) passed", summary))
            failed = sum(int(n) for n in re.findall(r"(\d+) (?:failed|error|errors)", summary))
            if passed or failed:
                return passed, failed
    return None


def run_suite(suite, log_dir):
    name = suite["name"]
    limit = suite.get("timeout", 600)
    log_path = log_dir / f"{name}.log"
    start = time.time()
    env = dict(os.environ)
    env.setdefault("TMPDIR", "/tmp")

    # Run each suite in a session of its own, so that a time-out stops its
    # simulators too and not only the shell.
    process = subprocess.Popen(
        suite["cmd"], shell=True, cwd=ROOT, env=env, start_new_session=True,
        stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, errors="replace")
    timed_out = False
    try:
        output, _ = process.communicate(timeout=limit)
    except subprocess.TimeoutExpired:
        timed_out = True
        try:
            os.killpg(process.pid, signal.SIGKILL)
        except ProcessLookupError:
            pass
        output, _ = process.communicate()
        output += f"\nTIMEOUT after {limit} s\n"
    code = process.returncode
    log_path.write_text(output)
    counts = parse_counts(output)
    elapsed = time.time() - start

    # a suite passes only with exit 0 and a closing line with no failure
    if timed_out:
        passed, failed = counts or (0, 0)
        failed = max(failed, 1)
        verdict = "FAIL (time-out)"
    elif counts is None:
        passed, failed = 0, 1
        verdict = "FAIL (no closing line)"
    else:
        passed, failed = counts
        if code != 0 and failed == 0:
            failed = 1
        verdict = "ok" if (code == 0 and failed == 0 and passed > 0) else "FAIL"
        if passed == 0 and failed == 0:
            failed = 1
            verdict = "FAIL (ran no test)"
    return dict(name=name, passed=passed, failed=failed, verdict=verdict, elapsed=elapsed,
                code=code, log_path=log_path, output=output, counts=counts,
                timed_out=timed_out, limit=limit)


def load_known_failures(path, suite_names):
    # read blocks of suite, check and reason lines, separated by blank lines
    if not path.exists():
        raise KnownFailureError(f"{path}: no known-failures file")
    known = {}
    entry = None
    for number, raw in enumerate(path.read_text().splitlines(), 1):
        line = raw.strip()
        where = f"{path}:{number}"
        if line.startswith("#"):
            continue
        if not line:
            entry = None
            continue
        key, separator, value = line.partition(":")
        value = value.strip()
        if not separator or not value:
            raise KnownFailureError(f"{where}: cannot parse '{line}'")
        if key == "suite":
            if value in known:
                raise KnownFailureError(f"{where}: suite {value} listed twice")
            if value not in suite_names:
                raise KnownFailureError(f"{where}: no suite named {value}")
            entry = dict(suite=value, checks=[], reason=None, line=number)
            known[value] = entry
        elif entry is None:
            raise KnownFailureError(f"{where}: '{key}' outside a suite entry")
        elif key == "check":
            count, _, pattern = value.partition(" ")
            if not count.isdigit() or int(count) < 1 or not pattern.strip():
                raise KnownFailureError(f"{where}: a check needs a count of at least 1 and a pattern")
            try:
                compiled = re.compile(pattern.strip())
            except re.error as error:
                raise KnownFailureError(f"{where}: bad pattern: {error}")
            entry["checks"].append(dict(count=int(count), pattern=compiled))
        elif key == "reason":
            entry["reason"] = value if entry["reason"] is None else entry["reason"] + " " + value
        else:
            raise KnownFailureError(f"{where}: unknown key '{key}'")

    for name, entry in known.items():
        if not entry["checks"] or not entry["reason"]:
            raise KnownFailureError(f"{path}:{entry['line']}: suite {name} needs at least one check and a reason")
    return known


def unexcused(result, entry):
    # list what the entry does not excuse in a failed suite
    if result["timed_out"]:
        return [f"time-out after {result['limit']} s"]
    code = result["code"]
    if code < 0 or code > 128:
        return [f"crashed with exit {code}"]
    if result["counts"] is None:
        return ["no closing line"]

    problems = []
    lines = [line.strip() for line in result["output"].splitlines()]
    for check in entry["checks"]:
        matched = sum(1 for line in lines if check["pattern"].search(line))
        if matched != check["count"]:
            problems.append(f"'{check['pattern'].pattern}' failed {matched} times, listed {check['count']}")
    named = sum(check["count"] for check in entry["checks"])
    failed = result["counts"][1]
    if failed != named:
        problems.append(f"{failed} failed checks, {named} named")
    return problems


def main():
    parser = argparse.ArgumentParser(description=DESCRIPTION, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("group", nargs="?", default="ci")
    parser.add_argument("--jobs", type=int, default=int(os.environ.get("TEST_JOBS", "6")))
    parser.add_argument("--only", default=None, help="comma-separated suite names")
    parser.add_argument("--suites", type=Path, default=ROOT / "tests" / "suites.py",
                        help="Python file that defines SUITES")
    parser.add_argument("--known", type=Path, default=ROOT / "tests" / "known_failures.txt",
                        help="known-failures file")
    parser.add_argument("--logs", type=Path, default=ROOT / "build" / "test-logs",
                        help="folder for the suite logs")
    args = parser.parse_args()

    # read the suites and the known failures before running anything
    try:
        suites = runpy.run_path(str(args.suites))["SUITES"]
        known = load_known_failures(args.known, {suite["name"] for suite in suites})
    except Exception as error:
        print(f"cannot read the suites or known failures: {error}")
        print("0 passed, 1 failed")
        return 1

    selected = [s for s in suites if args.group in s["groups"]]
    if args.only:
        wanted = set(args.only.split(","))
        selected = [s for s in suites if s["name"] in wanted]
    if not selected:
        print("no suite selected")
        print("0 passed, 1 failed")
        return 1

    log_dir = args.logs
    log_dir.mkdir(parents=True, exist_ok=True)
    print(f"running {len(selected)} suites with {args.jobs} jobs, logs in {log_dir}", flush=True)

    total_passed = 0
    total_failed = 0
    results = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run_suite, s, log_dir) for s in selected]
        for future in concurrent.futures.as_completed(futures):
            result = future.result()
            total_passed += result["passed"]
            total_failed += result["failed"]
            print(f"[{result['verdict']:>4}] {result['name']}: {result['passed']} passed, "
                  f"{result['failed']} failed, exit {result['code']}, {result['elapsed']:.0f} s", flush=True)
            results.append(result)

    failures = [result for result in results if result["verdict"] != "ok"]
    for result in failures:
        print(f"--- tail of {result['name']} ({result['log_path']})")
        for line in result["output"].splitlines()[-25:]:
            print("    " + line)

    # excuse a failure only by the checks its entry names
    bad = 0
    for result in failures:
        name = result["name"]
        if name not in known:
            print(f"unexpected failure: {name}")
            bad += 1
            continue
        problems = unexcused(result, known[name])
        if problems:
            print(f"unexpected failure: {name}, listed but not excused: {'; '.join(problems)}")
            bad += 1
        else:
            print(f"known failure: {name}: {known[name]['reason']}")

    # a listed suite that passes has a stale entry
    for result in results:
        if result["verdict"] == "ok" and result["name"] in known:
            print(f"listed check passed: {result['name']}: every named check passed, remove its entry")
            bad += 1

    print(f"{total_passed} passed, {total_failed} failed")
    return 0 if not bad else 1


if __name__ == "__main__":
    sys.exit(main())
