#!/usr/bin/env python3
# Pin table checker

import argparse
import json
import math
import re
import sys
from pathlib import Path

from tool_data import ToolDataError, trellis_database

ROOT = Path(__file__).resolve().parent.parent
DEFAULT_LPF = ROOT / "constraints" / "pins.lpf"
DEFAULT_TOP = ROOT / "rtl" / "top" / "top.sv"
IODB = "ECP5/LFE5U-85F/iodb.json"
PACKAGE = "CABGA381"
BALL_ROWS = "ABCDEFGHJKLMNPRTUVWY"

VCCIO = {"LVDS": 2.5, "LVCMOS25": 2.5, "LVCMOS33": 3.3}
DRIVES = {"4", "8", "12", "16"}
SLEWRATES = {"FAST", "SLOW"}
CONFIG_BANK = 8
SENSOR_CLOCK_SPARES = 9

# Interface plan: port pattern, banks, I/O type
PLAN = [
    ("oscillator", r"clk50", {2}, "LVCMOS33"),
    ("sensor link", r"sensor_(clk|sync|data\[\d+\])", {7}, "LVDS"),
    ("sensor control", r"sensor_(rst_n|en|cfg_\w+)", {7}, "LVCMOS25"),
    ("SDRAM A", r"sdram_a_\w+(\[\d+\])?", {0, 1}, "LVCMOS33"),
    ("SDRAM B", r"sdram_b_\w+(\[\d+\])?", {3, 6}, "LVCMOS33"),
    ("Ethernet", r"(rgmii_\w+|phy_\w+)(\[\d+\])?", {2}, "LVCMOS33"),
    ("microcontroller", r"(mcu_\w+|led\[\d+\])", {2}, "LVCMOS33"),
]


class CheckError(Exception):
    pass


def load_package(iodb_path):
    if not iodb_path.is_file():
        raise CheckError(f"pin database {iodb_path} not found")
    db = json.loads(iodb_path.read_text())
    meta = {(m["row"], m["col"], m["pio"]): m for m in db["pio_metadata"]}
    balls = {}
    for ball, site in db["packages"][PACKAGE].items():
        info = meta.get((site["row"], site["col"], site["pio"]))
        if info is None:
            raise CheckError(f"ball {ball} has no pio_metadata entry")
        balls[ball] = {
            "row": site["row"], "col": site["col"], "pio": site["pio"],
            "bank": info["bank"], "function": info.get("function", ""),
        }
    return balls


