#!/usr/bin/env python3
"""Registers that chosen cells reach through logic, in a yosys or nextpnr netlist."""

import argparse
import collections
import json
import re
import sys

# cells followed through to the registers behind them
LOGIC = {"LUT4", "CCU2C", "TRELLIS_COMB", "$_NOT_", "$_AND_", "$_OR_", "$_XOR_", "$_MUX_"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="netlist JSON, for example build/pnr/g7_s1/routed.json")
    parser.add_argument("cells", help="regular expression that the driving cells' names must match")
    parser.add_argument("--port", default="Q", help="output port of the driving cells")
    parser.add_argument("--levels", type=int, default=4, help="logic cells followed at most")
    parser.add_argument("--forbid", help="regular expression that no register reached may match")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        design = json.load(handle)

    # yosys writes the top attribute as a binary string, nextpnr as a number
    top = next((m for m in design["modules"].values()
                if int(str(m.get("attributes", {}).get("top", "0")), 2) == 1), None)
    if top is None:
        print("net_sinks: FAIL, no top module in", args.netlist)
        return 1
    cells = top["cells"]

    # index the readers of every net bit
    readers = collections.defaultdict(list)
    for name, cell in cells.items():
        directions = cell.get("port_directions", {})
        for port, bits in cell["connections"].items():
            if directions.get(port, "input") != "output":
                for bit in bits:
                    readers[bit].append((name, port))

    def outputs(name):
        cell = cells[name]
        directions = cell.get("port_directions", {})
        return [bit for port, bits in cell["connections"].items()
                if directions.get(port) == "output" for bit in bits]

    # walk from each driver through logic cells to the registers it reaches
    pattern = re.compile(args.cells)
    forbid = re.compile(args.forbid) if args.forbid else None
    drivers = sorted(name for name, cell in cells.items()
                     if pattern.search(name) and args.port in cell["connections"])
    if not drivers:
        print(f"net_sinks: FAIL, no cell matches {args.cells} with a port {args.port}")
        return 1
    bad = 0
    for name in drivers:
        reached = {}
        frontier = [(bit, 0) for bit in cells[name]["connections"][args.port]]
        seen = set()
        while frontier:
            bit, level = frontier.pop()
            for sink, port in readers.get(bit, []):
                if cells[sink]["type"] in LOGIC:
                    if level < args.levels and sink not in seen:
                        seen.add(sink)
                        frontier += [(out, level + 1) for out in outputs(sink)]
                else:
                    reached.setdefault((sink, port), level)
        print(f"{name}.{args.port}: {len(reached)} register and memory pins within {args.levels} logic levels")
        for (sink, port), level in sorted(reached.items()):
            flagged = bool(forbid and forbid.search(sink))
            bad += flagged
            print(f"    {level} {sink}.{port}{'  FORBIDDEN' if flagged else ''}")
    if bad:
        print(f"net_sinks: FAIL, {bad} pins match {args.forbid}")
        return 1
    print(f"net_sinks: PASS, {len(drivers)} drivers" + (f", no pin matches {args.forbid}" if forbid else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
