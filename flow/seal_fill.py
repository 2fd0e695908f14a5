# Seal ring and density fill for the chip GDS, run in KLayout batch mode
import math
import os
import sys
import time

import pya

started = time.time()


def fail(message):
    print(f"seal_fill: error: {message}", file=sys.stderr)
    sys.exit(1)


def log(message):
    print(f"seal_fill: {time.time() - started:6.1f} s  {message}", flush=True)


# Command line
# A missing -rd input leaves the name bound to the built-in input().
def option(name):
    value = globals().get(name)
    if value is None or callable(value):
        return None
    return str(value)


input_path = option("input")
output_path = option("output")
die_option = option("die")
threads = int(option("threads") or 4)
if input_path is None or output_path is None:
    fail("usage: klayout -n sg13g2 -zz -r seal_fill.py -rd input=IN.gds -rd output=OUT.gds "
         "[-rd die=X1,Y1,X2,Y2] [-rd threads=N]")
if not os.path.isfile(input_path):
    fail(f"input {input_path} not found")
if os.path.abspath(input_path) == os.path.abspath(output_path):
    fail("output must differ from input")
if os.path.exists(output_path):
    os.remove(output_path)

# GDS layer numbers and datatypes
ACTIV = 1
GATPOLY = 5
CONT = 6
NSD = 7
METAL1 = 8
PASSIV = 9
METAL2 = 10
PSD = 14
TRANS = 26
SALBLOCK = 28
METAL3 = 30
NWELL = 31
NBULAY = 32
EDGESEAL = 39
DFPAD = 41
PWELL = 46
METAL4 = 50
METAL5 = 67
TOPMETAL1 = 126
TOPMETAL2 = 134
NOMETFILLER = 160
PRBOUNDARY = 189
DRAWING = 0
PIN = 2
BOUNDARY = 4
BLOCK = 21
FILLER = 22
NOFILL = 23
SLIT = 24

# Fill rules (um)
# Fill stays 5 um inside the seal ring, the Activ spacing of Seal.b
# rounded up. Outlines of placed cells keep Activ and GatPoly fill out of
# every cell, and 1.5 um covers AFil.c/d/e/i and GFil.d/e/f at the cell
# edge. Bond pads get the 11.2 um Pad.d1R distance to Activ.
SEAL_MARGIN = 5.0
GRID = 0.005
FRONT_END_SPACE = 1.5
PAD_FRONT_END_SPACE = 12.0
SMALL_CELL_SIZE = 30.0
DENSE_SHAPES = 20000

# Activ squares of 5 um, and GatPoly stripes of 2.8 um in the gaps between
# them, on a 10 x 5.8 um grid, cut back to the free area but kept no
# narrower than 1 um (AFil.a1) and 0.7 um (GFil.b). The kit's LVS deck
# merges both filler layers into Activ and GatPoly, so an overlap would be
# extracted as a transistor. They keep the 1.1 um of GFil.d apart, and rows
# keep the 0.8 um of GFil.c. Grids are (width, height, pitch x, pitch y,
# offset x) in um. The stripes take the whole width that GFil.d leaves,
# since the cells alone stay below the 15% of GFil.g.
ACTIV_FILL = (5.0, 5.0, 10.0, 5.8, 0.0)
GATPOLY_FILL = (2.8, 5.0, 10.0, 5.8, 6.1)
ACTIV_WIDTH = 1.0
GATPOLY_WIDTH = 0.7
FRONT_END_GAP = 1.1
FRONT_END_ROW_GAP = 0.8

# Metal1 to Metal5 get whole squares of 2.8 um on a 4 um grid (49% where
# nothing else is drawn, below the 60% global maximum of Mn.k). Between the
# routes, squares of 2.5 um on a 3 um grid are cut back to the free area but
# kept no narrower than 1 um (MFil.a1). Fill keeps 0.5 um from drawn metal,
# where MFil.c asks for 0.42 um. At the flow's usual 1 um, Metal2 between
# the routes of the core stayed below the 25% window minimum of MFil.h.
# TopMetal1 and TopMetal2 get whole 7 um squares 3.5 um from drawn metal,
# where TM1Fil.c and TM2Fil.c ask for 3 um.
METALS = [("Metal1", METAL1), ("Metal2", METAL2), ("Metal3", METAL3),
          ("Metal4", METAL4), ("Metal5", METAL5)]
