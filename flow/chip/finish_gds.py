import os
import re
import runpy
import sys
import time

import pya

TOP = "tully_ptr"
THREADS = 4
started = time.time()


def say(text):
    print(f"[{time.time() - started:6.1f} s] {text}", flush=True)


def stop(text):
    print(f"error: {text}", flush=True)
    sys.exit(1)


def um(value):
    return round(value / layout.dbu)


def mm2(region):
    return region.area() * layout.dbu ** 2 / 1e6


def outlines(pattern):
    found = pya.Region()
    for instance in top.each_inst():
        if re.match(pattern, instance.cell.name):
            found.insert(instance.bbox())
    return found.merged()


def drawn(specs):
    shapes = pya.Region()
    for spec in specs:
        shapes.insert(top.begin_shapes_rec(layout.layer(*spec)))
    return shapes


class Total(pya.TileOutputReceiver):
    def __init__(self):
        self.value = 0

    def put(self, ix, iy, tile, area, dbu, clip):
        self.value += area


# the room for fill on one layer, and the area that its own metal already covers
def free_area(room, layers, spacing):
    tiles = pya.TilingProcessor()
    tiles.dbu = layout.dbu
    tiles.threads = THREADS
    tiles.tile_size(250.0, 250.0)
    tiles.tile_border(spacing + 0.01, spacing + 0.01)
    tiles.input("room", room)
    tiles.input("metal", pya.RecursiveShapeIterator(layout, top, [layout.layer(*spec) for spec in layers]))
    free = pya.Region()
    covered = Total()
    tiles.output("free", free)
    tiles.output("covered", covered)
    tiles.var("gap", um(spacing))
    tiles.queue("var merged = metal.merged; _output(covered, (merged & _tile).area); _output(free, (room & _tile) - merged.sized(gap))")
    tiles.execute("free area")
    return free.merged(), covered.value


def pattern(name, shapes):
    cell = layout.create_cell(name)
    for spec, box in shapes:
        cell.shapes(layout.layer(*spec)).insert(pya.DBox(*box))
    return cell


# the fill is laid on a fixed grid from the die's origin, so that every shape stays on the kit's 5 nm grid
def fill(into, region, cell, size, pitch, margin):
    left = pya.Region()
    into.fill_region(region, cell.cell_index(), pya.Box(0, 0, um(size[0]), um(size[1])), pya.Vector(um(pitch[0]), 0),
                     pya.Vector(0, um(pitch[1])), pya.Point(0, 0), left, pya.Vector(um(margin), um(margin)), None)
    return left


# fill strips along the free routing corridors that squares can't use, as the rules allow:
# 1.0 um wide at least (MFil.a1), at most 5.0 um long so that no strip's box exceeds MFil.a2,
# and 0.42 um apart (MFil.b); strips that miss a rule at odd corners are dropped
def strips(region, vertical):
    step, length, half = um(5.42), um(5.0), um(0.5)
    rows = pya.Region()
    columns = pya.Region()
    for start in range(die.bottom - die.bottom % step, die.top, step):
        rows.insert(pya.Box(die.left, start, die.right, start + length))
    for start in range(die.left - die.left % step, die.right, step):
        columns.insert(pya.Box(start, die.bottom, start + length, die.top))
    tiles = pya.TilingProcessor()
    tiles.dbu = layout.dbu
    tiles.threads = THREADS
    tiles.tile_size(250.0, 250.0)
    tiles.tile_border(10.0, 10.0)
    tiles.input("room", region)
    tiles.input("along", rows if vertical else columns)
    tiles.input("across", columns if vertical else rows)
    found = pya.Region()
    tiles.output("found", found)
    tiles.var("half", half)
    tiles.var("longer", length + 1)
    tiles.var("space", um(0.42))
    tiles.var("width", um(1.0))
    tiles.var("border", um(10.0))
    tiles.queue("var frame = _tile.sized(border); var pieces = (room & frame & along).sized(-half).sized(half); "
                "var wide = pieces.with_bbox_max(longer, nil, false); "
                "pieces = (pieces.with_bbox_max(nil, longer, false) + (wide & across).sized(-half).sized(half)).merged; "
                "pieces = pieces - pieces.interacting((pieces.space_check(space) + pieces.width_check(width)).polygons(1)); "
                "_output(found, pieces.rectilinear & _tile)")
    tiles.execute("fill strips")
    return found.merged()


