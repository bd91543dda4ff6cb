import argparse
import time

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("input")
parser.add_argument("output")
parser.add_argument("--seal-layer", default="39/0")
arguments = parser.parse_args()

layout = db.Layout()
layout.read(arguments.input)
top = layout.top_cell()
dbu = layout.dbu


def microns(value):
    return int(round(value / dbu))


def layer(number, datatype):
    return layout.layer(number, datatype)


def shapes_of(cell, number, datatypes=(0, 2)):
    region = db.Region()
    for datatype in datatypes:
        index = layout.find_layer(number, datatype)
        if index is not None:
            region += db.Region(cell.begin_shapes_rec(index))
    return region


# fill stays inside the seal ring, and clear of the ring's own shapes, which reach into its corners
seal_number, seal_datatype = (int(part) for part in arguments.seal_layer.split("/"))
inner = shapes_of(top, seal_number, (seal_datatype,)).merged().holes().sized(-microns(2.0))
seal = layout.cell("sealring")


def seal_shapes(numbers):
    region = db.Region()
    if seal is not None:
        for number in numbers:
            region += shapes_of(seal, number, (0,))
    return region

# cells of the netlist, as against via cells and the seal ring
placed = {}
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("VIA") or name == "sealring":
        continue
    placed.setdefault(instance.cell_index, []).append(instance.bbox())


def outlines(cell_indexes):
    region = db.Region()
    for index in cell_indexes:
        for box in placed[index]:
            region.insert(box)
    return region.merged()


def has_shapes(cell_index, number):
    cell = layout.cell(cell_index)
    for datatype in (0, 2):
        index = layout.find_layer(number, datatype)
        if index is not None and not cell.begin_shapes_rec(index).at_end():
            return True
    return False


# wiring drawn in the top cell and its vias
vias = [instance.cell_index for instance in top.each_inst() if instance.cell.name.startswith("VIA")]
vias = sorted(set(vias))


def top_wiring(number):
    region = db.Region()
    for datatype in (0, 2):
        index = layout.find_layer(number, datatype)
        if index is None:
            continue
        shapes = top.begin_shapes_rec(index)
        shapes.unselect_all_cells()
        shapes.select_cells([top.cell_index()] + vias)
        region += db.Region(shapes)
    return region


def fill_cell(name, tiles, pitch_x, pitch_y):
    cell = layout.create_cell(name)
    for number, width, height in tiles:
        left = (pitch_x - width) / 2.0
        bottom = (pitch_y - height) / 2.0
        cell.shapes(layer(number, 22)).insert(db.DBox(left, bottom, left + width, bottom + height))
    return cell, db.Box(0, 0, microns(pitch_x), microns(pitch_y))


def fill(name, region, tiles, pitch_x, pitch_y):
    start = time.time()
    cell, pitch = fill_cell(name, tiles, pitch_x, pitch_y)
    width, height = tiles[0][1], tiles[0][2]
    origin = db.Point(inner.bbox().left, inner.bbox().bottom)
    remaining = db.Region()
    top.fill_region(region, cell.cell_index(), pitch, origin, remaining, db.Vector(0, 0), None, db.Box())
    count = sum(instance.size() for instance in top.each_inst() if instance.cell_index == cell.cell_index())
    print(f"{name}: {count} tiles of {width} x {height} um at {pitch_x} x {pitch_y} um, {time.time() - start:.0f} s", flush=True)
    return remaining


everything = outlines(placed.keys())

# Activ and GatPoly go only where no cell stands. Each GatPoly tile covers its Activ tile with 0.3 um
# to spare, because a GatPoly fill edge that crosses an Activ fill tile needs a 0.18 um end cap.
front_end = inner - everything.sized(microns(1.1)) - seal_shapes((1, 5, 6, 7, 14, 28, 31)).sized(microns(1.1))
fill("FILL_Activ_GatPoly", front_end, ((1, 3.4, 3.4), (5, 4.0, 4.0)), 5.0, 5.0)

# metals keep 0.42 um from every drawn shape, and stay out of cells that use the layer
# Metal2 is tiled closer, because the banks hide a third of the die from it and the router leaves it
# lightly used (32.8% at the 3 um pitch, against the 35% floor).
metals = ((8, "Metal1", 3.0), (10, "Metal2", 2.6), (30, "Metal3", 3.0), (50, "Metal4", 3.0), (67, "Metal5", 3.0))
for number, name, pitch in metals:
    start = time.time()
    users = [index for index in placed if has_shapes(index, number)]
    blocked = outlines(users) + top_wiring(number) + seal_shapes((number,))
    free = inner - blocked.sized(microns(0.42))
    print(f"{name}: {len(users)} cell masters use it, free area found in {time.time() - start:.0f} s", flush=True)
    remaining = fill(f"FILL_{name}", free, ((number, 2.0, 2.0),), pitch, pitch)

    # small tiles between the wires, where the large ones found no room
    fill(f"FILL_{name}_small", remaining, ((number, 1.0, 1.0),), 1.6, 1.6)

layout.write(arguments.output)
