#!/usr/bin/env python3
"""Write small flattened netlists for the copy check cases (generated here, not by Yosys)

Each netlist holds a top module with TRELLIS_FF and LUT4 cells in the shape
that synth_ecp5 writes. The good netlist holds two named copies and a
release signal that feeds three flip-flops, one of them through an inverter.
Each planted netlist breaks one rule of tests/cases/copies/rules.py.
"""

import copy
import json
import sys


def flop(d, q):
    return {"type": "TRELLIS_FF", "port_directions": {"CLK": "input", "DI": "input", "LSR": "input", "Q": "output"},
            "connections": {"CLK": [2], "DI": [d], "LSR": ["0"], "Q": [q]}}


def inverter(a, z):
    return {"type": "LUT4", "port_directions": {"A": "input", "B": "input", "C": "input", "D": "input", "Z": "output"},
            "connections": {"A": [a], "B": ["0"], "C": ["0"], "D": ["0"], "Z": [z]}}


def good():
    cells = {
        "tree.g_copy[0].copy_TRELLIS_FF_Q": flop(10, 20),
        "tree.g_copy[1].copy_TRELLIS_FF_Q": flop(10, 21),
        "fifo.copy_TRELLIS_FF_Q": flop(30, 40),
        "other.copy_TRELLIS_FF_Q": flop(30, 41),
        "unit.release_LUT4_Z": inverter(30, 31),
        "unit.copy_TRELLIS_FF_Q": flop(31, 42),
    }
    nets = {
        "clk": {"bits": [2]},
        "tree.root": {"bits": [10]},
        "tree.rst": {"bits": [20, 21]},
        "tree.release_n": {"bits": [30]},
    }
    return {"modules": {"top": {"attributes": {"top": "00000000000000000000000000000001"},
                                "cells": cells, "netnames": nets}}}


def main():
    out = sys.argv[1]
    netlists = {"good": good()}

    # two named copies merged into one flip-flop that drives both names
    merged = copy.deepcopy(netlists["good"])
    del merged["modules"]["top"]["cells"]["tree.g_copy[1].copy_TRELLIS_FF_Q"]
    merged["modules"]["top"]["netnames"]["tree.rst"]["bits"] = [20, 20]
    netlists["merged"] = merged

    # a named copy driven by a LUT instead of a flip-flop
    lut = copy.deepcopy(netlists["good"])
    del lut["modules"]["top"]["cells"]["tree.g_copy[1].copy_TRELLIS_FF_Q"]
    lut["modules"]["top"]["cells"]["tree.g_copy[1].copy_LUT4_Z"] = inverter(10, 21)
    netlists["lut"] = lut

    # one unnamed copy merged away: the release signal feeds two flip-flops
    fewer = copy.deepcopy(netlists["good"])
    del fewer["modules"]["top"]["cells"]["other.copy_TRELLIS_FF_Q"]
    netlists["fewer"] = fewer

    # the inverter takes a second input, so its flip-flop is not a copy
    gated = copy.deepcopy(netlists["good"])
    gated["modules"]["top"]["cells"]["unit.release_LUT4_Z"]["connections"]["B"] = [10]
    netlists["gated"] = gated

    # the release signal is gone
    renamed = copy.deepcopy(netlists["good"])
    del renamed["modules"]["top"]["netnames"]["tree.release_n"]
    netlists["renamed"] = renamed

    for name, netlist in netlists.items():
        with open(f"{out}/{name}.json", "w") as handle:
            json.dump(netlist, handle)


if __name__ == "__main__":
    main()
