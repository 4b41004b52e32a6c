#!/usr/bin/env python3
"""Check that every unit decodes its registers inside its own window."""

import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

sys.path.insert(0, str(ROOT / "scripts"))
from tally import check, finish  # noqa: E402


def read_windows(package):
    """Window index to offset width, from the rows of the window function."""
    text = package.read_text(encoding="utf-8")
    count = re.search(r"localparam\s+int\s+N_WINDOWS\s*=\s*(\d+)", text)
    if not count:
        raise ValueError(f"{package}: no N_WINDOWS")
    windows = {}
    for index, base, mask in re.findall(r"(\d+|default)\s*:\s*return\s*'\{\s*16'h([0-9A-Fa-f]+)\s*,\s*16'h([0-9A-Fa-f]+)\s*\}", text):
        number = int(count.group(1)) - 1 if index == "default" else int(index)
        mask = int(mask, 16)
        width = 16 - bin(mask).count("1")
        if mask != (0xFFFF << width) & 0xFFFF:
            raise ValueError(f"{package}: window {number} mask {mask:04X} is not a run of high bits")
        windows[number] = dict(base=int(base, 16), width=width)
    if sorted(windows) != list(range(int(count.group(1)))):
        raise ValueError(f"{package}: rows {sorted(windows)} for {count.group(1)} windows")
    return windows