METAL_SQUARE = (2.8, 2.8, 4.0, 4.0, 0.0)
METAL_PIECE = (2.5, 2.5, 3.0, 3.0, 0.0)
METAL_WIDTH = 1.0
METAL_GAP = 0.5
METAL_SPACE = 0.5
TOPMETALS = [("TopMetal1", TOPMETAL1), ("TopMetal2", TOPMETAL2)]
TOPMETAL_SIZE = 7.0
TOPMETAL_PITCH = 10.0
TOPMETAL_SPACE = 3.5
TRANS_SPACE = {METAL1: 1.0, METAL2: 1.0, METAL3: 1.0, METAL4: 1.0, METAL5: 1.0,
               TOPMETAL1: 4.9, TOPMETAL2: 4.9}

# Design
layout = pya.Layout()
layout.read(input_path)
dbu = layout.dbu
if len(layout.top_cells()) != 1:
    fail(f"input has {len(layout.top_cells())} top cells, expected one")
top = layout.top_cell()
log(f"read {input_path}: top cell {top.name}, {top.child_instances()} instances")


def um(value):
    return int(round(value / dbu))


def layer_indexes(number, datatypes=None):
    found = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer == number and (datatypes is None or info.datatype in datatypes):
            found.append(index)
    return found


for index in layer_indexes(EDGESEAL):
    if not top.bbox(index).empty():
        fail("input already has EdgeSeal shapes, so it has a seal ring")

# Die outline, from the DIEAREA shape that the DEF import puts on prBoundary
if die_option is not None:
    numbers = [float(text) for text in die_option.split(",")]
    if len(numbers) == 2:
        numbers = [0.0, 0.0] + numbers
    if len(numbers) != 4:
        fail(f"die={die_option} is neither W,H nor X1,Y1,X2,Y2")
    die = pya.Box(um(numbers[0]), um(numbers[1]), um(numbers[2]), um(numbers[3]))
else:
    outline = pya.Region()
    for index in layer_indexes(PRBOUNDARY, [BOUNDARY]):
        outline.insert(top.shapes(index))
    if outline.is_empty():
        fail("no die outline on prBoundary 189/4 in the top cell, give -rd die=X1,Y1,X2,Y2")
    die = outline.bbox()
if die.empty() or die.width() <= 0 or die.height() <= 0:
    fail("die outline is empty")
log(f"die {die.to_dtype(dbu)}")

# Placed cells
# A cell's outline blocks fill on every layer whose shapes are not read
# one by one: Activ and GatPoly in all cells, all layers of the bond pads,
# and each layer on which a large cell holds more than DENSE_SHAPES shapes.
# The SRAMs are such cells. Flattening them takes minutes per layer, and
# little fill fits there. Stdcells, pad cells and pad fillers are
# flattened, so Metal1 fill also goes between the rails of the row fillers.
outlines = {}
for instance in top.each_inst():
    outlines.setdefault(instance.cell_index, pya.Region()).insert(instance.bbox())
small_cells = set()
pad_cells = set()
for cell_index in outlines:
    cell = layout.cell(cell_index)
    if max(cell.bbox().width(), cell.bbox().height()) <= um(SMALL_CELL_SIZE):
        small_cells.add(cell_index)
    for index in layer_indexes(DFPAD) + layer_indexes(PASSIV):
        if not cell.bbox(index).empty():
            pad_cells.add(cell_index)
log(f"{len(outlines)} placed cells, {len(outlines) - len(small_cells)} of them large, "
    f"{len(pad_cells)} bond pads")


def dense(cell_index, number):
    count = 0
    for index in layer_indexes(number):
        shapes = layout.cell(cell_index).begin_shapes_rec(index)
        while not shapes.at_end():
            count += 1
            if count > DENSE_SHAPES:
                return True
            shapes.next()
    return False


def blocking_cells(number):
    blocking = set(pad_cells)
    for cell_index in outlines:
        if cell_index not in small_cells and dense(cell_index, number):
            blocking.add(cell_index)
    return blocking


def outline_region(cells):
    region = pya.Region()
    for cell_index in cells:
        region += outlines[cell_index]
    return region


def flat_shapes(numbers, datatypes, blocking):
    region = pya.Region()
    for number in numbers:
        for index in layer_indexes(number, datatypes):
            shapes = top.begin_shapes_rec(index)
            shapes.unselect_cells(list(blocking))
            region.insert(shapes)
    return region


