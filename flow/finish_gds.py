# ============================================================================
# finish_gds.py -- final GDS with seal ring and fill
# ============================================================================

import os
import re
import sys
import time

import pya

kit = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref"
platform = os.environ["FLOW_HOME"] + "/platforms/ihp-sg13g2"
macros = ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"]

lef_files = [platform + "/lef/sg13g2_tech.lef",
             platform + "/lef/sg13g2_stdcell.lef",
             kit + "/sg13g2_io/lef/sg13g2_io.lef",
             platform + "/lef/bondpad_70x70.lef"]
lef_files += [f"{kit}/sg13g2_sram/lef/{macro}.lef" for macro in macros]

gds_files = [platform + "/gds/sg13g2_stdcell.gds",
             kit + "/sg13g2_io/gds/sg13g2_io.gds",
             platform + "/gds/bondpad_70x70.gds"]
gds_files += [f"{kit}/sg13g2_sram/gds/{macro}.gds" for macro in macros]

started = time.time()
failures = []


def log(text):
    print(f"[{time.time() - started:6.1f} s] {text}", flush=True)


# ----------------------------------------------------------------------------
# Stream
# ----------------------------------------------------------------------------

# The LEFs are given with absolute paths. The platform's .lyt counts them
# from the DEF's folder, and a DEF read from elsewhere loses its vias.
tech = pya.Technology()
tech.load(platform + "/sg13g2.lyt")
options = tech.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.map_file = platform + "/sg13g2.map"
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top_name = layout.top_cell().name
log(f"read {def_file}, top cell {top_name}")

# LEF abstracts give way to the layouts of the cells
for cell in layout.each_cell():
    if cell.name != top_name and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in gds_files:
    layout.read(gds)

stream = pya.Layout()
stream.dbu = layout.dbu
top = stream.create_cell(top_name)
top.copy_tree(layout.cell(top_name))
layout = None
log(f"merged {len(gds_files)} cell libraries")

masters = {instance.cell.name for instance in top.each_inst()}
empty = sorted(name for name in masters if stream.cell(name).is_empty())
if empty:
    failures.append(f"{len(empty)} placed cells have no layout: {' '.join(empty[:10])}")

# ----------------------------------------------------------------------------
# Via check
# ----------------------------------------------------------------------------

# Every via that the DEF places must come out as an instance of its cell
def_text = open(def_file).read()
via_names = set(re.findall(r"^\s*- (\S+) \+ VIARULE", def_text, re.M))
for lef in lef_files:
    via_names |= set(re.findall(r"^Via\s+(\S+)", open(lef).read(), re.M | re.I))
routing = def_text[def_text.find("\nSPECIALNETS"):def_text.find("\nEND NETS")]
placed_vias = sum(1 for word in re.findall(r"\)\s+(\S+)", routing) if word in via_names)
streamed_vias = sum(instance.size() for instance in top.each_inst() if instance.cell.name.startswith("VIA_"))
log(f"vias: {placed_vias} in the DEF, {streamed_vias} in the GDS")
# A DEF read from the wrong folder loses its vias with only a warning, so
# fewer vias than the DEF names is an error. The count of the DEF text
# misses some forms of routed via, so more is not.
if streamed_vias < placed_vias or placed_vias == 0:
    failures.append(f"the DEF places {placed_vias} vias and the GDS holds {streamed_vias}")

# ----------------------------------------------------------------------------
# Seal ring
# ----------------------------------------------------------------------------

die = pya.Box(*map(int, re.search(r"^DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", def_text, re.M).groups()))

seal = pya.Layout()
seal.read(seal_file)
seal_top = seal.top_cell()
seal_top.flatten(True)
if seal_top.bbox() != die:
    failures.append(f"the seal ring spans {seal_top.bbox()}, the die {die}")
mapping = pya.LayerMapping()
mapping.create_full(stream, seal)
top.copy_shapes(seal_top, mapping)
seal = None
log(f"seal ring added over {die.width() * stream.dbu:.1f} um")

# ----------------------------------------------------------------------------
# Fill areas
# ----------------------------------------------------------------------------

dbu = stream.dbu
die_area = die.area() * dbu * dbu


def um(value):
    return round(value / dbu)


def layer(number, datatype=0):
    return stream.layer(number, datatype)


# Keep-out distances in um
seal_space  = 5.0
cell_space  = 1.6
metal_space = 0.42
top_space   = 3.1
tile_space  = 1.0

# Metal fill shapes in um
fill_width  = 1.0
fill_space  = 0.42
fill_length = 5.0

ring = pya.Region(top.shapes(layer(39)))
ring.merge()
inner = ring.holes().sized(-um(seal_space))

