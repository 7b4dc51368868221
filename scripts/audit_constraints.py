#!/usr/bin/env python3
# Constraint audit

import argparse
import csv
import json
import re
import sys
from fractions import Fraction
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
DEVICE = "LFE5U-85F"
PACKAGE = "CABGA554"

# supply that each I/O type needs in its bank, in volts
VCCIO = {
    "LVCMOS33": "3.3",
    "LVCMOS25": "2.5",
    "LVCMOS18": "1.8",
    "LVCMOS15": "1.5",
    "LVCMOS12": "1.2",
    "LVDS": "2.5",
    "SSTL15_I": "1.5",
    "SSTL15_II": "1.5",
    "SSTL15D_I": "1.5",
    "SSTL15D_II": "1.5",
}
DIFFERENTIAL = {"LVDS", "SSTL15D_I", "SSTL15D_II"}

# optional IOBUF settings and their legal values
IOBUF_SETTINGS = {
    "PULLMODE": {"UP", "DOWN", "NONE"},
    "DRIVE": {"4", "8", "12", "16"},
    "SLEWRATE": {"FAST", "SLOW"},
    "DIFFRESISTOR": {"100", "OFF"},
}

# PLL limits of the ECP5 family, MHz
VCO_RANGE = (Fraction(400), Fraction(800))
PFD_RANGE = (Fraction(3125, 1000), Fraction(400))

STATEMENTS = [
    ("bank", re.compile(r'BANK\s+(\d+)\s+VCCIO\s+(\d+(?:\.\d+)?)\s+V')),
    ("locate", re.compile(r'LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"([A-Z]+\d+)"')),
    ("iobuf", re.compile(r'IOBUF\s+PORT\s+"([^"]+)"((?:\s+[A-Z_]+=[A-Z0-9_.]+)+)')),
    ("frequency", re.compile(r'FREQUENCY\s+(PORT|NET)\s+"([^"]+)"\s+(\d+(?:\.\d+)?)\s+MHz')),
]


class Audit:
    def __init__(self):
        self.errors = []

    def fail(self, message):
        self.errors.append(message)
        print(f"  error: {message}")


def read_csv(audit, path, columns):
    if not path.is_file():
        audit.fail(f"missing file {path}")
        return []
    with path.open(newline="") as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames != columns:
            audit.fail(f"{path.name}: header {reader.fieldnames} is not {columns}")
            return []
        rows = list(reader)
    for number, row in enumerate(rows, start=2):
        if None in row or any(value is None for value in row.values()):
            audit.fail(f"{path.name}:{number}: wrong number of fields")
    print(f"read {path.name}: {len(rows)} rows")
    return rows


def expand_bits(name, msb, lsb):
    if msb is None:
        return [name]
    low, high = sorted((int(msb), int(lsb)))
    return [f"{name}[{i}]" for i in range(low, high + 1)]


def read_top(audit, path):
    """Return port directions, declared signal bits and the source text."""
    if not path.is_file():
        audit.fail(f"missing file {path}")
        return {}, set(), ""
    text = re.sub(r"//[^\n]*", "", path.read_text())
    header = re.search(r"module\s+tineola_top\b.*?\((.*?)\);", text, re.S)
    if header is None:
        audit.fail(f"{path.name}: no port list for tineola_top")
        return {}, set(), text

    # expand the port list
    ports = {}
    port_pattern = re.compile(r"^(input|output)\s+logic\s*(?:\[(\d+):(\d+)\])?\s*(\w+)$")
    for item in header.group(1).split(","):
        item = " ".join(item.split())
        if not item:
            continue
        match = port_pattern.match(item)
        if match is None:
            audit.fail(f"{path.name}: cannot parse port '{item}'")
            continue
        direction = "in" if match.group(1) == "input" else "out"
        for bit in expand_bits(match.group(4), match.group(2), match.group(3)):
            ports[bit] = direction

    # collect internal signal bits for FREQUENCY NET
    signals = set()
    for match in re.finditer(r"^\s*logic\s*(?:\[(\d+):(\d+)\])?\s*([\w\s,]+);", text, re.M):
        for name in match.group(3).split(","):
            signals.update(expand_bits(name.strip(), match.group(1), match.group(2)))
    print(f"read {path.name}: {len(ports)} port bits")
    return ports, signals, text


