#!/usr/bin/env python3
"""Check that register copies placed apart on purpose survive synthesis"""

import argparse
import json
import runpy
import sys

# Each group lists one bit of each of several signals that must be driven
# by distinct flip-flops. Yosys merges flops with equal inputs, keep
# attribute or not, so a copy that was merged shows up as a shared driver or
# as a missing net. The first stage of a reset chain is enough to tell the
# chains apart, because every later stage follows it.
GROUPS = [
    [("corner_turn.g_slice[0].release_sync.chain", 0), ("corner_turn.g_slice[1].release_sync.chain", 0)],
    [("corner_turn.g_slice[0].slice.lane_reset_in", 0), ("corner_turn.g_slice[1].slice.lane_reset_in", 0)],
    [("corner_turn.g_slice[0].slice.lane_reset", 0), ("corner_turn.g_slice[0].slice.lane_reset_out", 0)],
    [("corner_turn.g_slice[1].slice.lane_reset", 0), ("corner_turn.g_slice[1].slice.lane_reset_out", 0)],
    [("corner_turn.g_slice[0].release_copy", bit) for bit in range(4)],
    [("corner_turn.g_slice[1].release_copy", bit) for bit in range(4)],
    [("calibration.release_tree.rst", bit) for bit in range(8)],
    [("network.release_tree.rst", bit) for bit in range(3)],
]

# Copies whose output nets take the names of the units they reset, so that
# they cannot be found by name: each entry names the signal that all copies
# of a group take in, and the number of flip-flops that must take it, either
# directly or through an inverter (a LUT4 with that signal as its only input).
FANOUTS = [
    ("sensor_release_tree.release_n", 7),
    ("eth_release_tree.release_n", 6),
    ("sdram_test_window.start_request", 2),
    ("sdram_test_window.run_enable_sdram", 2),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="flattened Yosys JSON netlist")
    parser.add_argument("--rules", help="Python file that defines GROUPS and FANOUTS in place of the image's")
    args = parser.parse_args()

    groups, fanouts = GROUPS, FANOUTS
    if args.rules:
        try:
            rules = runpy.run_path(args.rules)
            groups, fanouts = rules["GROUPS"], rules["FANOUTS"]
        except (OSError, SyntaxError, KeyError) as error:
            print(f"check_copies: cannot read the rules of {args.rules}: {error}")
            print("0 passed, 1 failed")
            return 1

    try:
        modules = json.load(open(args.netlist))["modules"]
        top = next(module for module in modules.values() if module.get("attributes", {}).get("top"))
    except (OSError, ValueError, KeyError, StopIteration) as error:
        print(f"check_copies: cannot read a top module from {args.netlist}: {error}")
        print("0 passed, 1 failed")
        return 1

    drivers = {}
    for cell_name, cell in top["cells"].items():
        for port, direction in cell.get("port_directions", {}).items():
            if direction == "output":
                for bit in cell["connections"][port]:
                    if isinstance(bit, int):
                        drivers[bit] = (cell_name, cell["type"])

    passed = failed = 0
    for group in groups:
        seen = {}
        problems = []
        for name, index in group:
            net = top["netnames"].get(name)
            if net is None or index >= len(net["bits"]):
                problems.append(f"{name}[{index}] is missing")
                continue
            bit = net["bits"][index]
            cell = drivers.get(bit)
            if cell is None or cell[1] != "TRELLIS_FF":
                problems.append(f"{name}[{index}] is not driven by a flip-flop")
            elif bit in seen:
                problems.append(f"{name}[{index}] shares its flip-flop {cell[0]} with {seen[bit]}")
            else:
                seen[bit] = name
        if problems:
            failed += 1
            print("FAIL: " + "; ".join(problems))
        else:
            passed += 1
            print("ok: " + ", ".join(name for name, _ in group) + " on distinct flip-flops")

    # flip-flops fed by each net, directly or through a one-input LUT
    fed = {}
    inverted = {}
    for cell_name, cell in top["cells"].items():
        if cell["type"] == "LUT4":
            inputs = {bit for port in "ABCD" for bit in cell["connections"].get(port, []) if isinstance(bit, int)}
            if len(inputs) == 1:
                inverted[cell["connections"]["Z"][0]] = inputs.pop()
    for cell_name, cell in top["cells"].items():
        if cell["type"] == "TRELLIS_FF":
            bit = cell["connections"]["DI"][0]
            fed.setdefault(bit, set()).add(cell_name)
            if bit in inverted:
                fed.setdefault(inverted[bit], set()).add(cell_name)
    for name, count in fanouts:
        net = top["netnames"].get(name)
        if net is None:
            failed += 1
            print(f"FAIL: {name} is missing")
            continue
        copies = len(fed.get(net["bits"][0], ()))
        if copies < count:
            failed += 1
            print(f"FAIL: {name} feeds {copies} flip-flops, {count} copies wanted")
        else:
            passed += 1
            print(f"ok: {name} feeds {copies} flip-flops, {count} copies wanted")

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
