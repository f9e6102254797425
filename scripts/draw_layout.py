#!/usr/bin/env python3
"""Review pictures of the routed column and tile."""

import argparse
import os
import re
import struct
import sys
import time
import zlib

import klayout.db as db
import klayout.lay as lay

CLOCK_TRUNK = re.compile(r"clock_(spine|trunk|row|sram)")
POWER_NETS = {"VDD", "VSS"}
FEEDER_BAND = (133.22, 204.12)
TILE_FREE_STRIP = 12.0


def say(text):
    print(f"draw_layout: {text}", flush=True)


def fail(text):
    say(f"FAIL {text}")
    sys.exit(1)


def read_layout(def_path, lef_paths):
    """Read a routed DEF with its LEFs, keeping net, pin and instance names as properties."""
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lef_paths
    config.read_lef_with_def = False
    # Take every macro from its LEF abstract, so the tile is an outline and not its GDS.
    config.macro_resolution_mode = 1
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE"
    config.produce_placement_blockages = True
    config.placement_blockage_layer = "PLACEMENT_BLOCKAGE"
    config.produce_blockages = True
    config.produce_regions = False
    config.produce_via_geometry = False
    config.produce_obstructions = False
    config.produce_lef_pins = False
    config.produce_fills = False
    config.net_property_name = "NET"
    config.pin_property_name = "PIN"
    config.instance_property_name = "INST"
    options.lefdef_config = config

    # Silence the reader's notes on the via and fill layers it was told to skip
    options.warn_level = 0
    layout = db.Layout()
    layout.read(def_path, options)
    return layout


def die_box(layout):
    """Return the die of the top cell in microns, from its outline."""
    outline = layout.find_layer("OUTLINE")
    if outline is None:
        fail("the DEF has no die outline")
    boxes = [shape.dbbox() for shape in layout.top_cell().shapes(outline).each()]
    if len(boxes) != 1:
        fail(f"expected one die outline, found {len(boxes)}")
    return boxes[0]


def placed_instances(layout):
    """Return (name, master, box in microns) of every component of the top cell."""
    # Vias are instances too, but only components carry a name.
    components = []
    for instance in layout.top_cell().each_inst():
        name = instance.property("INST")
        if name is not None:
            components.append((str(name), instance.cell.name, instance.dbbox()))
    if not components:
        fail("the DEF has no named components")
    return components


def routing_layers(layout):
    """Return {name: index} of the metal layers that carry routing."""
    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if re.fullmatch(r"M\d+", info.name or ""):
            layers[info.name] = index
    return layers


class Picture:
    """A layout of drawing layers, each with its own style, rendered to a PNG."""

    def __init__(self, text_height):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("picture")
        self.styles = []
        self.text_height = text_height

    def layer(self, name, fill, frame=None, pattern=0, width=1):
        """Add a drawing layer on top of those before it."""
        # Text layers take width 0, because any other width marks the origin of each text with a dot.
        index = self.layout.layer(len(self.styles) + 1, 0, name)
        self.styles.append((index, fill, frame or fill, pattern, width))
        return index

    def box(self, layer, box):
        self.top.shapes(layer).insert(box)

    def region(self, layer, region):
        self.top.shapes(layer).insert(region)

    def outline(self, layer, box, width):
        ring = db.Region(box.to_itype(self.layout.dbu))
        ring -= db.Region(box.enlarged(-width, -width).to_itype(self.layout.dbu))
        self.top.shapes(layer).insert(ring)

    def text(self, layer, text, x, y, scale=1.0, anchor="left", rotate=False):
        """Place a label centred on y, anchored in x, in the view's sans-serif stroke font."""
        size = self.text_height * scale
        if rotate:
            position = db.DTrans(db.DTrans.R90, x + size / 2, y)
        else:
            position = db.DTrans(db.DTrans.R0, x, y - size / 2)
        label = db.DText(text, position)
        label.size = size
        label.font = 2
        label.halign = {"left": db.DText.HAlignLeft, "center": db.DText.HAlignCenter,
                        "right": db.DText.HAlignRight}[anchor]
        label.valign = db.DText.VAlignBottom
        self.top.shapes(layer).insert(label)

    def render(self, png, area, height):
        """Render the area at the given height in pixels and write it as an indexed PNG."""
        width = round(height * area.width() / area.height())
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-visible", "true")
        view.set_config("apply-text-trans", "true")
        view.set_config("text-lazy-rendering", "false")
        view.show_layout(self.layout, False)
        view.clear_layers()
        for index, fill, frame, pattern, line_width in self.styles:
            properties = lay.LayerPropertiesNode()
            properties.source = f"{self.layout.get_info(index).layer}/0@1"
            properties.fill_color = fill
            properties.frame_color = frame
            properties.dither_pattern = pattern
            properties.width = line_width
            view.insert_layer(view.end_layers(), properties)
        view.max_hier()
        pixels = view.get_pixels_with_options(width, height, 3, 3, 0.0, area)
        write_indexed_png(png, pixels)
        return width, height


