#!/usr/bin/env python3
"""Draws a level's final layout from its DEF as a PNG."""

import argparse
import collections
import os
import re

import klayout.db as db
import klayout.lay as lay
import numpy

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
KIT_LEFS = [
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x64.lef",
]
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
POWER_DATATYPE = 10
PHYSICAL_CELLS = re.compile(r"FILLER|TAP|DECAP")

# Units of each level by instance name, in the order the data passes them
UNITS = {
    "drv_stripe": [
        ("bank writer", r"u_writer\.", 0xE377C2),
        ("apron", r"u_apron\.", 0x8C564B),
        ("bank registers", r"u_banks\.", 0x9467BD),
        ("bank crossbar", r"u_xbar\.(?!g_ref_window|u_\w*_window)", 0x17BECF),
        ("read windows", r"u_xbar\.", 0x1F77B4),
        ("correlator", r"g_lane\[\d+\]\.u_lane\.u_correlator\.", 0xD62728),
        ("peak fit", r"u_peak_fit\.", 0x2CA02C),
        ("resampler", r"g_lane\[\d+\]\.u_lane\.u_resampler\.", 0xFF7F0E),
        ("median vote", r"g_lane\[\d+\]\.u_lane\.", 0xFFD700),
        ("result FIFO", r"u_results\.", 0xB0B000),
        ("patch control", r"u_control\.", 0x00E0A0),
        ("ring segment", r"u_ring\.", 0x6B6BFF),
        ("port registers", r"\w+(\[\d+\])?\$_", 0x505050),
    ],
    "drv_top": [
        ("stream join", r"u_join\.", 0x17BECF),
        ("stripe split", r"u_split\.", 0xFFD700),
        ("position table", r"u_table\.", 0xE377C2),
        ("shift solver", r"u_solver\.", 0x8C564B),
        ("packer", r"u_pack\.", 0x9467BD),
        ("ring", r"u_ring\.", 0x6B6BFF),
    ],
}
OTHER_CELLS = ("clock, scan and other", "", 0xA8A8A8)

# Wires by the partitions their nets reach: none, several or one
STRIPE_COLORS = [0x1F5FB4, 0xC62828, 0x1E8C1E, 0xE67300]
WIRE_GROUPS = [("wires between the cells", 0x000000, 0.2), ("wires to block pins", 0x000000, 0.6), ("wires to several stripes", 0x7B3FA0, 1.0)]
WIRE_GROUPS += [(f"wires to stripe {number}", color, 0.8) for number, color in enumerate(STRIPE_COLORS)]
STRAP_COLORS = [0x8090C0, 0xC0A070]
SRAM_COLOR = 0x404858
SRAM_NAMES = [
    (r"g_die\[(\d)\]\.g_bank\[(\d)\]", lambda die, bank: f"{['T', 'R0', 'R1', 'R2'][int(die)]}.{bank}"),
    (r"g_table\[(\d)\]", lambda table: f"table {table}"),
]
SUPPLIES = {"VDD", "VSS"}

# Connections that join units without carrying data between them: clock
# and scan pins, and wide nets such as resets and enables
SKIPPED_PINS = {"CLK", "SE", "SI"}
FANOUT_LIMIT = 24


def read_layout(def_file, lefs):
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = [os.path.join(PLATFORM, name) for name in KIT_LEFS] + [os.path.abspath(name) for name in lefs]
    config.read_lef_with_def = False
    config.macro_resolution_mode = 1
    config.instance_property_name = 1
    config.net_property_name = 1
    config.special_routing_datatype = POWER_DATATYPE
    layout = db.Layout()
    layout.read(def_file, options)
    return layout


def read_nets(def_file):
    """Instances and pins of each net, from the DEF's NETS section."""
    nets = {}
    with open(def_file) as text:
        for line in text:
            if line.startswith("NETS"):
                break
        members = None
        for line in text:
            if line.startswith("END NETS"):
                break
            if line.startswith("    - "):
                members = nets.setdefault(line.split()[1].replace("\\", ""), [])
            if members is not None:
                # the connections end where the net's first attribute starts
                connections = line.split("+")[0]
                for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections):
                    members.append((instance.replace("\\", ""), pin))
                if "+" in line or ";" in line:
                    members = None
    return nets


def read_placements(def_file):
    """Placed standard cells of a DEF and the corner each stands at."""
    placed = {}
    pattern = re.compile(r"\s*- (\S+) (\S+) (?:\+ SOURCE \w+ )?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")
    with open(def_file) as text:
        for line in text:
            match = pattern.match(line)
            if match and not PHYSICAL_CELLS.match(match[2]) and not match[2].startswith("fakeram"):
                placed[match[1].replace("\\", "")] = db.Point(int(match[3]), int(match[4]))
            elif line.startswith("END COMPONENTS"):
                return placed
    return placed


