# Picture of the assembled top from its GDS, in KLayout's batch mode (make doc/images/camden_ba_gds.png)

import re
import pya

# Layer numbers from the platform's LEF/DEF layer map
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
config = options.lefdef_config
layer_numbers = {}
for line in config.layer_map.to_string().splitlines():
    match = re.match(r"(\S+) : (\d+)/(\d+)$", line.strip())
    if match:
        layer_numbers[match.group(1)] = (int(match.group(2)), int(match.group(3)))

layout = pya.Layout()
layout.read(gds_file)
top = layout.top_cell()
dbu = layout.dbu


def layer(name):
    index = layout.find_layer(*layer_numbers[name])
    if index is None:
        raise RuntimeError("%s has no %s shapes (%d/%d)" % (gds_file, name, *layer_numbers[name]))
    return index


outline_layer = layer("DIEAREA")
boundary_layer = layer("BOUNDARY")

# Macro sizes
macro_sizes = {}
for path in macro_lefs.split():
    with open(path) as lef:
        text = lef.read()
    for name, width_um, height_um in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", text, re.M | re.S):
        macro_sizes[name] = pya.DBox(0, 0, float(width_um), float(height_um)).to_itype(dbu)

# Partitions are the cells that carry an outline of their own
outlines = {"ba_lane": pya.Region(), "ba_parser": pya.Region()}
macros = pya.Region()
partition_sizes = {}
for instance in top.each_inst():
    cell = instance.cell
    outline = pya.Region(cell.shapes(outline_layer))
    if outline.is_empty():
        continue
    partition_sizes[cell.name] = outline.bbox()
    outlines[cell.name].insert(outline.transformed(instance.cplx_trans))
    for child in cell.each_inst():
        if child.cell.is_empty():
            if child.cell.name not in macro_sizes:
                raise RuntimeError("no LEF size for macro %s" % child.cell.name)
            box = pya.Region(macro_sizes[child.cell.name])
            macros.insert(box.transformed(child.cplx_trans).transformed(instance.cplx_trans))

# The top's own cells, which fill its channels
iterator = pya.RecursiveShapeIterator(layout, top, boundary_layer)
iterator.max_depth = 1
channels = pya.Region(iterator)
channels.merge()

# The top's own wires, without vias
wires = {name: pya.Region(top.shapes(layer(name))) for name in ("M6", "M7", "M8", "M9")}

# Clock trunk and partition names from the DEF. The H-tree's wires are
# drawn 0.6 um wide, because at its own 32 nm it would vanish among the
# scatter's wires.
trunk = pya.Region()
segments = 0
labels = []
segment = re.compile(r"(?:ROUTED|NEW) (M6|M7) (?:TAPER )?\( (-?\d+) (-?\d+)[^)]*\) \( (\*|-?\d+) (\*|-?\d+)[^)]*\)")
placement = re.compile(r"^\s+- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)")
def_units = 1000.0
section = None
net = None
with open(def_file) as design:
    for line in design:
        words = line.split()
        if words[:2] == ["UNITS", "DISTANCE"]:
            def_units = float(words[3])
        elif words[:1] in (["COMPONENTS"], ["NETS"]):
            section = words[0]
        elif words[:1] == ["END"]:
            section = None
        elif section == "COMPONENTS":
            match = placement.match(line)
            if match and match.group(2) in partition_sizes:
                name, master, x, y, orientation = match.groups()
                size = partition_sizes[master]
                origin = pya.DPoint(float(x) / def_units, float(y) / def_units)
                labels.append((name + " " + orientation, origin + pya.DVector(size.width() * dbu / 2, size.height() * dbu / 2)))
        elif section == "NETS":
            if words[:1] == ["-"]:
                net = words[1]
            if net and net.startswith("htree_"):
                for layer_name, x1, y1, x2, y2 in segment.findall(line):
                    start = pya.DPoint(float(x1) / def_units, float(y1) / def_units)
                    end = pya.DPoint(start.x if x2 == "*" else float(x2) / def_units,
                                     start.y if y2 == "*" else float(y2) / def_units)
                    trunk.insert(pya.DPath([start, end], 0.6, 0.3, 0.3).to_itype(dbu))
                    segments += 1
            if line.rstrip().endswith(";"):
                net = None
trunk.merge()
if trunk.is_empty():
    raise RuntimeError("no M6 or M7 wires of htree_* nets in %s" % def_file)

# Picture layers, drawn bottom first
picture = pya.Layout()
picture.dbu = dbu
canvas = picture.create_cell(top.name)
styles = [
    (channels, "#c4c4c4", "#c4c4c4", 0, 1),
    (outlines["ba_lane"], "#dce8f5", "#dce8f5", 0, 1),
    (outlines["ba_parser"], "#fbe5d0", "#fbe5d0", 0, 1),
    (wires["M6"], "#8fcf9f", "#8fcf9f", 0, 0),
    (wires["M7"], "#c9a8e6", "#c9a8e6", 0, 0),
    (wires["M9"], "#9a9a9a", "#9a9a9a", 1, 1),
    (wires["M8"], "#9a9a9a", "#9a9a9a", 1, 1),
    (macros, "#8fb3d9", "#1f4e79", 0, 1),
    (outlines["ba_lane"], "#1f4e79", "#1f4e79", 1, 2),
    (outlines["ba_parser"], "#9c4a12", "#9c4a12", 1, 2),
    (trunk, "#d62728", "#d62728", 0, 1),
]
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("default-text-size", "4")
view.set_config("text-color", "#000000")
view.show_layout(picture, False)
for number, (region, fill, frame, pattern, line_width) in enumerate(styles, 1):
    canvas.shapes(picture.layer(number, 0)).insert(region)
    node = pya.LayerPropertiesNode()
    node.source = "%d/0@1" % number
    node.fill_color = int(fill[1:], 16)
    node.frame_color = int(frame[1:], 16)
    node.dither_pattern = pattern
    node.width = line_width
    view.insert_layer(view.end_layers(), node)

names = picture.layer(len(styles) + 1, 0)
for text, centre in labels:
    canvas.shapes(names).insert(pya.DText(text, pya.DTrans(centre)))
node = pya.LayerPropertiesNode()
node.source = "%d/0@1" % (len(styles) + 1)
node.frame_color = 0x000000
view.insert_layer(view.end_layers(), node)

# Drawn at three times the size and scaled down, so that the thin M6 and M7
# wires come out as a shade of their density instead of solid colour.
view.max_hier()
window = top.dbbox().enlarged(2.0, 2.0)
width = int(width)
height = int(round(width * window.height() / window.width()))
view.save_image_with_options(png_file, width, height, 0, 3, 0, window, False)
print("wrote %s: %d x %d px, %d partitions, %d macros, %d clock trunk segments"
      % (png_file, width, height, len(labels), macros.count(), segments))
