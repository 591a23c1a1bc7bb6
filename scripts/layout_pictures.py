"""Layout pictures of a finished level"""

import argparse
import collections
import os
import re
import sys
import tempfile
import textwrap
import time

import klayout.db as db
import klayout.lay as lay

# Units of each level, first match wins. A cell that matches none of them
# and has no synthesis name goes to the last group.
UNITS = {
    "vpu_pair": [
        ("u_lane0.u_fma", r"u_lane0\.u_fma\.", 0x1f5fbf),
        ("u_lane0.u_dot8", r"u_lane0\.u_dot8\.", 0x39b7d6),
        ("u_lane0 operands, ALU, write-back", r"u_lane0\.", 0x9dc3ef),
        ("u_lane1.u_fma", r"u_lane1\.u_fma\.", 0xc62828),
        ("u_lane1.u_dot8", r"u_lane1\.u_dot8\.", 0xf28b30),
        ("u_lane1 operands, ALU, write-back", r"u_lane1\.", 0xf6c28b),
        ("u_ctrl", r"u_ctrl\.", 0x8e5cc2),
        ("vpu_pair uop, row, store, reduce", None, 0x8c6d46),
    ],
    "conure_vpu": [
        ("u_issue", r"u_issue\.", 0x1f5fbf),
        ("u_seq", r"u_seq\.", 0xf28b30),
        ("u_spad", r"u_spad\.", 0x39b7d6),
        ("u_load", r"u_load\.", 0x8e5cc2),
        ("u_store", r"u_store\.", 0x8c6d46),
        ("u_reduce", r"u_reduce\.", 0xc62828),
        ("u_ring", r"u_ring\.", 0xa8a820),
        ("u_regs", r"u_regs\.", 0xe07fc0),
        ("u_reset, u_phase_gen and top logic", None, 0x24306e),
    ],
}
SPARE_COLOURS = [0x1f5fbf, 0xf28b30, 0x39b7d6, 0x8e5cc2, 0x8c6d46, 0xc62828, 0xa8a820, 0xe07fc0]

# Cells grouped by their name or master, ahead of the units
FILL = re.compile(r"FILLER|TAPCELL|DECAP")
FILL_NAME = re.compile(r"FILLER|TAP_|PHY_EDGE")
CLOCK = re.compile(r"(^|\.)(clkbuf|clkload|clk_buf)|u_mem_clock\d|^u_root_gate\d+\.u_icg$|^u_ring_clk_mux\.")
HOLD = re.compile(r"hold\d+$")
REPAIR = re.compile(r"(rebuffer|load_slew|max_length|max_cap|wire|split|fanout|input|output)\d+$|_port\d+$")
UNNAMED = re.compile(r"(_\d+_|remap\d+)$")

SPECIAL_GROUPS = [
    ("clock", "clock tree buffers and clock gates", 0xffd21f),
    ("hold", "hold buffers", 0x2e9e3e),
    ("repair", "repair and port buffers", 0x6b6b6b),
    ("fill", "fill, tap and end-cap cells", 0xe4e4e4),
]

# Pins and nets left out of the connectivity that names logic cells
SKIPPED_PINS = {"SI", "SE", "CLK"}
MAX_NET_CELLS = 20

METAL_COLOURS = {
    "M1": 0x9a9a9a, "M2": 0x2a6fdb, "M3": 0x2e9e3e, "M4": 0xd83a3a, "M5": 0xf29a1f,
    "M6": 0x8e5cc2, "M7": 0x1fb5c4, "M8": 0x8c6d46, "M9": 0xe07fc0,
}
VIA_COLOURS = {
    "V1": 0x505050, "V2": 0x103c8c, "V3": 0x155d22, "V4": 0x8a1c1c, "V5": 0x9c5a00,
    "V6": 0x4e2a78, "V7": 0x0c6b75, "V8": 0x4a3820,
}

# Picture geometry in pixels
LEGEND_PX = 720
MARGIN_PX = 36
TITLE_PX = 30
SUBTITLE_PX = 19
PANEL_LABEL_PX = 21
LEGEND_TEXT_PX = 18
NOTE_TEXT_PX = 16
LABEL_TEXT_PX = 15
CHARACTER_WIDTH = 0.85
WIDE_STRIPE_PX = 6

OUTLINE = 0x000000
TEXT = 0x101010
LABEL_BACKGROUND = 0xffffff
INNER_CELLS = 0xb9bfd0