def read_lpf(audit, path):
    if not path.is_file():
        audit.fail(f"missing file {path}")
        return []
    statements = []
    pending = ""
    pending_line = 0
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        line = line.split("#", 1)[0].split("//", 1)[0].strip()
        if not line:
            continue
        if not pending:
            pending_line = number
        pending = f"{pending} {line}".strip()
        while ";" in pending:
            command, pending = pending.split(";", 1)
            command = command.strip()
            pending = pending.strip()
            for kind, pattern in STATEMENTS:
                match = pattern.fullmatch(command)
                if match:
                    statements.append((kind, match.groups(), pending_line))
                    break
            else:
                audit.fail(f"{path.name}:{pending_line}: cannot parse '{command}'")
            pending_line = number
    if pending:
        audit.fail(f"{path.name}:{pending_line}: statement without ';'")
    print(f"read {path.name}: {len(statements)} statements")
    return statements


def read_database(audit, root):
    """Return pin sites of the package and the I/O types of each device side."""
    iodb = root / "ECP5" / DEVICE / "iodb.json"
    if not iodb.is_file():
        audit.fail(f"missing Trellis database file {iodb}")
        return {}, {}
    data = json.loads(iodb.read_text())
    if PACKAGE not in data.get("packages", {}):
        audit.fail(f"{iodb.name}: no package {PACKAGE}")
        return {}, {}
    metadata = {(m["row"], m["col"], m["pio"]): m for m in data["pio_metadata"]}
    positions = data["packages"][PACKAGE]
    last_row = max(p["row"] for p in positions.values())
    last_col = max(p["col"] for p in positions.values())
    by_position = {(p["row"], p["col"], p["pio"]): pin for pin, p in positions.items()}

    # describe every bonded pin
    sites = {}
    for pin, p in positions.items():
        meta = metadata.get((p["row"], p["col"], p["pio"]))
        if meta is None:
            audit.fail(f"{iodb.name}: pin {pin} has no metadata")
            continue
        if p["row"] == 0:
            side = "top"
        elif p["row"] == last_row:
            side = "bottom"
        elif p["col"] == 0:
            side = "left"
        elif p["col"] == last_col:
            side = "right"
        else:
            audit.fail(f"{iodb.name}: pin {pin} is on no edge")
            continue
        partner = {"A": "B", "C": "D"}.get(p["pio"])
        sites[pin] = {
            "bank": meta["bank"],
            "pio": p["pio"],
            "function": meta.get("function", ""),
            "side": side,
            "complement": by_position.get((p["row"], p["col"], partner), "") if partner else "",
        }

    # collect the base types of each PIO letter on each side
    tiles = root / "ECP5" / "tiledata"
    prefixes = {"top": "PICT", "bottom": "PICB", "left": "PICL", "right": "PICR"}
    io_types = {}
    for side, prefix in prefixes.items():
        files = sorted(tiles.glob(f"{prefix}*/bits.db"))
        if not files:
            audit.fail(f"no {prefix} tile data under {tiles}")
        for bits in files:
            letter = None
            for line in bits.read_text().splitlines():
                if line.startswith("."):
                    match = re.match(r"\.config_enum PIO([A-D])\.BASE_TYPE\b", line)
                    letter = match.group(1) if match else None
                elif letter and line.strip():
                    io_types.setdefault((side, letter), set()).add(line.split()[0])
    print(f"read Trellis database: {len(sites)} pins of {DEVICE} {PACKAGE}")
    return sites, io_types


def parse_bank_ports(audit, text, ports):
    """Expand 'name', 'name[a-b]' and whole-vector names against the top's ports."""
    selected = set()
    for item in text.split():
        match = re.fullmatch(r"(\w+)(?:\[(\d+)-(\d+)\])?", item)
        if match is None:
            audit.fail(f"banks.csv: cannot parse port group '{item}'")
            continue
        name, low, high = match.groups()
        if low is None:
            group = {p for p in ports if p == name or p.startswith(name + "[")}
        else:
            group = {f"{name}[{i}]" for i in range(int(low), int(high) + 1)}
        if not group or not group <= set(ports):
            audit.fail(f"banks.csv: port group '{item}' names no top-level port")
        selected |= group
    return selected


