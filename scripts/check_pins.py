#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import sys
from pathlib import Path

# The board is fabricated from this pinout. Never update the hash to make a
# changed file pass, because the board cannot follow.
FROZEN_SHA256 = "4cf3c0418e1e894d53da3b91c494b87e48b2d2011a69f143794b57fe081ba0f6"

DEVICE = "LFE5U-85F"
PACKAGE = "CABGA381"
TOP_MODULE = "chorus_top"

# PORT RULES
# name: (width or None for a scalar, bank, IO_TYPE, required ball function,
#        lower half of the edge, further IOBUF settings that must be present)
LVDS = {"DIFFRESISTOR": "100"}
PULL_UP = {"PULLMODE": "UP"}
PORTS = {
    "adc_clk": (None, 7, "LVDS", "PCLKT7_0", False, LVDS),
    "adc_lane": (4, 7, "LVDS", None, False, LVDS),
    "sdram_dq": (16, 6, "LVCMOS33", None, True, {}),
    "sdram_dqm": (2, 6, "LVCMOS33", None, True, {}),
    "sdram_clk": (None, 6, "LVCMOS33", None, True, {}),
    "sdram_a": (13, 3, "LVCMOS33", None, True, {}),
    "sdram_ba": (2, 3, "LVCMOS33", None, True, {}),
    "sdram_cs_n": (None, 3, "LVCMOS33", None, True, {}),
    "sdram_ras_n": (None, 3, "LVCMOS33", None, True, {}),
    "sdram_cas_n": (None, 3, "LVCMOS33", None, True, {}),
    "sdram_we_n": (None, 3, "LVCMOS33", None, True, {}),
    "sdram_cke": (None, 3, "LVCMOS33", None, True, {}),
    "ref_clk": (None, 2, "LVCMOS33", "URC_GPLL0T_IN", False, {}),
    "qspi_sclk": (None, 2, "LVCMOS33", "PCLKT2_0", False, {}),
    "qspi_cs_n": (None, 2, "LVCMOS33", None, False, PULL_UP),
    "qspi_io": (4, 2, "LVCMOS33", None, False, {}),
    "irq_n": (None, 2, "LVCMOS33", None, False, {}),
    "pps_out": (None, 2, "LVCMOS33", None, False, {}),
    "event_in": (2, 2, "LVCMOS33", None, False, {}),
    "fe_spi_sclk": (None, 2, "LVCMOS33", None, False, {}),
    "fe_spi_cs_n": (None, 2, "LVCMOS33", None, False, {}),
    "fe_spi_mosi": (None, 2, "LVCMOS33", None, False, {}),
    "fe_spi_miso": (None, 2, "LVCMOS33", None, False, {}),
    "fe_gain": (2, 2, "LVCMOS33", None, False, {}),
    "fe_lock": (None, 2, "LVCMOS33", None, False, {}),
    "reset_n": (None, 2, "LVCMOS33", None, False, PULL_UP),
    "led": (2, 2, "LVCMOS33", None, False, {}),
}
DIFFERENTIAL = {"LVDS"}
COMPLEMENT_FUNCTION = {"PCLKT7_0": "PCLKC7_0"}


class PinError(Exception):
    pass


def expand(name, width):
    if width is None:
        return [name]
    return [f"{name}[{i}]" for i in range(width)]


def base_name(port):
    return port.split("[", 1)[0]


# LPF PARSING
LOCATE_LINE = re.compile(r'LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"([^"]+)"\s*;')
IOBUF_LINE = re.compile(r'IOBUF\s+PORT\s+"([^"]+)"((?:\s+[A-Z_]+\s*=\s*"?[A-Za-z0-9_.]+"?)*)\s*;')
SETTING = re.compile(r'([A-Z_]+)\s*=\s*"?([A-Za-z0-9_.]+)"?')


def parse_lpf(text, errors):
    locates = {}
    iobufs = {}
    for number, raw in enumerate(text.splitlines(), 1):
        line = raw.strip()
        if not line or line.startswith("#") or line.startswith("//"):
            continue
        match = LOCATE_LINE.fullmatch(line)
        if match:
            port, ball = match.groups()
            if port in locates:
                errors.append(f"line {number}: {port} is LOCATEd twice")
            locates[port] = ball.upper()
            continue
        match = IOBUF_LINE.fullmatch(line)
        if match:
            port, settings = match.groups()
            if port in iobufs:
                errors.append(f"line {number}: {port} has two IOBUF lines")
            iobufs[port] = {key: value for key, value in SETTING.findall(settings)}
            continue
        errors.append(f"line {number}: not a LOCATE COMP or IOBUF PORT line: {line}")
    return locates, iobufs


