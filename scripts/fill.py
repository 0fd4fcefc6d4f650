"""Seal ring and fill of the chip layout"""

import argparse
import re
import sys
import time

import klayout.db as db

# Layers of the kit (layer, datatype)
FILL_DATATYPE = 22
NOFILL_DATATYPE = 23
NO_METAL_FILL = (160, 0)
EDGE_SEAL_BOUNDARY = (39, 4)
TRANS = (26, 0)
ACTIV = 1
GATPOLY = 5
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}
PIN_DATATYPE = 2

# Margins in um
# Fill stays 42 um in from the die edge and 6 um off the seal ring (Seal.b asks
# 4.9). It keeps 1.5 um off every cell outline, which covers the 1.1 um that
# Activ and GatPoly fill must keep from wells, diffusion, poly and contacts
# inside the cells. Metal fill keeps 0.6 um off wires (MFil.c asks 0.42) and
# top metal fill 4 um (TM1Fil.c and TM2Fil.c ask 3). Metal2 fill keeps only
# 0.45 um off wires, because Metal2 has the least drawn metal (12% of the die)
# and the 800 um windows over the labeler in CL and the SRAMs beside it are
# its thinnest: on the layout of run R63 the thinnest held 26.5% of Metal2
# with fill, against the 25% of M2Fil.h.
SEAL_MARGIN = 6.0
DIE_MARGIN = 42.0
CELL_MARGIN = 1.5
METAL_MARGIN = 0.6
MACRO_MARGIN = 1.0
WIRE_MARGIN = {"Metal2": 0.45, "TopMetal1": 4.0, "TopMetal2": 4.0}

# Least space between fill shapes of one layer (um): AFil.b, GFil.c, MnFil.b
# (0.42, raised to the tiles' own gap) and TMnFil.b
FILL_SPACE = {"Activ": 0.6, "GatPoly": 0.8, "Metal": 0.6, "TopMetal": 3.0}