def pll_frequency(audit, text, instance, clocks):
    """Output frequency of an EHXPLLL instance from its parameters in the top level."""
    instances = re.finditer(r"EHXPLLL\s*#\((.*?)\)\s*(\w+)\s*\((.*?)\);", text, re.S)
    match = next((m for m in instances if m.group(2) == instance), None)
    if match is None:
        audit.fail(f"no EHXPLLL instance {instance} in the top level")
        return None
    parameters = dict(re.findall(r"\.(\w+)\s*\(\s*\"?(\w+)\"?\s*\)", match.group(1)))
    connections = dict(re.findall(r"\.(\w+)\s*\(\s*([\w\[\]]*)\s*\)", match.group(3)))
    try:
        input_div = int(parameters["CLKI_DIV"])
        feedback_div = int(parameters["CLKFB_DIV"])
        output_div = int(parameters["CLKOP_DIV"])
    except (KeyError, ValueError):
        audit.fail(f"{instance}: missing or unreadable divider parameters")
        return None
    if parameters.get("FEEDBK_PATH") != "CLKOP" or connections.get("CLKFB") != connections.get("CLKOP"):
        audit.fail(f"{instance}: feedback is not taken from CLKOP")
        return None
    reference = connections.get("CLKI", "")
    if reference not in clocks:
        audit.fail(f"{instance}: input '{reference}' is not in the clock table")
        return None
    frequency = clocks[reference] * feedback_div / input_div
    pfd = clocks[reference] / input_div
    vco = frequency * output_div
    if not PFD_RANGE[0] <= pfd <= PFD_RANGE[1]:
        audit.fail(f"{instance}: phase detector at {float(pfd)} MHz is out of range")
    if not VCO_RANGE[0] <= vco <= VCO_RANGE[1]:
        audit.fail(f"{instance}: VCO at {float(vco)} MHz is out of range")
    return connections.get("CLKOP"), frequency


