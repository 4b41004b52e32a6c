#!/usr/bin/env python3
"""Check PLL settings, clock constraints and the device options of the flow."""

import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# required clocks of the image
REFERENCE_MHZ = 50.0
PLLS = {
    "sdram_pll": dict(out=133.333, os_phase=None),
    "eth_pll": dict(out=125.0, os_phase=90.0),
    "det_pll": dict(out=87.5, os_phase=None),
}
PORT_FREQUENCIES = {"clk50": 50.0, "sensor_clk": 300.0, "rgmii_rxc": 125.0}
DEVICE = "--85k --package CABGA381 --speed 8"

sys.path.insert(0, str(ROOT / "scripts"))
import tally  # noqa: E402
from tally import check  # noqa: E402

def pll_parameters(text, name):
    # parameters sit between "EHXPLLL #(" and ") name ("
    match = re.search(r"EHXPLLL\s*#\((.*?)\)\s*" + name + r"\s*\(", text, re.S)
    if not match:
        return None
    return {key: value for key, value in re.findall(r"\.(\w+)\(([^)]*)\)", match.group(1))}


def main():
    clock_gen = (ROOT / "rtl/top/clock_gen.sv").read_text()
    for name, want in PLLS.items():
        params = pll_parameters(clock_gen, name)
        check(params is not None, f"{name} found")
        if params is None:
            continue
        clki = int(params["CLKI_DIV"])
        clkfb = int(params["CLKFB_DIV"])
        op_div = int(params["CLKOP_DIV"])
        check(params.get("FEEDBK_PATH") == '"CLKOP"', f"{name} feeds back from CLKOP")
        out = REFERENCE_MHZ / clki * clkfb
        vco = out * op_div
        pfd = REFERENCE_MHZ / clki
        check(abs(out - want["out"]) < 0.01, f"{name} CLKOP {out:.3f} MHz, want {want['out']} MHz")
        check(400.0 <= vco <= 800.0, f"{name} VCO {vco:.1f} MHz within 400 to 800 MHz")
        check(3.125 <= pfd <= 400.0, f"{name} phase detector {pfd:.2f} MHz in range")
        check(int(params["CLKOP_CPHASE"]) == op_div - 1, f"{name} CLKOP at zero phase")
        if want["os_phase"] is not None:
            os_div = int(params["CLKOS_DIV"])
            check(os_div == op_div, f"{name} CLKOS divider equals CLKOP divider")
            steps = int(params["CLKOS_CPHASE"]) - (os_div - 1) + int(params["CLKOS_FPHASE"]) / 8.0
            phase = 360.0 * steps / os_div
            check(abs(phase - want["os_phase"]) < 1.0, f"{name} CLKOS phase {phase:.1f} degrees, want {want['os_phase']}")

    lpf = (ROOT / "flow/timing.lpf").read_text()
    for port, mhz in PORT_FREQUENCIES.items():
        match = re.search(r'FREQUENCY\s+PORT\s+"' + re.escape(port) + r'"\s+([\d.]+)\s*MHZ', lpf, re.I)
        check(match is not None and abs(float(match.group(1)) - mhz) < 0.01,
              f"timing constraint on {port} is {mhz} MHz")

    makefile = (ROOT / "Makefile").read_text()
    match = re.search(r"^DEVICE\s*:=\s*(.+)$", makefile, re.M)
    check(match is not None and match.group(1).strip() == DEVICE, f"flow device options are '{DEVICE}'")
    check("--timing-allow-fail" not in makefile, "flow never allows failing timing")
    check("--lpf-allow-unconstrained" not in makefile, "flow never allows unconstrained I/O")

    print(f"{tally.passed} passed, {tally.failed} failed")
    return 0 if tally.failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
