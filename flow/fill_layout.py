#!/usr/bin/env python3
import argparse
import multiprocessing
import os
import pathlib
import re
import time
from concurrent.futures import ProcessPoolExecutor

import klayout.db as db

parser = argparse.ArgumentParser(description="activ, gatpoly and metal1 to metal5 fill in tiles")
parser.add_argument("input")
parser.add_argument("output")
parser.add_argument("--tile", type=float, default=200.0, help="tile edge in um")
parser.add_argument("--jobs", type=int, default=int(os.environ.get("IFR_FILL_JOBS", "4")))
args = parser.parse_args()

# layer numbers from the kit's layer map
ACTIV, GATPOLY, CONT, NSD, PSD, TRANS, SALBLOCK, NWELL, PWELL = 1, 5, 6, 7, 14, 26, 28, 31, 46
EDGESEAL, NOMETFILLER = 39, 160
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}
FILL, NOFILL, SLIT = 22, 23, 24
TOPMETAL1, TOPMETAL2 = 126, 134

layout = db.Layout()
layout.read(args.input)
top = layout.top_cell()
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


# die and seal ring
seal_cells = [inst for inst in top.each_inst() if inst.cell.name == "sealring"]
if len(seal_cells) != 1:
    raise SystemExit("no seal ring in the layout")
seal = db.Region(seal_cells[0].cell.begin_shapes_rec(layout.layer(EDGESEAL, 0))).transformed(seal_cells[0].trans)
seal.merge()
inside = seal.holes()
if inside.is_empty():
    raise SystemExit("the seal ring encloses no area")
# The seal ring's inner edge is chamfered at the corners. Fill keeps out of the chamfers' bounding boxes, so that
# every fill edge stays Manhattan and on the 5 nm drawing grid.
inside_box = db.Region(inside.bbox())
inside = inside_box - (inside_box - inside).extents()
GRID = 5
if round(GRID * dbu, 6) != 0.005:
    raise SystemExit(f"database unit {dbu} um: the 5 nm drawing grid is not {GRID} units")
print(f"die {top.dbbox()}, inside the seal ring {inside.bbox().to_dtype(dbu)}")

# The core's north-east corner, a square of a sixth of the core's width, stays clear for the process monitor
# (design specification, Floorplan), so no fill goes there either. The core is the flow's CORE_AREA, and
# the corner is drawn as flow/macro_place.tcl blocks it.
config = pathlib.Path(__file__).with_name("config.mk").read_text()
core_areas = re.findall(r"^export CORE_AREA = (.*)$", config, re.MULTILINE)
if len(core_areas) != 1 or len(core_areas[0].split()) != 4:
    raise SystemExit("no CORE_AREA in flow/config.mk")
core_lx, core_ly, core_ux, core_uy = (float(value) for value in core_areas[0].split())
corner_side = (core_ux - core_lx) / 6.0
kept_corner = db.Box(um(core_ux - corner_side), um(core_uy - corner_side), um(core_ux), um(core_uy))
inside -= db.Region(kept_corner)
# the kit's top-metal fill (filler.py, after this script) leaves out the areas drawn on the nofill datatype
for top_metal in (TOPMETAL1, TOPMETAL2):
    top.shapes(layout.layer(top_metal, NOFILL)).insert(kept_corner)
print(f"kept corner {kept_corner.to_dtype(dbu)} left without fill")

# The fill goes in the top cell and never over a cell, so every instance outline is a keep-out. Metal1 fill also
# goes over the filler cells, whose only Metal1 is the two rails: the logic cells' own Metal1 leaves the die under
# the global Metal1 density of M1.j.
FILLER_CELLS = ("sg13g2_fill_1", "sg13g2_fill_2", "sg13g2_fill_4", "sg13g2_fill_8")
outlines = db.Region()
metal1_outlines = db.Region()
for inst in top.each_inst():
    if inst.cell.name != "sealring":
        outlines.insert(inst.bbox())
        if inst.cell.name not in FILLER_CELLS:
            metal1_outlines.insert(inst.bbox())
outlines.merge()
metal1_outlines.merge()
metal1_outlines = metal1_outlines.sized(um(0.42))


