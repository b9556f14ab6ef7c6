#!/usr/bin/env python3
# =============================================================================
# cluster_picture.py : picture of the top with the partitions' own layouts
# =============================================================================
"""Draw the routed top with every partition's routed layout in place of its
abstract, the memory macros as their LEF outlines."""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

# Wiring layers and their colours, lowest first
WIRING = {1: 0x1d3550, 2: 0x25497a, 3: 0x23665a, 4: 0x3a5a94, 5: 0x2f7a70, 6: 0x506ca8, 7: 0x8a98b0}

BACKGROUND = "#0e1116"
DIE = 0x7a7a7a
SPINE = 0xe0c84a
BLOCK_MACRO = 0xf29f2b
TOP_MACRO = 0xe8413c
MACRO_EDGE = 0x000000
PARTITION = 0xffffff
NAME = 0xffffff

# Layers of the drawing
OUTLINE_LAYER = 100
BLOCK_MACRO_LAYER = 101
TOP_MACRO_LAYER = 102
PARTITION_LAYER = 103
SPINE_LAYER = 104
NAME_LAYER = 105

MARGIN_UM = 2.0


class InputError(Exception):
    pass


# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------
def block_macros(paths):
    """Sizes (um) of every CLASS BLOCK macro in the LEF files."""
    sizes = {}
    for path in paths:
        text = Path(path).read_text()
        for name, body in re.findall(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
            if re.search(r"^\s*CLASS\s+BLOCK\b", body, re.M) and size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    return sizes


def design_name(path):
    with open(path) as stream:
        for line in stream:
            match = re.match(r"\s*DESIGN\s+(\S+)\s*;", line)
            if match:
                return match.group(1)
            if line.startswith("COMPONENTS"):
                break
    raise InputError("%s has no DESIGN line" % path)


def has_wiring(layout, cell):
    layers = [layout.find_layer(number, 0) for number in WIRING]
    return any(not cell.bbox_per_layer(layer).empty() for layer in layers if layer is not None)


def reader_options(lefs):
    """Signal routing on M<n> (n/0) and the die outline; supplies, vias,
    pins and the cells' own LEF shapes are left out."""
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = [str(Path(path).resolve()) for path in lefs]
    config.read_lef_with_def = False
    config.instance_property_name = "name"

    layer_map = db.LayerMap()
    for number in range(1, 10):
        layer_map.map("M%d : %d/0" % (number, number))
    layer_map.map("OUTLINE : %d/0" % OUTLINE_LAYER)
    config.layer_map = layer_map
    config.create_other_layers = False
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE"
    for kind in ("special_routing", "via_geometry", "pins", "lef_pins", "labels", "lef_labels", "obstructions",
                 "blockages", "placement_blockages", "fills", "regions"):
        setattr(config, "produce_" + kind, False)
    return options


def read_layouts(arguments):
    for path in [arguments.top_def, arguments.block_def, arguments.block_lef] + arguments.lef:
        if not Path(path).is_file():
            raise InputError("%s does not exist" % path)

    sizes = block_macros(arguments.lef + [arguments.block_lef])
    block = design_name(arguments.block_def)
    if block not in sizes:
        raise InputError("%s holds no block macro %s" % (arguments.block_lef, block))
    memories = {name: size for name, size in sizes.items() if name != block}
    if not memories:
        raise InputError("no LEF file holds a memory macro")

    # The partition's layout stands in for its abstract, whose LEF names it
    # as FOREIGN. Cells without such a layout stay empty.
    block_layout = db.Layout()
    block_layout.read(arguments.block_def, reader_options(arguments.lef))
    block_cell = block_layout.cell(block)
    if block_cell is None or not has_wiring(block_layout, block_cell):
        raise InputError("%s holds no routing of %s" % (arguments.block_def, block))
    outline = block_cell.bbox_per_layer(block_layout.find_layer(OUTLINE_LAYER, 0)).to_dtype(block_layout.dbu)
    if (round(outline.width(), 3), round(outline.height(), 3)) != sizes[block]:
        raise InputError("%s is %.3f x %.3f um, its abstract %.3f x %.3f um"
                         % (arguments.block_def, outline.width(), outline.height(), *sizes[block]))

    options = reader_options(arguments.lef + [arguments.block_lef])
    options.lefdef_config.macro_layouts = [block_layout]
    layout = db.Layout()
    layout.read(arguments.top_def, options)
    return layout, block, sizes[block], memories


# -----------------------------------------------------------------------------
# Drawing
# -----------------------------------------------------------------------------
def add_markers(layout, block, block_size, memories):
    """Macro outlines, partition outlines, the spine and the partition names
    on layers of their own in the top cell."""
    top = layout.top_cell()
    die = top.bbox_per_layer(layout.find_layer(OUTLINE_LAYER, 0))
    if die.empty():
        raise InputError("the top's DEF has no die area")

    block_cell = layout.cell(block)
    if block_cell is None:
        raise InputError("the top places no %s" % block)
    if not has_wiring(layout, block_cell):
        raise InputError("%s was not replaced by its routed layout" % block)

    counts = {"block": 0, "top": 0}
    for name, (width, height) in memories.items():
        cell = layout.cell(name)
        if cell is None:
            continue
        instances = top.begin_instances_rec()
        instances.targets = [cell.cell_index()]
        while not instances.at_end():
            box = db.DBox(0, 0, width, height).to_itype(layout.dbu)
            box = box.transformed(instances.trans() * instances.inst_trans())
            if instances.path():
                top.shapes(layout.layer(BLOCK_MACRO_LAYER, 0)).insert(box)
                counts["block"] += 1
            else:
                top.shapes(layout.layer(TOP_MACRO_LAYER, 0)).insert(box)
                counts["top"] += 1
            instances.next()

    partitions = []
    for instance in top.each_inst():
        if instance.cell_index != block_cell.cell_index():
            continue
        box = db.DBox(0, 0, *block_size).to_itype(layout.dbu).transformed(instance.trans)
        partitions.append(box)
        top.shapes(layout.layer(PARTITION_LAYER, 0)).insert(box)
        top.shapes(layout.layer(NAME_LAYER, 0)).insert(db.Text(str(instance.property("name")),
                                                               db.Trans(box.center())))

    # The spine is the gap between the two rows of partitions, across the die.
    rows = sorted({(box.bottom, box.top) for box in partitions})
    if len(rows) != 2:
        raise InputError("the %d partitions stand in %d rows, not 2" % (len(partitions), len(rows)))
    spine = db.Box(die.left, rows[0][1], die.right, rows[1][0])
    top.shapes(layout.layer(SPINE_LAYER, 0)).insert(spine)
    summary = ("%d partitions with %d memory macros, %d memory macros at the top, spine from y = %.3f to %.3f um"
               % (len(partitions), counts["block"], counts["top"], spine.bottom * layout.dbu, spine.top * layout.dbu))
    return die, summary


def draw(layout, die, width, path):
    view = lay.LayoutView()
    view.set_config("background-color", BACKGROUND)
    view.set_config("ghost-cells-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("text-font", "0")
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()

    def add(layer, fill, frame=None, pattern=0, line_width=1):
        properties = lay.LayerPropertiesNode()
        properties.source = "%d/0@1" % layer
        properties.fill_color = fill
        properties.frame_color = fill if frame is None else frame
        properties.dither_pattern = pattern
        properties.width = line_width
        view.insert_layer(view.end_layers(), properties)

    # Later layers are drawn over earlier ones.
    add(OUTLINE_LAYER, DIE, pattern=1)
    for number, colour in WIRING.items():
        add(number, colour)
    add(SPINE_LAYER, SPINE, pattern=9, line_width=0)
    add(BLOCK_MACRO_LAYER, BLOCK_MACRO, MACRO_EDGE)
    add(TOP_MACRO_LAYER, TOP_MACRO, MACRO_EDGE)
    add(PARTITION_LAYER, PARTITION, pattern=1, line_width=2)
    add(NAME_LAYER, NAME)

    box = die.to_dtype(layout.dbu).enlarged(MARGIN_UM, MARGIN_UM)
    height = round(width * box.height() / box.width())
    view.zoom_box(box)
    # No oversampling: the few flat colours keep the file small.
    view.save_image_with_options(str(path), width, height, 0, 1, 0, box, False)
    return height


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--block-def", required=True, help="the partition's routed DEF")
    parser.add_argument("--block-lef", required=True, help="the partition's abstract, as the top read it")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cells and macros")
    parser.add_argument("--width", type=int, default=720)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        layout, block, block_size, memories = read_layouts(arguments)
        die, summary = add_markers(layout, block, block_size, memories)
    except InputError as error:
        sys.exit("cluster_picture: FAIL: %s" % error)

    output = Path(arguments.out)
    output.parent.mkdir(parents=True, exist_ok=True)
    output.unlink(missing_ok=True)
    height = draw(layout, die, arguments.width, output)
    if not output.is_file() or output.stat().st_size == 0:
        sys.exit("cluster_picture: FAIL: no picture written to %s" % output)
    print("cluster_picture: " + summary)
    print("cluster_picture: %d x %d px, %d bytes in %s" % (arguments.width, height, output.stat().st_size, output))


if __name__ == "__main__":
    main()