pad_ring, srams, outlines = [], [], pya.Region()
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("VIA_"):
        continue
    outlines.insert(instance.bbox())
    if re.match(r"sg13g2_(IOPad|Corner|Filler)", name):
        pad_ring.append(instance)
    elif name.startswith("RM_IHPSG13_"):
        srams.append(instance)
pad_ring_area = pya.Region([instance.bbox() for instance in pad_ring])

# Rows are treated as cells, because filler cells will take their free sites
site = re.search(r"^SITE\s+CoreSite.*?SIZE\s+(\S+) BY (\S+)", open(lef_files[1]).read(), re.M | re.S)
row_height = um(float(site.group(2)))
rows = pya.Region()
for x, y, count, step in re.findall(r"^ROW \S+ CoreSite (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", def_text, re.M):
    rows.insert(pya.Box(int(x), int(y), int(x) + int(count) * int(step), int(y) + row_height))
log(f"{outlines.count()} cell outlines, {rows.count()} rows, {len(pad_ring)} pad ring cells, {len(srams)} SRAMs")


def flat(number, datatype=0):
    return pya.Region(top.begin_shapes_rec(layer(number, datatype)))


def metal_of(number):
    """The layer's drawing, pins and fill blockage, and the drawn area in um2."""
    drawing = flat(number)
    drawing.merge()
    return drawing + flat(number, 2) + flat(number, 23) + flat(160), drawing.area() * dbu * dbu

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------


def square(side, center=0.0):
    return pya.Box(um(center - side / 2), um(center - side / 2), um(center + side / 2), um(center + side / 2))


def tiled(region, boxes, pitch, origin, left=None, margin=tile_space):
    """A cell that tiles region with boxes, {layer: Box}, at pitch (x, y) in um."""
    tile = stream.create_cell("fill_tile")
    for target, box in boxes.items():
        tile.shapes(target).insert(box)
    tile_index, tile_box = tile.cell_index(), tile.bbox()
    holder = stream.create_cell("fill")
    untouched = pya.Region()
    holder.fill_region(region, tile_index, tile_box, pya.Vector(um(pitch[0]), 0), pya.Vector(0, um(pitch[1])),
                       origin, left, pya.Vector(um(margin), um(margin)), untouched)
    holder.flatten(True)

    # Polygons that take no tile at all are returned apart from the rest
    if left is not None:
        left += untouched
    if stream.is_valid_cell_index(tile_index):
        stream.delete_cell(tile_index)
    return holder


def fill(region, boxes, pitch, small=None):
    """Fills region on a grid from the die's origin, then what is left with small tiles."""
    left = pya.Region()
    holder = tiled(region, boxes, pitch, pya.Point(0, 0), left)
    if small:
        leftover = tiled(left, *small, None)
        for target in boxes:
            holder.shapes(target).insert(leftover.shapes(target))
        stream.delete_cell(leftover.cell_index())
    return holder


def opened(region):
    """Region without its parts narrower than a fill shape."""
    half = um(fill_width / 2)
    return region.sized(-half).sized(half) & region