def local(layer, datatypes, box):
    region = db.Region()
    for datatype in datatypes:
        index = layout.find_layer(layer, datatype)
        if index is not None:
            region.insert(top.begin_shapes_rec_touching(index, box))
    region.merge()
    return region


def drawn_datatypes(layer):
    return [layout.get_info(index).datatype for index in layout.layer_indexes()
            if layout.get_info(index).layer == layer and layout.get_info(index).datatype not in (FILL, NOFILL, SLIT)]


# Activ and gatpoly fill lie side by side and never overlap, so no device is formed. Spacings are taken from
# the flattened shapes of the cells, at the larger of the two fills' rules (AFil.c/d/e/i, GFil.d/e/f).
def front_region(tile, reach):
    keepout = outlines & db.Region(reach)
    for layer, datatype, margin in ((ACTIV, 0, 1.1), (GATPOLY, 0, 1.1), (CONT, 0, 1.1), (PSD, 0, 1.1),
                                    (NSD, 21, 1.1), (SALBLOCK, 0, 1.1), (TRANS, 0, 1.1), (ACTIV, NOFILL, 0),
                                    (GATPOLY, NOFILL, 0)):
        keepout += local(layer, [datatype], reach).sized(um(margin))
    for layer, datatype, margin in ((NWELL, 0, 1.1), (PWELL, 21, 1.5)):
        wells = local(layer, [datatype], reach)
        keepout += wells.sized(um(margin)) - wells.sized(um(-margin))
    return (inside.sized(um(-1.5)) & db.Region(tile)) - keepout


# Metal fill keeps 0.42 um from drawn metal and pins and 1 um from TRANS. Metal1 fill stays out of every cell but
# the filler cells.
def grown(region, distance):
    # A keep-out that is Manhattan and on the drawing grid, so that the free area and the fill cut from it are too.
    # Slanted shapes (the pad and corner cells' chamfers) are taken by the bounding boxes of their trapezoids, and
    # the keep-out grows by one grid unit more than asked before its corners are rounded to the grid. Cut from
    # keep-outs that kept the slant and the off-grid corners of placed cells, the fill broke MnFil.c and the 5 nm
    # grid.
    manhattan = region.rectilinear() + region.non_rectilinear().decompose_trapezoids_to_region().extents()
    return manhattan.sized(um(distance) + GRID).snapped(GRID, GRID)


def metal_region(layer):
    datatypes = drawn_datatypes(layer)

    def region(tile, reach):
        keepout = grown(local(layer, datatypes, reach), 0.42) + grown(local(layer, [NOFILL, SLIT], reach), 0)
        keepout += grown(local(TRANS, [0], reach), 1.0) + grown(local(NOMETFILLER, [0], reach), 0)
        if layer == METALS["Metal1"]:
            keepout += grown(metal1_outlines & db.Region(reach), 0)
        return (grown(inside, -0.42 - 2 * GRID * dbu) & db.Region(tile)) - keepout
    return region


# fill patterns: (cell name, pitch x, pitch y, boxes on (layer, datatype)), largest first
front_patterns = [
    ("ActGatP_XL_FILL_CELL", 12.0, 10.22, [((ACTIV, FILL), (0, 0, 4.9, 9.8)), ((GATPOLY, FILL), (6.0, 0, 10.9, 9.42))]),
    ("ActGatP_L_FILL_CELL", 12.0, 5.7, [((ACTIV, FILL), (0, 0, 4.9, 4.9)), ((GATPOLY, FILL), (6.0, 0, 10.9, 4.9))]),
    ("ActGatP_M_FILL_CELL", 8.0, 3.7, [((ACTIV, FILL), (0, 0, 2.9, 2.9)), ((GATPOLY, FILL), (4.0, 0, 6.9, 2.9))]),
    ("ActGatP_S_FILL_CELL", 5.2, 2.2, [((ACTIV, FILL), (0, 0, 1.4, 1.4)), ((GATPOLY, FILL), (2.5, 0, 4.1, 1.4))]),
]