def count_markers(report, inside):
    database = pya.ReportDatabase("markers")
    database.load(report)
    found = {}
    for item in database.each_item():
        # a value carries one kind of geometry, and its getters of the other kinds give empty or
        # zero-length shapes at the origin, which must not join the marker's box
        box = pya.DBox()
        for value in item.each_value():
            for holds, geometry in ((value.is_box, value.box), (value.is_polygon, value.polygon), (value.is_path, value.path),
                                    (value.is_edge, value.edge), (value.is_edge_pair, value.edge_pair), (value.is_text, value.text)):
                if holds():
                    box += geometry().bbox()
        cell = database.cell_by_id(item.cell_id())
        places = [reference.trans for reference in cell.each_reference()] or [pya.DCplxTrans()]
        # a marker with no geometry is counted wherever it is
        hits = 1 if inside is None or box.empty() else sum((place * box).inside(inside) for place in places)
        if hits:
            name = database.category_by_id(item.category_id()).name()
            found[name, cell.name()] = found.get((name, cell.name()), 0) + hits
    for (name, cell), count in sorted(found.items()):
        print(f"marker {name} in {cell}: {count}")
    print(f"{sum(found.values())} markers in {report}")
    sys.exit(1 if found else 0)


if "markers" in globals():
    count_markers(markers, pya.DBox(*map(float, inside.split(","))) if "inside" in globals() else None)

options = pya.SaveLayoutOptions()
options.write_context_info = False
layout = pya.Layout()
layout.read(input)
if not layout.has_cell(TOP):
    stop(f"{input} has no cell {TOP}")
top = layout.cell(TOP)
if top.parent_cells():
    stop(f"{TOP} is not the top cell of {input}")
boundary = pya.Region(top.shapes(layout.layer(189, 4)))
die = boundary.bbox() if not boundary.is_empty() else top.bbox()
say(f"die {die.to_dtype(layout.dbu)} from {input}")

# seal ring
# a finished layout (check set) keeps its own; otherwise the kit's PCell, which lays its length along x,
# so that the die's width goes in as the height
if "check" in globals():
    placed = [instance for instance in top.each_inst() if instance.cell.name == f"{TOP}_seal_ring"]
    if len(placed) != 1:
        stop(f"{input} holds {len(placed)} instances of {TOP}_seal_ring, not one")
    ring, shift = placed[0].cell, placed[0].trans
else:
    ring_file = os.path.join(work, "seal_ring.gds")
    runpy.run_path(os.path.join(os.environ["KLAYOUT_PATH"], "tech", "scripts", "sealring.py"),
                   init_globals={"width": die.height() * layout.dbu, "height": die.width() * layout.dbu, "output": ring_file})
    rings = pya.Layout()
    rings.read(ring_file)
    ring = layout.create_cell(f"{TOP}_seal_ring")
    ring.copy_tree(rings.cell("sealring"))
    rings._destroy()
    shift = pya.Trans(die.p1 - pya.Point())
    top.insert(pya.CellInstArray(ring.cell_index(), shift))
if ring.bbox().transformed(shift) != die:
    stop(f"the seal ring spans {ring.dbbox()}, not the die {die.to_dtype(layout.dbu)}")
ring_shapes = pya.Region()
for index, info in zip(layout.layer_indexes(), layout.layer_infos()):
    if info.datatype != 4:
        ring_shapes.insert(ring.begin_shapes_rec(index))
inner = max((pya.Region(die) - ring_shapes.transformed(shift)).each_merged(), key=lambda polygon: polygon.area())
say(f"seal ring over the die {die.to_dtype(layout.dbu)}, open inside {inner.bbox().to_dtype(layout.dbu)}")

