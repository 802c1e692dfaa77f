import math
import multiprocessing
import os
import sys
import tempfile

import klayout.db as db

if len(sys.argv) != 4:
    sys.exit("usage: gds_fill.py MERGED_GDS SEALRING_GDS GDS")
merged_file, sealring_file, gds_file = sys.argv[1:]
jobs = int(os.environ.get("FILL_JOBS", "4"))

layout = db.Layout()
layout.read(merged_file)
top = layout.top_cell()
outlines = db.Region()
for instance in top.each_inst():
    outlines.insert(instance.bbox())
layout.read(sealring_file)

# seal ring in the design's top cell
for cell in layout.top_cells():
    if cell.cell_index() == top.cell_index():
        continue
    for instance in cell.each_inst():
        top.insert(instance.cell_inst)
    cell.delete()
dbu = layout.dbu
chip_area = top.bbox().area()


def um(value):
    return int(round(value / dbu))


def shapes(layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec(index))


def grid_box(left, bottom, right, top_edge):
    return db.Box(um(left), um(bottom), um(right), um(top_edge))


def pattern(name, boxes):
    cell = layout.create_cell(name)
    for layer, box in boxes:
        cell.shapes(layout.layer(layer, 22)).insert(box)
    return cell


def count(holder, cell):
    return sum(instance.cell_inst.size() for instance in holder.each_inst() if instance.cell_index == cell.cell_index())


# fill stays 6 um inside the seal ring
seal = shapes(39, 0).merged()
inside = seal.holes().sized(-um(6.0))
print(f"fill: {inside.area() * dbu * dbu / 1e6:.3f} mm2 inside the seal ring")


# Activ under GatPoly bars, the overlap that the kit's own fill draws; side by side they leave no room
# for the global minimum of 15% GatPoly. Each bar overhangs its Activ by the 0.18 um end cap of fill poly
# at both ends, and the bars stay 0.84 um apart. Device fill keeps 1.5 um off every cell, so that it lies
# over no cell and meets the kit's spacing to wells, diffusion, poly and marker layers inside them.
def fill_devices():
    free = inside - outlines.merged().sized(um(1.5)) - shapes(26, 0).sized(um(1.0))
    holder = layout.create_cell("fill_devices")
    large = pattern("fill_activ_gatpoly_large", [(1, grid_box(0.6, 0.5, 4.8, 4.9)), (5, grid_box(0.42, 0.9, 4.98, 4.5))])
    small = pattern("fill_activ_gatpoly_small", [(1, grid_box(0.6, 0.5, 2.4, 2.5)), (5, grid_box(0.42, 0.9, 2.58, 2.1))])
    remaining = db.Region()
    holder.fill_region(free, large.cell_index(), grid_box(0, 0, 5.4, 5.4), db.Point(0, 0),
                       remaining, db.Vector(0, 0), None)
    holder.fill_region(remaining, small.cell_index(), grid_box(0, 0, 3.0, 3.0), db.Point(0, 0))
    activ = count(holder, large) * um(4.2) * um(4.4) + count(holder, small) * um(1.8) * um(2.0)
    gatpoly = count(holder, large) * um(4.56) * um(3.6) + count(holder, small) * um(2.16) * um(1.2)
    print(f"fill: Activ and GatPoly in {free.area() * dbu * dbu / 1e6:.3f} mm2 add {activ / chip_area:.1%} Activ "
          f"and {gatpoly / chip_area:.1%} GatPoly")
    return holder


