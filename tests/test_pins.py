#!/usr/bin/env python3
# Pin table tests

import contextlib
import io
import os
import re
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
import check_pins  # noqa: E402

LPF = ROOT / "constraints" / "pins.lpf"
TOP = ROOT / "rtl" / "top" / "top.sv"
BUILD = ROOT / "build" / "pins"


def bus(direction, name, width):
    return [(direction, f"{name}[{bit}]") for bit in range(width)]


# Top-level ports of the interface chapter, bit-blasted as yosys names them
PORTS = [("input", "clk50"), ("input", "sensor_clk"), *bus("input", "sensor_data", 6), ("input", "sensor_sync")]
PORTS += [("output", "sensor_rst_n"), ("output", "sensor_en"), ("output", "sensor_cfg_sck"),
          ("output", "sensor_cfg_mosi"), ("input", "sensor_cfg_miso"), ("output", "sensor_cfg_cs_n")]
for device in "ab":
    PORTS += [("output", f"sdram_{device}_{name}") for name in ("clk", "cke", "cs_n", "ras_n", "cas_n", "we_n")]
    PORTS += bus("output", f"sdram_{device}_ba", 2) + bus("output", f"sdram_{device}_addr", 13)
    PORTS += bus("inout", f"sdram_{device}_dq", 32) + bus("output", f"sdram_{device}_dqm", 4)
PORTS += [("output", "rgmii_txc"), ("output", "rgmii_tx_ctl"), *bus("output", "rgmii_txd", 4),
          ("input", "rgmii_rxc"), ("input", "rgmii_rx_ctl"), *bus("input", "rgmii_rxd", 4),
          ("output", "phy_mdc"), ("inout", "phy_mdio"), ("output", "phy_rst_n")]
PORTS += [("input", "mcu_sck"), ("input", "mcu_cs_n"), ("input", "mcu_mosi"), ("output", "mcu_miso"),
          ("output", "mcu_irq"), *bus("output", "led", 2)]


def move(port, site):
    def edit(text):
        return re.sub(rf'(LOCATE COMP "{re.escape(port)}" SITE )"\w+"', rf'\1"{site}"', text)
    return edit


def retype(port, attributes):
    def edit(text):
        return re.sub(rf'(IOBUF PORT "{re.escape(port)}") [^;]*', rf'\1 {attributes}', text)
    return edit


def drop(pattern):
    def edit(text):
        return "\n".join(line for line in text.splitlines() if not re.search(pattern, line)) + "\n"
    return edit


# Broken copies of the table and the check each must trip
PLANTS = [
    ("SDRAM A pin moved to bank 2", move("sdram_a_dq[0]", "E16"), "every interface is on its planned banks"),
    ("two ports on one ball", move("sdram_b_addr[0]", "M17"), "every ball is used once"),
    ("LVDS port on its B ball", move("sensor_data[2]", "E3"), "LVDS ports sit on A sites"),
    ("port on the complement of an LVDS pair", move("sensor_cfg_miso", "F3"), "every ball is used once"),
    ("LOCATE removed", drop(r'LOCATE COMP "phy_rst_n"'), "every port has exactly one LOCATE"),
    ("IO_TYPE removed", retype("mcu_irq", "DRIVE=4"), "every port has exactly one IOBUF"),
    ("LVCMOS33 in the 2.5 V bank", retype("sensor_en", "IO_TYPE=LVCMOS33"), "all ports of a bank agree on VCCIO"),
    ("port in the configuration bank", move("led[1]", "R1"), "no port in configuration bank 8"),
    ("ball not in the package", move("led[0]", "Y20"), "every site is a ball of the package"),
    ("SDRAM B pin beside the sensor clock", move("sdram_b_addr[7]", "G2"), "bank 6 balls nearest the sensor clock"),
    ("byte split from its mask", move("sdram_a_dqm[0]", "A14"), "every SDRAM data byte shares one bank"),
    ("oscillator off its PLL pin", move("clk50", "D17"), "clock inputs sit on their dedicated clock pins"),
    ("DRIVE on a 2.5 V output", retype("sensor_rst_n", "IO_TYPE=LVCMOS25 DRIVE=8"), "DRIVE, SLEWRATE"),
    ("statement not understood", lambda text: text + 'LOCATE COMP "led[0]" SIET "G18";\n', "every LPF statement"),
]


def run_checker(arguments):
    output = io.StringIO()
    with contextlib.redirect_stdout(output):
        status = check_pins.main([str(argument) for argument in arguments])
    return status, output.getvalue()


def write_ports(folder):
    path = Path(folder) / "ports.txt"
    path.write_text("".join(f"{direction} {name}\n" for direction, name in PORTS))
    return path


def test_table_passes():
    with tempfile.TemporaryDirectory() as folder:
        status, output = run_checker(["--lpf", LPF, "--ports", write_ports(folder), "--summary"])
    print(output, end="")
    assert status == 0, "checker rejected the pin table"


