# Floorplan of the image for nextpnr-ecp5

import collections
import os
import re

# Regions as inclusive tile rectangles (x0, y0, x1, y1). Logic tiles span X 2
# to 124 and Y 2 to 93, with EBR rows at Y 22, 46, 70 and 82.
REGIONS = {
    "link1": [(2, 2, 63, 29)],
    "link3": [(64, 2, 124, 29)],
    "link0": [(2, 30, 63, 49)],
    "link2": [(64, 30, 124, 49)],
    "core_left": [(6, 50, 21, 93)],
    "host": [(22, 50, 105, 81)],
    "core_right": [(106, 50, 120, 93)],
    "output": [(22, 82, 105, 93)],
    "bus_left": [(2, 50, 5, 93)],
    "bus_right": [(121, 50, 124, 93)],
}

# How each region holds its cells. A hard region constrains every cell that
# it is given. An anchored region constrains only its EBRs, which are fixed on
# its sites, and the placer draws the rest of its cells towards them. Every
# region is anchored. With the EBRs fixed, the static placer no longer has to
# spread the 96 metric RAM instances, which it never legalized on its own.
# Hard regions kept its legaliser running for 16 to 90 minutes on the large
# units, and a hard output region lowered out_clk on grade 7 without closing
# core_clk.
HOLD = {
    "link0": "anchored",
    "link1": "anchored",
    "link2": "anchored",
    "link3": "anchored",
    "core_left": "anchored",
    "host": "anchored",
    "core_right": "anchored",
    "output": "anchored",
    "bus_left": "anchored",
    "bus_right": "anchored",
}

# Cell name prefixes and their regions, the longest matching prefix wins
PLACEMENT = [
    ("u_core.u_host.", "host"),
    ("u_core.u_output.", "output"),
]

SIDE = {0: "left", 1: "left", 2: "right", 3: "right"}

for subcarrier in range(4):
    base = f"u_core.g_subcarrier[{subcarrier}]."
    PLACEMENT += [
        (base + "u_link.", f"link{subcarrier}"),
        (base + "u_link_host.u_counters.", f"link{subcarrier}"),
        (base + "u_link_host.u_counters_cross.", f"link{subcarrier}"),
        (base + "u_link_host.u_counters_cross.dst_", "host"),
        (base + "u_link_host.u_snapshot.", "host"),
        (base + "u_buffer.", f"core_{SIDE[subcarrier]}"),
        (base + "u_core.", f"core_{SIDE[subcarrier]}"),
    ]
    # reset copies of the lane counters, the write address and the skew buffer's write side
    PLACEMENT += [(base + f"u_link_config_reset.g_copy[{copy}].", f"link{subcarrier}") for copy in range(1, 5)]
    PLACEMENT += [(base + "u_link_reset.g_copy[9].", f"link{subcarrier}"),
                  (base + "u_link_reset.g_copy[10].", f"core_{SIDE[subcarrier]}")]

# A register that drives bus I/O registers only is placed in the strip next
# to its pin, whatever its name.
BUS_STRIP = {"left": "bus_left", "right": "bus_right"}

# Largest share of a hard region's sites that its cells may take. Cells of
# other types sit on fixed sites (I/O, clocks, PLLs) and are never constrained.
FILL_LIMIT = {"TRELLIS_COMB": 0.55, "TRELLIS_FF": 0.55, "TRELLIS_RAMW": 0.55, "DP16KD": 1.00,
              "MULT18X18D": 1.00, "ALU54B": 1.00}

DEVICE_MIDDLE_X = 63

# Share of the cells of a hard region that are bound in advance as seeds,
# taken from its flip-flops that form no macro
SEED_SHARE = 0.15


class FloorplanError(Exception):
    pass


def region_of_name(name, placement):
    best = None
    for prefix, region in placement:
        if name.startswith(prefix) and (best is None or len(prefix) > len(best[0])):
            best = (prefix, region)
    return best


def inside(rectangles, x, y):
    return any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in rectangles)


def check_table(regions, placement, hold):
    """Fail on a table that cannot be applied, before nextpnr is touched."""
    names = set(regions)
    if set(hold) != names:
        raise FloorplanError(f"HOLD lists {sorted(hold)}, the regions are {sorted(names)}")
    for region, kind in hold.items():
        if kind not in ("hard", "anchored"):
            raise FloorplanError(f"region {region} has an unknown hold {kind!r}")
    for prefix, region in placement:
        if region not in names:
            raise FloorplanError(f"prefix {prefix!r} names region {region!r}, which is not defined")
    prefixes = [prefix for prefix, _ in placement]
    repeated = sorted({prefix for prefix in prefixes if prefixes.count(prefix) > 1})
    if repeated:
        raise FloorplanError(f"prefixes listed twice: {', '.join(repeated)}")

    # Regions must not overlap, so that each site is counted once
    tiles = {}
    for region, rectangles in regions.items():
        for x0, y0, x1, y1 in rectangles:
            if x0 > x1 or y0 > y1:
                raise FloorplanError(f"region {region} has an empty rectangle {(x0, y0, x1, y1)}")
            for x in range(x0, x1 + 1):
                for y in range(y0, y1 + 1):
                    other = tiles.setdefault((x, y), region)
                    if other != region:
                        raise FloorplanError(f"regions {other} and {region} overlap at tile X{x}/Y{y}")


