#!/usr/bin/env python3
"""Data folders of the installed Yosys and Project Trellis"""

import argparse
import os
import shutil
import subprocess
import sys
from pathlib import Path

# Files that every caller reads, relative to each folder
YOSYS_FILES = ("ecp5/cells_sim.v", "ecp5/cells_bb.v", "simcells.v")
TRELLIS_FILES = ("devices.json", "ECP5/LFE5U-85F/iodb.json", "ECP5/timing/speed_8/cells.json")


class ToolDataError(Exception):
    pass


def check_files(folder, names, origin):
    missing = [name for name in names if not (folder / name).is_file()]
    if missing:
        raise ToolDataError(f"{origin} gives {folder}, which has no {', '.join(missing)}")
    return folder


def yosys_datdir():
    """Return the share folder of the Yosys on PATH, as yosys-config reports it."""
    if shutil.which("yosys-config") is None:
        raise ToolDataError("yosys-config not found on PATH, so the Yosys cell library cannot be located")
    try:
        result = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True, timeout=30)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise ToolDataError(f"yosys-config --datdir failed: {error}") from error
    folder = result.stdout.strip()
    if result.returncode != 0 or not folder:
        raise ToolDataError(f"yosys-config --datdir failed: {result.stderr.strip() or 'no output'}")
    return check_files(Path(folder), YOSYS_FILES, "yosys-config --datdir")


def trellis_database():
    """Return the Trellis database: TRELLIS_DB if set, else the one installed beside ecppack."""
    setting = os.environ.get("TRELLIS_DB")
    if setting:
        return check_files(Path(setting), TRELLIS_FILES, "TRELLIS_DB")

    # Trellis installs its tools in PREFIX/bin and its database in
    # PREFIX/share/trellis/database, where ecppack looks by default.
    packer = shutil.which("ecppack")
    if packer is None:
        raise ToolDataError("ecppack not found on PATH and TRELLIS_DB not set, so the Trellis database cannot be located")
    prefix = Path(packer).resolve().parent.parent
    return check_files(prefix / "share" / "trellis" / "database", TRELLIS_FILES, f"the install prefix of {packer}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tool", choices=("yosys", "trellis"), help="print this tool's data folder")
    args = parser.parse_args()
    try:
        print(yosys_datdir() if args.tool == "yosys" else trellis_database())
    except ToolDataError as error:
        print(f"tool_data: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