def main(argv=None):
    parser = argparse.ArgumentParser(description="Check the LPF against the pin, bank and clock tables and the Trellis database.")
    parser.add_argument("lpf_file", nargs="?", type=Path, help="LPF file, the same as --lpf")
    parser.add_argument("--lpf", type=Path, default=ROOT / "constraints" / "tineola.lpf")
    parser.add_argument("--pins", type=Path, default=ROOT / "constraints" / "pins.csv")
    parser.add_argument("--banks", type=Path, default=ROOT / "constraints" / "banks.csv")
    parser.add_argument("--clocks", type=Path, default=ROOT / "constraints" / "clocks.csv")
    parser.add_argument("--top", type=Path, default=ROOT / "rtl" / "tineola_top.sv")
    parser.add_argument("--database", type=Path, default=Path("/usr/local/share/trellis/database"))
    args = parser.parse_args(argv)
    if args.lpf_file is not None:
        args.lpf = args.lpf_file
    audit = Audit()

    # read every input
    pins = read_csv(audit, args.pins, ["port", "pin", "complement", "bank", "pio", "io_type", "direction", "pin_role"])
    banks = read_csv(audit, args.banks, ["bank", "side", "vccio", "ports"])
    clock_rows = read_csv(audit, args.clocks, ["clock", "object", "frequency_mhz", "source", "use"])
    ports, signals, top_text = read_top(audit, args.top)
    statements = read_lpf(audit, args.lpf)
    sites, io_types = read_database(audit, args.database)
    if audit.errors or not (pins and banks and clock_rows and ports and statements and sites):
        audit.fail("audit stopped, inputs incomplete")
        print(f"constraint audit FAILED with {len(audit.errors)} errors")
        return 1

    # pin table against the top level and the database
    print("checking pin table")
    table = {}
    used_pins = {}
    for row in pins:
        port = row["port"]
        if port in table:
            audit.fail(f"pins.csv: {port} listed twice")
        table[port] = row
        if port not in ports:
            audit.fail(f"pins.csv: {port} is not a port of tineola_top")
        elif row["direction"] != ports[port]:
            audit.fail(f"pins.csv: {port} direction {row['direction']} differs from the RTL ({ports[port]})")
        site = sites.get(row["pin"])
        if site is None:
            audit.fail(f"pins.csv: {port} pin {row['pin']} is not a {PACKAGE} pin")
            continue
        for used in (row["pin"], row["complement"]):
            if used and used in used_pins:
                audit.fail(f"pins.csv: pin {used} used by {used_pins[used]} and {port}")
            if used:
                used_pins[used] = port
        if row["bank"] != str(site["bank"]):
            audit.fail(f"pins.csv: {port} pin {row['pin']} is in bank {site['bank']}, not {row['bank']}")
        if row["pio"] != site["pio"]:
            audit.fail(f"pins.csv: {port} pin {row['pin']} is PIO {site['pio']}, not {row['pio']}")
        io_type = row["io_type"]
        base = {"in": "INPUT_", "out": "OUTPUT_"}.get(row["direction"], "?") + io_type
        if base not in io_types.get((site["side"], site["pio"]), ()):
            audit.fail(f"pins.csv: {port} I/O type {io_type} is not a Trellis {base} on PIO {site['pio']} of the {site['side']} side")
        if io_type not in VCCIO:
            audit.fail(f"pins.csv: {port} I/O type {io_type} has no known VCCIO")
        if io_type in DIFFERENTIAL:
            if site["pio"] not in ("A", "C"):
                audit.fail(f"pins.csv: {port} differential pin {row['pin']} is not a true pin (PIO A or C)")
            elif row["complement"] != site["complement"]:
                audit.fail(f"pins.csv: {port} complement {row['complement']} is not {site['complement']}")
        elif row["complement"]:
            audit.fail(f"pins.csv: {port} is single-ended but lists complement {row['complement']}")
        role = row["pin_role"]
        if role == "pclk" and not re.fullmatch(r"PCLKT\d_\d", site["function"]):
            audit.fail(f"pins.csv: {port} pin {row['pin']} ({site['function'] or 'no function'}) is not a PCLK true pin")
        elif role == "pll_input" and not re.fullmatch(r"[UL][LR]C_GPLL\dT_IN", site["function"]):
            audit.fail(f"pins.csv: {port} pin {row['pin']} ({site['function'] or 'no function'}) is not a PLL input")
        elif role not in ("", "pclk", "pll_input"):
            audit.fail(f"pins.csv: {port} has unknown pin role '{role}'")
    for port in ports:
        if port not in table:
            audit.fail(f"pins.csv: port {port} has no pin")

    # bank plan and supplies
    print("checking bank plan")
    bank_vccio = {}
    for row in banks:
        bank = row["bank"]
        bank_vccio[bank] = row["vccio"]
        bank_sides = {s["side"] for s in sites.values() if str(s["bank"]) == bank}
        if bank_sides != {row["side"]}:
            audit.fail(f"banks.csv: bank {bank} is on the {'/'.join(sorted(bank_sides)) or 'no'} side, not {row['side']}")
        for port in sorted(parse_bank_ports(audit, row["ports"], ports)):
            if port in table and table[port]["bank"] != bank:
                audit.fail(f"bank plan: {port} belongs in bank {bank}, pin table has bank {table[port]['bank']}")
    for port, row in table.items():
        vccio = bank_vccio.get(row["bank"])
        if vccio is None:
            audit.fail(f"bank plan: {port} uses bank {row['bank']}, which the plan does not use")
        elif VCCIO.get(row["io_type"]) not in (None, vccio):
            audit.fail(f"bank plan: {port} {row['io_type']} needs {VCCIO[row['io_type']]} V, bank {row['bank']} is at {vccio} V")

    # clock table
    print("checking clock table")
    clocks = {}
    for row in clock_rows:
        try:
            clocks[row["clock"]] = Fraction(row["frequency_mhz"])
        except ValueError:
            audit.fail(f"clocks.csv: {row['clock']} frequency '{row['frequency_mhz']}' is not a number")
    for row in clock_rows:
        name, source = row["clock"], row["source"]
        if row["object"] == "PORT":
            if name not in ports or ports[name] != "in":
                audit.fail(f"clocks.csv: {name} is not an input port")
            elif table.get(name, {}).get("pin_role") == "":
                audit.fail(f"clocks.csv: clock port {name} has no dedicated clock pin role")
            if source != "pin":
                audit.fail(f"clocks.csv: port clock {name} must have source 'pin'")
        elif row["object"] == "NET":
            if name not in signals:
                audit.fail(f"clocks.csv: net {name} is not a signal of tineola_top")
            divided = re.fullmatch(r"(\S+) / (\d+)", source)
            if divided:
                expected = clocks.get(divided.group(1))
                if expected is None:
                    audit.fail(f"clocks.csv: {name} divides unknown clock {divided.group(1)}")
                    continue
                expected = expected / int(divided.group(2))
            else:
                result = pll_frequency(audit, top_text, source, clocks)
                if result is None:
                    continue
                output, expected = result
                if output != name:
                    audit.fail(f"clocks.csv: {source} drives {output}, not {name}")
            if name in clocks and clocks[name] != expected:
                audit.fail(f"clocks.csv: {name} is {float(expected)} MHz by its source, table says {row['frequency_mhz']}")
        else:
            audit.fail(f"clocks.csv: {name} object '{row['object']}' is neither PORT nor NET")

    # LPF statements
    print("checking LPF statements")
    locates = {}
    iobufs = {}
    frequencies = {}
    lpf_banks = {}
    for kind, fields, line in statements:
        where = f"{args.lpf.name}:{line}"
        if kind == "bank":
            bank, vccio = fields
            if bank in lpf_banks:
                audit.fail(f"{where}: bank {bank} supply given twice")
            lpf_banks[bank] = vccio
            if bank_vccio.get(bank) != vccio:
                audit.fail(f"{where}: bank {bank} at {vccio} V, the bank plan says {bank_vccio.get(bank, 'unused')}")
        elif kind == "locate":
            port, pin = fields
            locates.setdefault(port, []).append(line)
            if port not in ports:
                audit.fail(f"{where}: LOCATE of {port}, which is not a port of tineola_top")
            elif port in table and table[port]["pin"] != pin:
                audit.fail(f"{where}: {port} at {pin}, the pin table says {table[port]['pin']}")
        elif kind == "iobuf":
            port, settings = fields
            iobufs.setdefault(port, []).append(line)
            pairs = [setting.split("=", 1) for setting in settings.split()]
            keys = [key for key, _ in pairs]
            if keys.count("IO_TYPE") != 1 or len(set(keys)) != len(keys):
                audit.fail(f"{where}: {port} needs exactly one IO_TYPE and no repeated setting")
            for key, value in pairs:
                if key == "IO_TYPE":
                    if port in table and table[port]["io_type"] != value:
                        audit.fail(f"{where}: {port} IO_TYPE={value}, the pin table says {table[port]['io_type']}")
                elif value not in IOBUF_SETTINGS.get(key, ()):
                    audit.fail(f"{where}: {port} setting {key}={value} is not allowed")
                elif key == "DIFFRESISTOR" and port in table and (
                        table[port]["io_type"] not in DIFFERENTIAL or table[port]["direction"] != "in"):
                    audit.fail(f"{where}: {port} DIFFRESISTOR needs a differential input")
            if port not in ports:
                audit.fail(f"{where}: IOBUF of {port}, which is not a port of tineola_top")
        elif kind == "frequency":
            kind_name, target, value = fields
            frequencies.setdefault(target, []).append(line)
            row = next((r for r in clock_rows if r["clock"] == target), None)
            if row is None:
                audit.fail(f"{where}: FREQUENCY of {target}, which is not in the clock table")
            elif row["object"] != kind_name:
                audit.fail(f"{where}: {target} is a {row['object']} in the clock table, not a {kind_name}")
            elif Fraction(value) != clocks.get(target):
                audit.fail(f"{where}: {target} at {value} MHz, the clock table says {row['frequency_mhz']}")

    # exactly one of each per port and clock
    for port in ports:
        for what, found in (("LOCATE", locates), ("IOBUF", iobufs)):
            count = len(found.get(port, []))
            if count != 1:
                audit.fail(f"{args.lpf.name}: {port} has {count} {what} statements, needs exactly 1")
    for row in clock_rows:
        count = len(frequencies.get(row["clock"], []))
        if count != 1:
            audit.fail(f"{args.lpf.name}: clock {row['clock']} has {count} FREQUENCY statements, needs exactly 1")
    for bank in bank_vccio:
        if bank not in lpf_banks:
            audit.fail(f"{args.lpf.name}: no VCCIO statement for bank {bank}")

    if audit.errors:
        print(f"constraint audit FAILED with {len(audit.errors)} errors")
        return 1
    print(f"constraint audit passed: {len(ports)} ports, {len(clock_rows)} clocks, {len(bank_vccio)} banks")
    return 0


if __name__ == "__main__":
    sys.exit(main())
