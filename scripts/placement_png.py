#!/usr/bin/env python3
"""Placement picture from a routed nextpnr JSON."""

import argparse
import collections
import importlib.util
import json
import re
import struct
import sys
import zlib

# ECP5-85 tile grid
GRID_WIDTH = 126
GRID_HEIGHT = 95
SCALE = 6

PALETTE = [(230, 25, 75), (60, 180, 75), (0, 130, 200), (245, 130, 48), (145, 30, 180),
           (70, 240, 240), (240, 50, 230), (210, 245, 60), (128, 128, 0), (0, 128, 128)]
OTHER = (150, 150, 150)
OUTLINE = (255, 255, 255)
BACKGROUND = (20, 20, 20)
EMPTY = (45, 45, 45)
SLICE_OFFSET = {"SLICEA": (0, 0), "SLICEB": (1, 0), "SLICEC": (0, 1), "SLICED": (1, 1)}


def write_png(path, pixels, width, height):
    raw = bytearray()
    for row in range(height):
        raw.append(0)
        for column in range(width):
            raw.extend(pixels[row * width + column])

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(bytes(raw), 9)))
        handle.write(chunk(b"IEND", b""))


def load_regions(path):
    spec = importlib.util.spec_from_file_location("floorplan", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module.REGIONS


def draw_outline(pixels, width, rectangle):
    x0, y0, x1, y1 = rectangle
    left, top = x0 * SCALE, y0 * SCALE
    right, bottom = (x1 + 1) * SCALE - 1, (y1 + 1) * SCALE - 1
    for x in range(left, right + 1):
        pixels[top * width + x] = OUTLINE
        pixels[bottom * width + x] = OUTLINE
    for y in range(top, bottom + 1):
        pixels[y * width + left] = OUTLINE
        pixels[y * width + right] = OUTLINE


def group_of(name, depth):
    parts = [part for part in re.split(r"\.", name) if part]
    if len(parts) <= depth:
        return "(top)"
    return ".".join(parts[:depth])


def main():
    parser = argparse.ArgumentParser(description="Draw the placement of a routed nextpnr JSON as a PNG.")
    parser.add_argument("routed", help="JSON written by nextpnr --write")
    parser.add_argument("png")
    parser.add_argument("--legend", help="write the colour legend as markdown here")
    parser.add_argument("--depth", type=int, default=0, help="hierarchy depth that sets the colour, 0 picks one")
    parser.add_argument("--floorplan", help="outline the regions of this floorplan and check that its cells lie in them")
    args = parser.parse_args()

    regions = load_regions(args.floorplan) if args.floorplan else {}

    print(f"placement_png: reading {args.routed}", flush=True)
    with open(args.routed) as handle:
        design = json.load(handle)
    modules = design.get("modules", {})
    if len(modules) != 1:
        print(f"placement_png: ERROR: expected one top module, found {len(modules)}", file=sys.stderr)
        return 2
    cells = next(iter(modules.values())).get("cells", {})

    # Collect placed cells and check them against their regions
    placed = []
    region_cells = collections.Counter()
    outside = collections.Counter()
    soft_cells = collections.Counter()
    soft_inside = collections.Counter()
    for name, cell in cells.items():
        attributes = cell.get("attributes", {})
        bel = attributes.get("NEXTPNR_BEL")
        if not bel:
            continue
        match = re.fullmatch(r"X(\d+)/Y(\d+)/(\w+)(\.\w+)?", bel)
        if not match:
            print(f"placement_png: ERROR: cannot parse bel {bel!r} of {name}", file=sys.stderr)
            return 2
        x, y = int(match.group(1)), int(match.group(2))
        placed.append((name, x, y, match.group(3)))
        soft = attributes.get("FLOORPLAN_SOFT_REGION")
        if soft is not None and soft in regions:
            soft_cells[soft] += 1
            if any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in regions[soft]):
                soft_inside[soft] += 1
        region = attributes.get("FLOORPLAN_REGION")
        if region is not None and args.floorplan:
            if region not in regions:
                print(f"placement_png: ERROR: {name} belongs to region {region}, which the floorplan lacks",
                      file=sys.stderr)
                return 2
            region_cells[region] += 1
            if not any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in regions[region]):
                outside[region] += 1
                if sum(outside.values()) <= 10:
                    print(f"placement_png: {name} at {bel} lies outside region {region}", file=sys.stderr)
    if not placed:
        print("placement_png: ERROR: no placed cell in the design", file=sys.stderr)
        return 2

    # Choose the shallowest depth at which no group holds more than 40% of the cells
    depth = args.depth
    if depth == 0:
        for depth in range(1, 6):
            groups = collections.Counter(group_of(name, depth) for name, *_ in placed)
            if groups.most_common(1)[0][1] <= 0.4 * len(placed):
                break
    counts = collections.Counter(group_of(name, depth) for name, *_ in placed)
    colours = {group: PALETTE[index] for index, (group, _) in enumerate(counts.most_common(len(PALETTE)))}

    # Paint tiles and slices
    width = max(GRID_WIDTH, 1 + max(x for _, x, _, _ in placed)) * SCALE
    height = max(GRID_HEIGHT, 1 + max(y for _, _, y, _ in placed)) * SCALE
    pixels = [BACKGROUND] * (width * height)
    for x in range(width // SCALE):
        for y in range(height // SCALE):
            for dy in range(1, SCALE - 1):
                start = (y * SCALE + dy) * width + x * SCALE + 1
                pixels[start:start + SCALE - 2] = [EMPTY] * (SCALE - 2)
    for name, x, y, site in placed:
        colour = colours.get(group_of(name, depth), OTHER)
        if site in SLICE_OFFSET:
            half = SCALE // 2
            left = x * SCALE + SLICE_OFFSET[site][0] * half
            top = y * SCALE + SLICE_OFFSET[site][1] * half
            size = half
        else:
            left, top, size = x * SCALE, y * SCALE, SCALE
        for dy in range(size):
            start = (top + dy) * width + left
            pixels[start:start + size] = [colour] * size
    for rectangles in regions.values():
        for rectangle in rectangles:
            draw_outline(pixels, width, rectangle)
    write_png(args.png, pixels, width, height)

    # Legend
    lines = ["| Colour | Hierarchy | Cells |", "|---|---|---|"]
    for group, count in counts.most_common(len(PALETTE)):
        colour = colours[group]
        lines.append(f"| #{colour[0]:02x}{colour[1]:02x}{colour[2]:02x} | `{group}` | {count} |")
    rest = len(placed) - sum(count for _, count in counts.most_common(len(PALETTE)))
    if rest:
        lines.append(f"| #{OTHER[0]:02x}{OTHER[1]:02x}{OTHER[2]:02x} | other | {rest} |")
    if args.floorplan:
        lines += ["", "| Region | Constrained cells | Outside | Other cells | Other cells inside |",
                  "|---|---|---|---|---|"]
        for region in regions:
            share = f"{100 * soft_inside[region] / soft_cells[region]:.0f}%" if soft_cells[region] else ""
            lines.append(f"| {region} | {region_cells[region]} | {outside[region]} | {soft_cells[region]} | {share} |")
    legend = "\n".join(lines) + "\n"
    if args.legend:
        with open(args.legend, "w") as handle:
            handle.write(legend)
    print(legend, end="")
    print(f"placement_png: wrote {args.png} ({width} x {height}) from {len(placed)} placed cells", flush=True)
    if args.floorplan and not region_cells:
        print("placement_png: ERROR: no cell carries a floorplan region, so the floorplan was not applied",
              file=sys.stderr)
        return 2
    if outside:
        print(f"placement_png: ERROR: {sum(outside.values())} cells lie outside their regions", file=sys.stderr)
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