def top_shapes(number, datatypes):
    region = pya.Region()
    for index in layer_indexes(number, datatypes):
        region.insert(top.shapes(index))
    return region


# Seal ring from the kit's PCell
# Without KLAYOUT_PATH set to the kit the library is not registered yet,
# so its Python package is loaded from PDK_ROOT here.
library = pya.Library.library_by_name("SG13_dev")
if library is None:
    kit_python = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.tech", "klayout", "python")
    sys.path.append(kit_python)
    sys.path.append(os.path.join(kit_python, "pycell4klayout-api", "source", "python"))
    try:
        import sg13g2_pycell_lib  # noqa: F401
    except ImportError as error:
        fail(f"kit PCell library SG13_dev not found ({error}), set PDK_ROOT or KLAYOUT_PATH")
    library = pya.Library.library_by_name("SG13_dev")
if library is None:
    fail("kit PCell library SG13_dev not registered")
declaration = library.layout().pcell_declaration("sealring")
edge_box = None
for parameter in declaration.get_parameters():
    if parameter.name == "edgeBox":
        edge_box = float(str(parameter.default).rstrip("u"))
if edge_box is None:
    fail("sealring PCell has no edgeBox parameter")

# The PCell's l runs along X and w along Y. Both exclude the edge box on
# either side, so the EdgeSeal boundary matches the die.
seal_length = die.width() * dbu - 2 * edge_box
seal_width = die.height() * dbu - 2 * edge_box
if layout.cell("sealring") is not None:
    fail("input already has a cell named sealring")
variant = layout.add_pcell_variant(library, declaration.id(),
                                   {"l": f"{seal_length:.3f}u", "w": f"{seal_width:.3f}u"})
seal_index = layout.convert_cell_to_static(variant)
layout.delete_cell(variant)
seal_cell = layout.cell(seal_index)
seal_place = pya.Trans(die.left, die.bottom)
seal_extent = seal_cell.bbox().transformed(seal_place)
if seal_extent != die:
    fail(f"seal ring extent {seal_extent.to_dtype(dbu)} differs from the die")
seal_ring = pya.Region(seal_cell.begin_shapes_rec(layout.layer(EDGESEAL, DRAWING))).transformed(seal_place)
fill_area = seal_ring.holes().sized(-um(SEAL_MARGIN))
if fill_area.count() != 1:
    fail(f"seal ring has {fill_area.count()} inner areas, expected one")
log(f"seal ring {seal_length:.1f} x {seal_width:.1f} um inside a {edge_box:.1f} um edge box")

# The design must stay inside the fill area, clear of the seal ring
# Bounding boxes cover the straight sides, and the shapes near the four
# chamfered corners are checked one by one.
die_layers = layer_indexes(PRBOUNDARY, [BOUNDARY])
design_layers = [index for index in layout.layer_indexes() if index not in die_layers]
design_box = pya.Box()
for index in design_layers:
    design_box = design_box + top.bbox(index)
limits = fill_area.bbox()
if not limits.contains(design_box.p1) or not limits.contains(design_box.p2):
    fail(f"design extent {design_box.to_dtype(dbu)} comes within {SEAL_MARGIN} um of the seal ring "
         "or leaves the die")
for corner in (pya.Region(limits) - fill_area).each():
    near = pya.Region(pya.RecursiveShapeIterator(layout, top, design_layers, corner.bbox(), True))
    if not near.interacting(pya.Region(corner)).is_empty():
        fail(f"design shapes near {corner.bbox().to_dtype(dbu)} come within {SEAL_MARGIN} um "
             "of the seal ring corner")