# keep-outs
# nothing is filled over pads and SRAMs, and no front-end layer over any cell
frame = pya.Region(inner).sized(-um(2.0))
pads_and_srams = outlines(r"(RM_IHPSG13_|sg13g2_IOPad|sg13g2_Corner|sg13g2_Filler\d|bondpad_)")
front_end = [(1, 0), (5, 0), (6, 0), (7, 0), (14, 0), (26, 0), (28, 0), (31, 0), (32, 0), (44, 0), (46, 21)]
cells = pya.Region()
for instance in top.each_inst():
    if instance.cell_index != ring.cell_index() and any(not instance.cell.bbox(layout.layer(*spec)).empty() for spec in front_end):
        cells.insert(instance.bbox())
for spec in front_end:
    cells.insert(top.shapes(layout.layer(*spec)))
metal_room = frame - pads_and_srams.sized(um(1.0)) - drawn([(160, 0)])
say(f"{cells.count()} cell outlines, {mm2(metal_room):.3f} mm2 open to metal fill")

# the fill cell joins the top cell last, so that the searches for metal never walk through it
fill_cell = layout.create_cell(f"{TOP}_fill") if "check" not in globals() else None
feol_room = frame - cells.merged().sized(um(1.5)) - pads_and_srams.sized(um(1.5)) - drawn([(1, 23), (5, 23)])


def lay_fill():
    # activ and gatpoly
    # each activ square sits under a gatpoly square 0.2 um larger all round, which GFil.j allows
    square = pattern(f"{TOP}_fill_activ", [((1, 22), (0.2, 0.2, 3.6, 3.6)), ((5, 22), (0.0, 0.0, 3.8, 3.8))])
    fill(fill_cell, feol_room, square, (3.8, 3.8), (4.8, 4.8), 0.0)
    say(f"activ and gatpoly: {mm2(feol_room):.3f} mm2 open")

    # metal1 to metal5
    # 3 um squares at the widest pitch that brings the layer to 42% of the die, then 1.2 um squares
    # in narrow gaps; a layer that can't reach 42% takes the 3.6 um pitch (0.6 um apart, as MFil.b
    # allows), and the deck judges it. On the routed chip (run chip_final_10a) Metal2 reached 31.6% of
    # the die at the 4.0 um pitch, under the 35% of M2.j, with windows over the logic column under 25%.
    # later fill keeps 0.42 um (MFil.b) or half the large pitch's gap from the large squares, whichever is
    # more, since a thinner margin leaves a mesh between the squares that takes a minute to search and holds nothing
    target = 0.42 * die.area()
    for number in (8, 10, 30, 50, 67):
        room, covered = free_area(metal_room - drawn([(number, 23), (number, 24)]) - drawn([(26, 0)]).sized(um(1.0)),
                                  [(number, 0), (number, 2)], 0.42)
        large = pattern(f"{TOP}_fill_{number}_large", [((number, 22), (0.0, 0.0, 3.0, 3.0))])
        layer = layout.create_cell(f"{TOP}_fill_{number}")
        # Metal2 and Metal3 carry the logic column's wiring, and its 800 um windows fell under the 25% of
        # MFil.h at any wider pitch (run chip_final_10a), so they take the densest pitch throughout
        for pitch in ((3.6,) if number in (10, 30) else (5.0, 4.5, 4.2, 4.0, 3.8, 3.6)):
            layer.clear_insts()
            left = fill(layer, room, large, (3.0, 3.0), (pitch, pitch), max((pitch - 3.0) / 2, 0.42))
            filled = sum(instance.cell_inst.size() for instance in layer.each_inst()) * um(3.0) ** 2
            if covered + filled >= target:
                break
        # squares on the fixed grid miss most corridors between the logic column's wires, which left windows
        # there under MFil.h, so the corridors of metal2 and metal3 take strips instead of small squares
        if number in (10, 30):
            corridors = strips(left, number == 10)
            layer.shapes(layout.layer(number, 22)).insert(corridors)
            extra = f", {corridors.area() / die.area() * 100:.2f}% in {corridors.count()} strips"
        else:
            small = pattern(f"{TOP}_fill_{number}_small", [((number, 22), (0.0, 0.0, 1.2, 1.2))])
            fill(layer, left, small, (1.2, 1.2), (1.8, 1.8), 0.6)
            extra = ""
        fill_cell.insert(pya.CellInstArray(layer.cell_index(), pya.Trans()))
        say(f"metal {number}: {mm2(room):.3f} mm2 open, {covered / die.area() * 100:.2f}% drawn, "
            f"{filled / die.area() * 100:.2f}% in large squares at a {pitch} um pitch{extra}")

    # topmetal1 and topmetal2
    # plates 3.05 um apart, as in the kit's own fill, whose notes say that 3.0 exactly gives stray markers
    for number in (126, 134):
        room, covered = free_area(metal_room - drawn([(number, 23), (number, 24)]) - drawn([(26, 0)]).sized(um(4.9)),
                                  [(number, 0), (number, 2)], 3.0)
        plate = pattern(f"{TOP}_fill_{number}", [((number, 22), (0.0, 0.0, 5.0, 10.0))])
        fill(fill_cell, room, plate, (5.0, 10.0), (8.05, 13.05), 0.0)
        say(f"topmetal {number}: {mm2(room):.3f} mm2 open, {covered / die.area() * 100:.2f}% drawn")


