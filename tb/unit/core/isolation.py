#!/usr/bin/env python3
"""Subcarrier isolation in the synthesized netlist."""

import argparse
import collections
import json
import os
import re
import sys
import time

SUBCARRIER = re.compile(r"(?:^|\.)g_subcarrier\[(\d+)\]\.")
COMBINATIONAL = {"LUT4", "CCU2C", "PFUMX", "L6MUX21", "$_NOT_", "$_AND_", "$_OR_", "$_XOR_", "$_MUX_"}
IGNORED = {"$scopeinfo"}
MEMORIES = {"DP16KD", "PDPW16KD", "TRELLIS_DPR16X4"}
SHARED = "shared"
MERGED = "merged"

# yosys autoname builds a name from a neighbour's name and the cell type and port
DERIVED = re.compile(r"_(?:TRELLIS_FF|TRELLIS_DPR16X4|DP16KD|LUT4|CCU2C|PFUMX|L6MUX21)_")

HOW = ("own", "memory", "name", "module", "connections", "shared connections")
HOW_TEXT = {
    "own": "by their own register names",
    "memory": "by their memory name",
    "name": "by the deepest name on their output",
    "module": "by the instances of their source module",
    "connections": "by the one subcarrier their fan-in and fan-out reach",
    "shared connections": "as shared logic by their fan-in and fan-out",
}


def source_files(attributes):
    return [entry.split(":")[0] for entry in attributes.get("src", "").split("|") if entry]


INSTANCE = re.compile(r"^\s*(\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*(u_\w+)\s*\(", re.M)
MODULE = re.compile(r"^\s*module\s+(\w+)", re.M)
GENERATE = re.compile(r"^g_\w+(\[\d+\])?$")
INPUT = re.compile(r"^\s*input\s+[^/]*?(\w+)\s*(?:\[[^\]]*\]\s*)*(?:,|\)|//|$)", re.M)


class Hierarchy:
    """Module of every instance path, from the instantiations in the RTL."""

    def __init__(self, file_list, root):
        self.children = {}
        self.files = {}
        self.inputs = {}
        self.modules = {}
        with open(file_list) as handle:
            paths = [line.strip() for line in handle if line.strip() and not line.startswith("#")]
        for path in paths:
            with open(os.path.join(root, path)) as handle:
                text = handle.read()
            for module in MODULE.findall(text):
                self.files[module] = path
            names = MODULE.findall(text)
            if len(names) == 1:
                self.modules[path] = names[0]
                self.children[names[0]] = {instance: kind for kind, instance in INSTANCE.findall(text)}
                self.inputs[names[0]] = set(INPUT.findall(text))

    def module(self, top, scopes):
        current = top
        for scope in scopes:
            if GENERATE.match(scope):
                continue
            current = self.children.get(current, {}).get(scope)
            if current is None:
                return None
        return current


def is_clock(port):
    return "CLK" in port or port in ("WCK", "ECLK", "SCLK")


def place_of(name):
    match = SUBCARRIER.search(name)
    return int(match.group(1)) if match else SHARED


Name = collections.namedtuple("Name", "text wire_file depth is_input")