def unit_of_cells(names, nets, units):
    """Unit of every cell: by name, else by the units of the cells it shares nets with."""
    patterns = [re.compile(pattern) for _, pattern, _ in units]
    unit = {}
    for name in names:
        for index, pattern in enumerate(patterns):
            if pattern.match(name):
                unit[name] = index
                break
    named = len(unit)

    # Synthesis flattened the logic into numbered cells, so each takes the
    # unit most of its labelled neighbours have, one ring of cells a round.
    neighbours = collections.defaultdict(list)
    for members in nets.values():
        cells = [instance for instance, pin in members if instance != "PIN" and pin not in SKIPPED_PINS]
        if len(cells) > FANOUT_LIMIT:
            continue
        for cell in cells:
            neighbours[cell].extend(other for other in cells if other != cell)
    while True:
        found = {}
        for name in names:
            if name in unit:
                continue
            votes = collections.Counter(unit[other] for other in neighbours[name] if other in unit)
            if votes:
                found[name] = votes.most_common(1)[0][0]
        if not found:
            print(f"layout_picture: {named} cells in a unit by name, {len(unit) - named} by their nets, {len(names) - len(unit)} in none")
            return unit
        unit.update(found)


def net_groups(nets, stripes):
    """Index of each net's entry in WIRE_GROUPS."""
    group = {}
    for name, members in nets.items():
        reached = {stripes.index(instance) for instance, _ in members if instance in stripes}
        if len(reached) == 1:
            group[name] = 3 + reached.pop()
        elif reached:
            group[name] = 2
        else:
            group[name] = 1 if any(instance == "PIN" for instance, _ in members) else 0
    return group


class Picture:
    """Shapes on numbered layers, each laid over the ones before in its own colour."""

    def __init__(self, dbu):
        self.layout = db.Layout()
        self.layout.dbu = dbu
        self.cell = self.layout.create_cell("picture")
        self.styles = []
        self.legend = []

    def layer(self, color, alpha=1.0, hollow=False, width=1, legend=None):
        index = self.layout.layer(len(self.styles) + 1, 0)
        self.styles.append((index, color, alpha, hollow, width))
        if legend:
            self.legend.append((legend, color, 0.0 if hollow else alpha, index))
        return self.cell.shapes(index)

    def text(self, shapes, label, height, centre=None, origin=None):
        generator = db.TextGenerator.default_generator()
        glyphs = generator.text(label, self.layout.dbu, height / generator.dheight())
        box = glyphs.bbox()
        if centre is not None:
            glyphs.move(centre.x - box.center().x, centre.y - box.center().y)
        else:
            glyphs.move(origin.x - box.left, origin.y - box.bottom)
        shapes.insert(glyphs)

    def draw_legend(self, corner, height):
        size = round(height / self.layout.dbu)
        ink = self.layer(0x000000)
        y = corner.y
        for label, color, alpha, index in self.legend:
            if self.cell.shapes(index).is_empty():
                continue
            swatch = db.Box(corner.x, y - size, corner.x + size, y)
            self.layer(color, alpha).insert(swatch)
            self.layer(0x000000, hollow=True).insert(swatch)
            self.text(ink, label, height, origin=db.Point(corner.x + 2 * size, y - size))
            y -= round(1.8 * size)

    def save(self, output, width, margin, oversampling=2):
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.show_layout(self.layout, False)
        view.max_hier()
        box = self.cell.dbbox().enlarged(margin, margin)
        height = round(width * box.height() / box.width())

        # Each layer is drawn alone in black, and the grey of each pixel
        # gives how much of it the layer covers.
        image = numpy.full((height, width, 3), 255.0)
        for index, color, alpha, hollow, line in self.styles:
            info = self.layout.get_info(index)
            view.clear_layers()
            properties = lay.LayerPropertiesNode()
            properties.source = f"{info.layer}/{info.datatype}@1"
            properties.fill_color = properties.frame_color = 0x000000
            properties.dither_pattern = 1 if hollow else 0
            properties.width = line
            view.insert_layer(view.end_layers(), properties)
            pixels = view.get_pixels_with_options(width, height, 0, oversampling, 0, box).to_bytes()
            cover = 1 - numpy.frombuffer(pixels[8:], numpy.uint8).reshape(height, width, 4)[:, :, 1] / 255
            rgb = numpy.array([color >> 16, (color >> 8) & 255, color & 255], float)
            image += (rgb - image) * (alpha * cover)[:, :, None]

        # PixelBuffer.to_bytes and from_bytes need KLayout 0.30.10 or newer
        pixels = numpy.full((height, width, 4), 255, numpy.uint8)
        pixels[:, :, 2::-1] = numpy.rint(image)
        header = numpy.array([width, height], "<u4").tobytes()
        os.makedirs(os.path.dirname(os.path.abspath(output)), exist_ok=True)
        lay.PixelBuffer.from_bytes(header + pixels.tobytes()).write_png(output)
        print(f"layout_picture: {output} ({width} x {height})")


