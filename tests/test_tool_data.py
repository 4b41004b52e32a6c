#!/usr/bin/env python3
# Tool data lookup tests

import os
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "tool_data.py"


def lookup(tool, env):
    result = subprocess.run([sys.executable, str(SCRIPT), tool], capture_output=True, text=True, env=env, timeout=60)
    return result.returncode, result.stdout.strip(), result.stderr.strip()


def main():
    passed = failed = 0

    def check(ok, text, detail=""):
        nonlocal passed, failed
        print(f"{'PASS' if ok else 'FAIL'} {text}" + (f" ({detail})" if detail and not ok else ""))
        passed += ok
        failed += not ok

    base = dict(os.environ)
    base.pop("TRELLIS_DB", None)

    # Find both folders from the installed tools
    status, folder, error = lookup("yosys", base)
    check(status == 0 and (Path(folder) / "ecp5" / "cells_sim.v").is_file(), f"Yosys data found at {folder}", error)
    status, folder, error = lookup("trellis", base)
    check(status == 0 and (Path(folder) / "devices.json").is_file(), f"Trellis database found at {folder}", error)
    trellis = folder

    # Honour TRELLIS_DB
    status, folder, error = lookup("trellis", dict(base, TRELLIS_DB=trellis))
    check(status == 0 and folder == trellis, "TRELLIS_DB naming the database is taken", error)

    # Fail on a wrong setting, naming it
    with tempfile.TemporaryDirectory() as empty:
        status, _, error = lookup("trellis", dict(base, TRELLIS_DB=empty))
        check(status != 0 and "TRELLIS_DB" in error, "TRELLIS_DB naming an empty folder fails", error)

        fake = Path(empty) / "yosys-config"
        fake.write_text(f"#!/bin/sh\necho {empty}\n")
        fake.chmod(0o755)
        status, _, error = lookup("yosys", dict(base, PATH=f"{empty}:{base.get('PATH', '')}"))
        check(status != 0 and "yosys-config --datdir" in error, "yosys-config naming an empty folder fails", error)

    # Fail without the tools on PATH
    status, _, error = lookup("yosys", dict(base, PATH="/nonexistent"))
    check(status != 0 and "yosys-config not found" in error, "no yosys-config on PATH fails", error)
    status, _, error = lookup("trellis", dict(base, PATH="/nonexistent"))
    check(status != 0 and "ecppack not found" in error, "no ecppack on PATH and no TRELLIS_DB fails", error)

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