# DEVICE DATABASE
def load_balls(database):
    path = Path(database) / "ECP5" / DEVICE / "iodb.json"
    if not path.is_file():
        raise PinError(f"device database not found: {path} (set TRELLIS_DB)")
    data = json.loads(path.read_text())
    if PACKAGE not in data.get("packages", {}):
        raise PinError(f"{path} has no package {PACKAGE}")
    metadata = {(m["col"], m["row"], m["pio"]): m for m in data["pio_metadata"]}
    balls = {}
    for ball, site in data["packages"][PACKAGE].items():
        key = (site["col"], site["row"], site["pio"])
        if key not in metadata:
            raise PinError(f"ball {ball} has no pio_metadata entry")
        entry = metadata[key]
        balls[ball.upper()] = {
            "col": site["col"],
            "row": site["row"],
            "pio": site["pio"],
            "bank": entry["bank"],
            "function": entry.get("function"),
        }
    return balls


def complement_ball(balls, ball):
    site = balls[ball]
    partner = {"A": "B", "C": "D"}.get(site["pio"])
    if partner is None:
        return None
    for name, other in balls.items():
        if (other["col"], other["row"], other["pio"]) == (site["col"], site["row"], partner):
            return name
    return None


# RULE CHECKS
def check_rules(locates, iobufs, balls, errors):
    expected = set()
    for name, rule in PORTS.items():
        expected.update(expand(name, rule[0]))
    for port in sorted(expected - set(locates)):
        errors.append(f"{port}: no LOCATE")
    for port in sorted(set(locates) - expected):
        errors.append(f"{port}: LOCATEd but has no pin rule")
    for port in sorted(set(iobufs) - set(locates)):
        errors.append(f"{port}: IOBUF without LOCATE")

    max_row = max(site["row"] for site in balls.values())
    owner = {}

    def claim(ball, port):
        if ball in owner:
            errors.append(f"{port}: ball {ball} already used by {owner[ball]}")
        else:
            owner[ball] = port

    for port, ball in sorted(locates.items()):
        settings = iobufs.get(port)
        if settings is None or "IO_TYPE" not in settings:
            errors.append(f"{port}: no IOBUF with IO_TYPE")
        if ball not in balls:
            errors.append(f"{port}: ball {ball} is not bonded in {PACKAGE}")
            continue
        claim(ball, port)
        rule = PORTS.get(base_name(port))
        if rule is None:
            continue
        _, bank, io_type, function, lower_half, extra = rule
        site = balls[ball]

        if site["bank"] != bank:
            errors.append(f"{port}: ball {ball} is in bank {site['bank']}, expected bank {bank}")
        if site["function"] != function:
            if function is None:
                errors.append(f"{port}: ball {ball} has special function {site['function']}")
            else:
                errors.append(f"{port}: ball {ball} is {site['function'] or 'a plain I/O'}, expected {function}")
        if lower_half and 2 * site["row"] <= max_row:
            errors.append(f"{port}: ball {ball} (row {site['row']}) is in the upper half of its edge")

        if settings is not None:
            if "IO_TYPE" in settings and settings["IO_TYPE"] != io_type:
                errors.append(f"{port}: IO_TYPE={settings['IO_TYPE']}, expected {io_type}")
            for key, value in extra.items():
                if settings.get(key) != value:
                    errors.append(f"{port}: {key}={settings.get(key)}, expected {value}")

        if io_type in DIFFERENTIAL:
            partner = complement_ball(balls, ball)
            if partner is None:
                errors.append(f"{port}: ball {ball} is not the true ball of a differential pair")
                continue
            claim(partner, f"{port} (complement)")
            wanted = COMPLEMENT_FUNCTION.get(function)
            if balls[partner]["function"] != wanted:
                errors.append(f"{port}: complement ball {partner} has function {balls[partner]['function']}")

    return owner