# an early layout (nofill set, for a floorplan's stream) takes the seal ring and the windows, and no fill;
# a finished layout (check set) is read as it is, and only its windows and the own check below are written
if "check" in globals():
    say("check: the finished layout as it is, no fill added and no layout written")
else:
    if "nofill" in globals():
        say("no fill: an early layout")
    else:
        lay_fill()

    # the fill cell holds plain shapes
    fill_cell.flatten(True)
    top.insert(pya.CellInstArray(fill_cell.cell_index(), pya.Trans()))
    for info in sorted(layout.layer_infos(), key=lambda info: (info.layer, info.datatype)):
        shapes = fill_cell.shapes(layout.layer(info))
        if info.datatype == 22 and not shapes.is_empty():
            area = pya.Region(shapes)
            area.merged_semantics = False
            say(f"fill {info}: {shapes.size()} shapes, {area.area() / die.area() * 100:.2f}% of the die")

    layout.write(output, options)
    say(f"wrote {output}")

# TM2.bR of the kit's layout rules (a TopMetal2 line wider than 5.0 um keeps 5.0 um from its neighbour
# over a parallel run of more than 50.0 um), as an own check on the top cell's own TopMetal2, the core
# ring and straps: the kit's deck, whose rule pairs the layer with its own wide parts in a separation check,
# found no TM2.bR marker on a ring whose two 10 um lines stood 3.0 um apart, and this check found two
# (run fp_gds_30b)
tm2 = pya.Region(top.shapes(layout.layer(134, 0))).merged()
wide_tm2 = tm2.sized(-um(2.5)).sized(um(2.5)).sized(1)
close = tm2.space_check(um(5.0), min_projection=um(50.0) + 1)
with open(os.path.join(work, "tm2_br.txt"), "w") as listing:
    found = 0
    for pair in close.each():
        ends = [pya.Box(edge.p1, edge.p2).center() for edge in (pair.first, pair.second)]
        if any(not wide_tm2.interacting(pya.Region(pya.Box(end, end).enlarged(1))).is_empty() for end in ends):
            found += 1
            listing.write(f"TM2.bR at {pair.bbox().center().to_dtype(layout.dbu)}: lines {pair.distance() * layout.dbu:.3f} um apart\n")
    listing.write(f"TM2.bR own check: {found} places on {tm2.count()} TopMetal2 polygons of the top cell\n")
say(f"TM2.bR own check: {found} places, see {os.path.join(work, 'tm2_br.txt')}")

