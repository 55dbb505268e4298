#!/usr/bin/env python3
"""Floorplan picture of the routed block"""

import argparse
import hashlib
import os
import re
import struct
import sys
import zlib

import klayout.db as db
import klayout.lay as lay

# Bank labels by instance name
BANKS = (
    (re.compile(r"u_inv_store\.g_bank\[(\d+)\]\."), "I", "inverse"),
    (re.compile(r"u_delta_store\.g_bank\[(\d+)\]\."), "D", "delta"),
    (re.compile(r"u_delta_store\.u_weight_collar\."), "W", "weights"),
)

MACRO_STYLES = {
    "inverse": ("inverse banks", 0x2F4B7C),
    "delta": ("delta banks", 0x7A3E65),
    "weights": ("weights", 0x3F6E4A),
}

# Units by the first level of the instance name, the first match wins
UNITS = (
    ("lanes", ("u_lane_array",), 0xE69F00),
    ("solver", ("u_solver",), 0xD55E00),
    ("control", ("u_sequencer", "u_config", "u_mbist", "u_reset_sync"), 0xCC79A7),
    ("ingress, loader", ("u_ingress", "u_factor_loader"), 0x009E73),
    ("output", ("u_out_stream",), 0x0072B2),
    ("collars", ("u_inv_store", "u_delta_store"), 0x56B4E9),
    ("other", ("",), 0x8C8C8C),
)

PIN_SIDES = {
    "west": "input link",
    "east": "output link",
    "south": "clock, reset, strobe, test and scan",
    "north": "north side",
}

# Density shades: upper bound of utilization and share of the unit colour
SHADES = ((0.3, 0.3), (0.5, 0.5), (0.7, 0.75), (2.0, 1.0))

PHYSICAL_MASTERS = re.compile(r"^(FILLER|DECAP|TAPCELL|TAP_)")
BACKGROUND = 0xFFFFFF
CORE = 0xEEEEEE
INK = 0x222222
PIN_MARK = 0xB2182B


def read_lefs(paths):
    sizes, blocks, site_height = {}, set(), None
    for path in paths:
        print(f"reading {path}", flush=True)
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] in ("MACRO", "SITE") and len(words) > 1:
                    kind, name = words[0], words[1]
                elif words[0] == "SIZE" and name:
                    width, height = float(words[1]), float(words[3])
                    if kind == "MACRO":
                        sizes[name] = (width, height)
                    elif site_height is None:
                        site_height = height
                elif words[0] == "CLASS" and name and kind == "MACRO" and words[1] == "BLOCK":
                    blocks.add(name)
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return sizes, blocks, site_height


def read_def(path):
    design = {"components": [], "pins": [], "rows": []}
    section = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["units"] = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                    design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                elif words[0] == "ROW":
                    design["rows"].append((int(words[3]), int(words[4]), int(words[7]), int(words[11])))
                elif words[0] in ("COMPONENTS", "PINS"):
                    section = words[0]
                    print(f"reading {section.lower()}", flush=True)
                continue
            if words[0] != "-":
                continue
            statement = line.strip()
            while not statement.endswith(";"):
                statement += " " + next(handle).strip()
            if section == "COMPONENTS":
                place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
                if place:
                    parts = statement.split()
                    design["components"].append((parts[1].replace("\\", ""), parts[2], int(place[1]), int(place[2])))
            else:
                place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", statement)
                use = re.search(r"\+ USE (\w+)", statement)
                if place and not (use and use[1] in ("POWER", "GROUND")):
                    design["pins"].append((statement.split()[1], int(place[1]), int(place[2])))
    for key in ("units", "die"):
        if key not in design:
            sys.exit(f"{path}: no {key.upper()} statement")
    return design


def unit_of(name):
    for index, (_, prefixes, _) in enumerate(UNITS):
        if any(name.startswith(prefix) for prefix in prefixes):
            return index
    return len(UNITS) - 1


def bank_of(name):
    for pattern, letter, kind in BANKS:
        match = pattern.match(name)
        if match:
            return letter + (match.group(1) if pattern.groups else ""), kind
    return None


def blend(colour, share, base=BACKGROUND):
    channels = []
    for shift in (16, 8, 0):
        top, bottom = (colour >> shift) & 0xFF, (base >> shift) & 0xFF
        channels.append(round(bottom + (top - bottom) * share))
    return (channels[0] << 16) | (channels[1] << 8) | channels[2]