def write_indexed_png(path, pixels):
    """Write a pixel buffer as a PNG with a palette of its 256 most common colours."""
    width = pixels.width()
    height = pixels.height()
    colours = [[pixels.pixel(x, y) & 0xFFFFFF for x in range(width)] for y in range(height)]
    counts = {}
    for row in colours:
        for colour in row:
            counts[colour] = counts.get(colour, 0) + 1
    common = sorted(counts, key=counts.get, reverse=True)[:256]
    index = {colour: number for number, colour in enumerate(common)}

    # Map each rare antialiasing shade to the closest common colour
    for colour in counts:
        if colour not in index:
            index[colour] = index[min(common, key=lambda other: distance(colour, other))]

    raw = b"".join(bytes([0] + [index[colour] for colour in row]) for row in colours)
    palette = b"".join(struct.pack(">BBB", colour >> 16, (colour >> 8) & 0xFF, colour & 0xFF) for colour in common)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    partial = f"{path}.part"
    with open(partial, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
        handle.write(chunk(b"PLTE", palette))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))
    os.replace(partial, path)
    return len(counts)


def distance(colour, other):
    return sum((((colour >> shift) & 0xFF) - ((other >> shift) & 0xFF)) ** 2 for shift in (0, 8, 16))


def is_logic_cell(master):
    return master.endswith(("_ASAP7_75t_L", "_ASAP7_75t_R", "_ASAP7_75t_SL")) and not master.startswith(
        ("FILLER", "DECAP", "TAPCELL")
    )


def legend_entry(picture, layer, text, x, y, swatch):
    """Draw a legend swatch box at (x, y) with its text to the right."""
    size = picture.text_height
    picture.box(layer, db.DBox(x, y - size * 0.5, x + size * 1.6, y + size * 0.5))
    picture.text(swatch, text, x + size * 2.2, y)


def read_marked(path):
    names = set()
    taking = False
    with open(path) as report:
        for line in report:
            if line.startswith("# added cells"):
                taking = True
            elif line.startswith("#"):
                taking = False
            elif taking and line.strip():
                name, master = line.split()[:2]
                if is_logic_cell(master):
                    names.add(name.replace("\\", ""))
    if not names:
        fail(f"no added cells in {path}")
    return names