class Clusters:
    """Cells that nextpnr places as one macro: carry chains, LUT and flip-flop pairs, LUT RAMs."""

    def __init__(self):
        self.parent = {}

    def find(self, name):
        root = name
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(name, name) != root:
            self.parent[name], name = root, self.parent[name]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[second] = first


def property_text(value):
    return str(value).strip()


# The iterators of the nextpnr bindings work in a for statement only, not in
# list() or a comprehension.
def pairs(mapping):
    result = []
    for key, value in mapping:
        result.append((key, value))
    return result


def entries(sequence):
    result = []
    for item in sequence:
        result.append(item)
    return result


def text_map(mapping):
    return {key: property_text(value) for key, value in pairs(mapping)}


def main(context, fixed_strength, seed_strength):
    check_table(REGIONS, PLACEMENT, HOLD)

    # Pack first when run on its own with --run
    packed = True
    for _, cell in context.cells:
        if cell.type in ("LUT4", "CCU2C"):
            packed = False
            break
    if not packed:
        print("floorplan: packing the design for a check without placement", flush=True)
        context.pack()

    # Collect cells and their nets
    cell_type = {}
    ports = {}
    for name, cell in context.cells:
        cell_type[name] = cell.type
        connections = {}
        for port_name, port in cell.ports:
            if port.net is not None:
                connections[port_name] = port.net
        ports[name] = connections

    # Join the cells of each macro
    clusters = Clusters()
    for name, connections in ports.items():
        kind = cell_type[name]
        if kind == "TRELLIS_FF" and "DI" in connections:
            params = text_map(context.cells[name].params)
            driver = connections["DI"].driver.cell
            if params.get("SD") == "1" and driver is not None and driver.type == "TRELLIS_COMB":
                clusters.join(driver.name, name)
        if kind == "TRELLIS_COMB":
            for port_name in ("FCI", "F1", "FXA", "FXB"):
                if port_name in connections:
                    driver = connections[port_name].driver.cell
                    if driver is not None:
                        clusters.join(driver.name, name)
        if kind == "TRELLIS_RAMW":
            for port_name, net in connections.items():
                if port_name.startswith(("WADO", "WDO")):
                    for user in entries(net.users):
                        clusters.join(name, user.cell.name)

    # Match names against the prefix table
    assigned = {}
    matches = collections.Counter()
    for name, kind in cell_type.items():
        best = region_of_name(name, PLACEMENT)
        if best is not None and kind in FILL_LIMIT:
            assigned[name] = best[1]
            matches[best[0]] += 1
    unmatched = [prefix for prefix, _ in PLACEMENT if matches[prefix] == 0]
    if unmatched:
        raise FloorplanError("no cell matches the prefixes " + ", ".join(repr(prefix) for prefix in unmatched)
                             + ". Check the names in the netlist and update PLACEMENT in the floorplan")

    # Give every macro the region of most of its constrained cells
    members = collections.defaultdict(list)
    for name in cell_type:
        members[clusters.find(name)].append(name)

    def move_group(group, region):
        added = changed = 0
        for name in group:
            if name not in assigned:
                added += 1
            elif assigned[name] != region:
                changed += 1
            assigned[name] = region
        return added, changed

    added = changed = 0
    for group in members.values():
        votes = collections.Counter(assigned[name] for name in group if name in assigned)
        if votes:
            counts = move_group(group, votes.most_common(1)[0][0])
            added, changed = added + counts[0], changed + counts[1]
    print(f"floorplan: macros add {added} cells without a prefix to their regions and move {changed} cells",
          flush=True)

    # Send registers that feed bus I/O registers only to the strip of their
    # pin, with the rest of their macro
    strip_cells = collections.Counter()
    for name, connections in ports.items():
        if cell_type[name] != "TRELLIS_FF" or "Q" not in connections:
            continue
        users = entries(connections["Q"].users)
        if not users or any(user.cell.type != "IOLOGIC" for user in users):
            continue
        sides = set()
        for user in users:
            bel = text_map(user.cell.attrs).get("BEL", "")
            match = re.match(r"X(\d+)/Y(\d+)/", bel)
            if not match:
                raise FloorplanError(f"I/O register {user.cell.name} has no site, so {name} cannot follow it")
            sides.add("left" if int(match.group(1)) <= DEVICE_MIDDLE_X else "right")
        if len(sides) == 1:
            strip = BUS_STRIP[sides.pop()]
            move_group(members[clusters.find(name)], strip)
            strip_cells[strip] += 1
    for strip in BUS_STRIP.values():
        print(f"floorplan: {strip_cells[strip]} registers feed bus I/O registers only and go to {strip}", flush=True)

    # Count sites per region
    sites = {region: collections.Counter() for region in REGIONS}
    region_tiles = {}
    for region, rectangles in REGIONS.items():
        for x0, y0, x1, y1 in rectangles:
            for x in range(x0, x1 + 1):
                for y in range(y0, y1 + 1):
                    region_tiles[(x, y)] = region
    extra_bels = collections.defaultdict(list)
    block_ram_sites = collections.defaultdict(list)
    slice_sites = collections.defaultdict(list)
    for bel in context.getBels():
        location = context.getBelLocation(bel)
        region = region_tiles.get((location.x, location.y))
        if region is not None:
            kind = context.getBelType(bel)
            sites[region][kind] += 1
            if kind == "DP16KD":
                block_ram_sites[region].append((location.y, location.x, bel))
            if kind == "TRELLIS_FF" and str(bel).endswith("FF0"):
                slice_sites[region].append((location.y, location.x, bel))
            if not inside(REGIONS[region][:1], location.x, location.y):
                extra_bels[region].append(bel)

    # Count demand and check the fill
    demand = {region: collections.Counter() for region in REGIONS}
    for name, region in assigned.items():
        demand[region][cell_type[name]] += 1
    # The strips fill only once the bus has its own register stage
    empty = [region for region in REGIONS if not demand[region] and region not in BUS_STRIP.values()]
    if empty:
        raise FloorplanError("no cell is placed in the regions " + ", ".join(empty)
                             + ". Update PLACEMENT or remove the region")

    # Choose the seeds, lone flip-flops spread over the region in name order
    seeds = {}
    for region in REGIONS:
        if HOLD[region] != "hard":
            continue
        lone = sorted(name for name, home in assigned.items()
                      if home == region and cell_type[name] == "TRELLIS_FF" and "DI" not in ports[name]
                      and len(members[clusters.find(name)]) == 1)
        slots = sorted(slice_sites[region], key=lambda site: (site[0], site[1] if site[0] % 2 == 0 else -site[1]))
        wanted = min(len(lone), len(slots), int(SEED_SHARE * sum(demand[region].values())))
        for index in range(wanted):
            name = lone[(2 * index + 1) * len(lone) // (2 * wanted)]
            seeds[name] = slots[(2 * index + 1) * len(slots) // (2 * wanted)][2]

    constrained = {name: region for name, region in assigned.items()
                   if HOLD[region] == "hard" or cell_type[name] == "DP16KD"}

    # Only the cells that a region constrains count against its fill limit
    rows = []
    overfull = []
    for region in REGIONS:
        row = [f"{region} ({HOLD[region]})"]
        for kind in FILL_LIMIT:
            used, available = demand[region][kind], sites[region][kind]
            share = used / available if available else (0.0 if used == 0 else float("inf"))
            row.append(f"{used} / {available} ({100 * share:.0f}%)" if available else f"{used} / 0")
            if (HOLD[region] == "hard" or kind == "DP16KD") and share > FILL_LIMIT[kind]:
                overfull.append(f"{region} needs {used} {kind} of {available}")
        rows.append(row)

    lines = ["| Region | LUT4 | Flip-flops | LUT RAM write ports | EBR | Multipliers | ALUs |",
             "|---|---|---|---|---|---|---|"]
    lines += ["| " + " | ".join(row) + " |" for row in rows]
    lines.append("")
    lines.append(f"{len(constrained)} cells constrained, of which {len(seeds)} seeds, "
                 f"{len(assigned) - len(constrained)} more drawn to their regions, "
                 f"{len(cell_type) - len(assigned)} left to the placer.")
    table = "\n".join(lines) + "\n"
    print(table, end="", flush=True)
    report = os.environ.get("FLOORPLAN_REPORT")
    if report:
        with open(report, "w") as handle:
            handle.write(table)

    if overfull:
        raise FloorplanError("regions over their fill limit: " + "; ".join(overfull))

    # Apply the regions and record each cell's region in the netlist
    for region, rectangles in REGIONS.items():
        if not any(home == region for home in constrained.values()):
            continue
        x0, y0, x1, y1 = rectangles[0]
        context.createRectangularRegion(region, x0, y0, x1, y1)
        for bel in extra_bels[region]:
            context.addBelToRegion(region, bel)
    for name, region in assigned.items():
        if name in constrained:
            context.constrainCellToRegion(name, region)
            context.cells[name].setAttr("FLOORPLAN_REGION", region)
        else:
            context.cells[name].setAttr("FLOORPLAN_SOFT_REGION", region)

    # Fix every EBR on a site of its region, spread evenly in name order
    anchored = 0
    for region in REGIONS:
        memories = sorted(name for name, home in constrained.items()
                          if home == region and cell_type[name] == "DP16KD")
        free = sorted(block_ram_sites[region])
        for index, name in enumerate(memories):
            _, _, bel = free[(2 * index + 1) * len(free) // (2 * len(memories))]
            if not context.checkBelAvail(bel):
                raise FloorplanError(f"EBR site {bel} of region {region} is taken before placement")
            context.bindBel(bel, context.cells[name], fixed_strength)
            anchored += 1

    # Bind the seeds weakly, so that refinement still moves them inside their
    # region. The analytic stage of the static placer does not see regions,
    # and the fixed EBRs and seeds draw the other cells of a region towards it.
    # Seeds in the host and core regions slowed the legaliser down instead,
    # because every seed blocks its slice for other control sets.
    seeded = 0
    for name, bel in seeds.items():
        if not context.checkBelAvail(bel):
            continue
        context.bindBel(bel, context.cells[name], seed_strength)
        if context.isBelLocationValid(bel, False):
            seeded += 1
        else:
            context.unbindBel(bel)
    print(f"floorplan: {len(constrained)} cells constrained, {anchored} EBRs fixed and {seeded} seeds bound",
          flush=True)


def is_placed(context):
    for _, cell in context.cells:
        if cell.type == "TRELLIS_COMB" and not cell.bel:
            return False
    return True


def restore(context, strength, search_limit=4000):
    """Move constrained cells that the placer left outside their region back into it.

    The refinement of nextpnr 0.11.1 (placer1) tests the region of the cell
    that it moves but not of the cell that a swap displaces, so a neighbour
    outside a region can push a constrained cell just over the border. Each
    such cell is moved to the nearest free site of its region that is legal.
    """
    clusters = Clusters()
    for name, cell in context.cells:
        for port_name, port in cell.ports:
            if port.net is None or port.net.driver.cell is None:
                continue
            driver = port.net.driver.cell
            if port_name in ("FCI", "F1", "FXA", "FXB"):
                clusters.join(driver.name, name)
            if cell.type == "TRELLIS_FF" and port_name == "DI" and driver.type == "TRELLIS_COMB" \
                    and text_map(cell.params).get("SD") == "1":
                clusters.join(driver.name, name)
    sizes = collections.Counter(clusters.find(name) for name, _ in pairs(context.cells))

    free_sites = collections.defaultdict(list)
    for bel in context.getBels():
        if context.checkBelAvail(bel):
            location = context.getBelLocation(bel)
            free_sites[context.getBelType(bel)].append((location.x, location.y, bel))

    stray = []
    for name, cell in context.cells:
        region = text_map(cell.attrs).get("FLOORPLAN_REGION")
        if not region:
            continue
        if region not in REGIONS:
            raise FloorplanError(f"cell {name} names region {region}, which is not defined")
        if not cell.bel:
            raise FloorplanError(f"cell {name} of region {region} has no site after placement")
        location = context.getBelLocation(cell.bel)
        if not inside(REGIONS[region], location.x, location.y):
            stray.append((name, region, location))

    for name, region, location in stray:
        cell = context.cells[name]
        if sizes[clusters.find(name)] > 1:
            raise FloorplanError(f"cell {name} lies outside region {region} inside a macro, which cannot be moved alone")
        old_bel = cell.bel
        candidates = sorted((abs(x - location.x) + abs(y - location.y), x, y, bel)
                            for x, y, bel in free_sites[cell.type] if inside(REGIONS[region], x, y))
        moved = False
        for _, x, y, bel in candidates[:search_limit]:
            if not context.checkBelAvail(bel):
                continue
            context.unbindBel(old_bel)
            context.bindBel(bel, cell, strength)
            if context.isBelLocationValid(bel, False):
                print(f"floorplan: moved {name} from X{location.x}/Y{location.y} into region {region} at X{x}/Y{y}",
                      flush=True)
                moved = True
                break
            context.unbindBel(bel)
            context.bindBel(old_bel, cell, strength)
        if not moved:
            raise FloorplanError(f"no legal free site in region {region} for {name}")
    print(f"floorplan: {len(stray)} constrained cells were outside their regions after placement and were moved back",
          flush=True)


# The same script runs before placement and again before routing.
if "ctx" in globals():
    if is_placed(ctx):  # noqa: F821
        restore(ctx, STRENGTH_STRONG)  # noqa: F821
    else:
        main(ctx, STRENGTH_USER, STRENGTH_WEAK)  # noqa: F821