class Picture:
    """Layout of filled shapes, one layer a colour, drawn in order of creation"""

    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("picture")
        self.styles = []
        self.generator = db.TextGenerator.default_generator()
        reference = self.generator.text("H", self.layout.dbu, 1.0).bbox()
        self.cap_height = reference.height() * self.layout.dbu

    def layer(self, fill, frame=None, hollow=False, width=1):
        index = self.layout.layer(len(self.styles) + 1, 0)
        self.styles.append((index, fill, fill if frame is None else frame, hollow, width))
        return self.top.shapes(index)

    def glyphs(self, string, height, condense=1.0):
        """Text of the given cap height in um, as a region at the origin"""
        region = self.generator.text(string, self.layout.dbu, height / self.cap_height)
        if condense != 1.0:
            region = region.transformed(db.IMatrix2d(condense, 0, 0, 1.0))
        return region

    def text(self, shapes, string, height, x, y, rotation=0, align="centre", condense=1.0):
        """Insert text placed by its bounding box"""
        region = self.glyphs(string, height, condense).transformed(db.ICplxTrans(1.0, rotation, False, 0, 0))
        box = region.bbox()
        dx = round(x / self.layout.dbu) - {"centre": box.center().x, "left": box.left, "right": box.right}[align]
        dy = round(y / self.layout.dbu) - box.center().y
        shapes.insert(region.moved(db.Vector(dx, dy)))

    def text_width(self, string, height, condense=1.0):
        return self.glyphs(string, height, condense).bbox().width() * self.layout.dbu

    def save(self, path, window, width):
        view = lay.LayoutView()
        view.set_config("background-color", f"#{BACKGROUND:06x}")
        view.set_config("grid-visible", "false")
        view.set_config("text-visible", "false")
        view.set_config("drawing-workers", "1")
        view.show_layout(self.layout, False)
        view.clear_layers()
        for index, fill, frame, hollow, line_width in self.styles:
            properties = lay.LayerPropertiesNode()
            properties.source = f"{self.layout.get_info(index).layer}/0@1"
            properties.fill_color = fill
            properties.frame_color = frame
            properties.dither_pattern = 1 if hollow else 0
            properties.width = line_width
            view.insert_layer(view.end_layers(), properties)
        view.max_hier()
        height = round(width * window.height() / window.width())
        view.save_image_with_options(path, width, height, 0, 3, 0, window, False)