# TOP-LEVEL PORT LIST
def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return re.sub(r"\(\*\s*[A-Za-z_][^;]*?\*\)", " ", text)


def matching_paren(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index
    raise PinError("unbalanced parentheses in the module header")


PORT_DECLARATION = re.compile(
    r"(?:(input|output|inout)\s+)?"
    r"((?:(?:wire|logic|reg|tri|var|signed|unsigned)\s+)*)"
    r"(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*"
    r"([A-Za-z_][A-Za-z0-9_$]*)"
)


def top_ports(path):
    path = Path(path)
    if not path.is_file():
        raise PinError(f"top-level file not found: {path}")
    text = strip_comments(path.read_text())
    header = re.search(r"\bmodule\s+" + TOP_MODULE + r"\b(?:\s*import\s[^;]*;)*\s*(#\s*\()?", text)
    if header is None:
        raise PinError(f"{path}: no module {TOP_MODULE}")
    position = header.end()
    if header.group(1):
        position = matching_paren(text, position - 1) + 1
    open_paren = re.compile(r"\s*\(").match(text, position)
    if open_paren is None:
        raise PinError(f"{path}: module {TOP_MODULE} has no port list")
    start = open_paren.end() - 1
    port_list = text[start + 1:matching_paren(text, start)]

    ports = []
    direction = None
    width = None
    for item in port_list.split(","):
        item = " ".join(item.split())
        if not item:
            raise PinError(f"{path}: empty entry in the port list of {TOP_MODULE}")
        match = PORT_DECLARATION.fullmatch(item)
        if match is None:
            raise PinError(f"{path}: cannot parse port declaration '{item}'")
        new_direction, kinds, packed, high, low, name = match.groups()
        if new_direction:
            direction = new_direction
        elif direction is None:
            raise PinError(f"{path}: port {name} has no direction (non-ANSI header?)")
        if packed:
            if int(low) != 0:
                raise PinError(f"{path}: port {name} range [{high}:{low}] does not end at 0")
            width = int(high) + 1
        elif new_direction or kinds:
            width = None
        ports.extend(expand(name, width))
    return ports


def check_top(locates, iobufs, path, errors):
    ports = top_ports(path)
    for port in ports:
        if port not in locates:
            errors.append(f"{port}: port of {TOP_MODULE} has no LOCATE")
        elif "IO_TYPE" not in iobufs.get(port, {}):
            errors.append(f"{port}: port of {TOP_MODULE} has no IO_TYPE")
    for port in sorted(set(locates) - set(ports)):
        errors.append(f"{port}: LOCATEd but {TOP_MODULE} has no such port")


def main():
    root = Path(__file__).resolve().parent.parent
    parser = argparse.ArgumentParser(description="Check the frozen pinout against the device and the top level.")
    parser.add_argument("--lpf", default=root / "constraints" / "pins.lpf", type=Path)
    parser.add_argument("--top", type=Path, help="SystemVerilog file holding module " + TOP_MODULE)
    parser.add_argument("--no-hash", action="store_true",
                        help="skip the frozen hash so the other rules can be tested on edited copies")
    arguments = parser.parse_args()
    database = os.environ.get("TRELLIS_DB", "/usr/local/share/trellis/database")

    errors = []
    try:
        if not arguments.lpf.is_file():
            raise PinError(f"constraint file not found: {arguments.lpf}")
        content = arguments.lpf.read_bytes()

        if not arguments.no_hash:
            digest = hashlib.sha256(content).hexdigest()
            if digest != FROZEN_SHA256:
                errors.append(f"sha256 of {arguments.lpf} is {digest}, frozen value is {FROZEN_SHA256}")

        locates, iobufs = parse_lpf(content.decode("utf-8"), errors)
        balls = load_balls(database)
        used = check_rules(locates, iobufs, balls, errors)
        if arguments.top is not None:
            check_top(locates, iobufs, arguments.top, errors)
    except PinError as error:
        errors.append(str(error))

    for error in errors:
        print(f"check_pins: FAIL: {error}")
    if errors:
        print(f"check_pins: {len(errors)} failure(s) in {arguments.lpf}")
        return 1
    print(f"check_pins: pass ({len(locates)} ports, {len(used)} balls, {arguments.lpf})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
