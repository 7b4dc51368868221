#!/usr/bin/env python3
# Register literals outside the generated files

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import regmap  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent

# files that must take every register address and field from the generated outputs
SCANNED = ["rtl/*.sv", "tb/tb_top.sv", "tb/unit/host/*.sv", "tb/*.py", "model/tineola_model/*.py", "sw/*.c",
           "sw/*.h"]
GENERATED = {path.as_posix() for path in regmap.OUTPUTS}

# a 15-bit hexadecimal literal in SystemVerilog, the width of an address
SV_ADDRESS = re.compile(r"\b15'h([0-9A-Fa-f_]+)\b")
# an address written as four hexadecimal digits (0x0060)
HEX_ADDRESS = re.compile(r"\b0x(0[0-9A-Fa-f]{3})\b")
# a numeric bit select of a host word in the register file
WORD_SELECT = re.compile(r"\b(write_value|write_data|read_data)\[(\d+)(?::(\d+))?\]")
COMMENT = {".sv": "//", ".py": "#", ".c": "//", ".h": "//"}


def register_addresses(registers):
    addresses = set()
    for register in registers.registers:
        addresses.update(address for address, _ in register.addresses())
    return addresses


def strip_comment(line, suffix):
    marker = COMMENT.get(suffix)
    if marker and marker in line:
        line = line[:line.index(marker)]
    if suffix in (".c", ".h") and "/*" in line:
        line = line[:line.index("/*")]
    return line


def scan(path, text, addresses):
    """Every finding in one file as (line number, message)."""
    findings = []
    for number, line in enumerate(text.splitlines(), 1):
        code = strip_comment(line, path.suffix)
        for match in SV_ADDRESS.finditer(code):
            value = int(match.group(1).replace("_", ""), 16)
            if value in addresses:
                findings.append((number, f"address 0x{value:04X} written as {match.group(0)}"))
        for match in HEX_ADDRESS.finditer(code):
            value = int(match.group(1), 16)
            if value in addresses:
                findings.append((number, f"address 0x{value:04X} written as {match.group(0)}"))
        if path.name == "register_file.sv":
            for match in WORD_SELECT.finditer(code):
                findings.append((number, f"field bits written as {match.group(0)}"))
    return findings


def main():
    parser = argparse.ArgumentParser(description="Find register addresses and field bits written as literals.")
    parser.add_argument("--root", type=Path, default=ROOT, help="repository folder to scan")
    parser.add_argument("files", nargs="*", type=Path, help="files to scan instead of the usual set")
    arguments = parser.parse_args()

    try:
        registers = regmap.load(arguments.root / regmap.SOURCE)
    except regmap.RegmapError as error:
        print(f"regmap-literals: ERROR\n{error}", file=sys.stderr)
        return 1
    addresses = register_addresses(registers)

    if arguments.files:
        paths = arguments.files
    else:
        paths = sorted({path for pattern in SCANNED for path in arguments.root.glob(pattern)})
        paths = [path for path in paths if path.relative_to(arguments.root).as_posix() not in GENERATED]
    if not paths:
        print("regmap-literals: FAIL: no file to scan", flush=True)
        return 1

    total = 0
    for path in paths:
        try:
            text = path.read_text()
        except OSError as error:
            print(f"regmap-literals: FAIL: cannot read {path}: {error.strerror}", flush=True)
            return 1
        for number, message in scan(path, text, addresses):
            print(f"{path}:{number}: {message}", flush=True)
            total += 1
    if total:
        print(f"regmap-literals: FAIL: {total} register literals in {len(paths)} files, "
              "take them from the generated constants", flush=True)
        return 1
    print(f"regmap-literals: {len(paths)} files scanned, no register literal", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