def add_png_text(path, entries):
    """Insert tEXt chunks after the header of a PNG file"""
    with open(path, "rb") as handle:
        data = handle.read()
    header_end = 8 + 8 + struct.unpack(">I", data[8:12])[0] + 4
    chunks = b""
    for key, value in entries:
        body = key.encode("latin-1") + b"\0" + value.encode("latin-1")
        chunks += struct.pack(">I", len(body)) + b"tEXt" + body
        chunks += struct.pack(">I", zlib.crc32(b"tEXt" + body) & 0xFFFFFFFF)
    with open(path, "wb") as handle:
        handle.write(data[:header_end] + chunks + data[header_end:])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_path", help="routed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs of the cells, macros and site")
    parser.add_argument("--out", required=True, help="PNG file")
    parser.add_argument("--width", type=int, default=1600, help="pixels")
    parser.add_argument("--bin", type=float, default=2.7, help="um, side of a density bin")
    parser.add_argument("--text", type=float, default=6.0, help="um, cap height of the pin and legend text")
    parser.add_argument("--label", type=float, default=12.0, help="um, largest cap height of a bank label")
    args = parser.parse_args()

    sizes, blocks, site_height = read_lefs(args.lef)
    design = read_def(args.def_path)
    scale = 1.0 / design["units"]
    die = [value * scale for value in design["die"]]
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    print(f"die {die_width:.3f} x {die_height:.3f} um, {len(design['components'])} components, "
          f"{len(design['pins'])} signal pins", flush=True)

    # Sort the instances into macros and cells
    macros, cells = [], []
    missing = set()
    for name, master, x, y in design["components"]:
        if master not in sizes:
            missing.add(master)
            continue
        width, height = sizes[master]
        box = (x * scale, y * scale, x * scale + width, y * scale + height)
        if master in blocks:
            bank = bank_of(name)
            if bank is None:
                sys.exit(f"macro {name} ({master}) has no bank label")
            macros.append((bank[0], bank[1], box))
        elif not PHYSICAL_MASTERS.match(master) and not PHYSICAL_MASTERS.match(name):
            cells.append((unit_of(name), box))
    if missing:
        sys.exit(f"no LEF size for {' '.join(sorted(missing))}")
    print(f"{len(macros)} macros, {len(cells)} logic cells", flush=True)

    # Sum cell area per bin and unit
    columns = int(die_width / args.bin) + 1
    rows = int(die_height / args.bin) + 1
    area = [[[0.0] * len(UNITS) for _ in range(columns)] for _ in range(rows)]
    for unit, (left, bottom, right, top) in cells:
        column = min(int(((left + right) / 2 - die[0]) / args.bin), columns - 1)
        row = min(int(((bottom + top) / 2 - die[1]) / args.bin), rows - 1)
        area[row][column][unit] += (right - left) * (top - bottom)

    # Find the free area of each bin, the rows of the core less the macros
    core = db.Region()
    row_height = round((site_height or 0.27) * design["units"])
    for x, y, count, step in design["rows"]:
        core.insert(db.Box(x, y, x + count * step, y + row_height))
    core.merge()
    if core.is_empty():
        core.insert(db.Box(*design["die"]))
    free = core - db.Region([db.Box(*(round(value * design["units"]) for value in box)) for _, _, box in macros])
    bin_size = round(args.bin * design["units"])
    free_area = free.rasterize(db.Point(design["die"][0], design["die"][1]), db.Vector(bin_size, bin_size),
                               columns, rows)
    free_area = [[value * scale * scale for value in row] for row in free_area]

    picture = Picture()
    dbu = picture.layout.dbu

    def box_of(left, bottom, right, top):
        return db.Box(round(left / dbu), round(bottom / dbu), round(right / dbu), round(top / dbu))

    # Draw the core and the cell density by unit
    core_shapes = picture.layer(CORE)
    for polygon in core.each():
        core_shapes.insert(polygon.transformed(db.ICplxTrans(scale / dbu)))
    shade_layers = {}
    for unit, (_, _, colour) in enumerate(UNITS):
        for level, (_, share) in enumerate(SHADES):
            shade_layers[unit, level] = picture.layer(blend(colour, share, CORE))
    for row in range(rows):
        for column in range(columns):
            totals = area[row][column]
            used = sum(totals)
            if used <= 0:
                continue
            unit = max(range(len(UNITS)), key=totals.__getitem__)
            utilization = used / max(free_area[row][column], 0.25 * args.bin * args.bin)
            level = next(index for index, (limit, _) in enumerate(SHADES) if utilization < limit)
            left, bottom = die[0] + column * args.bin, die[1] + row * args.bin
            shade_layers[unit, level].insert(box_of(left, bottom, min(left + args.bin, die[2]),
                                                    min(bottom + args.bin, die[3])))

    # Draw the macros with their bank labels
    for kind, (_, colour) in MACRO_STYLES.items():
        shapes = picture.layer(colour, blend(colour, 0.6, 0x000000), width=2)
        for label, macro_kind, box in macros:
            if macro_kind == kind:
                shapes.insert(box_of(*box))
    labels = picture.layer(0xFFFFFF)
    lines = {label: [line for line in (label[0], label[1:]) if line] for label, _, _ in macros}
    fits = {label: min(0.8 * (box[2] - box[0]) / picture.text_width(line, 1.0, 0.8) for line in lines[label])
            for label, _, box in macros}
    # Give every label one height, and a smaller one where a macro is too narrow for it
    common = min([args.label] + [fit for label, fit in fits.items() if len(lines[label]) > 1])
    for label, _, box in macros:
        pair = lines[label]
        height = min(common, fits[label])
        middle = (box[1] + box[3]) / 2 + (len(pair) - 1) * 0.7 * height
        for line in pair:
            picture.text(labels, line, height, (box[0] + box[2]) / 2, middle, condense=0.8)
            middle -= 1.4 * height

    # Outline the die
    picture.layer(INK, hollow=True, width=2).insert(box_of(*die))

    # Mark the pins on the die edge
    tick = 4.0
    gap = 2.5
    marks = picture.layer(PIN_MARK)
    ink = picture.layer(INK)
    sides = {}
    for name, x, y in design["pins"]:
        x, y = x * scale, y * scale
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        side = min(distances, key=distances.get)
        sides.setdefault(side, []).append((x, y))
        if side == "west":
            marks.insert(box_of(die[0] - tick, y - 0.15, die[0], y + 0.15))
        elif side == "east":
            marks.insert(box_of(die[2], y - 0.15, die[2] + tick, y + 0.15))
        elif side == "south":
            marks.insert(box_of(x - 0.15, die[1] - tick, x + 0.15, die[1]))
        else:
            marks.insert(box_of(x - 0.15, die[3], x + 0.15, die[3] + tick))

    # Name each side's group beside its marks
    size = args.text
    offset = tick + gap + size / 2
    for side, points in sorted(sides.items()):
        middle_x = (min(x for x, _ in points) + max(x for x, _ in points)) / 2
        middle_y = (min(y for _, y in points) + max(y for _, y in points)) / 2
        label = f"{PIN_SIDES[side]} ({len(points)} pins)"
        if side in ("west", "east"):
            length = picture.text_width(label, size)
            middle_y = min(max(middle_y, die[1] + length / 2), die[3] - length / 2)
            x = die[0] - offset if side == "west" else die[2] + offset
            picture.text(ink, label, size, x, middle_y, rotation=90)
        else:
            length = picture.text_width(label, size)
            middle_x = min(max(middle_x, die[0] + length / 2), die[2] - length / 2)
            y = die[1] - offset if side == "south" else die[3] + offset
            picture.text(ink, label, size, middle_x, y)
        print(f"{side}: {len(points)} pins", flush=True)
    margin = tick + 2 * gap + size

    # Add the legend below, wrapped at the die's width
    swatch = size * 1.4
    line = 2.0 * size
    x, y = die[0], die[1] - ("south" in sides) * margin - gap - line / 2
    entries = [(colour, text) for text, colour in MACRO_STYLES.values()]
    entries += [(colour, text) for text, _, colour in UNITS]
    for colour, text in entries:
        width = swatch + gap + picture.text_width(text, size)
        if x + width > die[2]:
            x, y = die[0], y - line
        picture.layer(colour).insert(box_of(x, y - swatch / 2, x + swatch, y + swatch / 2))
        picture.text(ink, text, size, x + swatch + gap, y, align="left")
        x += width + 3 * gap

    # Show the density shades in the lanes' colour
    x, y = die[0], y - line
    for _, share in SHADES:
        picture.layer(blend(UNITS[0][2], share, CORE)).insert(box_of(x, y - swatch / 2, x + swatch, y + swatch / 2))
        x += swatch
    text = "cell density 30, 50, 70%"
    picture.text(ink, text, size, x + gap, y, align="left")
    x += gap + picture.text_width(text, size)

    # Draw a 50 um scale bar at the right, on a line of its own where the shades leave no room
    length = 50.0
    text = f"{length:.0f} microns"
    right = die[2]
    if right - length - 3 * gap - picture.text_width(text, size) < x + 3 * gap:
        y -= line
    bar = picture.layer(INK)
    bar.insert(box_of(right - length, y - 0.5, right, y + 0.5))
    for end in (right - length, right):
        bar.insert(box_of(end - 0.5, y - swatch / 2, end + 0.5, y + swatch / 2))
    picture.text(ink, text, size, right - length - 2 * gap, y, align="right")
    bottom = y - line / 2 - gap

    # Render and record the source
    west = die[0] - ("west" in sides) * margin - gap
    east = die[2] + ("east" in sides) * margin + gap
    window = db.DBox(west, bottom, east, die[3] + ("north" in sides) * margin + gap)
    print(f"drawing {args.out}, {args.width} pixels wide", flush=True)
    picture.save(args.out, window, args.width)
    digest = hashlib.sha256()
    with open(args.def_path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    add_png_text(args.out, [
        ("Software", "flow/floorplan_picture.py"),
        ("Comment", f"Generated by flow/floorplan_picture.py from {os.path.basename(args.def_path)}, "
                    f"sha256 {digest.hexdigest()}"),
    ])
    print(f"wrote {args.out}", flush=True)


if __name__ == "__main__":
    main()