# Layers filled inside the notch
# The notch stays free of cells, wires and grid, and takes fill only where the
# density rules need it. Left empty, the 800 um windows over it held 13 to 24%
# of Activ and Metal1 to Metal5, where AFil.g2 and MFil.h ask 25%. GatPoly and
# the top metals have only global rules, which pass without the notch.
NOTCH_FILL = {"Activ", "Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}

# Layers filled over the SRAMs, which draw nothing on them
OVER_SRAM_FILL = {"Metal5", "TopMetal1", "TopMetal2"}

# Fill patterns: shape boxes on one tile, tile pitch in x and y (um)
# Activ and GatPoly share a tile and never overlap, so no fill transistor
# forms and GFil.j (end cap over Activ fill) does not arise.
FRONT_END_TILES = [
    ({ACTIV: (0.0, 0.0, 3.4, 4.2), GATPOLY: (4.5, 0.0, 6.5, 4.2)}, 7.6, 5.0),
    ({GATPOLY: (0.0, 0.0, 1.0, 3.0)}, 1.8, 3.8),
    ({ACTIV: (0.0, 0.0, 2.0, 2.0)}, 2.6, 2.6),
]

# Least width of a fill shape (um): AFil.a1, GFil.b, MnFil.a1 and TMnFil.a
MIN_WIDTH = {"Activ": 1.0, "GatPoly": 0.7, "Metal": 1.0, "TopMetal": 5.0}

# Square sizes and pitches (um) by layer
# A full field of the first tile holds 71%, under the 75% that any 800 um
# window may hold. Lighter tiles on Metal3 to Metal5 left the windows over the
# SRAM columns at 22 to 25% (MFil.h asks 25%), because the memories take no
# fill, so every metal gets the dense set. Metal4 then ends near 57% of the
# die, under the 60% ceiling.
LOWER_METAL_TILES = [(4.2, 5.0), (2.0, 2.6), (1.0, 1.6)]
TOP_METAL_TILES = [(8.0, 11.0), (5.0, 8.0)]
METAL_TILES = {
    "Metal1": LOWER_METAL_TILES,
    "Metal2": LOWER_METAL_TILES,
    "Metal3": LOWER_METAL_TILES,
    "Metal4": LOWER_METAL_TILES,
    "Metal5": LOWER_METAL_TILES,
    "TopMetal1": TOP_METAL_TILES,
    "TopMetal2": TOP_METAL_TILES,
}


def check_tiles():
    """Stop when a fill pattern draws a shape narrower than its layer's rule allows."""
    names = {ACTIV: "Activ", GATPOLY: "GatPoly"}
    shapes = [(names[layer], min(box[2] - box[0], box[3] - box[1]))
              for boxes, _, _ in FRONT_END_TILES for layer, box in boxes.items()]
    shapes += [(name, size) for name, tiles in METAL_TILES.items() for size, _ in tiles]
    for name, width in shapes:
        least = MIN_WIDTH[name.rstrip("12345")]
        if width < least:
            raise SystemExit(f"fill: FAILED, a {name} fill tile is {width} um wide, under the {least} um that its rule asks")


def notch_box(def_file):
    """Return the placement blockage of the DEF, the notch, in dbu."""
    with open(def_file) as stream:
        text = stream.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    match = re.search(r"-\s+PLACEMENT\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if match is None:
        raise SystemExit(f"fill: FAILED, no placement blockage (the notch) in {def_file}")
    left, bottom, right, top = (int(value) for value in match.groups())
    scale = 1000.0 / units
    return db.Box(round(left * scale), round(bottom * scale), round(right * scale), round(top * scale))


def merge_sealring(layout, top, sealring_file):
    """Copy the seal ring's shapes flat into the top cell, without its texts.

    Return the ring's drawn shapes, which leaves out its boundary box over the
    whole die.
    """
    ring = db.Layout()
    ring.read(sealring_file)
    ring_top = ring.top_cell()
    ring_top.flatten(True)
    shapes = db.Region()
    for index in ring.layer_indexes():
        info = ring.get_info(index)
        target = layout.layer(info.layer, info.datatype)
        # Drop the kit's registration and version texts, because a stray label on
        # the ring's metal would reach the extracted netlist as a port.
        region = db.Region(ring_top.shapes(index))
        top.shapes(target).insert(region)
        if (info.layer, info.datatype) != EDGE_SEAL_BOUNDARY:
            shapes += region
    print(f"fill: seal ring {ring_top.dbbox()} merged from {sealring_file}")
    return shapes


def flat_region(layout, top, layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return db.Region()
    region = db.Region(top.begin_shapes_rec(index))
    region.merge()
    return region


def um(value):
    return round(value * 1000)


def fill(layout, top, region, shapes, pitch_x, pitch_y, name):
    """Tile region with one pattern, flat into the top cell, and return what is left.

    shapes maps a (layer, datatype) to a box in um on the tile. KLayout picks an
    origin for each polygon, so narrow channels still take whole tiles.
    """
    pattern = layout.create_cell(name)
    footprint = db.Box()
    for (layer, datatype), box in shapes.items():
        shape_box = db.Box(um(box[0]), um(box[1]), um(box[2]), um(box[3]))
        pattern.shapes(layout.layer(layer, datatype)).insert(shape_box)
        footprint += shape_box
    scratch = layout.create_cell(name + "_SCRATCH")
    remaining = db.Region()
    gap = db.Vector(um(pitch_x) - footprint.width(), um(pitch_y) - footprint.height())
    scratch.fill_region(region, pattern.cell_index(), footprint,
                        db.Vector(um(pitch_x), 0), db.Vector(0, um(pitch_y)),
                        None, remaining, gap, None)
    count = 0
    area = 0
    for (layer, datatype) in shapes:
        index = layout.layer(layer, datatype)
        placed = db.Region(scratch.begin_shapes_rec(index))
        top.shapes(index).insert(placed)
        count += placed.count()
        area += placed.area()
    layout.delete_cell_rec(scratch.cell_index())
    return remaining, count, area


def drop_close_shapes(layout, top, layer, space):
    """Remove fill shapes of a layer that lie closer than space to another one.

    Each polygon of the fill region and each pass picks its own tile origin, so
    tiles of neighbouring polygons can come closer than a tile's own gap.
    """
    shapes = top.shapes(layout.layer(layer, FILL_DATATYPE))
    fill_shapes = db.Region(shapes)
    markers = fill_shapes.space_check(um(space)).polygons(1)
    close = fill_shapes.interacting(markers)
    if close.is_empty():
        return 0
    kept = fill_shapes.not_interacting(markers)
    shapes.clear()
    shapes.insert(kept)
    left = db.Region(shapes).space_check(um(space)).count()
    if left:
        raise SystemExit(f"fill: FAILED, {left} fill shapes on layer {layer} still closer than {space} um")
    return close.count()


def main():
    parser = argparse.ArgumentParser(description="Add the seal ring and fill to the chip layout.")
    parser.add_argument("gds", help="streamed layout")
    parser.add_argument("sealring", help="seal ring from the kit's script")
    parser.add_argument("def_file", help="final DEF, for the notch")
    parser.add_argument("output", help="layout with seal ring and fill")
    parser.add_argument("--empty-notch", action="store_true",
                        help="leave the notch without fill on every layer")
    arguments = parser.parse_args()
    start = time.time()
    check_tiles()

    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.top_cell()
    die = top.bbox()
    die_area = die.width() * die.height()
    print(f"fill: read {arguments.gds}, top {top.name}, die {top.dbbox()}")

    # Merge the seal ring
    ring = merge_sealring(layout, top, arguments.sealring)
    ring_keepout = ring.sized(um(SEAL_MARGIN))
    inside = db.Region(die.enlarged(-um(DIE_MARGIN), -um(DIE_MARGIN))) - ring_keepout

    # Collect cell and macro outlines
    # Via cells are the only instances that are not placed components. Macros are
    # every component but the core's standard cells.
    cells = db.Region()
    macros = db.Region()
    pads = db.Region()
    for instance in top.each_inst():
        name = instance.cell.name
        if name.startswith("VIA_"):
            continue
        cells.insert(instance.bbox())
        standard_cell = name.startswith("sg13g2_") and not (
            name.startswith("sg13g2_IOPad") or name.startswith("sg13g2_Filler") or name == "sg13g2_Corner")
        if not standard_cell:
            macros.insert(instance.bbox())
            if not name.startswith("RM_IHPSG13"):
                pads.insert(instance.bbox())
    cells.merge()
    macros.merge()
    pads.merge()
    trans = flat_region(layout, top, *TRANS)
    no_metal_fill = flat_region(layout, top, *NO_METAL_FILL)

    # Find the notch
    notch = db.Region(notch_box(arguments.def_file))
    notch_layers = set() if arguments.empty_notch else NOTCH_FILL
    print(f"fill: notch {notch.bbox().to_dtype(layout.dbu)}, filled on {', '.join(sorted(notch_layers)) or 'no layer'}")

    # Fill Activ and GatPoly off the cells
    region = inside - cells.sized(um(CELL_MARGIN)) - trans.sized(um(1.1))
    for layer in (ACTIV, GATPOLY):
        region -= flat_region(layout, top, layer, NOFILL_DATATYPE).sized(um(1.1))
    if "Activ" not in notch_layers:
        region -= notch
    totals = {}
    for step, (boxes, pitch_x, pitch_y) in enumerate(FRONT_END_TILES):
        shapes = {(layer, FILL_DATATYPE): box for layer, box in boxes.items()}
        region, count, _ = fill(layout, top, region, shapes, pitch_x, pitch_y, f"FRONT_END_FILL_{step}")
        print(f"fill: front end, tile {step}: {count} shapes ({time.time() - start:.0f} s)", flush=True)

    # Take GatPoly fill back out of the notch
    poly_shapes = top.shapes(layout.layer(GATPOLY, FILL_DATATYPE))
    if "GatPoly" not in notch_layers:
        kept = db.Region(poly_shapes).not_interacting(notch)
        poly_shapes.clear()
        poly_shapes.insert(kept)
    for name, layer in (("Activ", ACTIV), ("GatPoly", GATPOLY)):
        dropped = drop_close_shapes(layout, top, layer, FILL_SPACE[name])
        index = layout.layer(layer, FILL_DATATYPE)
        totals[name] = db.Region(top.shapes(index)).area()
        print(f"fill: {name}: {dropped} shapes dropped for spacing")

    # Fill the metals off wires, pins and macros
    # The SRAMs hold no Metal5 or top metal, so those layers are filled over them
    # too, off the grid's straps. Without it an 800 um window over the T4 row and
    # the stats RAM held 24.9% of Metal5 against the 25% of M5Fil.h.
    for name, layer in METALS.items():
        margin = WIRE_MARGIN.get(name, METAL_MARGIN)
        wires = flat_region(layout, top, layer, 0) + flat_region(layout, top, layer, PIN_DATATYPE)
        drawn = wires.merged().area()
        blocked = pads if name in OVER_SRAM_FILL else macros
        region = (inside - wires.sized(um(margin)) - blocked.sized(um(max(margin, MACRO_MARGIN)))
                  - trans.sized(um(1.0)) - no_metal_fill
                  - flat_region(layout, top, layer, NOFILL_DATATYPE).sized(um(margin)))
        if name not in notch_layers:
            region -= notch
        count = 0
        for step, (size, pitch) in enumerate(METAL_TILES[name]):
            region, placed, _ = fill(layout, top, region, {(layer, FILL_DATATYPE): (0.0, 0.0, size, size)},
                                     pitch, pitch, f"{name.upper()}_FILL_{step}")
            count += placed
        dropped = drop_close_shapes(layout, top, layer, FILL_SPACE[name.rstrip("12345")])
        area = db.Region(top.shapes(layout.layer(layer, FILL_DATATYPE))).area()
        totals[name] = area
        print(f"fill: {name}: {count - dropped} shapes ({dropped} dropped for spacing), drawn {100.0 * drawn / die_area:.1f}%, "
              f"with fill {100.0 * (drawn + area) / die_area:.1f}% of the die ({time.time() - start:.0f} s)", flush=True)

    # Write the filled layout
    for name, area in totals.items():
        print(f"fill: {name} fill covers {100.0 * area / die_area:.1f}% of the die")
    layout.write(arguments.output)
    print(f"fill: wrote {arguments.output} in {time.time() - start:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