def arguments():
    parser = argparse.ArgumentParser(description="Draw the placement, the routing or the supply grid of a finished DEF.")
    parser.add_argument("--def", dest="def_file", required=True, help="finished DEF of the level")
    parser.add_argument("--lef", action="append", default=[], help="LEF file, technology first")
    parser.add_argument("--picture", required=True, choices=["placement", "routing", "grid"])
    parser.add_argument("--block", action="append", default=[],
                        help="MASTER=DEF of a hardened block, whose placement is drawn inside its instances")
    parser.add_argument("--width", type=int, default=0, help="picture width in pixels (2000, or 2400 for a strip)")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def report(message):
    print(f"layout_pictures: {message}", flush=True)


def read_text(path):
    # Retry a file that the flow is still writing
    for _ in range(5):
        with open(path) as stream:
            text = stream.read()
        if re.search(r"^END DESIGN", text, re.M):
            return text
        report(f"{path} is incomplete, retrying in 60 s")
        time.sleep(60)
    sys.exit(f"layout_pictures: {path} has no END DESIGN")


def section(text, name):
    start = re.search(rf"^{name} \d+ ;", text, re.M)
    if not start:
        return ""
    end = text.index(f"\nEND {name}", start.end())
    return text[start.end():end]


class Design:
    def __init__(self, path):
        self.path = path
        self.text = read_text(path)
        self.name = re.search(r"^DESIGN (\S+) ;", self.text, re.M).group(1)
        units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", self.text, re.M).group(1))
        self.scale = 1.0 / units
        die = [int(value) for value in re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", self.text, re.M).groups()]
        self.die = db.DBox(*[value * self.scale for value in die])
        self.components = []
        placed = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
        for statement in section(self.text, "COMPONENTS").split(";"):
            match = placed.match(statement.replace("\n", " "))
            if match:
                name, master, x, y, orient = match.groups()
                self.components.append((name, master, int(x) * self.scale, int(y) * self.scale, orient))
        report(f"read {len(self.components)} placed components of {self.name} from {path}")

    def connections(self):
        pair = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
        for statement in section(self.text, "NETS").split(";"):
            head = statement.split("+", 1)[0]
            yield [(cell, pin) for cell, pin in pair.findall(head) if cell != "PIN"]

    def wiring_def(self, nets_section):
        # Keep the header and the vias, and one of the two nets sections
        header = self.text[:re.search(r"^COMPONENTS \d+ ;", self.text, re.M).start()]
        start = re.search(rf"^{nets_section} \d+ ;", self.text, re.M)
        end = self.text.index(f"\nEND {nets_section}", start.end())
        return header + self.text[start.start():end] + f"\nEND {nets_section}\nEND DESIGN\n"


def read_masters(lef_files):
    masters = {}
    for path in lef_files:
        with open(path) as stream:
            text = stream.read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            kind = re.search(r"CLASS\s+(\w+)", match.group(2))
            if size:
                masters[match.group(1)] = (float(size.group(1)), float(size.group(2)), kind.group(1) if kind else "CORE")
    return masters


ORIENTATIONS = {
    "N": db.DTrans.R0, "S": db.DTrans.R180, "E": db.DTrans.R90, "W": db.DTrans.R270,
    "FN": db.DTrans.M90, "FS": db.DTrans.M0, "FE": db.DTrans.M45, "FW": db.DTrans.M135,
}


def placement(width, height, x, y, orient):
    # Place a master so that its rotated box starts at the DEF location
    rotation = db.DTrans(ORIENTATIONS[orient], 0, 0)
    moved = rotation * db.DBox(0, 0, width, height)
    return db.DTrans(ORIENTATIONS[orient], x - moved.left, y - moved.bottom)


class Picture:
    """A layout of styled layers, drawn in panels, with a legend"""

    def __init__(self, design, title, subtitle, width):
        self.design = design
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.source = self.layout.create_cell("SOURCE")
        self.styles = []
        self.legend = []
        self.notes = []
        self.title = title
        self.subtitle = subtitle

        die = design.die
        if die.width() > 3 * die.height():
            middle = die.left + die.width() / 2
            self.panels = [
                (db.DBox(die.left, die.bottom, middle, die.top), f"West half, x {die.left:g} to {middle:g} um"),
                (db.DBox(middle, die.bottom, die.right, die.top), f"East half, x {middle:g} to {die.right:g} um"),
            ]
        else:
            self.panels = [(die, None)]
        self.width_px = width or (2400 if len(self.panels) > 1 else 2000)
        drawing_px = self.width_px - LEGEND_PX - 3 * MARGIN_PX
        self.pixel = self.panels[0][0].width() / drawing_px

        self.label_background = self.style("label background", None, LABEL_BACKGROUND, LABEL_BACKGROUND,
                                           pattern=0, legend=False, last=True)
        self.text_layer = self.style("text", None, TEXT, TEXT, pattern=0, legend=False, last=True)
        self.anchor_mask = self.style("anchor mask", None, LABEL_BACKGROUND, LABEL_BACKGROUND,
                                      pattern=0, legend=False, last=True)

    def style(self, key, label, fill, frame, pattern=0, width=1, legend=True, last=False):
        index = self.layout.layer(len(self.styles) + 1, 0)
        entry = dict(key=key, label=label, layer=index, fill=fill, frame=frame, pattern=pattern, width=width, last=last)
        self.styles.append(entry)
        if legend and label:
            self.legend.append(entry)
        return index

    def shapes(self, layer):
        return self.source.shapes(layer)

    def text(self, cell, string, x, y, size_px, halign=db.HAlign.HAlignLeft, valign=db.VAlign.VAlignBottom,
             background=False):
        # Draw the stroke font three times, a pixel apart, so that it reads
        # as bold. The viewer marks the origin of every text with a dot,
        # which a small white square hides; the glyphs start further right.
        size = size_px * self.pixel
        for dx, dy in ((0, 0), (self.pixel * 0.8, 0), (0, self.pixel * 0.8)):
            text = db.DText(string, db.DTrans(x + dx, y + dy))
            text.size = size
            text.font = 3
            text.halign = halign
            text.valign = valign
            cell.shapes(self.text_layer).insert(text)
        cell.shapes(self.anchor_mask).insert(db.DBox(x - self.pixel, y - self.pixel, x + 2 * self.pixel, y + 2 * self.pixel))
        if background:
            width = len(string) * size * CHARACTER_WIDTH
            left = {db.HAlign.HAlignLeft: x, db.HAlign.HAlignCenter: x - width / 2}.get(halign, x - width)
            bottom = {db.VAlign.VAlignBottom: y, db.VAlign.VAlignCenter: y - size / 2}.get(valign, y - size)
            pad = 3 * self.pixel
            cell.shapes(self.label_background).insert(db.DBox(left - pad, bottom - pad, left + width + pad, bottom + size + pad))

    def outline(self, layer, box, name, detail):
        self.shapes(layer).insert(box)

        # Shrink the label of a narrow box to fit its width
        room = box.width() / self.pixel - 12
        size_px = max(11, min(LABEL_TEXT_PX, room / (1.15 * CHARACTER_WIDTH * max(len(name), len(detail or "")))))
        size = size_px * self.pixel
        x = box.left + 5 * self.pixel
        y = box.top - 6 * self.pixel - size
        self.text(self.source, name, x, y, size_px, background=True)
        if detail:
            self.text(self.source, detail, x, y - 1.6 * size, size_px * 0.85, background=True)

    def render(self, out):
        pixel = self.pixel
        margin = MARGIN_PX * pixel
        top = self.layout.create_cell("PICTURE")

        self.text(top, self.title, margin, -margin, TITLE_PX, valign=db.VAlign.VAlignTop)
        self.text(top, self.subtitle, margin, -margin - (TITLE_PX + 14) * pixel, SUBTITLE_PX, valign=db.VAlign.VAlignTop)
        y = -margin - (TITLE_PX + SUBTITLE_PX + 40) * pixel

        # Panels one above the other, each clipped from the source
        for box, label in self.panels:
            if label:
                self.text(top, label, margin, y, PANEL_LABEL_PX, valign=db.VAlign.VAlignTop)
                y -= (PANEL_LABEL_PX + 12) * pixel
            clip = self.layout.clip(self.source.cell_index(), box)
            shift = db.DTrans(margin - box.left, y - box.top)
            top.insert(db.DCellInstArray(clip, shift))
            y -= box.height() + 30 * pixel
        bottom = min(y + 30 * pixel - margin, -margin - (TITLE_PX + SUBTITLE_PX + 40) * pixel - self.legend_height())

        self.draw_legend(top, margin + self.panels[0][0].width() + margin, -margin - (TITLE_PX + SUBTITLE_PX + 40) * pixel)

        height_px = int(round(-bottom / pixel))
        frame = db.DBox(0, -height_px * pixel, self.width_px * pixel, 0)
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("apply-text-trans", "true")
        view.set_config("text-color", "#101010")
        view.set_config("drawing-workers", "4")
        view.set_config("drop-small-cells", "false")
        index = view.show_layout(self.layout, False)
        view.active_cellview().cell = top
        view.clear_layers()
        for entry in sorted(self.styles, key=lambda entry: entry["last"]):
            node = lay.LayerPropertiesNode()
            info = self.layout.get_info(entry["layer"])
            node.source = f"{info.layer}/{info.datatype}@{index + 1}"
            node.fill_color = entry["fill"]
            node.frame_color = entry["frame"]
            node.dither_pattern = entry["pattern"]
            node.width = entry["width"]
            view.insert_layer(view.end_layers(), node)
        view.max_hier()
        view.save_image_with_options(out, self.width_px, height_px, 0, 1, 0, frame, False)
        report(f"wrote {out} ({self.width_px} x {height_px} pixels)")

    def legend_height(self):
        pixels = sum(len(self.legend_lines(entry)) for entry in self.legend) * 30 + 60
        pixels += sum(len(self.wrapped(note)) * 22 + 10 for note in self.notes) + 70
        return pixels * self.pixel

    def legend_lines(self, entry):
        return textwrap.wrap(entry["label"], int((LEGEND_PX - 70) / (LEGEND_TEXT_PX * CHARACTER_WIDTH)))

    def wrapped(self, note):
        return textwrap.wrap(note, int((LEGEND_PX - 40) / (NOTE_TEXT_PX * CHARACTER_WIDTH)))

    def draw_legend(self, cell, x, y):
        pixel = self.pixel
        for entry in self.legend:
            box = db.DBox(x, y - 20 * pixel, x + 34 * pixel, y)
            cell.shapes(entry["layer"]).insert(box)
            for line in self.legend_lines(entry):
                self.text(cell, line, x + 46 * pixel, y - 10 * pixel, LEGEND_TEXT_PX, valign=db.VAlign.VAlignCenter)
                y -= 30 * pixel

        # Scale bar of a round length near a sixth of the panel
        y -= 24 * pixel
        length = next(value for value in (1, 2, 5, 10, 20, 50, 100, 200) if value * 6 >= self.panels[0][0].width())
        cell.shapes(self.text_layer).insert(db.DBox(x, y - 6 * pixel, x + length, y))
        self.text(cell, f"{length} um", x + length + 12 * pixel, y - 3 * pixel, LEGEND_TEXT_PX, valign=db.VAlign.VAlignCenter)
        y -= 40 * pixel

        for note in self.notes:
            for line in self.wrapped(note):
                self.text(cell, line, x, y, NOTE_TEXT_PX, valign=db.VAlign.VAlignTop)
                y -= 22 * pixel
            y -= 10 * pixel


def outline_style(picture, blocks):
    label = "macro and partition outlines" if blocks else "macro outlines"
    return picture.style("outline", label, OUTLINE, OUTLINE, pattern=1, width=2)


def draw_outlines(picture, masters, layer):
    for name, master, x, y, orient in picture.design.components:
        width, height, kind = masters.get(master, (0, 0, "CORE"))
        if kind == "BLOCK":
            box = placement(width, height, x, y, orient) * db.DBox(0, 0, width, height)
            detail = master if orient == "N" else f"{master}, {orient}"
            picture.outline(layer, box, name.replace("\\", ""), detail)


def unit_table(design):
    if design.name in UNITS:
        return UNITS[design.name]

    # Other levels: the largest instances of the top, then the rest
    counts = collections.Counter(name.split(".")[0] for name, *_ in design.components if "." in name)
    table = [(prefix, re.escape(prefix) + r"\.", colour)
             for (prefix, _), colour in zip(counts.most_common(len(SPARE_COLOURS) - 1), SPARE_COLOURS)]
    return table + [(f"{design.name} other logic", None, SPARE_COLOURS[-1])]


def classify(design, masters):
    units = unit_table(design)
    patterns = [(index, re.compile(pattern)) for index, (_, pattern, _) in enumerate(units) if pattern]
    fallback = len(units) - 1
    groups = {}
    unit = {}
    for name, master, *_ in design.components:
        kind = masters.get(master, (0, 0, "CORE"))[2]
        if kind == "BLOCK":
            continue
        plain = name.replace("\\", "")
        if FILL.match(master) or FILL_NAME.match(plain):
            groups[name] = "fill"
            continue
        if CLOCK.search(plain) or master.startswith("ICG"):
            groups[name] = "clock"
        elif HOLD.match(plain):
            groups[name] = "hold"
        elif REPAIR.match(plain):
            groups[name] = "repair"
        if UNNAMED.match(plain) or name in groups:
            continue
        unit[name] = next((index for index, pattern in patterns if pattern.match(plain)), fallback)
    seeds = len(unit)

    # Give each logic cell with a synthesis name the unit that most of its
    # neighbours have, growing outwards from the named registers. Clock
    # cells are left out because they fan out to every unit.
    logic = {name for name, master, *_ in design.components
             if groups.get(name) not in ("fill", "clock") and masters.get(master, (0, 0, "CORE"))[2] != "BLOCK"}
    neighbours = collections.defaultdict(list)
    for connection in design.connections():
        cells = [cell for cell, pin in connection if pin not in SKIPPED_PINS and cell in logic]
        if 2 <= len(cells) <= MAX_NET_CELLS:
            for cell in cells:
                neighbours[cell].extend(other for other in cells if other != cell)
    pending = logic - unit.keys()
    rounds = 0
    while pending:
        found = {}
        for name in pending:
            votes = collections.Counter(unit[other] for other in neighbours.get(name, ()) if other in unit)
            if votes:
                found[name] = min(votes, key=lambda index: (-votes[index], index))
        if not found:
            break
        unit.update(found)
        pending -= found.keys()
        rounds += 1
    for name in pending:
        unit[name] = fallback
    report(f"named {seeds} cells by instance name and {len(unit) - seeds - len(pending)} by connectivity "
           f"in {rounds} rounds, {len(pending)} left to {units[fallback][0]}")
    return units, groups, unit


def draw_placement(design, masters, blocks, width):
    picture = Picture(design, f"{design.name}: placement by unit",
                      f"{design.path}, die {design.die.width():g} x {design.die.height():g} um", width)
    units, groups, unit = classify(design, masters)

    special = {key: (label, colour) for key, label, colour in SPECIAL_GROUPS}
    fill = picture.style("fill", special["fill"][0], special["fill"][1], special["fill"][1])
    inner = None
    if blocks:
        inner = picture.style("inner", "partition cells, from its own DEF", INNER_CELLS, INNER_CELLS)
    unit_layers = [picture.style(f"unit {index}", label, colour, colour) for index, (label, _, colour) in enumerate(units)]

    # Frame the clock cells in a dark tone so that the small ones stand out
    group_layers = {key: picture.style(key, label, colour, colour if key != "clock" else 0x6a5400)
                    for key, label, colour in SPECIAL_GROUPS if key != "fill"}
    group_layers["fill"] = fill
    macro_masters = sorted({master for _, master, *_ in design.components
                            if masters.get(master, (0, 0, ""))[2] == "BLOCK" and master not in blocks})
    macro_fill = None
    if macro_masters:
        macro_fill = picture.style("macro", f"macros ({', '.join(macro_masters)})", 0xf4efdc, 0xf4efdc)
    outline = outline_style(picture, blocks)

    counts = collections.Counter()
    for name, master, x, y, orient in design.components:
        width_um, height_um, kind = masters.get(master, (0, 0, "CORE"))
        box = placement(width_um, height_um, x, y, orient) * db.DBox(0, 0, width_um, height_um)
        if kind == "BLOCK":
            if master in blocks:
                picture.source.insert(db.DCellInstArray(blocks[master](picture, inner, outline),
                                                        placement(width_um, height_um, x, y, orient)))
            else:
                picture.shapes(macro_fill).insert(box)
            continue
        layer = group_layers[groups[name]] if name in groups else unit_layers[unit[name]]
        picture.shapes(layer).insert(box)
        counts[layer] += 1
    draw_outlines(picture, masters, outline)

    for entry in picture.legend:
        if entry["layer"] in counts:
            entry["label"] += f" ({counts[entry['layer']]:,})"
    picture.notes.append("Cells with synthesis names (such as _1234_) take the unit of the cells they connect to, "
                         "found by spreading out from the named registers over nets of at most "
                         f"{MAX_NET_CELLS} cells, leaving out scan and clock pins.")
    if blocks:
        picture.notes.append("Partitions are drawn from their own finished DEF: standard cells in grey without "
                             "fill, register files outlined.")
    return picture


def block_view(master, path, masters):
    # Build the inside of a hardened block once, on first use
    cache = {}

    def build(picture, inner, outline):
        if "cell" not in cache:
            block = Design(path)
            cell = picture.layout.create_cell(f"{master}_inside")
            for name, cell_master, x, y, orient in block.components:
                width, height, kind = masters.get(cell_master, (0, 0, "CORE"))
                box = placement(width, height, x, y, orient) * db.DBox(0, 0, width, height)
                if kind == "BLOCK":
                    cell.shapes(outline).insert(box)
                elif not (FILL.match(cell_master) or FILL_NAME.match(name)):
                    cell.shapes(inner).insert(box)
            cache["cell"] = cell.cell_index()
        return cache["cell"]

    return build


def read_wiring(design, lef_files, nets_section):
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in lef_files]
    config.macro_resolution_mode = 0
    for flag in ("produce_lef_pins", "produce_obstructions", "produce_cell_outlines", "produce_pins",
                 "produce_blockages", "produce_labels", "produce_lef_labels", "produce_placement_blockages",
                 "produce_regions", "produce_fills"):
        setattr(config, flag, False)
    config.routing_datatype = 0
    config.special_routing_datatype = 0
    config.via_geometry_datatype = 0
    config.routing_suffix = ""
    config.special_routing_suffix = ""
    config.via_geometry_suffix = ""

    # Read only one nets section, so that the vias of the other stay out
    with tempfile.NamedTemporaryFile("w", suffix=".def", delete=False) as stream:
        stream.write(design.wiring_def(nets_section))
    try:
        layout = db.Layout()
        layout.read(stream.name, options)
    finally:
        os.unlink(stream.name)
    return layout