# windows for the kit's decks
# a corner of the seal ring with its pad, the fill between the pads and the core, fill over a lane's cells,
# the gap between every two macros whose edges face each other within 12 um, along their whole facing run,
# and the middle of each side of the core ring; each window gets the whole seal ring, and markers are judged
# 10 um clear of the cut edges, where clipped cells break rules of their own
windows = {"corner": pya.Box(die.left, die.bottom, die.left + um(340), die.bottom + um(340))}
strip = feol_room & pya.Region(pya.Box(die.left, die.bottom + um(300), die.left + um(600), die.top - um(300)))
if not strip.is_empty():
    middle = max(strip.each_merged(), key=lambda polygon: polygon.area()).bbox().center()
    windows["fill"] = pya.Box(middle, middle).enlarged(um(120), um(120))
lanes = outlines("tully_lane$")
if not lanes.is_empty():
    middle = pya.Point(lanes[0].bbox().left + um(200), lanes[0].bbox().center().y)
    windows["lane"] = pya.Box(middle, middle).enlarged(um(120), um(120))
macros = sorted((instance.bbox() for instance in top.each_inst() if re.match(r"(RM_IHPSG13_|tully_lane$)", instance.cell.name)),
                key=lambda box: (box.left, box.bottom))
gaps = 0
for index, box in enumerate(macros):
    for other in macros[index + 1:]:
        apart_x = max(other.left - box.right, box.left - other.right)
        apart_y = max(other.bottom - box.top, box.bottom - other.top)
        if max(apart_x, apart_y) > um(12.0):
            continue
        # the whole facing run and 20 um beyond its ends, 30 um to each side of the gap's middle; the
        # markers of abutting lanes lay only where features of their queue SRAMs met, far from the middle
        run = pya.Box(max(box.left, other.left), max(box.bottom, other.bottom),
                      min(box.right, other.right), min(box.top, other.top))
        middle = run.center()
        if apart_y >= apart_x:
            window = pya.Box(run.left - um(20), middle.y - um(30), run.right + um(20), middle.y + um(30))
        else:
            window = pya.Box(middle.x - um(30), run.bottom - um(20), middle.x + um(30), run.top + um(20))
        gaps += 1
        windows[f"gap{gaps}"] = window
# the ring's lines are the top cell's TopMetal2 boxes (134/0) along the south and north sides and its
# TopMetal1 boxes (126/0) along the west and east sides, over half the die long and over 5 um wide
centre = die.center()
for number, along, sides in ((134, True, ("south", "north")), (126, False, ("west", "east"))):
    lines = [shape.bbox() for shape in top.shapes(layout.layer(number, 0)).each()
             if (shape.bbox().width() if along else shape.bbox().height()) > (die.width() if along else die.height()) // 2
             and (shape.bbox().height() if along else shape.bbox().width()) > um(5.0)]
    for side in sides:
        low = side in ("south", "west")
        mine = [line for line in lines if (line.center().y < centre.y if along else line.center().x < centre.x) == low]
        if not mine:
            stop(f"no ring line on the {side} side")
        span = pya.Box()
        for line in mine:
            span += line
        middle = pya.Point(centre.x, span.center().y) if along else pya.Point(span.center().x, centre.y)
        windows[f"ring_{side}"] = pya.Box(middle, middle).enlarged(um(120), um(120))
top.name = f"{TOP}_whole"
with open(os.path.join(work, "windows.txt"), "w") as listing:
    for name, box in windows.items():
        clip = layout.cell(layout.clip(top.cell_index(), box))
        clip.name = TOP
        for instance in list(clip.each_inst()):
            if instance.cell.name.startswith(ring.name):
                instance.delete()
        clip.insert(pya.CellInstArray(ring.cell_index(), shift))
        clip.write(os.path.join(work, f"window_{name}.gds"), options)
        clip.name = f"{TOP}_{name}"
        judged = box.enlarged(-um(10), -um(10))
        judged = pya.Box(box.left if box.left == die.left else judged.left, box.bottom if box.bottom == die.bottom else judged.bottom,
                         box.right if box.right == die.right else judged.right, box.top if box.top == die.top else judged.top)
        corners = judged.to_dtype(layout.dbu)
        listing.write(f"{name} {corners.left:.3f},{corners.bottom:.3f},{corners.right:.3f},{corners.top:.3f}\n")
        say(f"window {name} at {box.to_dtype(layout.dbu)}")
say("done")