# Fill placement
# The work runs in tiles of about 200 um, because booleans over the whole
# die with long vertical wires take minutes. Tile edges lie between fill
# grid positions, so no fill is placed twice or cut in two. Sizing moves a
# slanted edge by less than a fill tile's corner reaches across it, so
# slanted keep-outs and the chamfered corners of the fill area get the
# difference (slant) added where whole tiles are placed.
def processor_for(keepouts, slant, pitch_x, pitch_y, edge_x, edge_y, reach):
    processor = pya.TilingProcessor()
    processor.dbu = dbu
    processor.threads = threads
    processor.input("area", fill_area)
    processor.var("slant", slant)
    processor.var("reach", um(reach))
    terms = ["outside.rectilinear", "outside.non_rectilinear.sized(slant)"] if slant else ["outside"]
    for number, (region, space) in enumerate(keepouts):
        processor.input(f"keepout{number}", region)
        processor.var(f"space{number}", um(space))
        processor.var(f"slanted_space{number}", um(space) + slant)
        if slant:
            terms.append(f"keepout{number}.rectilinear.sized(space{number})")
            terms.append(f"keepout{number}.non_rectilinear.sized(slanted_space{number})")
        else:
            terms.append(f"keepout{number}.sized(space{number})")
    columns = max(1, round(200.0 / pitch_x))
    rows = max(1, round(200.0 / pitch_y))
    processor.tile_size(columns * pitch_x, rows * pitch_y)
    processor.tile_origin((edge_x - columns * um(pitch_x)) * dbu, (edge_y - rows * um(pitch_y)) * dbu)
    processor.tiles(die.width() // (columns * um(pitch_x)) + 2, die.height() // (rows * um(pitch_y)) + 2)
    processor.tile_border(reach, reach)
    blocked = ("var frame = _tile.sized(reach); var outside = frame - area; "
               f"var blocked = {' + '.join(terms)}; ")
    return processor, blocked


def insert_runs(container, tile_index, corners, step_x, step_y):
    rows = {}
    for corner in corners:
        rows.setdefault(corner.y, []).append(corner.x)
    for y, xs in rows.items():
        xs.sort()
        first = 0
        for position in range(1, len(xs) + 1):
            if position == len(xs) or xs[position] != xs[position - 1] + step_x:
                columns = position - first
                container.insert(pya.CellInstArray(tile_index, pya.Trans(xs[first], y),
                                                   pya.Vector(step_x, 0), pya.Vector(0, step_y), columns, 1))
                first = position


# Whole tiles
# Tile centres on a grid from the die corner are kept where the whole tile
# fits, found by cutting each grid row against the eroded free area.
def place_tiles(container, tile_index, keepouts, width, height, pitch_x, pitch_y):
    half_width = um(width) // 2
    half_height = um(height) // 2
    step_x = um(pitch_x)
    step_y = um(pitch_y)
    slant = math.ceil(math.hypot(half_width, half_height)) - min(half_width, half_height) + 1
    border = max(space for region, space in keepouts)
    edge_x = die.left + half_width + step_x // 2
    edge_y = die.bottom + half_height + step_y // 2
    processor, blocked = processor_for(keepouts, slant, pitch_x, pitch_y, edge_x, edge_y,
                                       max(width, height) + border + 1.0)
    rows = pya.Region()
    for row in range((die.height() - 2 * half_height) // step_y + 1):
        y = die.bottom + half_height + row * step_y
        rows.insert(pya.Box(die.left, y - 1, die.right, y + 1))
    processor.input("rows", rows)
    processor.var("shrink_x", -half_width - 2)
    processor.var("shrink_y", -half_height - 2)
    centres = pya.Region()
    processor.output("centres", centres)
    processor.queue(blocked + "_output(centres, (frame - blocked).sized(shrink_x, shrink_y, 2) & rows)")
    processor.execute("fill")

    corners = []
    for piece in centres.each():
        span = piece.bbox()
        y = span.center().y - half_height
        first = -(-(span.left - die.left - half_width) // step_x)
        last = (span.right - die.left - half_width) // step_x
        for column in range(first, last + 1):
            corners.append(pya.Point(die.left + column * step_x, y))
    insert_runs(container, tile_index, corners, step_x, step_y)
    return len(corners)


# Grid fill
# Whole boxes of the coarse grid go where nothing is near. The boxes of the
# fine grid are cut back to what is left, and pieces narrower than the
# minimum width are dropped by an opening. Cut edges follow slanted and
# off-grid shapes, so the pieces are snapped to the manufacturing grid.
# Pieces left with a narrow neck, or facing another piece across a pinch
# in the free area, are dropped too.
def place_grid(container, tile_index, layer, keepouts, coarse, fine, minimum, gap):
    grids = [tuple(um(value) for value in grid) for grid in (coarse, fine)]

    def edge(axis):
        spans = [(grid[axis], grid[2 + axis], grid[4] if axis == 0 else 0) for grid in grids]
        period = math.lcm(*[step for side, step, offset in spans])

        def clearance(position):
            phases = [((position - offset) % step, side, step) for side, step, offset in spans]
            return min(-1 if phase < side else min(phase - side, step - phase)
                       for phase, side, step in phases)

        return period, max(range(0, period, um(GRID)), key=clearance)

    period_x, edge_x = edge(0)
    period_y, edge_y = edge(1)
    border = max(space for region, space in keepouts)
    reach = max(max(grid[0], grid[1]) for grid in (coarse, fine)) + border + 1.0
    processor, blocked = processor_for(keepouts, 0, period_x * dbu, period_y * dbu,
                                       die.left + edge_x, die.bottom + edge_y, reach)

    # The processor reads its input regions only when it runs, so they are
    # kept in a list until then.
    bands = []
    for name, (width, height, step_x, step_y, offset) in zip(("coarse", "fine"), grids):
        columns = pya.Region()
        for column in range((die.width() - offset) // step_x + 1):
            left = die.left + offset + column * step_x
            columns.insert(pya.Box(left, die.bottom, left + width, die.top))
        rows = pya.Region()
        for row in range(die.height() // step_y + 1):
            bottom = die.bottom + row * step_y
            rows.insert(pya.Box(die.left, bottom, die.right, bottom + height))
        processor.input(f"{name}_columns", columns)
        processor.input(f"{name}_rows", rows)
        bands += [columns, rows]
    processor.var("minimum", um(minimum))
    processor.var("half_minimum", um(minimum) // 2 + um(GRID))
    processor.var("grid", um(GRID))
    processor.var("gap", um(gap))
    whole = pya.Region()
    pieces = pya.Region()
    processor.output("whole", whole)
    processor.output("pieces", pieces)
    processor.queue(blocked + "var boxes = (coarse_columns & coarse_rows).not_interacting(blocked); "
                    "var taken = blocked + boxes.sized(gap); "
                    "var cut = (fine_columns & fine_rows).interacting(taken) - taken; "
                    "var opened = (cut.sized(-half_minimum).sized(half_minimum) & cut).snapped(grid, grid); "
                    "var faults = opened.width_check(minimum).polygons(1) "
                    "+ opened.space_check(gap).polygons(1); "
                    "_output(whole, boxes); "
                    "_output(pieces, opened.not_interacting(faults))")
    processor.execute("fill")

    insert_runs(container, tile_index, [box.bbox().p1 for box in whole.each()], grids[0][2], grids[0][3])
    container.shapes(layer).insert(pieces)
    return whole + pieces, whole.count() * coarse[0] * coarse[1] + pieces.area() * dbu * dbu


def new_cell(name):
    if layout.cell(name) is not None:
        fail(f"input already has a cell named {name}")
    return layout.create_cell(name)


fill_cells = []
tile_cells = []

# Activ and GatPoly
front_end_shapes = pya.Region()
for number, datatypes in [(ACTIV, [DRAWING, FILLER]), (GATPOLY, [DRAWING, FILLER]), (CONT, [DRAWING]),
                          (NWELL, [DRAWING]), (NBULAY, [DRAWING]), (PSD, [DRAWING]), (NSD, [BLOCK]),
                          (SALBLOCK, [DRAWING]), (PWELL, [BLOCK]), (TRANS, [DRAWING])]:
    front_end_shapes += top_shapes(number, datatypes)
front_end_keepouts = [
    (outline_region(outlines), FRONT_END_SPACE),
    (front_end_shapes, FRONT_END_SPACE),
    (outline_region(pad_cells), PAD_FRONT_END_SPACE),
    (top_shapes(ACTIV, [NOFILL]) + top_shapes(GATPOLY, [NOFILL]), 0.0),
]
activ_cell = new_cell(f"{top.name}_fill_activ")
activ_tile = new_cell(f"{top.name}_fill_activ_tile")
tile_cells.append(activ_tile)
activ_tile.shapes(layout.layer(ACTIV, FILLER)).insert(pya.Box(0, 0, um(ACTIV_FILL[0]), um(ACTIV_FILL[1])))
activ_fill, activ_added = place_grid(activ_cell, activ_tile.cell_index(), layout.layer(ACTIV, FILLER),
                                     front_end_keepouts, ACTIV_FILL, ACTIV_FILL,
                                     ACTIV_WIDTH, FRONT_END_ROW_GAP)
gatpoly_cell = new_cell(f"{top.name}_fill_gatpoly")
gatpoly_tile = new_cell(f"{top.name}_fill_gatpoly_tile")
tile_cells.append(gatpoly_tile)
gatpoly_box = pya.Box(0, 0, um(GATPOLY_FILL[0]), um(GATPOLY_FILL[1]))
gatpoly_tile.shapes(layout.layer(GATPOLY, FILLER)).insert(gatpoly_box)
# The recommended distance of Pad.d1R holds for Activ only, so GatPoly fill
# keeps the ordinary distance from the bond pads.
gatpoly_keepouts = [(region, FRONT_END_SPACE if space == PAD_FRONT_END_SPACE else space)
                    for region, space in front_end_keepouts]
gatpoly_added = place_grid(gatpoly_cell, gatpoly_tile.cell_index(), layout.layer(GATPOLY, FILLER),
                           gatpoly_keepouts + [(activ_fill, FRONT_END_GAP)],
                           GATPOLY_FILL, GATPOLY_FILL, GATPOLY_WIDTH, FRONT_END_ROW_GAP)[1]
fill_cells += [activ_cell, gatpoly_cell]
log(f"Activ: {100.0 * activ_added / (die.area() * dbu * dbu):.1f}% of the die added")
log(f"GatPoly: {100.0 * gatpoly_added / (die.area() * dbu * dbu):.1f}% of the die added")


# Metals
def metal_keepouts(number, space):
    blocking = blocking_cells(number)
    return [
        (flat_shapes([number], [DRAWING, PIN, FILLER], blocking), space),
        (outline_region(blocking), space),
        (flat_shapes([number], [NOFILL, SLIT], blocking) + flat_shapes([NOMETFILLER], [DRAWING], blocking),
         0.0),
        (flat_shapes([TRANS], [DRAWING], blocking), TRANS_SPACE[number]),
    ]


for name, number in METALS:
    container = new_cell(f"{top.name}_fill_{name.lower()}")
    tile = new_cell(f"{top.name}_fill_{name.lower()}_tile")
    tile_cells.append(tile)
    tile.shapes(layout.layer(number, FILLER)).insert(pya.Box(0, 0, um(METAL_SQUARE[0]), um(METAL_SQUARE[1])))
    added = place_grid(container, tile.cell_index(), layout.layer(number, FILLER),
                       metal_keepouts(number, METAL_SPACE), METAL_SQUARE, METAL_PIECE,
                       METAL_WIDTH, METAL_GAP)[1]
    fill_cells.append(container)
    log(f"{name}: {100.0 * added / (die.area() * dbu * dbu):.1f}% of the die added")

for name, number in TOPMETALS:
    container = new_cell(f"{top.name}_fill_{name.lower()}")
    tile = new_cell(f"{top.name}_fill_{name.lower()}_tile")
    tile_cells.append(tile)
    tile.shapes(layout.layer(number, FILLER)).insert(pya.Box(0, 0, um(TOPMETAL_SIZE), um(TOPMETAL_SIZE)))
    count = place_tiles(container, tile.cell_index(), metal_keepouts(number, TOPMETAL_SPACE),
                        TOPMETAL_SIZE, TOPMETAL_SIZE, TOPMETAL_PITCH, TOPMETAL_PITCH)
    fill_cells.append(container)
    log(f"{name}: {100.0 * count * TOPMETAL_SIZE ** 2 / (die.area() * dbu * dbu):.1f}% of the die added")

# Output
# Written under a temporary name and renamed, so a failed run leaves no
# partial file behind.
top.insert(pya.CellInstArray(seal_index, seal_place))
for container in fill_cells:
    top.insert(pya.CellInstArray(container.cell_index(), pya.Trans()))
for tile in tile_cells:
    if tile.parent_cells() == 0:
        layout.delete_cell(tile.cell_index())
options = pya.SaveLayoutOptions()
options.write_context_info = False
partial_path = output_path + ".partial"
try:
    layout.write(partial_path, options)
except RuntimeError as error:
    if os.path.exists(partial_path):
        os.remove(partial_path)
    fail(f"writing {output_path} failed: {error}")
os.replace(partial_path, output_path)
log(f"wrote {output_path}")