# Every pass keeps its raster at the origin, so that each fill shape lies on the kit's 5 nm drawing grid.
# Metal squares sized so that each layer comes near 55%; the kit allows 35% to 60% over the chip and
# 25% to 75% in every window of 800 um. Large squares go first, then 1 um squares in what they leave.
# Neither fits between signal wires a few microns apart, which left Metal5 under 25% over the logic
# east of the SRAMs, so the last pass fills those gaps with the free area itself.
def fill_metal(name, layer):
    drawn = (shapes(layer, 0) + shapes(layer, 2)).merged()
    keep_out = drawn.sized(um(0.45)) + shapes(layer, 23) + shapes(160, 0) + shapes(26, 0).sized(um(1.0))
    free = inside - keep_out
    present = drawn.area() / chip_area

    pitch = 5.0
    wanted = (0.55 - present) * chip_area / max(free.area(), 1)
    side = round(min(max(math.sqrt(max(wanted, 0.0)) * pitch, 1.0), 4.4), 2)
    margin = (pitch - side) / 2
    passes = [
        (pattern(f"fill_{name}_large", [(layer, grid_box(margin, margin, margin + side, margin + side))]),
         grid_box(0, 0, pitch, pitch), db.Point(0, 0)),
        (pattern(f"fill_{name}_small", [(layer, grid_box(0.45, 0.45, 1.45, 1.45))]), grid_box(0, 0, 1.9, 1.9), db.Point(0, 0)),
    ]
    holder = layout.create_cell(f"fill_{name}")
    region = free
    added = 0
    for cell, box, origin in passes:
        remaining = db.Region()
        holder.fill_region(region, cell.cell_index(), box, origin, remaining, db.Vector(0, 0), None)
        added += count(holder, cell) * cell.bbox().area()
        region = remaining

    # gap pieces at least 1 um wide (the kit's minimum fill width), cut into squares of 4.5 um at most
    placed = db.Region(holder.begin_shapes_rec(layout.layer(layer, 22)))
    gaps = free - placed.sized(um(0.45))
    squares = db.Region()
    extent = gaps.bbox()
    for column in range(math.floor(extent.left * dbu / 5.0), math.ceil(extent.right * dbu / 5.0)):
        for row in range(math.floor(extent.bottom * dbu / 5.0), math.ceil(extent.top * dbu / 5.0)):
            squares.insert(grid_box(5.0 * column + 0.25, 5.0 * row + 0.25, 5.0 * column + 4.75, 5.0 * row + 4.75))
    allowed = gaps & squares
    pieces = allowed.sized(-um(0.5)).sized(um(0.5)) & allowed

    # Drop a piece that comes too near the corner of another, or lies by the diagonal edges at the seal
    # ring and pad ring corners, where the opening does not keep the minimum width.
    faults = pieces.width_check(um(1.0)).edges() + pieces.space_check(um(0.45)).edges()
    pieces = pieces.rectilinear().not_interacting(faults)
    cell = layout.create_cell(f"fill_{name}_gaps")
    cell.shapes(layout.layer(layer, 22)).insert(pieces)
    holder.insert(db.CellInstArray(cell.cell_index(), db.Trans()))
    added += pieces.area()
    added /= chip_area
    print(f"fill: {name} {present:.1%} drawn, squares of {side:.2f} um first, fill adds {added:.1%}, {present + added:.1%} in all")
    return holder


# each layer in a process of its own, which writes its fill to a file of its own
def fill_to_file(job):
    name, path = job
    holder = fill_devices() if name == "devices" else fill_metal(name, dict(METALS)[name])
    options = db.SaveLayoutOptions()
    options.write_context_info = False
    options.gds2_write_timestamps = False
    options.select_cell(holder.cell_index())
    layout.write(path, options)
    sys.stdout.flush()
    return path


METALS = [("metal1", 8), ("metal2", 10), ("metal3", 30), ("metal4", 50), ("metal5", 67)]
folder = tempfile.mkdtemp(prefix="fill_", dir=os.path.dirname(os.path.abspath(gds_file)))
work = [(name, os.path.join(folder, f"{name}.gds")) for name in ["devices"] + [name for name, _ in METALS]]
with multiprocessing.get_context("fork").Pool(jobs) as pool:
    results = pool.map(fill_to_file, work, chunksize=1)

# the fill patterns become instances of the top cell itself
for path in results:
    before = {cell.cell_index() for cell in layout.each_cell()}
    layout.read(path)
    for cell in layout.top_cells():
        if cell.cell_index() in before:
            continue
        for instance in cell.each_inst():
            top.insert(instance.cell_inst)
        cell.delete()
    os.remove(path)
os.rmdir(folder)

options = db.SaveLayoutOptions()
options.write_context_info = False
options.gds2_write_timestamps = False
layout.write(gds_file, options)
print(f"fill: wrote {gds_file}")
