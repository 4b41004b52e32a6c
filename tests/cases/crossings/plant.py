#!/usr/bin/env python3
"""Write small nextpnr reports and routed netlists for the crossing check cases

The files are generated here in the shape that nextpnr-ecp5 writes with
--report and --write, not by nextpnr. Each case is a report with its
critical paths and a netlist with the multiplier blocks they name.
"""

import copy
import json
import sys

DET = "$glbnet$clk_det"
SENSOR = "$glbnet$lb_clk[1]"
ETH = "$glbnet$clk_eth"


def path(source_clock, sink_clock, start, end, delays):
    segments = [{"type": "clk-to-q", "delay": delays[0], "from": {"cell": start, "port": "Q"}, "to": {"cell": start, "port": "Q"}}]
    segments += [{"type": "routing", "delay": d, "from": {"cell": start, "port": "Q"}, "to": {"cell": end, "port": "A0"}} for d in delays[1:]]
    return {"from": f"posedge {source_clock}", "to": f"posedge {sink_clock}", "path": segments}


def multiplier(clk0, clk1, select):
    names = {DET: 10, SENSOR: 11}
    params = {"REG_INPUTA_CLK": select, "REG_INPUTB_CLK": select, "REG_INPUTC_CLK": "NONE",
              "REG_PIPELINE_CLK": "NONE", "REG_OUTPUT_CLK": select}
    return {"type": "MULT18X18D", "parameters": params,
            "connections": {"CLK0": [names[clk0]], "CLK1": [names[clk1]] if clk1 else [], "CLK2": [], "CLK3": []}}


def netlist(cells):
    return {"modules": {"top": {"attributes": {"top": "00000000000000000000000000000001"}, "cells": cells,
                                "netnames": {DET: {"bits": [10]}, SENSOR: {"bits": [11]}}}}}


def main():
    out = sys.argv[1]
    # a lane multiplier beside a sensor multiplier: its clock moved to CLK1
    moved = {"lane.square": multiplier(SENSOR, DET, "CLK1"), "cond.mult": multiplier(SENSOR, None, "CLK0")}
    cases = {
        # a real crossing, eth to sensor, inside the faster period
        "real_ok": ([path(ETH, SENSOR, "fifo.gray", "fifo.sync", [0.4, 0.9])], moved),
        # the same crossing routed longer than the sensor period
        "real_long": ([path(ETH, SENSOR, "fifo.gray", "fifo.sync", [0.4, 6.5])], moved),
        # det logic into the moved multiplier, reported against the sensor clock
        "moved_ok": ([path(DET, SENSOR, "lane.tag", "lane.square", [0.4, 9.0])], moved),
        # the same path longer than the det period
        "moved_long": ([path(DET, SENSOR, "lane.tag", "lane.square", [0.4, 11.2])], moved),
        # a multiplier whose registers select two clocks
        "mixed": ([path(DET, SENSOR, "lane.tag", "lane.square", [0.4, 1.0])],
                  {"lane.square": dict(multiplier(SENSOR, DET, "CLK1"),
                                       parameters={"REG_INPUTA_CLK": "CLK0", "REG_INPUTB_CLK": "CLK1",
                                                   "REG_INPUTC_CLK": "NONE", "REG_PIPELINE_CLK": "NONE",
                                                   "REG_OUTPUT_CLK": "CLK1"})}),
        # a clock the report does not know
        "unknown_clock": ([path("$glbnet$clk_other", SENSOR, "x.q", "y.d", [0.4, 1.0])], moved),
    }
    for name, (paths, cells) in cases.items():
        with open(f"{out}/{name}.report.json", "w") as handle:
            json.dump({"critical_paths": paths}, handle)
        with open(f"{out}/{name}.routed.json", "w") as handle:
            json.dump(netlist(copy.deepcopy(cells)), handle)
    with open(f"{out}/empty.report.json", "w") as handle:
        json.dump({"fmax": {}}, handle)


if __name__ == "__main__":
    main()
