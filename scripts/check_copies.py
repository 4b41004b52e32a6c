#!/usr/bin/env python3
"""Check that register copies placed apart on purpose survive synthesis"""

import argparse
import json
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
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="flattened Yosys JSON netlist")
    args = parser.parse_args()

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
    for group in GROUPS:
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

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
