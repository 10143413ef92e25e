# The abstract read into KLayout and laid over the block's GDS (klayout -zz -r)

import sys

import pya

# Arguments by -rd: lef, tech, gds, map, top, report
arguments = globals()
top_name = arguments["top"]
problems = []


def stop(message):
    # KLayout exits with 0 on sys.exit(message), so the code is given apart
    print(f"check_abstract.py: {message}")
    sys.exit(1)


def gds_numbers(map_file):
    """{layer name: (drawing, pin, obstruction)} as (layer, datatype) pairs from the kit's map."""
    numbers = {}
    for line in open(map_file):
        words = line.split()
        if len(words) != 4 or words[0].startswith("#"):
            continue
        name, purposes, layer, datatype = words
        entry = numbers.setdefault(name, {})
        purposes = purposes.split(",")
        if "NET" in purposes or "VIA" in purposes:
            entry["drawing"] = (int(layer), int(datatype))
        elif "LEFPIN" in purposes:
            entry["pin"] = (int(layer), int(datatype))
        elif "LEFOBS" in purposes:
            entry["obstruction"] = (int(layer), int(datatype))
    return numbers


numbers = gds_numbers(arguments["map"])

# Abstract
options = pya.LoadLayoutOptions()
options.lefdef_config.map_file = arguments["map"]
options.lefdef_config.lef_files = [arguments["tech"]]
abstract = pya.Layout()
abstract.read(arguments["lef"], options)
macro = abstract.cell(top_name)
if macro is None:
    stop(f"no macro {top_name} in {arguments['lef']}")
outline = macro.bbox()

# Block
block = pya.Layout()
block.read(arguments["gds"])
top = block.cell(top_name)
if top is None:
    stop(f"no cell {top_name} in {arguments['gds']}")
scale = abstract.dbu / block.dbu
if abs(scale - round(scale)) > 1e-9:
    stop(f"database units {abstract.dbu} and {block.dbu} do not divide")
scale = round(scale)


def abstract_region(layer_number):
    index = abstract.find_layer(*layer_number)
    region = pya.Region()
    if index is not None:
        region.insert(macro.begin_shapes_rec(index))
    return region.transformed(pya.ICplxTrans(scale)).merged()


def block_region(layer_number, box=None, recursive=True):
    index = block.find_layer(*layer_number)
    region = pya.Region()
    if index is None:
        return region
    if not recursive:
        region.insert(top.shapes(index))
    elif box is None:
        region.insert(top.begin_shapes_rec(index))
    else:
        region.insert(top.begin_shapes_rec_touching(index, box))
    return region.merged()


outline = pya.Box(outline.left * scale, outline.bottom * scale, outline.right * scale, outline.top * scale)
lines = [f"outline {outline.width() * block.dbu:.3f} x {outline.height() * block.dbu:.3f} um"]

for name in ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]:
    layer = numbers[name]
    pins = abstract_region(layer["pin"])
    obstruction = abstract_region(layer["obstruction"])
    if obstruction.is_empty():
        problems.append(f"{name}: no obstruction")

    # Metal left open by the obstruction must be pin metal
    open_area = pya.Region(outline) - obstruction
    uncovered = 0
    for polygon in open_area.each():
        window = pya.Region(polygon)
        metal = block_region(layer["drawing"], polygon.bbox()) & window
        extra = metal - pins
        if not extra.is_empty():
            uncovered += 1
            box = extra.bbox()
            problems.append(f"{name}: metal outside pins and obstructions at "
                            f"({box.left * block.dbu:.3f}, {box.bottom * block.dbu:.3f}) to "
                            f"({box.right * block.dbu:.3f}, {box.top * block.dbu:.3f}) um")

    # Metal beyond the outline
    index = block.find_layer(*layer["drawing"])
    if index is not None and not top.bbox_per_layer(index).empty() and not top.bbox_per_layer(index).inside(outline):
        problems.append(f"{name}: metal beyond the outline, {top.bbox_per_layer(index)}")

    # Pins of the abstract against the block's own pin shapes
    block_pins = block_region(layer["pin"], recursive=False)
    if not (block_pins ^ pins).is_empty():
        problems.append(f"{name}: {(block_pins ^ pins).count()} pin shapes differ from the GDS")
    lines.append(f"{name}: {pins.count()} pin shapes, {obstruction.count()} obstruction polygons once merged, "
                 f"{open_area.count()} openings, {uncovered} with other metal")

# Nothing on the chip's layers
for name in ["TopVia2", "TopMetal2"]:
    for source, layout, cell in [("GDS", block, top), ("abstract", abstract, macro)]:
        for layer_index in layout.layer_indexes():
            info = layout.get_info(layer_index)
            if (info.layer, info.datatype) not in [numbers[name].get(kind) for kind in ("drawing", "pin", "obstruction")]:
                continue
            if not cell.bbox_per_layer(layer_index).empty():
                problems.append(f"{name}: shapes in the {source}")

lines += [f"FAIL {problem}" for problem in problems]
lines.append(("FAIL" if problems else "PASS") + " abstract covers the block's metal in KLayout")
with open(arguments["report"], "w") as report:
    report.write("\n".join(lines) + "\n")
print("\n".join(lines))
if problems:
    sys.exit(1)