class Netlist:
    def __init__(self, module, hierarchy, top):
        self.cells = module["cells"]
        self.driver = {}
        self.readers = collections.defaultdict(list)
        self.names = collections.defaultdict(list)
        self.instances = collections.defaultdict(set)
        self.unresolved = 0
        scopes_seen = {}
        for name, net in module["netnames"].items():
            hdlname = net.get("attributes", {}).get("hdlname")
            if hdlname:
                path = hdlname.split(" ")
            elif name.startswith("$") or DERIVED.search(name):
                continue
            else:
                path = name.split(".")
            scopes = tuple(path[:-1])
            if scopes not in scopes_seen:
                scopes_seen[scopes] = hierarchy.module(top, scopes)
                for length in range(len(scopes) + 1):
                    owner = hierarchy.module(top, scopes[:length])
                    if owner is not None:
                        self.instances[owner].add(place_of(".".join(scopes[:length]) + "."))
            owner = scopes_seen[scopes]
            if owner is None:
                self.unresolved += 1
            # An input port only aliases the register that drives it.
            is_input = path[-1] in hierarchy.inputs.get(owner, ())
            wire_file = "" if is_input else hierarchy.files.get(owner, "")
            depth = sum(1 for scope in scopes if not GENERATE.match(scope))
            for bit in net["bits"]:
                if isinstance(bit, int):
                    self.names[bit].append(Name(name, wire_file, depth, is_input))
        for name, port in module["ports"].items():
            if port["direction"] == "input":
                for bit in port["bits"]:
                    if isinstance(bit, int):
                        self.driver[bit] = ("port", name)
        for name, cell in self.cells.items():
            if cell["type"] in IGNORED:
                continue
            directions = cell.get("port_directions")
            if directions is None:
                raise SystemExit(f"isolation: cell {name} has no port directions")
            for port, bits in cell["connections"].items():
                for bit in bits:
                    if not isinstance(bit, int):
                        continue
                    if directions.get(port) == "output":
                        self.driver[bit] = ("cell", name)
                    elif directions.get(port) == "input":
                        self.readers[bit].append((name, port))

    def is_sequential(self, name):
        kind = self.cells[name]["type"]
        return kind not in COMBINATIONAL and kind not in IGNORED

    def outputs(self, name):
        cell = self.cells[name]
        return [bit for port, bits in cell["connections"].items()
                if cell["port_directions"].get(port) == "output" for bit in bits if isinstance(bit, int)]

    def inputs(self, name, clocks=False):
        cell = self.cells[name]
        return [bit for port, bits in cell["connections"].items()
                if cell["port_directions"].get(port) == "input" and (clocks or not is_clock(port))
                for bit in bits if isinstance(bit, int)]

    def fan_in(self, name):
        """Flip-flops and RAMs that reach the cell's data inputs through logic."""
        found, seen = set(), set()
        stack = self.inputs(name)
        while stack:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            kind, driver = self.driver.get(bit, ("none", None))
            if kind != "cell":
                continue
            if self.is_sequential(driver):
                found.add(driver)
            else:
                stack.extend(self.inputs(driver, clocks=True))
        found.discard(name)
        return found

    def fan_out(self, name):
        """Flip-flops and RAMs whose data inputs the cell reaches through logic."""
        found, seen = set(), set()
        stack = self.outputs(name)
        while stack:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            for reader, port in self.readers.get(bit, ()):
                if not self.is_sequential(reader):
                    stack.extend(self.outputs(reader))
                elif not is_clock(port):
                    found.add(reader)
        found.discard(name)
        return found


def home(netlist, hierarchy, name, subcarriers):
    """Subcarriers of the registers that a sequential cell implements, and how they were found.

    The names that count first are those of its output nets declared in the
    module of the cell's own process, so that port names of other modules,
    which alias a register into every unit that reads it, are left out.
    """
    cell = netlist.cells[name]
    files = [path for path in source_files(cell.get("attributes", {})) if path in hierarchy.modules]
    names = [entry for bit in netlist.outputs(name) for entry in netlist.names.get(bit, [])]
    places = {place_of(entry.text) for entry in names if entry.wire_file and entry.wire_file in files}
    if places:
        return places, "own"

    # Block and LUT RAMs keep the name of their memory.
    if cell["type"] in MEMORIES:
        return {place_of(name)}, "memory"

    # Registers that lost their source line keep their RTL name, deepest in the hierarchy.
    if not files:
        own = [entry for entry in names if not entry.is_input]
        if own:
            depth = max(entry.depth for entry in own)
            return {place_of(entry.text) for entry in own if entry.depth == depth}, "name"
        return set(range(subcarriers)) | {SHARED}, "candidates"

    # A module instantiated in one place only decides the place.
    candidates = set()
    for path in files:
        candidates |= netlist.instances.get(hierarchy.modules[path], set())
    if len(candidates) == 1:
        return candidates, "module"
    return candidates or set(range(subcarriers)) | {SHARED}, "candidates"


def places_of(cells, homes):
    found = {}
    for cell in sorted(cells):
        place = homes.get(cell)
        if place is not None and place != MERGED:
            found.setdefault(place, cell)
    return found


def describe(places):
    parts = [f"{'shared' if place == SHARED else f'subcarrier {place}'} ({example})"
             for place, example in sorted(places.items(), key=lambda item: str(item[0]))]
    return ", ".join(parts) or "nothing placed"


