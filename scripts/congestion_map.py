#!/usr/bin/env python3
# Congestion map of a global route

import argparse
import collections
import re
import struct
import sys
import zlib

VIOLATION = re.compile(r"^violation type: (Horizontal|Vertical) congestion$")
SOURCES = re.compile(r"^\tsrcs:((?: net:\S+)*)$")
COMMENT = re.compile(r"^\tcomment: capacity:(\d+) usage:(\d+) congestion:(\d+)$")
BOX = re.compile(r"^\tbbox = \((-?[\d.]+), (-?[\d.]+)\) - \((-?[\d.]+), (-?[\d.]+)\) on Layer (\S+)$")

Gcell = collections.namedtuple("Gcell", "direction capacity usage tracks x0 y0 x1 y1 nets")


def fail(message):
    print(f"congestion map: {message}", file=sys.stderr)
    sys.exit(1)


def read_report(path):
    """Read every congested gcell of a global router's congestion report."""
    print(f"congestion map: reading {path}", flush=True)
    try:
        lines = open(path).read().split("\n")
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    while lines and not lines[-1].strip():
        lines.pop()
    if len(lines) % 4:
        fail(f"{path} has {len(lines)} lines, not four to each gcell")
    gcells = []
    for start in range(0, len(lines), 4):
        matches = [pattern.match(line) for pattern, line in zip((VIOLATION, SOURCES, COMMENT, BOX), lines[start:start + 4])]
        for offset, match in enumerate(matches):
            if not match:
                fail(f"{path} line {start + offset + 1} does not parse: {lines[start + offset]!r}")
        direction = matches[0].group(1)[0]
        nets = [name[4:].replace("\\", "") for name in matches[1].group(1).split()]
        capacity, usage, tracks = (int(value) for value in matches[2].groups())
        x0, y0, x1, y1 = (float(value) for value in matches[3].groups()[:4])
        if x1 <= x0 or y1 <= y0:
            fail(f"{path} line {start + 1} gives an empty gcell")
        gcells.append(Gcell(direction, capacity, usage, tracks, x0, y0, x1, y1, nets))
    print(f"congestion map: {len(gcells)} gcells, {sum(gcell.tracks for gcell in gcells)} tracks", flush=True)
    return gcells


def read_lefs(paths):
    """Read each macro's class and size, and each routing layer's direction."""
    macros, directions = {}, {}
    for path in paths:
        print(f"congestion map: reading {path}", flush=True)
        macro, layer, routing = None, None, False
        try:
            for line in open(path):
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    macros[macro] = ["", 0.0, 0.0]
                elif words[0] == "LAYER" and macro is None and len(words) == 2:
                    layer, routing = words[1], False
                elif words[0] == "TYPE" and layer and words[1] == "ROUTING":
                    routing = True
                elif words[0] == "DIRECTION" and layer and routing:
                    directions[layer] = words[1][0]
                elif words[0] == "CLASS" and macro:
                    macros[macro][0] = words[1]
                elif words[0] == "SIZE" and macro:
                    macros[macro][1:] = [float(words[1]), float(words[3])]
                elif words[0] == "END" and len(words) == 2 and words[1] in (macro, layer):
                    macro, layer = None, None
        except (OSError, ValueError, IndexError) as error:
            fail(f"cannot read {path}: {error}")
    return macros, directions