def draw_column(arguments):
    started = time.time()
    layout = read_layout(arguments.def_path, arguments.lef)
    die = die_box(layout)
    say(f"read {arguments.def_path} in {time.time() - started:.0f} s, die {die.width():.2f} x {die.height():.2f} um")

    picture = Picture(text_height=die.height() / 62)
    cells = picture.layer("cells", 0x8C8C8C, pattern=0)
    band = picture.layer("band", 0xD98C00, pattern=1, width=1)
    keep_out = picture.layer("keep_out", 0xC04000, pattern=9)
    tiles = picture.layer("tiles", 0xDCE6F5, 0x1F4E9A, pattern=0, width=2)
    srams = picture.layer("srams", 0xDDF0DD, 0x2E7D32, pattern=0, width=1)
    clock = picture.layer("clock", 0xE00000, pattern=0)
    patch = picture.layer("patch", 0xC000C0, pattern=0)
    die_edge = picture.layer("die", 0x000000, pattern=1, width=1)
    ink = picture.layer("text", 0x202020, pattern=0, width=0)
    tile_ink = picture.layer("tile_text", 0x1F4E9A, pattern=0, width=0)
    sram_ink = picture.layer("sram_text", 0x2E7D32, pattern=0, width=0)
    clock_ink = picture.layer("clock_text", 0xE00000, pattern=0, width=0)
    band_ink = picture.layer("band_text", 0xB06000, pattern=0, width=0)
    patch_ink = picture.layer("patch_text", 0xC000C0, pattern=0, width=0)
    keep_out_ink = picture.layer("keep_out_text", 0xC04000, pattern=0, width=0)
    picture.box(die_edge, die)

    # Cells that an ECO added, from its report of added cells
    marked = read_marked(arguments.mark) if arguments.mark else set()

    # Tiles, SRAMs and standard cells
    tile_count = sram_count = band_cells = clock_cells = marked_cells = 0
    patch_boxes = []
    for name, master, box in placed_instances(layout):
        if master == "zeb_tile":
            tile_count += 1
            picture.box(tiles, box)
            picture.text(tile_ink, name, box.center().x, box.center().y, scale=1.2, anchor="center")
        elif master.startswith("fakeram"):
            sram_count += 1
            picture.box(srams, box)
            label = name.split(".")[0].replace("u_bank_", "")
            picture.text(sram_ink, label, box.center().x, box.center().y, scale=0.8, anchor="center", rotate=True)
        elif CLOCK_TRUNK.match(name):
            clock_cells += 1
            picture.box(clock, box.enlarged(1.0, 1.0))
        elif is_logic_cell(master):
            picture.box(cells, box)
            if FEEDER_BAND[0] <= box.center().x <= FEEDER_BAND[1]:
                band_cells += 1
            if name.replace("\\", "") in marked:
                marked_cells += 1
                patch_boxes.append(box.enlarged(0.6, 0.6))
    say(f"{tile_count} tiles, {sram_count} SRAMs, {band_cells} logic cells in the feeder band, "
        f"{clock_cells} clock trunk buffers")
    if marked:
        say(f"{marked_cells} of {len(marked)} ECO cells found")
        if marked_cells == 0:
            fail("none of the ECO's cells is in the layout")
    # Draw the ECO's cells last, so that they stay on top
    for box in patch_boxes:
        picture.box(patch, box)
    if tile_count != 8 or sram_count != 16:
        fail("expected 8 tiles and 16 SRAMs")
    if band_cells == 0 or clock_cells == 0:
        fail("no cells found in the feeder band or on the clock trunk")

    # Clock trunk wires, widened to stay visible at this scale
    clock_nets = set()
    trunk = db.Region()
    for layer in routing_layers(layout).values():
        for shape in layout.top_cell().shapes(layer).each():
            net = shape.property("NET")
            if net is not None and CLOCK_TRUNK.match(str(net)):
                clock_nets.add(str(net))
                trunk.insert(shape.polygon)
    say(f"{len(clock_nets)} clock trunk nets, {trunk.count()} wire shapes")
    if not clock_nets:
        fail("no routed net matches the clock trunk names")
    picture.region(clock, trunk.sized(round(0.8 / layout.dbu)))

    # Keep-out at the south-east corner
    blockages = layout.find_layer("PLACEMENT_BLOCKAGE")
    corner = [
        shape.dbbox()
        for shape in layout.top_cell().shapes(blockages).each()
        if abs(shape.dbbox().right - die.right) < 0.01 and abs(shape.dbbox().bottom - die.bottom) < 0.01
    ]
    if len(corner) != 1:
        fail(f"expected one placement blockage at the south-east corner, found {len(corner)}")
    keep_out_box = corner[0]
    crossing = 0
    for name, layer in routing_layers(layout).items():
        if int(name[1:]) <= 7:
            crossing += sum(1 for _ in layout.top_cell().shapes(layer).each_overlapping(keep_out_box))
    say(f"keep-out {keep_out_box.width():.2f} x {keep_out_box.height():.2f} um at the south-east corner, "
        f"{crossing} shapes on M1 to M7 over it")
    picture.box(keep_out, keep_out_box)

    # Feeder band outline and the header above the die
    gap = picture.text_height
    band_box = db.DBox(FEEDER_BAND[0], die.bottom, FEEDER_BAND[1], die.top)
    picture.outline(band, band_box, 0.8)
    header = die.top + gap * 1.4
    picture.box(band, db.DBox(FEEDER_BAND[0], die.top, FEEDER_BAND[0] + 0.8, header))
    picture.box(band, db.DBox(FEEDER_BAND[1] - 0.8, die.top, FEEDER_BAND[1], header))
    picture.text(band_ink, "feeder band", band_box.center().x, header, scale=0.9, anchor="center")

    # Legend east of the die
    left = die.right + gap * 1.5
    y = die.top - gap
    picture.text(ink, "zeb_column, routed", left, y)
    y -= gap * 1.5
    picture.text(ink, f"{die.width():.2f} x {die.height():.2f} um", left, y)
    y -= gap * 2.5
    for layer, text, swatch in (
        (tiles, "tile", tile_ink),
        (srams, "SRAM", sram_ink),
        (cells, "standard cell", ink),
        (clock, "clock trunk", clock_ink),
        (keep_out, "keep-out", keep_out_ink),
    ) + (((patch, f"ECO cell ({marked_cells})", patch_ink),) if marked else ()):
        legend_entry(picture, layer, text, left, y, swatch)
        y -= gap * 2
    for line in ("nets clock_spine*,", "clock_trunk*,", "clock_row*, clock_sram*"):
        picture.text(clock_ink, line, left, y, scale=0.8)
        y -= gap * 1.2
    y -= gap
    picture.text(ink, "north at the top", left, y, scale=0.8)
    picture.text(keep_out_ink, f"keep-out {keep_out_box.width():.0f} x {keep_out_box.height():.0f} um",
                 left, keep_out_box.center().y, scale=0.8)

    area = db.DBox(die.left - gap, die.bottom - gap, left + gap * 16, header + gap * 0.8)
    width, height = picture.render(arguments.png, area, arguments.height)
    say(f"wrote {arguments.png}, {width} x {height} px, in {time.time() - started:.0f} s")