def conflict_text(inward, outward):
    return f"unnamed cell in conflict, fed from {describe(inward)}, feeding {describe(outward)}"


def decide(inward, outward, candidates, final):
    """Place of an unnamed cell from the places its fan-in and fan-out reach."""
    into = {place for place in inward if place != SHARED}
    out = {place for place in outward if place != SHARED}
    touched = into | out
    crossing = any(source != sink for source in into for sink in out)
    if len(touched) == 1:
        return touched.pop(), "connections"
    if touched and (crossing or SHARED not in candidates):
        return MERGED, "conflict"

    # Shared only once every neighbour that can be placed has been placed,
    # because a shared register is the end of every cone.
    if final and (touched or inward or outward):
        return SHARED, "shared connections"
    return None, None


def attribute(netlist, hierarchy, subcarriers, report):
    """Place of every flip-flop and RAM, how it was found, and the cells left unplaced."""
    homes, how, candidates, merged = {}, {}, {}, {}
    for name in netlist.cells:
        if not netlist.is_sequential(name):
            continue
        places, source = home(netlist, hierarchy, name, subcarriers)
        if source == "candidates":
            homes[name] = None
            candidates[name] = places
            continue
        chosen = sorted(place for place in places if place != SHARED)
        homes[name] = MERGED if len(chosen) > 1 else chosen[0] if chosen else SHARED
        how[name] = source
        if len(chosen) > 1:
            merged[name] = f"one register for subcarriers {chosen}"
    report(f"{len(homes)} sequential cells, {len(candidates)} left for their connections")

    # Place the rest by the cells they connect, one round after another
    neighbours = {name: (netlist.fan_in(name), netlist.fan_out(name)) for name in candidates}
    pending = set(candidates)
    rounds = 0
    while pending:
        rounds += 1
        changed = False
        for final in (False, True):
            decided = {}
            for name in sorted(pending):
                inward, outward = (places_of(cells, homes) for cells in neighbours[name])
                place, source = decide(inward, outward, candidates[name], final)
                if place is not None:
                    decided[name] = (place, source, inward, outward)
            for name, (place, source, inward, outward) in decided.items():
                homes[name] = place
                how[name] = source
                if place == MERGED:
                    merged[name] = conflict_text(inward, outward)
                pending.discard(name)
            if decided:
                changed = True
                break
        if not changed:
            break
    report(f"{len(candidates) - len(pending)} placed by their connections in {rounds} rounds")

    # Recheck the shared decisions with every neighbour placed
    for name in candidates:
        if how.get(name) != "shared connections":
            continue
        inward, outward = (places_of(cells, homes) for cells in neighbours[name])
        place, source = decide(inward, outward, candidates[name], True)
        if place == MERGED:
            homes[name], how[name] = MERGED, "conflict"
            merged[name] = conflict_text(inward, outward)

    residue = []
    for name in sorted(pending):
        inward, outward = neighbours[name]
        reason = ("no flip-flop, RAM or port in its fan-in or fan-out" if not inward and not outward
                  else f"reaches only unplaced cells ({len(inward)} in, {len(outward)} out)")
        residue.append((name, reason))
    return homes, how, merged, residue


def check(netlist, homes):
    """Registers of one subcarrier fed from another subcarrier's registers."""
    memo = {}

    def reach(start):
        stack = [start]
        while stack:
            bit = stack[-1]
            if bit in memo:
                stack.pop()
                continue
            kind, name = netlist.driver.get(bit, ("none", None))
            if kind != "cell":
                memo[bit] = {}
                stack.pop()
                continue
            if netlist.is_sequential(name):
                place = homes.get(name)
                memo[bit] = {} if place is None or place == SHARED else {place: name}
                stack.pop()
                continue
            pending = [source for source in netlist.inputs(name, clocks=True) if source not in memo]
            if pending:
                stack.extend(pending)
                continue
            found = {}
            for source in netlist.inputs(name, clocks=True):
                for place, example in memo[source].items():
                    found.setdefault(place, example)
            memo[bit] = found
            stack.pop()
        return memo[start]

    violations = []
    for name, place in homes.items():
        if not isinstance(place, int):
            continue
        for bit in netlist.inputs(name):
            for source_place, example in reach(bit).items():
                if source_place != place:
                    source_text = "several subcarriers" if source_place == MERGED else f"subcarrier {source_place}"
                    violations.append((name, f"subcarrier {place} fed from {example} ({source_text})"))
                    break
    return violations