def read_def(path, macros):
    """Read the die, the placed instances and the layer obstructions of a DEF."""
    print(f"congestion map: reading {path}", flush=True)
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not (units and die and components):
        fail(f"{path} lacks its units, die or components")
    scale = float(units.group(1))
    blocks, cells, unknown = [], [], set()
    for statement in components.group(1).split(";"):
        match = re.match(r"\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", statement, re.S)
        if not match:
            if statement.strip():
                fail(f"{path} has a component that does not parse: {statement.strip()[:80]}")
            continue
        name, master, x, y, orientation = match.groups()
        if master not in macros:
            unknown.add(master)
            continue
        kind, width, height = macros[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (int(x) / scale, int(y) / scale, int(x) / scale + width, int(y) / scale + height)
        if kind in ("BLOCK", "RING", "PAD"):
            blocks.append((name, master, box))
        elif kind == "CORE":
            cells.append(box)
    if unknown:
        fail(f"{path} places masters that no LEF gives: {' '.join(sorted(unknown)[:5])}")
    obstructions = []
    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    if section:
        for match in re.finditer(r"- LAYER (\S+)[^;]*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section.group(1)):
            layer, *corners = match.groups()
            obstructions.append((layer, tuple(int(value) / scale for value in corners)))
    die_box = tuple(int(value) / scale for value in die.groups())
    print(f"congestion map: {len(blocks)} blocks, {len(cells)} cells, {len(obstructions)} obstructions", flush=True)
    return scale, die_box, blocks, cells, obstructions


def read_guides(path, wanted):
    """Read the route guides of the wanted nets, by layer."""
    print(f"congestion map: reading {path}", flush=True)
    guides = collections.defaultdict(list)
    name, inside, keep = None, False, False
    try:
        for line_number, line in enumerate(open(path), start=1):
            words = line.split()
            if not words:
                continue
            if words == ["("]:
                if name is None or inside:
                    fail(f"{path} line {line_number} opens a guide without a net")
                inside = True
            elif words == [")"]:
                inside, name = False, None
            elif inside and len(words) == 5:
                if keep:
                    x0, y0, x1, y1 = (int(value) for value in words[:4])
                    guides[name].append((words[4], x0, y0, x1, y1))
            elif not inside and len(words) == 1:
                name = words[0].replace("\\", "")
                keep = name in wanted
            else:
                fail(f"{path} line {line_number} does not parse: {line.rstrip()!r}")
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    if inside:
        fail(f"{path} ends inside a guide")
    return guides


def crossing_layers(gcell, guides, directions, scale):
    """Count the gcell's own nets that cross one of its edges on each layer of its direction.

    Guides are in the DEF's database units, which scale gives per micron.
    """
    counts = collections.Counter()
    box = [round(value * scale) for value in (gcell.x0, gcell.y0, gcell.x1, gcell.y1)]
    middle_x, middle_y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
    for net in gcell.nets:
        layers = set()
        for layer, x0, y0, x1, y1 in guides.get(net, ()):
            if directions.get(layer) != gcell.direction or not (x0 < middle_x < x1 and y0 < middle_y < y1):
                continue
            if gcell.direction == "H" and (x0 < box[0] or x1 > box[2]):
                layers.add(layer)
            if gcell.direction == "V" and (y0 < box[1] or y1 > box[3]):
                layers.add(layer)
        counts.update(layers)
    return counts


def place_of(x, y, blocks, obstructions):
    """Name the block under a point, or the top's own area, and the obstructions over it."""
    place = "own cells"
    for name, _, (x0, y0, x1, y1) in blocks:
        if x0 <= x < x1 and y0 <= y < y1:
            place = name
    covered = sorted({layer for layer, (x0, y0, x1, y1) in obstructions if x0 <= x < x1 and y0 <= y < y1})
    return place, covered


def tile_density(cells, tile):
    """Sum the cell area in each tile, as a share of the tile."""
    area = collections.Counter()
    for x0, y0, x1, y1 in cells:
        key = (int((x0 + x1) / 2 // tile), int((y0 + y1) / 2 // tile))
        area[key] += (x1 - x0) * (y1 - y0)
    return {key: value / tile ** 2 for key, value in area.items()}


def write_png(path, window, gcells, others, blocks, obstructions, density, tile, width):
    """Draw a window of the die with the cell density per tile, the blocks, the obstructions and the congested gcells."""
    scale = width / (window[2] - window[0])
    height = max(1, round((window[3] - window[1]) * scale))
    pixels = [[(255, 255, 255)] * width for _ in range(height)]

    def spans(box):
        x0, y0, x1, y1 = (round((value - origin) * scale) for value, origin in zip(box, window[:2] * 2))
        return range(max(0, height - y1), min(height, height - y0)), range(max(0, x0), min(width, max(x1, x0 + 1)))

    def fill(box, color, blend=1.0):
        rows, columns = spans(box)
        for row in rows:
            for column in columns:
                old = pixels[row][column]
                pixels[row][column] = tuple(round(o + (c - o) * blend) for o, c in zip(old, color))

    def outline(box, color):
        x0, y0, x1, y1 = box
        line = 1 / scale
        for edge in ((x0, y0, x1, y0 + line), (x0, y1 - line, x1, y1), (x0, y0, x0 + line, y1), (x1 - line, y0, x1, y1)):
            fill(edge, color)

    for (column, row), share in density.items():
        fill((column * tile, row * tile, (column + 1) * tile, (row + 1) * tile), (90, 90, 90), min(share, 1.0) * 0.8)
    # Shade each obstructed pixel once, since the bands of mirrored blocks repeat
    shaded = set()
    for _, box in obstructions:
        rows, columns = spans(box)
        shaded.update((row, column) for row in rows for column in columns)
    for row, column in shaded:
        pixels[row][column] = tuple(round(o + (c - o) * 0.35) for o, c in zip(pixels[row][column], (200, 150, 220)))
    for _, _, box in blocks:
        outline(box, (40, 40, 200))
    for gcell in gcells:
        color = (220, 0, 0) if gcell.direction == "H" else (240, 150, 0)
        grow = 0.5 / scale
        fill((gcell.x0 - grow, gcell.y0 - grow, gcell.x1 + grow, gcell.y1 + grow), color)
    for gcell in others:
        grow = 1.5 / scale
        outline((gcell.x0 - grow, gcell.y0 - grow, gcell.x1 + grow, gcell.y1 + grow), (0, 150, 0))
    raw = b"".join(b"\x00" + bytes(channel for pixel in row for channel in pixel) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                   + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))
    print(f"congestion map: wrote {path}, {width} x {height}", flush=True)


def main():
    parser = argparse.ArgumentParser(description="Sum a global route's congested gcells by tile, place and layer")
    parser.add_argument("report", help="the global router's congestion report")
    parser.add_argument("--tile", type=float, default=10.0, help="tile edge in um")
    parser.add_argument("--def", dest="layout", help="DEF of the same stage, to name what lies under each tile")
    parser.add_argument("--lef", action="append", default=[], help="technology, cell and block LEF files")
    parser.add_argument("--guides", help="route guides of the same stage, to split the crossing nets by layer")
    parser.add_argument("--png", help="picture to draw")
    parser.add_argument("--outline", help="congestion report of another route, whose gcells the picture outlines")
    parser.add_argument("--width", type=int, default=800, help="picture width in pixels")
    parser.add_argument("--window", type=float, nargs=4, help="part of the die to draw, in um: x and y of two corners")
    parser.add_argument("--picture-tile", type=float, default=2.0, help="tile edge of the picture's cell density in um")
    args = parser.parse_args()
    if (args.layout or args.guides or args.png) and not args.lef:
        fail("--def, --guides and --png need the LEF files")
    if (args.png or args.guides) and not args.layout:
        fail("--png and --guides need --def")

    gcells = read_report(args.report)
    macros, directions = read_lefs(args.lef)
    scale, die_box, blocks, cells, obstructions = read_def(args.layout, macros) if args.layout else (1, None, [], [], [])
    guides = {}
    if args.guides:
        if not directions:
            fail("no LEF gives the routing layers' directions")
        guides = read_guides(args.guides, {net for gcell in gcells for net in gcell.nets})
        missing = {net for gcell in gcells for net in gcell.nets} - set(guides)
        if missing:
            fail(f"{len(missing)} nets of the report have no guide, such as {sorted(missing)[0]}")
    density = tile_density(cells, args.tile)

    # Sum the tracks by direction and place
    print("congestion map: by direction and place")
    places = collections.defaultdict(lambda: [0, 0, collections.Counter()])
    for gcell in gcells:
        place, covered = place_of((gcell.x0 + gcell.x1) / 2, (gcell.y0 + gcell.y1) / 2, blocks, obstructions)
        key = (gcell.direction, place, "+".join(covered) or "-")
        places[key][0] += 1
        places[key][1] += gcell.tracks
        if guides:
            places[key][2].update(crossing_layers(gcell, guides, directions, scale))
    print(f"{'dir':<4}{'place':<14}{'under':<8}{'gcells':>7}{'tracks':>7}  crossing nets by layer")
    for key in sorted(places, key=lambda key: -places[key][1]):
        count, tracks, layers = places[key]
        split = " ".join(f"{layer}:{layers[layer]}" for layer in sorted(layers))
        print(f"{key[0]:<4}{key[1]:<14}{key[2]:<8}{count:>7}{tracks:>7}  {split}")

    # Sum the tracks by tile
    print(f"congestion map: by tile of {args.tile:g} um")
    tiles = collections.defaultdict(lambda: collections.Counter())
    for gcell in gcells:
        key = (int((gcell.x0 + gcell.x1) / 2 // args.tile), int((gcell.y0 + gcell.y1) / 2 // args.tile))
        tiles[key][gcell.direction] += gcell.tracks
    print(f"{'x um':>15}{'y um':>15}{'H':>5}{'V':>5}{'density':>9}  place")
    for key in sorted(tiles, key=lambda key: (-sum(tiles[key].values()), key)):
        x0, y0 = key[0] * args.tile, key[1] * args.tile
        place, covered = place_of(x0 + args.tile / 2, y0 + args.tile / 2, blocks, obstructions)
        share = f"{100 * density.get(key, 0.0):.0f}%" if cells else "-"
        under = f"{place} {'+'.join(covered)}".strip()
        print(f"{x0:>7.1f}-{x0 + args.tile:<7.1f}{y0:>7.1f}-{y0 + args.tile:<7.1f}{tiles[key]['H']:>5}{tiles[key]['V']:>5}"
              f"{share:>9}  {under}")
    total = collections.Counter()
    for gcell in gcells:
        total[gcell.direction] += gcell.tracks
    print(f"congestion map: {total['H']} tracks horizontal, {total['V']} vertical, {len(gcells)} gcells")

    if args.png:
        window = args.window or die_box
        if window[2] <= window[0] or window[3] <= window[1]:
            fail("--window needs its lower left corner first")
        shading = tile_density(cells, args.picture_tile)
        others = read_report(args.outline) if args.outline else []
        write_png(args.png, window, gcells, others, blocks, obstructions, shading, args.picture_tile, args.width)


if __name__ == "__main__":
    main()