def test_plants_fail():
    original = LPF.read_text()
    missed = []
    with tempfile.TemporaryDirectory() as folder:
        ports = write_ports(folder)
        for name, edit, expected in PLANTS:
            broken_text = edit(original)
            assert broken_text != original, f"plant '{name}' changed nothing"
            broken = Path(folder) / "broken.lpf"
            broken.write_text(broken_text)
            status, output = run_checker(["--lpf", broken, "--ports", ports])
            caught = status != 0 and any(line.startswith("FAIL " + expected) for line in output.splitlines())
            print(f"  plant {name}: {'caught' if caught else 'MISSED'}")
            if not caught:
                missed.append(name)
    assert not missed, f"plants not caught: {missed}"


def test_top_level_ports():
    if not TOP.is_file():
        raise Skipped(f"{TOP.relative_to(ROOT)} does not exist yet")
    found = check_pins.parse_top_ports(TOP)
    expected = dict((name, direction) for direction, name in PORTS)
    assert found == expected, (f"top level differs from the interface chapter: missing "
                               f"{sorted(set(expected) - set(found))[:8]}, extra {sorted(set(found) - set(expected))[:8]}")
    status, output = run_checker(["--lpf", LPF, "--top", TOP])
    print(output, end="")
    assert status == 0, "checker rejected the pin table against the top level"


def stub_source():
    inputs = [name for direction, name in PORTS if direction != "output"]
    outputs = [name for direction, name in PORTS if direction != "input"]
    declarations = []
    for direction, name in PORTS:
        declarations.append(f"  {direction} {escaped(name)}")
    lines = ["module pins_stub (", ",\n".join(declarations), ");"]
    lines.append(f"  logic [{len(outputs) + 1}:0] shift;")
    lines.append("  always_ff @(posedge clk50)")
    lines.append(f"    shift <= {{shift[{len(outputs)}:0], ^{{{', '.join(escaped(name) for name in inputs)}}}}};")
    for index, name in enumerate(outputs):
        direction = dict((n, d) for d, n in PORTS)[name]
        if direction == "inout":
            lines.append(f"  assign {escaped(name)} = shift[{len(outputs) + 1}] ? shift[{index}] : 1'bz;")
        else:
            lines.append(f"  assign {escaped(name)} = shift[{index}];")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def escaped(name):
    return f"\\{name} " if "[" in name else name


def test_nextpnr_accepts_table():
    for tool in ("yosys", "nextpnr-ecp5"):
        assert shutil.which(tool), f"{tool} not found"
    BUILD.mkdir(parents=True, exist_ok=True)
    source = BUILD / "pins_stub.sv"
    source.write_text(stub_source())
    netlist = BUILD / "pins_stub.json"
    print("  synthesizing a stub with every port")
    subprocess.run(["yosys", "-q", "-p", f"read_verilog -sv {source}; synth_ecp5 -top pins_stub -json {netlist}"],
                   check=True, cwd=BUILD, capture_output=True)
    print("  placing and routing it with the pin table")
    result = subprocess.run(["nextpnr-ecp5", "--85k", "--package", "CABGA381", "--speed", "8",
                             "--json", str(netlist), "--lpf", str(LPF), "--textcfg", str(BUILD / "pins_stub.config")],
                            capture_output=True, text=True, cwd=BUILD, timeout=600)
    (BUILD / "pins_stub.log").write_text(result.stderr + result.stdout)
    log = result.stderr + result.stdout
    assert result.returncode == 0, f"nextpnr failed: {log.strip().splitlines()[-3:]}"
    warnings = [line for line in log.splitlines() if line.startswith("Warning")]
    assert not warnings, f"nextpnr warned: {warnings[:3]}"
    constrained = len(re.findall(r"constrained to Bel", log))
    single = sum(1 for line in LPF.read_text().splitlines() if line.startswith("LOCATE"))
    assert constrained == single, f"{constrained} pins constrained, table has {single}"
    print(f"  nextpnr placed all {constrained} located ports")


try:
    import pytest
    Skipped = pytest.skip.Exception
except ImportError:
    class Skipped(Exception):
        pass


def main():
    os.chdir(ROOT)
    tests = [test_table_passes, test_plants_fail, test_top_level_ports, test_nextpnr_accepts_table]
    passed = failed = skipped = 0
    for test in tests:
        print(f"running {test.__name__}")
        try:
            test()
        except Skipped as reason:
            skipped += 1
            print(f"skipped {test.__name__}: {reason}")
        except Exception as error:
            failed += 1
            print(f"FAILED {test.__name__}: {error}")
        else:
            passed += 1
            print(f"passed {test.__name__}")
    suffix = f", {skipped} skipped" if skipped else ""
    print(f"{passed} passed, {failed} failed{suffix}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