def pieces(region, tiles):
    """Fill shapes cut from region itself, for gaps too narrow for tiles."""
    shapes = opened(region)
    box = shapes.bbox()
    period, length, space = um(fill_length + fill_space), um(fill_length), um(fill_space)
    cuts = pya.Region()
    for x in range(box.left // period * period + length, box.right, period):
        cuts.insert(pya.Box(x, box.bottom, x + space, box.top))
    for y in range(box.bottom // period * period + length, box.top, period):
        cuts.insert(pya.Box(box.left, y, box.right, y + space))
    shapes = opened(shapes - cuts).rectilinear()

    # A neck removed by the opening can leave two parts closer than the
    # fill space, so every part that breaks width or space is dropped.
    faults = shapes.width_check(um(fill_width)).polygons() + shapes.space_check(um(fill_space)).polygons()
    shapes = shapes.not_interacting(faults).not_interacting(tiles.sized(um(fill_space) - 1))

    # The checks pass parts that touch only at a corner, which merge into
    # one self-touching polygon, so those are dropped as well.
    touching = pya.Region()
    for polygon in shapes.merged().each():
        points = list(polygon.each_point_hull())
        if polygon.holes() or len(set(points)) < len(points):
            touching.insert(polygon)
    return shapes.not_interacting(touching)


def commit(holder, name):
    for target in stream.layer_indexes():
        shapes = holder.shapes(target)
        if shapes.size():
            info = stream.get_info(target)
            top.shapes(target).insert(shapes)
            area = pya.Region(shapes).area() * dbu * dbu
            log(f"{name} fill {info.layer}/{info.datatype}: {shapes.size()} shapes, {area / 1e6:.3f} mm2")
    stream.delete_cell(holder.cell_index())


# Activ is stacked inside GatPoly and kept off every cell and row. No
# device layer may lie over a cell, and GatPoly needs the dense tiles to
# reach its minimum.
activ, gatpoly = layer(1, 22), layer(5, 22)
front = inner - (outlines + rows).sized(um(cell_space))
stack = {activ: square(4.1), gatpoly: square(4.6)}
small_stack = ({activ: square(1.6), gatpoly: square(2.1)}, (3.0, 3.0))
commit(fill(front, stack, (5.5, 5.5), small_stack), "Activ and GatPoly")

# Metal1 to Metal5 are filled over the pad ring and the SRAMs too, because
# their layouts carry no fill blockage. Each layer takes the densest tiles
# that keep it under 52%, below the deck's 60%, to leave room for the dense
# corners of the pad ring. Pieces cut from the free area then fill the gaps
# between routes. They keep half the tile gap from the tiles, so that a
# sparse lattice stays sparse.
patterns = [(3.6, 4.4),
            (3.0, 4.2),
            (2.6, 4.2),
            (2.0, 4.0)]
for level, number in enumerate([8, 10, 30, 50, 67], 1):
    metal, drawn = metal_of(number)
    region = inner - metal.sized(um(metal_space))
    target = layer(number, 22)
    for side, pitch in patterns:
        left = pya.Region()
        margin = max(fill_space, (pitch - side) / 2)
        holder = tiled(region, {target: square(side)}, (pitch, pitch), pya.Point(0, 0), left, margin)
        holder.shapes(target).insert(pieces(left, pya.Region(holder.shapes(target))))
        density = (drawn + pya.Region(holder.shapes(target)).area() * dbu * dbu) / die_area
        if density <= 0.52 or (side, pitch) == patterns[-1]:
            break
        stream.delete_cell(holder.cell_index())
    log(f"Metal{level} drawn {100 * drawn / die_area:.1f}%, filled {100 * density:.1f}% with {side} um squares")
    commit(holder, f"Metal{level}")

# TopMetal1 and TopMetal2
for name, number in (("TopMetal1", 126), ("TopMetal2", 134)):
    metal = metal_of(number)[0]
    region = inner - (metal + pad_ring_area).sized(um(top_space))
    target = layer(number, 22)
    commit(fill(region, {target: pya.Box(0, 0, um(5.0), um(10.0))}, (8.1, 13.1)), name)

# ----------------------------------------------------------------------------
# Density
# ----------------------------------------------------------------------------

# As the deck counts them: over the die and in 800 um windows at a 400 um
# step, with a last row and column flush with the die's far edges
window, step = um(800.0), um(400.0)
starts = list(range(die.left, die.right - window + 1, step))
if starts[-1] != die.right - window:
    starts.append(die.right - window)
windows = [pya.Box(x, y, x + window, y + window) for x in starts for y in starts]

# Deck limits over the die and in a window
limits = [("Activ",     1,   [0, 20, 22], 0.35, 0.55, 0.25, 0.65),
          ("GatPoly",   5,   [0, 22],     0.15, 1.00, 0.00, 1.00),
          ("Metal1",    8,   [0, 22],     0.35, 0.60, 0.25, 0.75),
          ("Metal2",    10,  [0, 22],     0.35, 0.60, 0.25, 0.75),
          ("Metal3",    30,  [0, 22],     0.35, 0.60, 0.25, 0.75),
          ("Metal4",    50,  [0, 22],     0.35, 0.60, 0.25, 0.75),
          ("Metal5",    67,  [0, 22],     0.35, 0.60, 0.25, 0.75),
          ("TopMetal1", 126, [0, 22],     0.25, 0.70, 0.00, 1.00),
          ("TopMetal2", 134, [0, 22],     0.25, 0.70, 0.00, 1.00)]
for name, number, datatypes, low, high, window_low, window_high in limits:
    shapes = pya.Region()
    for datatype in datatypes:
        shapes += flat(number, datatype)
    shapes.merge()
    density = shapes.area() / die.area()
    local = [shapes.area(box) / box.area() for box in windows]
    log(f"{name:10s} {100 * density:5.1f}%, windows {100 * min(local):5.1f}% to {100 * max(local):5.1f}%")
    if not low <= density <= high or not window_low <= min(local) <= max(local) <= window_high:
        print(f"WARNING {name} density outside {100 * low:.0f}% to {100 * high:.0f}% "
              f"or {100 * window_low:.0f}% to {100 * window_high:.0f}% in a window")

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

if failures:
    for failure in failures:
        print(f"ERROR {failure}")
    sys.exit(1)

stream.write(out_file)
log(f"wrote {out_file}")