def metal_patterns(layer, shaped):
    # large squares keep open areas near the density of the kit's fill, small ones go between the routes
    patterns = [(f"M{layer}_L_FILL_CELL", 5.0, 5.0, [((layer, FILL), (0, 0, 3.5, 3.5))])]
    if not shaped:
        patterns.append((f"M{layer}_S_FILL_CELL", 1.42, 1.42, [((layer, FILL), (0, 0, 1.0, 1.0))]))
    return patterns


def shape_fill(remaining, tile):
    # Between the routes the free area itself is the fill, opened to the 1 um minimum width and cut by a 5 um grid
    # with 0.42 um gaps into pieces no longer than MFil.a2 allows. Squares on a fixed pitch reached only 17 to 24%
    # on Metal2 in the routed core.
    grid = db.Region()
    step = um(5.0)
    size = step - um(0.42)
    for y in range(tile.bottom - tile.bottom % step, tile.top, step):
        for x in range(tile.left - tile.left % step, tile.right, step):
            grid.insert(db.Box(x, y, x + size, y + size))
    opened = remaining.sized(um(-0.5)).sized(um(0.5))
    pieces = clean_pieces((opened & grid).sized(um(-0.5)).sized(um(0.5)))
    return [[[(point.x, point.y) for point in polygon.each_point_hull()]]
            + [[(point.x, point.y) for point in polygon.each_point_hole(hole)] for hole in range(polygon.holes())]
            for polygon in pieces.each()]


def clean_pieces(pieces):
    # Opening leaves pieces that touch at a corner or keep a notch narrower than the fill spacing (MnFil.a1 and
    # MnFil.b). Each such spot is cut out with a margin and the pieces opened again, until none is left.
    for _ in range(4):
        bad = pieces.width_check(um(1.0)).polygons() + pieces.space_check(um(0.42)).polygons()
        if bad.is_empty():
            return pieces
        # The markers' bounding boxes keep the cut Manhattan (a marker between two corners is slanted), and they
        # are rounded out to the grid, since a Euclidean check ends its markers off it.
        pieces = (pieces - bad.extents().sized(um(0.5) + GRID).snapped(GRID, GRID)).sized(um(-0.5)).sized(um(0.5))
    bad = pieces.width_check(um(1.0)).polygons() + pieces.space_check(um(0.42)).polygons()
    # pieces that still break a rule after four rounds are dropped
    return pieces - pieces.interacting(bad)