def register(name):
    """Register name without the cell suffixes that yosys adds."""
    return re.sub(r"_TRELLIS_FF_Q\w*|\$\S*|_DI_\w*", "", name)


def run(design, hierarchy, top, subcarriers=4, minimum=100, show=20, out=print):
    """Check one netlist and return 0 on a pass, 1 on a failure."""
    def report(text):
        out(f"isolation: {text}")

    if top not in design.get("modules", {}):
        report(f"FAIL, no module {top} in the netlist")
        return 1
    netlist = Netlist(design["modules"][top], hierarchy, top)
    report(f"{len(netlist.names)} named bits, {netlist.unresolved} names outside the RTL hierarchy")

    # place every sequential cell
    homes, how, merged, residue = attribute(netlist, hierarchy, subcarriers, report)
    counts = collections.Counter(how.values())
    per_subcarrier = collections.Counter(place for place in homes.values() if isinstance(place, int))
    for source in HOW:
        report(f"{counts[source]:6d} placed {HOW_TEXT[source]}")
    report(f"{counts['conflict']:6d} in conflict, reaching several subcarriers")
    report(f"{len(residue):6d} unplaced")
    report(", ".join(f"subcarrier {s}: {per_subcarrier[s]}" for s in range(subcarriers))
           + f", shared: {sum(1 for place in homes.values() if place == SHARED)}")
    failed = False
    for s in range(subcarriers):
        if per_subcarrier[s] < minimum:
            report(f"FAIL, only {per_subcarrier[s]} registers found in subcarrier {s}, "
                   "the netlist names cannot be read")
            failed = True
    for name, reason in residue:
        report(f"UNPLACED {name}: {reason}")

    # follow every input cone back to flip-flops, RAMs and ports
    violations = sorted(merged.items())
    violations += check(netlist, homes)

    # A shared register ends every cone, so look one register further.
    for name in sorted(name for name, place in homes.items() if place == SHARED):
        inward = places_of(netlist.fan_in(name), homes)
        outward = places_of(netlist.fan_out(name), homes)
        pairs = [(source, sink) for source in inward for sink in outward
                 if isinstance(source, int) and isinstance(sink, int) and source != sink]
        if pairs:
            source, sink = pairs[0]
            violations.append((name, f"shared register fed from {inward[source]} (subcarrier {source}) "
                                     f"feeding {outward[sink]} (subcarrier {sink})"))

    for name, text in violations[:show]:
        report(f"VIOLATION {name}: {text}")
    groups = collections.Counter((register(name), register(text)) for name, text in violations)
    for (sink, source), count in sorted(groups.items()):
        report(f"{count:5d} x {sink}: {source}")
    if violations:
        report(f"FAIL, {len(violations)} violations ({len(merged)} merged or conflicting registers)")
        failed = True
    if residue:
        report(f"FAIL, {len(residue)} sequential cells could not be placed in a subcarrier")
        failed = True
    if failed:
        return 1
    report("PASS, every sequential cell placed, and no register of a subcarrier is fed from another "
           "subcarrier's registers directly or through one shared register")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="JSON netlist of make synth")
    parser.add_argument("--top", default="tineola_top")
    parser.add_argument("--file-list", default="flow/rtl_files.f", help="RTL file list, paths from --root")
    parser.add_argument("--root", default=".", help="folder of the file list's paths")
    parser.add_argument("--subcarriers", type=int, default=4)
    parser.add_argument("--minimum", type=int, default=100, help="fewest registers expected in each subcarrier")
    parser.add_argument("--show", type=int, default=20, help="violations to print")
    arguments = parser.parse_args()

    start = time.time()
    print(f"isolation: reading {arguments.netlist}", flush=True)
    with open(arguments.netlist) as handle:
        design = json.load(handle)
    hierarchy = Hierarchy(arguments.file_list, arguments.root)
    status = run(design, hierarchy, arguments.top, arguments.subcarriers, arguments.minimum, arguments.show,
                 out=lambda text: print(text, flush=True))
    print(f"isolation: done in {time.time() - start:.1f} s")
    return status


if __name__ == "__main__":
    sys.exit(main())