def pin_edge(die, box):
    """Return the die edge nearest to a pin box."""
    centre = box.center()
    distances = {
        "north": die.top - centre.y,
        "south": centre.y - die.bottom,
        "east": die.right - centre.x,
        "west": centre.x - die.left,
    }
    return min(distances, key=distances.get)


def bus_names(pins):
    """Shorten pin names to their buses, and buses sharing a stem to stem_*."""
    buses = sorted({re.sub(r"\[\d+\]$", "", name) for name in pins})
    stems = {}
    for bus in buses:
        stems.setdefault(bus.rsplit("_", 1)[0], []).append(bus)
    names = []
    for stem, members in sorted(stems.items()):
        names.extend([f"{stem}_*"] if len(members) > 1 else members)
    return names


def draw_tile(arguments):
    started = time.time()
    layout = read_layout(arguments.def_path, arguments.lef)
    die = die_box(layout)
    say(f"read {arguments.def_path} in {time.time() - started:.0f} s, die {die.width():.3f} x {die.height():.3f} um")

    picture = Picture(text_height=die.height() / 50)
    cells = picture.layer("cells", 0x9A9A9A, pattern=0)
    backdrop = picture.layer("backdrop", 0xFFFFFF, pattern=0, width=0)
    metal6 = picture.layer("M6", 0x1040C0, pattern=2, width=0)
    strip = picture.layer("strip", 0xD98C00, pattern=1, width=2)
    strip_metal6 = picture.layer("strip_M6", 0xFF00FF, pattern=0)
    die_edge = picture.layer("die", 0x000000, pattern=1, width=1)
    edge_colours = {"north": 0x008000, "south": 0x8000A0, "east": 0xD00000, "west": 0x000000}
    pin_layers = {edge: picture.layer(f"{edge}_pins", colour) for edge, colour in edge_colours.items()}
    pin_inks = {edge: picture.layer(f"{edge}_text", colour, width=0) for edge, colour in edge_colours.items()}
    ink = picture.layer("text", 0x202020, width=0)
    metal6_ink = picture.layer("M6_text", 0x1040C0, width=0)
    strip_ink = picture.layer("strip_text", 0xB06000, width=0)
    picture.box(die_edge, die)

    # Placement
    placed = 0
    for name, master, box in placed_instances(layout):
        if is_logic_cell(master):
            placed += 1
            picture.box(cells, box)
    say(f"{placed} logic cells placed")
    if placed == 0:
        fail("no logic cells in the tile")

    # M6, routing and power straps alike
    layers = routing_layers(layout)
    if "M6" not in layers:
        fail("the tile has no M6 layer")
    wires = db.Region(layout.top_cell().begin_shapes_rec(layers["M6"]))
    free_strip = db.DBox(die.right - TILE_FREE_STRIP, die.bottom, die.right, die.top)
    in_strip = wires & db.Region(free_strip.to_itype(layout.dbu))
    say(f"{wires.count()} M6 shapes, {in_strip.count()} of them in the east {TILE_FREE_STRIP:.0f} um strip")
    picture.region(metal6, wires)
    picture.region(strip_metal6, in_strip.sized(round(0.3 / layout.dbu)))

    # Pins by edge, drawn as ticks outside the die
    tick = die.height() / 40
    pins = {edge: [] for edge in edge_colours}
    for index in layout.layer_indexes():
        if not (layout.get_info(index).name or "").endswith(".PIN"):
            continue
        for shape in layout.top_cell().shapes(index).each():
            name = shape.property("PIN")
            if name is None or str(name) in POWER_NETS:
                continue
            box = shape.dbbox()
            edge = pin_edge(die, box)
            pins[edge].append(str(name))
            half = max(box.width(), box.height(), 0.1) / 2
            centre = box.center()
            marker = {
                "north": db.DBox(centre.x - half, die.top, centre.x + half, die.top + tick),
                "south": db.DBox(centre.x - half, die.bottom - tick, centre.x + half, die.bottom),
                "east": db.DBox(die.right, centre.y - half, die.right + tick, centre.y + half),
                "west": db.DBox(die.left - tick, centre.y - half, die.left, centre.y + half),
            }[edge]
            picture.box(pin_layers[edge], marker)
    say(", ".join(f"{edge} {len(names)} pins" for edge, names in pins.items()))
    if not pins["north"] or not pins["south"] or not pins["east"]:
        fail("expected pins on the north, south and east edges")

    # Pin labels beside their edges
    gap = picture.text_height
    for edge in ("north", "south"):
        y = die.top + tick + gap if edge == "north" else die.bottom - tick - gap
        text = f"{edge}: {len(pins[edge])} pins, " + ", ".join(bus_names(pins[edge]))
        picture.text(pin_inks[edge], text, die.center().x, y, scale=0.8, anchor="center")
    east_text = f"east: {len(pins['east'])} pins, " + ", ".join(bus_names(pins["east"]))
    picture.text(pin_inks["east"], east_text, die.right + tick + gap * 0.9, die.center().y,
                 scale=0.8, anchor="center", rotate=True)

    # East strip kept free of M6, labelled on a backdrop that stays under any M6 in it
    picture.outline(strip, free_strip, 0.3)
    shapes = in_strip.count()
    found = f"{shapes} M6 shape" + ("" if shapes == 1 else "s")
    label = f"{TILE_FREE_STRIP:.0f} um east strip, " + (found if shapes else "no M6")
    half = len(label) * gap * 0.3
    picture.box(backdrop, db.DBox(free_strip.center().x - gap * 0.75, die.center().y - half,
                                  free_strip.center().x + gap * 0.75, die.center().y + half))
    picture.text(strip_ink, label, free_strip.center().x, die.center().y, scale=0.9, anchor="center", rotate=True)

    # Legend east of the pins
    left = die.right + tick + gap * 3
    y = die.top - gap * 0.5
    picture.text(ink, "zeb_tile, routed", left, y)
    y -= gap * 1.5
    picture.text(ink, f"{die.width():.3f} x {die.height():.0f} um", left, y)
    y -= gap * 2.5
    for layer, text, swatch in (
        (cells, "standard cell", ink),
        (metal6, "M6, signal and power", metal6_ink),
        (strip, "east strip", strip_ink),
        (pin_layers["north"], "north pins", pin_inks["north"]),
        (pin_layers["south"], "south pins", pin_inks["south"]),
        (pin_layers["east"], "east pins", pin_inks["east"]),
    ):
        legend_entry(picture, layer, text, left, y, swatch)
        y -= gap * 2
    picture.text(strip_ink, f"{found} in the strip", left, y, scale=0.8)
    if not pins["west"]:
        y -= gap * 1.4
        picture.text(ink, "no pins on the west edge", left, y, scale=0.8)

    area = db.DBox(die.left - gap, die.bottom - tick - gap * 2, left + gap * 19, die.top + tick + gap * 2)
    width, height = picture.render(arguments.png, area, arguments.height)
    say(f"wrote {arguments.png}, {width} x {height} px, in {time.time() - started:.0f} s")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=["column", "tile"])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--height", type=int, default=600)
    parser.add_argument("--mark", help="report of an ECO's added cells, drawn in their own colour")
    arguments = parser.parse_args()
    if arguments.level == "column":
        draw_column(arguments)
    else:
        draw_tile(arguments)


if __name__ == "__main__":
    main()
