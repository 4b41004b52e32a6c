#!/usr/bin/env python3
"""Test runner for the pulse-caller image."""

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "tests"))

from suites import SUITES  # noqa: E402

CLOSING = re.compile(r"^(?:\w+:\s*)?(\d+) passed, (\d+) failed(?:, \d+ skipped)?\s*$")
PYTEST_CLOSING = re.compile(r"^=*\s*(.*\d+ (?:passed|failed).*) in [\d.]+s")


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
    log_path = log_dir / f"{name}.log"
    start = time.time()
    env = dict(os.environ)
    env.setdefault("TMPDIR", "/tmp")
    try:
        result = subprocess.run(
            suite["cmd"], shell=True, cwd=ROOT, env=env,
            stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
            timeout=suite.get("timeout", 600), text=True, errors="replace")
        output = result.stdout
        code = result.returncode
    except subprocess.TimeoutExpired as timeout:
        output = (timeout.stdout or b"").decode(errors="replace") if isinstance(timeout.stdout, bytes) else (timeout.stdout or "")
        output += f"\nTIMEOUT after {suite.get('timeout', 600)} s\n"
        code = -1
    log_path.write_text(output)
    counts = parse_counts(output)
    elapsed = time.time() - start

    # a suite passes only with exit 0 and a closing line with no failure
    if counts is None:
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
    return name, passed, failed, verdict, elapsed, code, log_path


def known_failures():
    # suites that fail today, each listed with its reason in the README's known issues
    path = ROOT / "tests" / "known_failures.txt"
    known = {}
    if path.exists():
        for line in path.read_text().splitlines():
            line = line.strip()
            if line and not line.startswith("#"):
                name, _, reason = line.partition(" ")
                known[name] = reason.strip()
    return known


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("group", nargs="?", default="ci")
    parser.add_argument("--jobs", type=int, default=int(os.environ.get("TEST_JOBS", "6")))
    parser.add_argument("--only", default=None, help="comma-separated suite names")
    args = parser.parse_args()

    selected = [s for s in SUITES if args.group in s["groups"]]
    if args.only:
        wanted = set(args.only.split(","))
        selected = [s for s in SUITES if s["name"] in wanted]
    if not selected:
        print("no suite selected")
        print("0 passed, 1 failed")
        return 1

    log_dir = ROOT / "build" / "test-logs"
    log_dir.mkdir(parents=True, exist_ok=True)
    print(f"running {len(selected)} suites with {args.jobs} jobs, logs in {log_dir}", flush=True)

    total_passed = 0
    total_failed = 0
    failures = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run_suite, s, log_dir) for s in selected]
        for future in concurrent.futures.as_completed(futures):
            name, passed, failed, verdict, elapsed, code, log_path = future.result()
            total_passed += passed
            total_failed += failed
            print(f"[{verdict:>4}] {name}: {passed} passed, {failed} failed, exit {code}, {elapsed:.0f} s", flush=True)
            if verdict != "ok":
                failures.append((name, log_path))

    for name, log_path in failures:
        print(f"--- tail of {name} ({log_path})")
        lines = log_path.read_text(errors="replace").splitlines()
        for line in lines[-25:]:
            print("    " + line)

    # a failure passes the run only when it is a listed known issue
    known = known_failures()
    unexpected = [name for name, _ in failures if name not in known]
    for name, _ in failures:
        if name in known:
            print(f"known failure: {name}: {known[name]}")
    for name in unexpected:
        print(f"unexpected failure: {name}")
    print(f"{total_passed} passed, {total_failed} failed")
    return 0 if not unexpected else 1


if __name__ == "__main__":
    sys.exit(main())