def cells_of(layout):
    """Placed standard cells and macros of the top cell, by instance name."""
    for instance in layout.top_cell().each_inst():
        name = instance.property(1)
        if name is not None and not PHYSICAL_CELLS.match(instance.cell.name):
            yield name.replace("\\", ""), instance


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("output")
    parser.add_argument("--lef", action="append", default=[], help="further LEF, such as a partition's abstract")
    parser.add_argument("--width", type=int, default=1600, help="picture width in pixels")
    parser.add_argument("--before", help="earlier DEF of the level: cells added since are marked, and the places of cells removed")
    parser.add_argument("--stripe", action="append", default=[], help="partition instance, labelled stripe 0 on")
    parser.add_argument("--straps", nargs="*", default=[], help="layers of power straps to draw")
    parser.add_argument("--mark", type=float, default=2.0, help="side in um of the marks of pins and changed cells")
    parser.add_argument("--legend", action="store_true", help="list the colours beside the layout")
    parser.add_argument("--spares", action="store_true", help="mark the spare cells, and apart those wired into the logic")
    args = parser.parse_args()

    layout = read_layout(args.def_file, args.lef)
    nets = read_nets(args.def_file)
    top = layout.top_cell()
    die = top.bbox()
    cells = dict(cells_of(layout))
    layers = {(layout.get_info(index).name, layout.get_info(index).datatype): index for index in layout.layer_indexes()}
    macros = [name for name, instance in cells.items() if instance.cell.name.startswith("fakeram")]
    standard = [name for name in cells if name not in macros and name not in args.stripe]
    picture = Picture(layout.dbu)

    # Power straps
    for name, color in zip(args.straps, STRAP_COLORS):
        index = layers.get((name, POWER_DATATYPE))
        if index is not None:
            picture.layer(color, 0.25, legend=f"{name} straps").insert(top.shapes(index))

    # Standard cells
    units = UNITS.get(top.name, [])
    unit = unit_of_cells(standard, nets, units)
    faded = 0.3 if args.before else 1.0
    shapes = [picture.layer(color, faded, legend=label) for label, _, color in units + [OTHER_CELLS]]
    for name in standard:
        shapes[unit.get(name, -1)].insert(cells[name].bbox())

    # Signal wires, the ones to partitions drawn last and strongest
    group = net_groups(nets, args.stripe)
    wires = [picture.layer(color, alpha, legend=label) for label, color, alpha in WIRE_GROUPS]
    for name in SIGNAL_LAYERS:
        index = layers.get((name, 0))
        if index is None:
            continue
        for shape in top.shapes(index).each():
            wires[group.get(shape.property(1), 0)].insert(shape)

    # Macros, partitions and pins
    sram = picture.layer(SRAM_COLOR, legend="SRAMs")
    sram_edges = picture.layer(0xFFFFFF, hollow=True)
    sram_names = picture.layer(0xFFFFFF)
    for name in macros:
        box = cells[name].bbox()
        sram.insert(box)
        sram_edges.insert(box)
        for pattern, label in SRAM_NAMES:
            match = re.search(pattern, name)
            if match:
                picture.text(sram_names, label(*match.groups()), box.width() * layout.dbu / 8, centre=box.center())
    for number, name in enumerate(args.stripe):
        picture.layer(STRIPE_COLORS[number], 0.15).insert(cells[name].bbox())
    outline = picture.layer(0x000000, hollow=True, width=3)
    ink = picture.layer(0x000000)
    for number, name in enumerate(args.stripe):
        box = cells[name].bbox()
        outline.insert(box)
        picture.text(ink, f"stripe {number}", box.height() * layout.dbu / 8, centre=box.center())
    outline.insert(die)
    mark = round(args.mark / layout.dbu / 2)
    pins = picture.layer(0x000000, legend="pins")
    for name in SIGNAL_LAYERS:
        index = layers.get((name + ".PIN", 2))
        if index is None:
            continue
        for shape in top.shapes(index).each():
            if shape.property(1) not in SUPPLIES:
                pins.insert(db.Box(shape.bbox().center(), shape.bbox().center()).enlarged(mark, mark))

    # Cells added and removed since the earlier layout
    if args.before:
        placed = read_placements(args.before)
        added = picture.layer(0xE00000, legend="cells added")
        for name in standard:
            if name not in placed:
                added.insert(cells[name].bbox().enlarged(mark, mark))
        removed = picture.layer(0x000000, hollow=True, width=2, legend="cells removed")
        for name, point in placed.items():
            if name not in cells:
                removed.insert(db.Box(point, point).enlarged(mark, mark))

    # Spare cells, free and wired into the logic
    if args.spares:
        wired = {instance for name, members in nets.items() if not name.startswith("spare_")
                 for instance, _ in members if instance.startswith("spare_")}
        free = picture.layer(0xFF00FF, legend="spare cells")
        used = picture.layer(0x000000, legend="spare cells in use")
        for name in standard:
            if name.startswith("spare_"):
                (used if name in wired else free).insert(cells[name].bbox().enlarged(mark, mark))

    if args.legend:
        height = die.height() * layout.dbu / 30
        picture.draw_legend(db.Point(die.right + round(2 * height / layout.dbu), die.top), height)
    picture.save(args.output, args.width, die.width() * layout.dbu / 100)


if __name__ == "__main__":
    main()