def parse_lpf(path):
    """Return (locates, iobufs, errors); locates and iobufs map a port to a list of entries."""
    if not path.is_file():
        raise CheckError(f"pin table {path} not found")
    text = path.read_text()
    locates, iobufs, errors = {}, {}, []
    statement, start_line = "", 0
    for number, line in enumerate(text.splitlines(), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        if not statement:
            start_line = number
        statement += " " + line
        while ";" in statement:
            body, statement = statement.split(";", 1)
            body = body.strip()
            if body:
                parse_statement(body, start_line, locates, iobufs, errors)
            start_line = number
        statement = statement.strip()
    if statement:
        errors.append(f"line {start_line}: statement without ';': {statement}")
    return locates, iobufs, errors


def parse_statement(body, line, locates, iobufs, errors):
    match = re.fullmatch(r'LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"([^"]+)"', body)
    if match:
        locates.setdefault(match[1], []).append((match[2], line))
        return
    match = re.fullmatch(r'IOBUF\s+PORT\s+"([^"]+)"((?:\s+\w+=\w+)*)', body)
    if match:
        attrs = dict(item.split("=") for item in match[2].split())
        iobufs.setdefault(match[1], []).append((attrs, line))
        return
    if re.fullmatch(r'FREQUENCY\s+PORT\s+"[^"]+"\s+[\d.]+\s+MHZ', body):
        return
    errors.append(f"line {line}: statement not understood: {body}")


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def parse_top_ports(path):
    """Return {bit name: direction} from the ANSI header of the first module in path."""
    if not path.is_file():
        raise CheckError(f"top level {path} not found, and no --ports list given")
    text = strip_comments(path.read_text())
    match = re.search(r"\bmodule\s+\w+\s*", text)
    if not match:
        raise CheckError(f"no module in {path}")
    pos = match.end()

    # skip package imports in the header
    while True:
        imported = re.match(r"\s*import\s+[\w:*,\s]+;\s*", text[pos:])
        if not imported:
            break
        pos += imported.end()

    # skip a parameter list
    if text[pos] == "#":
        pos = skip_parens(text, text.index("(", pos))
    pos = text.index("(", pos)
    end = skip_parens(text, pos)
    header = text[pos + 1:end - 1]

    ports = {}
    direction, width = None, None
    for item in split_top_level(header):
        words = item.split()
        if not words:
            continue
        if words[0] in ("input", "output", "inout"):
            direction, width = words[0], None
            item = item.split(None, 1)[1] if len(words) > 1 else ""
        if direction is None:
            raise CheckError(f"port '{item.strip()}' has no direction")
        item = re.sub(r"\b(wire|logic|reg|var|signed|unsigned)\b", " ", item)
        range_match = re.match(r"\s*\[([^\]:]+):([^\]]+)\]\s*(.*)$", item, re.S)
        if range_match:
            width = (eval_int(range_match[1]), eval_int(range_match[2]))
            item = range_match[3]
        elif re.search(r"\[", item):
            raise CheckError(f"port declaration not understood: {item.strip()}")
        name = item.strip()
        if not re.fullmatch(r"[A-Za-z_]\w*", name):
            raise CheckError(f"port declaration not understood: {item.strip()}")
        if width is None:
            ports[name] = direction
        else:
            high, low = width
            for bit in range(min(high, low), max(high, low) + 1):
                ports[f"{name}[{bit}]"] = direction
    return ports


def skip_parens(text, pos):
    depth = 0
    for index in range(pos, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index + 1
    raise CheckError("unbalanced parentheses in module header")


def split_top_level(text):
    items, depth, current = [], 0, ""
    for char in text:
        if char in "([{":
            depth += 1
        elif char in ")]}":
            depth -= 1
        if char == "," and depth == 0:
            items.append(current)
            current = ""
        else:
            current += char
    items.append(current)
    return items


def eval_int(expression):
    expression = expression.strip()
    if not re.fullmatch(r"[\d\s+\-*/()]+", expression):
        raise CheckError(f"range bound '{expression}' is not a plain integer expression")
    return int(eval(expression, {"__builtins__": {}}))


def read_port_list(path):
    ports = {}
    for line in path.read_text().splitlines():
        line = line.split("#", 1)[0].strip()
        if line:
            direction, name = line.split()
            ports[name] = direction
    return ports


def ball_xy(ball):
    return BALL_ROWS.index(ball[0]), int(ball[1:])


class Checker:
    def __init__(self, quiet=False):
        self.passed = 0
        self.failed = 0
        self.quiet = quiet

    def report(self, name, problems):
        if problems:
            self.failed += 1
            print(f"FAIL {name}: {len(problems)} problem(s)")
            for problem in problems[:12]:
                print(f"     {problem}")
            if len(problems) > 12:
                print(f"     ... and {len(problems) - 12} more")
        else:
            self.passed += 1
            if not self.quiet:
                print(f"ok   {name}")


def check(lpf_path, ports, balls, checker):
    locates, iobufs, errors = parse_lpf(lpf_path)
    print(f"read {lpf_path.name}: {len(locates)} LOCATE ports, {len(iobufs)} IOBUF ports, "
          f"{len(ports)} top-level port bits, {len(balls)} balls in {PACKAGE}")

    # statements
    checker.report("every LPF statement is understood", errors)

    # one location and one I/O type per port
    problems = []
    for port in ports:
        count = len(locates.get(port, []))
        if count != 1:
            problems.append(f"{port}: {count} LOCATE statements")
    checker.report("every port has exactly one LOCATE", problems)

    problems = []
    for port in ports:
        entries = iobufs.get(port, [])
        if len(entries) != 1:
            problems.append(f"{port}: {len(entries)} IOBUF statements")
        elif entries[0][0].get("IO_TYPE") not in VCCIO:
            problems.append(f"{port}: IO_TYPE {entries[0][0].get('IO_TYPE')} is not one of {sorted(VCCIO)}")
    checker.report("every port has exactly one IOBUF with a known IO_TYPE", problems)

    problems = [f"{name}: constrained but not a top-level port"
                for name in sorted(set(locates) | set(iobufs)) if name not in ports]
    checker.report("no constraint names a missing port", problems)

    # resolve sites
    site_of = {port: entries[0][0] for port, entries in locates.items() if port in ports and len(entries) == 1}
    type_of = {port: entries[0][0].get("IO_TYPE") for port, entries in iobufs.items()
               if port in ports and len(entries) == 1}

    problems = [f"{port}: site {site} is not a {PACKAGE} ball" for port, site in site_of.items() if site not in balls]
    checker.report("every site is a ball of the package", problems)
    placed = {port: site for port, site in site_of.items() if site in balls}

    # each ball once, counting the complement of every LVDS pair
    users = {}
    for port, site in placed.items():
        users.setdefault(site, []).append(port)
    for port, site in placed.items():
        if type_of.get(port) == "LVDS":
            complement = complement_ball(balls, site)
            if complement:
                users.setdefault(complement, []).append(f"{port} (complement)")
    problems = [f"{site}: {', '.join(names)}" for site, names in sorted(users.items()) if len(names) > 1]
    checker.report("every ball is used once", problems)

    # differential pairs
    problems = []
    for port, site in placed.items():
        if type_of.get(port) != "LVDS":
            continue
        ball = balls[site]
        if ball["pio"] != "A":
            problems.append(f"{port}: {site} is site {ball['pio']}, not A")
        elif complement_ball(balls, site) is None:
            problems.append(f"{port}: {site} has no B ball in the package")
        if ports[port] != "input":
            problems.append(f"{port}: LVDS port is {ports[port]}, the table has LVDS inputs only")
    checker.report("LVDS ports sit on A sites with a free B ball", problems)

    # bank voltages
    bank_voltage = {}
    for port, site in sorted(placed.items()):
        if type_of.get(port) in VCCIO:
            bank_voltage.setdefault(balls[site]["bank"], {}).setdefault(VCCIO[type_of[port]], []).append(port)
    problems = []
    for bank, voltages in sorted(bank_voltage.items()):
        if len(voltages) > 1:
            listing = "; ".join(f"{volts} V: {', '.join(names[:3])}" for volts, names in sorted(voltages.items()))
            problems.append(f"bank {bank} mixes VCCIO ({listing})")
    checker.report("all ports of a bank agree on VCCIO", problems)

    problems = [f"{port}: {site} is in bank {CONFIG_BANK}" for port, site in placed.items()
                if balls[site]["bank"] == CONFIG_BANK]
    checker.report(f"no port in configuration bank {CONFIG_BANK}", problems)

    # drive attributes
    problems = []
    for port, entries in iobufs.items():
        attrs = entries[0][0]
        for key in attrs:
            if key not in ("IO_TYPE", "DRIVE", "SLEWRATE", "DIFFRESISTOR"):
                problems.append(f"{port}: attribute {key} is not used in this table")
        if "DRIVE" in attrs and (attrs["DRIVE"] not in DRIVES or attrs.get("IO_TYPE") != "LVCMOS33"):
            problems.append(f"{port}: DRIVE={attrs['DRIVE']} on {attrs.get('IO_TYPE')}")
        if "SLEWRATE" in attrs and attrs["SLEWRATE"] not in SLEWRATES:
            problems.append(f"{port}: SLEWRATE={attrs['SLEWRATE']}")
        if "DIFFRESISTOR" in attrs and (attrs["DIFFRESISTOR"] != "100" or attrs.get("IO_TYPE") != "LVDS"):
            problems.append(f"{port}: DIFFRESISTOR={attrs['DIFFRESISTOR']} on {attrs.get('IO_TYPE')}")
        if port in ports and ports[port] == "input" and ({"DRIVE", "SLEWRATE"} & set(attrs)):
            problems.append(f"{port}: output attribute on an input")
    checker.report("DRIVE, SLEWRATE and DIFFRESISTOR are legal where set", problems)

    # interface plan
    problems = []
    for port in ports:
        plans = [plan for plan in PLAN if re.fullmatch(plan[1], port)]
        if len(plans) != 1:
            problems.append(f"{port}: matches {len(plans)} interfaces of the plan")
            continue
        interface, _, banks, io_type = plans[0]
        if port in placed and balls[placed[port]]["bank"] not in banks:
            problems.append(f"{port} ({interface}): {placed[port]} is in bank {balls[placed[port]]['bank']}, "
                            f"planned {sorted(banks)}")
        if port in type_of and type_of[port] != io_type:
            problems.append(f"{port} ({interface}): IO_TYPE {type_of[port]}, planned {io_type}")
    checker.report("every interface is on its planned banks and standard", problems)

    # clock inputs
    problems = []
    for port, prefix in (("sensor_clk", "PCLKT7_"), ("clk50", "URC_GPLL0T_IN")):
        if port in placed:
            function = balls[placed[port]]["function"]
            if not function.startswith(prefix):
                problems.append(f"{port}: {placed[port]} has function '{function}', needs {prefix}")
    checker.report("clock inputs sit on their dedicated clock pins", problems)

    # SDRAM bytes with masks
    problems = []
    for device in ("a", "b"):
        for lane in range(4):
            group = [f"sdram_{device}_dq[{8 * lane + bit}]" for bit in range(8)] + [f"sdram_{device}_dqm[{lane}]"]
            banks = {balls[placed[name]]["bank"] for name in group if name in placed}
            if len(banks) > 1:
                problems.append(f"SDRAM {device.upper()} byte {lane} spans banks {sorted(banks)}")
    checker.report("every SDRAM data byte shares one bank with its mask", problems)

    # quiet balls beside the sensor clock
    problems = []
    if "sensor_clk" in placed:
        clock_balls = [placed["sensor_clk"], complement_ball(balls, placed["sensor_clk"])]
        clock_xy = [ball_xy(ball) for ball in clock_balls if ball]
        nearest = sorted((min(math.dist(ball_xy(ball), xy) for xy in clock_xy), ball)
                         for ball, info in balls.items() if info["bank"] == 6)[:SENSOR_CLOCK_SPARES]
        for _, ball in nearest:
            for name in users.get(ball, []):
                problems.append(f"{name} on {ball}, one of the {SENSOR_CLOCK_SPARES} bank 6 balls nearest the sensor clock")
    else:
        problems.append("sensor_clk is not placed")
    checker.report("bank 6 balls nearest the sensor clock stay unused", problems)

    return placed, type_of


def complement_ball(balls, site):
    ball = balls[site]
    if ball["pio"] != "A":
        return None
    for name, other in balls.items():
        if (other["row"], other["col"], other["pio"]) == (ball["row"], ball["col"], "B"):
            return name
    return None


def bank_summary(placed, type_of, balls):
    print("bank  balls  used  VCCIO")
    for bank in sorted({info["bank"] for info in balls.values()}):
        total = sum(1 for info in balls.values() if info["bank"] == bank)
        used = [port for port, site in placed.items() if balls[site]["bank"] == bank]
        count = len(used) + sum(1 for port in used if type_of.get(port) == "LVDS")
        voltages = sorted({VCCIO[type_of[port]] for port in used if type_of.get(port) in VCCIO})
        print(f"{bank:4}  {total:5}  {count:4}  {', '.join(str(v) for v in voltages) or '-'}")


def main(argv=None):
    parser = argparse.ArgumentParser(description="Check the pin table against the ECP5 package database.")
    parser.add_argument("--lpf", type=Path, default=DEFAULT_LPF)
    parser.add_argument("--top", type=Path, default=DEFAULT_TOP)
    parser.add_argument("--ports", type=Path, help="port list (direction and bit name per line) instead of --top")
    parser.add_argument("--iodb", type=Path, help=f"package database (default: {IODB} of the Trellis database)")
    parser.add_argument("--summary", action="store_true", help="print pins per bank")
    args = parser.parse_args(argv)

    checker = Checker()
    try:
        balls = load_package(args.iodb or trellis_database() / IODB)
        if args.ports:
            ports = read_port_list(args.ports)
            print(f"ports from {args.ports}")
        else:
            ports = parse_top_ports(args.top)
            print(f"ports from {args.top}")
        placed, type_of = check(args.lpf, ports, balls, checker)
        if args.summary:
            bank_summary(placed, type_of, balls)
    except (CheckError, ToolDataError, OSError, ValueError, KeyError) as error:
        checker.report("checker could run", [str(error)])

    print(f"{checker.passed} passed, {checker.failed} failed")
    return 1 if checker.failed else 0


if __name__ == "__main__":
    sys.exit(main())