def snapped(value):
    return (value + GRID // 2) // GRID * GRID


def polygon_of(contours):
    polygon = db.Polygon([db.Point(x, y) for x, y in contours[0]])
    for hole in contours[1:]:
        polygon.insert_hole([db.Point(x, y) for x, y in hole])
    return polygon


def make_cell(target, name, boxes):
    cell = target.create_cell(name)
    for (layer, datatype), (x0, y0, x1, y1) in boxes:
        cell.shapes(target.layer(layer, datatype)).insert(db.Box(um(x0), um(y0), um(x1), um(y1)))
    return cell


def fill_tile(tile):
    # runs in a forked worker, which reads the step's region function and patterns from the parent
    region_of, patterns, margin, layers, shaped = current
    tile = db.Box(*tile)
    remaining = region_of(tile, tile.enlarged(um(2.0), um(2.0)))
    scratch = db.Layout()
    scratch.dbu = dbu
    holder = scratch.create_cell("tile")
    placements = []
    fill_area = {layer: 0 for layer in layers}
    for pattern_index, (name, pitch_x, pitch_y, boxes) in enumerate(patterns):
        if remaining.is_empty():
            break
        cell = make_cell(scratch, name, boxes)
        # The placer picks each polygon's own origin, off the drawing grid. It fills a region one grid unit
        # smaller, and every placement is then rounded to the grid, which moves it by less than that unit. What
        # is left for the next pattern is taken from the rounded footprints.
        holder.fill_region(remaining.sized(-GRID), cell.cell_index(), db.Box(0, 0, um(pitch_x), um(pitch_y)), None,
                           None, db.Vector(um(margin), um(margin)), None)
        footprints = db.Region()
        for inst in holder.each_inst():
            if inst.cell_index != cell.cell_index():
                continue
            origin = inst.trans.disp
            columns, rows = (inst.na, inst.nb) if inst.is_regular_array() else (1, 1)
            for column in range(columns):
                for row in range(rows):
                    point = origin + inst.a * column + inst.b * row if inst.is_regular_array() else origin
                    x, y = snapped(point.x), snapped(point.y)
                    placements.append((pattern_index, x, y))
                    footprints.insert(db.Box(x - um(margin), y - um(margin), x + um(pitch_x) + um(margin),
                                             y + um(pitch_y) + um(margin)))
                    for (layer, _), (x0, y0, x1, y1) in boxes:
                        fill_area[layer] += um(x1 - x0) * um(y1 - y0)
        holder.clear_insts()
        remaining = remaining - footprints
    polygons = []
    if shaped and not remaining.is_empty():
        polygons = shape_fill(remaining, tile)
        fill_area[layers[0]] += sum(polygon_of(contours).area() for contours in polygons)
    drawn_area = {layer: (local(layer, drawn_datatypes(layer), tile) & db.Region(tile)).area() for layer in layers}
    return placements, polygons, fill_area, drawn_area


def tiles(spacing):
    # tiles are shrunk by half the fill spacing on each side, so fill in neighbouring tiles keeps its space
    box = top.bbox()
    step = um(args.tile)
    half = um(spacing / 2)
    for y in range(box.bottom, box.top, step):
        for x in range(box.left, box.right, step):
            yield (x + half, y + half, x + step - half, y + step - half)


def run_fill(label, prefix, region_of, patterns, spacing, margin, layers, shaped=False):
    # Each tile's fill is flattened into one cell of its own. Magic reads a million single fill instances far
    # more slowly than a few hundred cells of boxes.
    global current
    start = time.monotonic()
    current = (region_of, patterns, margin, layers, shaped)
    layer_indexes = [[(layout.layer(*layer), box) for layer, box in boxes] for _, _, _, boxes in patterns]
    count = 0
    fill_area = {layer: 0 for layer in layers}
    drawn_area = {layer: 0 for layer in layers}
    tile_list = list(tiles(spacing))
    with ProcessPoolExecutor(max_workers=args.jobs, mp_context=multiprocessing.get_context("fork")) as pool:
        for tile, (placements, polygons, tile_fill, tile_drawn) in zip(tile_list, pool.map(fill_tile, tile_list, chunksize=2)):
            if placements or polygons:
                cell = layout.create_cell(f"{prefix}_{tile[0] // um(args.tile)}_{tile[1] // um(args.tile)}_FILL_CELL")
                for pattern_index, x, y in placements:
                    for index, (x0, y0, x1, y1) in layer_indexes[pattern_index]:
                        cell.shapes(index).insert(db.Box(x + um(x0), y + um(y0), x + um(x1), y + um(y1)))
                for contours in polygons:
                    cell.shapes(layout.layer(layers[0], FILL)).insert(polygon_of(contours))
                top.insert(db.CellInstArray(cell.cell_index(), db.Trans()))
                count += len(placements) + len(polygons)
            for layer in layers:
                fill_area[layer] += tile_fill[layer]
                drawn_area[layer] += tile_drawn[layer]
    die_area = top.bbox().area()
    print(f"{label}: {count} fill shapes in {time.monotonic() - start:.0f} s", flush=True)
    for layer in layers:
        print(f"  layer {layer}: drawn {100.0 * drawn_area[layer] / die_area:.1f}%, "
              f"with fill {100.0 * (drawn_area[layer] + fill_area[layer]) / die_area:.1f}%")


run_fill("activ and gatpoly", "ActGatP", front_region, front_patterns, 1.1, 1.1, [ACTIV, GATPOLY])
# Shape fill is kept to Metal1 to Metal3, whose routed core windows fall under MnFil.h with squares alone. On
# Metal4 and Metal5 it takes the global density over the 60% of Mn.k.
for name, layer in METALS.items():
    shaped = name in ("Metal1", "Metal2", "Metal3")
    run_fill(name, f"Met{name[-1]}", metal_region(layer), metal_patterns(layer, shaped), 0.42, 0.42, [layer], shaped)

layout.write(args.output)
