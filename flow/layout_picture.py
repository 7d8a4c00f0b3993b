# Routed layout picture

import os
import re
import struct
import sys
import zlib

# Keep the BLAS library from starting a thread for every core, because
# nothing below uses it
os.environ["OPENBLAS_NUM_THREADS"] = "1"

import numpy
import klayout.db as db
import klayout.tl as tl

lef_files = os.environ["PICTURE_LEFS"].split()
def_file = os.environ["PICTURE_DEF"]
png_file = os.environ["PICTURE_PNG"]
width = int(os.environ.get("PICTURE_WIDTH", "1000"))
highlight_file = os.environ.get("PICTURE_HIGHLIGHT", "")

# Read the cell classes
classes = {}
for lef in lef_files:
    master = None
    with open(lef) as file:
        for line in file:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and words[:1] == ["CLASS"]:
                classes[master] = " ".join(words[1:]).rstrip(" ;")
                master = None
print(f"picture: {len(classes)} cell classes from {len(lef_files)} LEF files")

# Find the masters, the regions, the clock nets and any supply nets among
# the signal nets
masters = set()
regions = {}
clock_nets = set()
supply_nets = set()
section = None
region_text = ""
with open(def_file) as file:
    for line in file:
        if line.startswith(("COMPONENTS ", "REGIONS ", "NETS ")):
            section = line.split()[0]
        elif line.startswith("END "):
            section = None
        elif section == "COMPONENTS":
            words = line.split(None, 3)
            if words[:1] == ["-"]:
                masters.add(words[2])
        elif section == "REGIONS":
            region_text += line
        elif section == "NETS":
            words = line.split(None, 2)
            if words[:1] == ["-"]:
                net = words[1]
            if "+ USE " in line:
                use = line.split("+ USE ")[1].split()[0]
                if use == "CLOCK":
                    clock_nets.add(net)
                elif use in ("POWER", "GROUND"):
                    supply_nets.add(net)
for name, boxes in re.findall(r"- (\S+)((?: \( \S+ \S+ \) \( \S+ \S+ \))+)", region_text):
    values = [int(value) for value in re.findall(r"-?\d+", boxes)]
    regions[name] = [db.Box(*values[index:index + 4]) for index in range(0, len(values), 4)]
print(f"picture: {len(masters)} masters, {len(clock_nets)} clock nets, {len(regions)} regions")
if masters - classes.keys():
    sys.exit(f"picture: no LEF for {' '.join(sorted(masters - classes.keys()))}")

# Read the routed DEF without the supply grid, pins and vias. The reader
# warns about every layer and purpose that is left out, so it is quieted.
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lef_files
config.read_lef_with_def = False
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.produce_routing = True
config.produce_special_routing = False
config.produce_via_geometry = False
config.produce_pins = False
config.produce_lef_pins = False
config.produce_obstructions = False
config.produce_blockages = False
config.produce_placement_blockages = False
config.produce_regions = False
config.produce_labels = False
config.produce_lef_labels = False
config.produce_fills = False
config.net_property_name = 1
options.lefdef_config = config
tl.Logger.set_verbosity(-1)
layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()
layers = {layout.get_info(index).name: index for index in layout.layer_indexes()}
die = next(top.shapes(layers["OUTLINE"]).each()).bbox()
die_size = f"{die.width() * layout.dbu:.1f} x {die.height() * layout.dbu:.1f} um"
print(f"picture: read {top.name}, die {die_size}")

# Sort the cells into macros and logic, leaving out fill, decap and tap cells
macros = []
cells = db.Region()
for instance in top.each_inst():
    master = instance.cell.name
    if master not in classes:
        continue
    if classes[master].startswith("BLOCK"):
        macros.append(instance.bbox())
    elif classes[master] in ("CORE", "CORE TIEHIGH", "CORE TIELOW"):
        cells.insert(instance.bbox())
print(f"picture: {len(macros)} macros, {cells.count()} logic cells")

# Split the wires of each routing layer into signal and clock
clock_ids = {layout.properties_id({1: net}) for net in clock_nets}
supply_ids = {layout.properties_id({1: net}) for net in supply_nets}
routing_layers = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
wires = {}
clock_wires = db.Region()
for name in routing_layers:
    wires[name] = db.Region()
    if name not in layers:
        continue
    for shape in top.shapes(layers[name]).each():
        if shape.prop_id in clock_ids:
            clock_wires.insert(shape.polygon)
        elif shape.prop_id not in supply_ids:
            wires[name].insert(shape.polygon)
# Take out the nets to highlight, such as those that an ECO rerouted
highlight_nets = set()
if highlight_file:
    with open(highlight_file) as file:
        highlight_nets = {line.split()[0] for line in file if line.strip() and not line.startswith("#")}
highlight_ids = {layout.properties_id({1: net}) for net in highlight_nets}
highlight_wires = db.Region()
for name in routing_layers:
    if name in layers:
        for shape in top.shapes(layers[name]).each():
            if shape.prop_id in highlight_ids:
                highlight_wires.insert(shape.polygon)
if highlight_nets and highlight_wires.is_empty():
    sys.exit(f"picture: none of the {len(highlight_nets)} nets of {highlight_file} has a wire")
counts = ", ".join(f"{name} {wires[name].count()}" for name in routing_layers)
print(f"picture: wires {counts}, clock {clock_wires.count()}")
if not macros or cells.is_empty() or clock_wires.is_empty():
    sys.exit("picture: the DEF lacks macros, cells or clock wires")