def draw_wiring(design, masters, lef_files, blocks, kind, width):
    nets_section = "NETS" if kind == "routing" else "SPECIALNETS"
    title = "signal and clock routing by layer" if kind == "routing" else "supply grid (VDD and VSS) by layer"
    picture = Picture(design, f"{design.name}: {title}",
                      f"{design.path}, die {design.die.width():g} x {design.die.height():g} um", width)
    wiring = read_wiring(design, lef_files, nets_section)
    wiring_top = wiring.top_cell()

    layers = {}
    for index in wiring.layer_indexes():
        name = wiring.get_info(index).name
        if name in METAL_COLOURS or (kind == "grid" and name in VIA_COLOURS):
            layers.setdefault(name, []).append(index)

    def order(name):
        return (int(re.sub(r"\D", "", name) or 99), name.startswith("V"))

    hatches = iter([5, 9] * 5)
    hatched = []
    for name in sorted(layers, key=order):
        colour = METAL_COLOURS.get(name) or VIA_COLOURS[name]
        label = name if name.startswith("M") else f"{name} (via M{name[1:]} to M{int(name[1:]) + 1})"
        region = db.Region()
        for index in layers[name]:
            region.insert(wiring_top.begin_shapes_rec(index))

        # Hatch a layer of wide stripes, so that the layers below show through
        widths = sorted(min(polygon.bbox().width(), polygon.bbox().height()) * wiring.dbu
                        for polygon, _ in zip(region.each(), range(2000)))
        pattern = 0
        if name.startswith("M") and widths and widths[len(widths) // 2] > WIDE_STRIPE_PX * picture.pixel:
            pattern = next(hatches)
            hatched.append(name)
        target = picture.style(name, label, colour, colour, pattern=pattern)
        picture.shapes(target).insert(region.transformed(db.ICplxTrans(wiring.dbu / picture.layout.dbu)))
        report(f"{name}: {region.count()} shapes")

    draw_outlines(picture, masters, outline_style(picture, blocks))
    if kind == "routing":
        picture.notes.append("Regular nets only, wires and via landings on each metal. Supply shapes are left out.")
    else:
        picture.notes.append("Special nets only, stripes, rails and via arrays of VDD and VSS.")
    picture.notes.append("Layers are drawn from the lowest up, each over the ones below it."
                         + (f" Wide stripes of {', '.join(hatched)} are hatched so that the layers under them show."
                            if hatched else ""))
    if blocks:
        picture.notes.append("The inside of each partition is not drawn, only what the top routes over it.")
    return picture


def main():
    args = arguments()
    design = Design(args.def_file)
    lef_files = list(dict.fromkeys(args.lef))
    masters = read_masters(lef_files)
    blocks = {}
    for entry in args.block:
        master, path = entry.split("=", 1)
        blocks[master] = block_view(master, path, masters)

    if args.picture == "placement":
        picture = draw_placement(design, masters, blocks, args.width)
    else:
        picture = draw_wiring(design, masters, lef_files, blocks, args.picture, args.width)
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    picture.render(args.out)


if __name__ == "__main__":
    main()