def elaborate(files, top, keep, json_path, defines):
    """Flatten the design below the top, keeping the bus owner as a cell."""
    datdir = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True, check=True).stdout.strip()
    cells = f"{datdir}/ecp5"
    script = "; ".join([
        f"read_verilog -lib -specify {cells}/cells_sim.v",
        f"read_slang {defines} --keep-hierarchy -v {cells}/cells_bb.v {' '.join(files)} --top {top}",
        f"hierarchy -top {top}",
        f"setattr -mod -set keep_hierarchy 1 {keep} {keep}$*",
        "proc",
        "flatten",
        "opt_expr",
        "opt_clean",
        f"select {top}",
        f"write_json -selected {json_path}",
    ])
    log = json_path.with_suffix(".log")
    result = subprocess.run(["yosys", "-q", "-l", str(log), "-p", script], capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError(f"yosys failed, see {log}: {(result.stderr or result.stdout).strip()[-400:]}")


FLOPS = {"$dff", "$adff", "$dffe", "$adffe", "$sdff", "$sdffe", "$sdffce", "$aldff", "$aldffe", "$dffsr", "$dffsre"}
EQUALITY = {"$eq", "$ne", "$eqx", "$nex"}
ORDER = {"$lt", "$le", "$gt", "$ge"}
SELECTS = {"$mux": "S", "$pmux": "S", "$bmux": "S", "$demux": "S", "$shiftx": "B", "$shift": "B"}
CONJUNCTIONS = {"$and", "$logic_and", "$reduce_and"}


def trace_addresses(module, keep, port):
    """Map each net bit that carries an offset bit to (window, bit)."""
    cells = module["cells"]
    owner = [c for c in cells.values() if c["type"].split("$")[0] == keep or c["type"].startswith(keep + "$")]
    if len(owner) != 1:
        raise ValueError(f"expected one {keep} cell, found {len(owner)}")
    bits = owner[0]["connections"].get(port)
    if not bits or len(bits) % 16:
        raise ValueError(f"{keep} port {port} has {len(bits or [])} bits, not a multiple of 16")
    label = {bit: (index // 16, index % 16) for index, bit in enumerate(bits) if isinstance(bit, int)}

    # driver of each net bit
    driver = {}
    for name, cell in cells.items():
        for pin, direction in cell.get("port_directions", {}).items():
            if direction == "output":
                for position, bit in enumerate(cell["connections"][pin]):
                    driver[bit] = (name, pin, position)

    # Follow registered copies, through a hold mux on the flop's own output
    def source(bit, q_bit):
        while bit in driver:
            name, pin, position = driver[bit]
            cell = cells[name]
            if cell["type"] != "$mux":
                break
            a = cell["connections"]["A"][position]
            b = cell["connections"]["B"][position]
            if a == q_bit:
                bit = b
            elif b == q_bit:
                bit = a
            else:
                break
        return bit

    changed = True
    while changed:
        changed = False
        for cell in cells.values():
            if cell["type"] not in FLOPS:
                continue
            for d_bit, q_bit in zip(cell["connections"]["D"], cell["connections"]["Q"]):
                origin = source(d_bit, q_bit)
                if origin in label and label.get(q_bit) != label[origin]:
                    label[q_bit] = label[origin]
                    changed = True
    return label


def where(name, cell):
    place = cell.get("attributes", {}).get("src", "").split("|")[0]
    if not place:
        return name
    path, _, span = place.partition(":")
    path = os.path.relpath(os.path.abspath(path), ROOT)
    return f"{path}:{span.split('.')[0]} ({name})"


def scan(module, label, windows):
    """Offset decodes that an offset inside the window never satisfies."""
    problems = []
    decodes = {w: 0 for w in windows}

    def high(bit):
        return bit in label and label[bit][1] >= windows[label[bit][0]]["width"]

    for name, cell in module["cells"].items():
        kind = cell["type"]
        connections = cell["connections"]
        inputs = [bit for pin, direction in cell.get("port_directions", {}).items()
                  if direction == "input" for bit in connections[pin]]
        touched = {label[bit][0] for bit in inputs if bit in label}
        if kind in EQUALITY | ORDER | set(SELECTS) | CONJUNCTIONS:
            for window in touched:
                decodes[window] += 1

        if kind in EQUALITY or kind in ORDER:
            a, b = connections["A"], connections["B"]
            if all(isinstance(bit, str) for bit in a):
                a, b = b, a
                kind = {"$lt": "$gt", "$le": "$ge", "$gt": "$lt", "$ge": "$le"}.get(kind, kind)
            if not all(isinstance(bit, str) for bit in b):
                continue
            constant = [bit == "1" for bit in b] + [False] * max(0, len(a) - len(b))
            if kind in EQUALITY:
                for position, bit in enumerate(a):
                    if high(bit) and constant[position]:
                        window, offset = label[bit]
                        problems.append((window, f"{where(name, cell)}: compares offset bit {offset} with 1, "
                                                 f"window {window} has {windows[window]['width']} offset bits"))
                        break
            elif any(high(bit) for bit in a) and cell["parameters"].get("A_SIGNED", "0") in ("0", 0, "00000000000000000000000000000000"):
                value = sum(1 << k for k, one in enumerate(constant) if one)
                largest = sum(1 << k for k, bit in enumerate(a) if not isinstance(bit, str) and not high(bit))
                never = {"$lt": value == 0, "$le": False, "$gt": value >= largest, "$ge": value > largest}[kind]
                if never:
                    window = next(label[bit][0] for bit in a if high(bit))
                    problems.append((window, f"{where(name, cell)}: offset compare that no offset of window "
                                             f"{window} satisfies"))
        elif kind in SELECTS:
            for bit in connections[SELECTS[kind]]:
                if high(bit):
                    window, offset = label[bit]
                    problems.append((window, f"{where(name, cell)}: offset bit {offset} selects data, window "
                                             f"{window} has {windows[window]['width']} offset bits"))
                    break
        elif kind in CONJUNCTIONS:
            for bit in inputs:
                if high(bit):
                    window, offset = label[bit]
                    problems.append((window, f"{where(name, cell)}: offset bit {offset} enables a term, window "
                                             f"{window} has {windows[window]['width']} offset bits"))
                    break
    return problems, decodes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", type=Path, default=ROOT, help="tree that holds the RTL, the checkout by default")
    parser.add_argument("--files", nargs="*", help="sources instead of the file list")
    parser.add_argument("--list", default="flow/rtl.f", help="file list, relative to the root")
    parser.add_argument("--top", default="top")
    parser.add_argument("--package", default="rtl/ctrl/ctrl_pkg.sv", help="window table, relative to the root")
    parser.add_argument("--owner", default="ctrl_core", help="module that drives the unit buses")
    parser.add_argument("--port", default="lb_addr", help="its offset output, 16 bits per window")
    parser.add_argument("--define", action="append", default=[], help="macro for the sources")
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "windows")
    args = parser.parse_args()

    root = args.root.resolve()
    args.work.mkdir(parents=True, exist_ok=True)

    # read the window table
    try:
        windows = read_windows(root / args.package)
    except (OSError, ValueError) as error:
        check(False, f"window table not read: {error}")
        return finish()
    print(f"{len(windows)} windows in {args.package}: " +
          ", ".join(f"{w} {1 << windows[w]['width']} words" for w in sorted(windows)), flush=True)

    # elaborate the design
    if args.files:
        files = [str((root / name).resolve()) for name in args.files]
    else:
        try:
            files = [str(root / line.strip()) for line in (root / args.list).read_text().splitlines() if line.strip()]
        except OSError as error:
            check(False, f"file list not read: {error}")
            return finish()
    chain = subprocess.run(["bash", "-c", ". flow/chain_len.sh && echo $PC_CHAIN_LEN"], cwd=ROOT,
                           capture_output=True, text=True).stdout.strip()
    defines = " ".join(([f"-DPC_CHAIN_LEN={chain}"] if chain else []) + [f"-D{name}" for name in args.define])
    netlist = args.work / f"{args.top}.json"
    print(f"elaborating {args.top} from {len(files)} sources", flush=True)
    try:
        elaborate(files, args.top, args.owner, netlist, defines)
        module = json.loads(netlist.read_text())["modules"][args.top]
        label = trace_addresses(module, args.owner, args.port)
    except (OSError, RuntimeError, ValueError, KeyError, subprocess.CalledProcessError) as error:
        check(False, f"design not analysed: {error}")
        return finish()

    # compare each window's decodes with its size
    problems, decodes = scan(module, label, windows)
    for window in sorted(windows):
        found = [text for number, text in problems if number == window]
        for text in found:
            print("    " + text)
        size = 1 << windows[window]["width"]
        if decodes[window] == 0:
            check(False, f"window {window}: no decode of its offset found")
        else:
            check(not found, f"window {window} ({size} words): {decodes[window]} decodes"
                             + (f", {len(found)} outside the window" if found else ", all inside"))
    return finish()


if __name__ == "__main__":
    sys.exit(main())