# Outline each macro and the always-on regions
step = round(die.width() / width)
height = round(die.height() / step)
macro_frames = db.Region()
for box in macros:
    macro_frames += db.Region(box) - db.Region(box.enlarged(-step, -step))
always_on = db.Region()
for name in ("aon_strip", "aon_block"):
    for box in regions.get(name, []):
        always_on.insert(box)
always_on.merge()
region_frames = always_on - always_on.sized(-step)


def coverage(region):
    area = region.merged().rasterize(die.p1, db.Vector(step, step), width, height)
    return numpy.array(area)[::-1] / step ** 2


# Paint the layers from the bottom up. Wires are much narrower than a pixel,
# so each layer's colour is laid on by its wire area in the pixel: a single
# wire shows faintly and a bundle or a channel in full.
picture = numpy.ones((height, width, 3))


def paint(colour, alpha):
    alpha = numpy.clip(alpha, 0, 1)[:, :, None]
    picture[:] = picture * (1 - alpha) + numpy.array(colour) / 255 * alpha


styles = {
    "Metal1": ((0, 150, 150), 2.5),
    "Metal2": ((40, 90, 220), 2.5),
    "Metal3": ((20, 150, 70), 2.5),
    "Metal4": ((235, 130, 20), 3.0),
    "Metal5": ((150, 60, 200), 2.0),
}
cell_colour = (165, 178, 196)
macro_colour = (66, 74, 90)
clock_colour = (200, 0, 30)
region_colour = (0, 165, 185)
paint(cell_colour, coverage(cells))
paint(macro_colour, coverage(db.Region(macros)))
for name in routing_layers:
    colour, gain = styles[name]
    paint(colour, 1 - numpy.exp(-gain * coverage(wires[name])))
paint(clock_colour, 1 - numpy.exp(-8 * coverage(clock_wires)))
highlight_colour = (0, 0, 0)
if highlight_nets:
    paint(highlight_colour, coverage(highlight_wires.sized(step)) > 0)
paint((20, 22, 28), coverage(macro_frames))
paint(region_colour, coverage(region_frames))
picture[[0, -1], :] = 0
picture[:, [0, -1]] = 0
print(f"picture: painted {width} x {height} pixels")

# Add a legend strip below, in the text generator's own font, about 11
# pixels high
generator = db.TextGenerator.default_generator()
text_step = 75
strip = numpy.ones((16, width, 3))


def lettering(text):
    glyphs = generator.text(text, generator.dbu(), 1)
    columns = -(-glyphs.bbox().right // text_step)
    rows = -(-generator.height() // text_step)
    ink = glyphs.rasterize(db.Point(0, 0), db.Vector(text_step, text_step), columns, rows)
    return numpy.array(ink)[::-1] / text_step ** 2


def write(ink, x):
    strip[13 - ink.shape[0]:13, x:x + ink.shape[1]] *= 1 - ink[:, :, None]
    return x + ink.shape[1]


legend = [("SRAM macros", macro_colour), ("standard cells", cell_colour)]
legend += [(name, styles[name][0]) for name in routing_layers if not wires[name].is_empty()]
legend += [("clock", clock_colour)]
if highlight_nets:
    legend += [(os.environ.get("PICTURE_HIGHLIGHT_NAME", "highlighted nets"), highlight_colour)]
if not always_on.is_empty():
    legend += [("always-on regions", region_colour)]
x = 8
for text, colour in legend:
    strip[3:12, x:x + 9] = numpy.array(colour) / 255
    x = write(lettering(text), x + 13) + 16
size = lettering(die_size)
write(size, width - 8 - size.shape[1])
picture = numpy.vstack([picture, strip])

# Reduce the picture to a palette of 256 colours, which keeps the file
# at about a third of its size in full colour
pixels = (picture.reshape(-1, 3) * 255 + 0.5).astype(numpy.float32)
sample = pixels[numpy.random.default_rng(1).choice(len(pixels), 20000, replace=False)]
palette = numpy.unique(sample, axis=0)
palette = palette[numpy.linspace(0, len(palette) - 1, min(256, len(palette))).astype(int)]
for iteration in range(10):
    nearest = ((sample[:, None] - palette[None]) ** 2).sum(2).argmin(1)
    for index in range(len(palette)):
        members = sample[nearest == index]
        if len(members):
            palette[index] = members.mean(0)
indices = numpy.concatenate([((chunk[:, None] - palette[None]) ** 2).sum(2).argmin(1)
                             for chunk in numpy.array_split(pixels, 32)])
indices = indices.reshape(picture.shape[:2]).astype(numpy.uint8)


# Write an indexed PNG
def png_chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))


scanlines = numpy.hstack([numpy.zeros((indices.shape[0], 1), numpy.uint8), indices]).tobytes()
header = struct.pack(">IIBBBBB", indices.shape[1], indices.shape[0], 8, 3, 0, 0, 0)
with open(png_file, "wb") as file:
    file.write(b"\x89PNG\r\n\x1a\n" + png_chunk(b"IHDR", header)
               + png_chunk(b"PLTE", numpy.round(palette).astype(numpy.uint8).tobytes())
               + png_chunk(b"IDAT", zlib.compress(scanlines, 9)) + png_chunk(b"IEND", b""))
print(f"picture: {indices.shape[1]} x {indices.shape[0]} pixels, {os.path.getsize(png_file)} bytes in {png_file}")
