# ============================================================================
# wide_space.py -- TopMetal2 space beside wide lines
# ============================================================================

import sys

import pya

# Kit rule TM2.bR: 5.0 um beside a line wider than 5.0 um, where the
# parallel run is more than 50.0 um. Fill counts as metal.
TOPMETAL2   = [(134, 0), (134, 22)]
WIDE        = 5.0
MIN_SPACE   = 5.0
MIN_RUN     = 50.0

layout = pya.Layout()
layout.read(gds_file)
dbu = layout.dbu
cell = layout.cell(top)
if cell is None:
    print(f"FAIL wide_space: no cell {top} in {gds_file}")
    sys.exit(1)

lines = pya.Region()
for number, datatype in TOPMETAL2:
    lines += pya.Region(cell.begin_shapes_rec(layout.layer(number, datatype)))
lines.merge()
if lines.is_empty():
    print(f"FAIL wide_space: {top} has no TopMetal2")
    sys.exit(1)

# Parts of lines wider than the rule's width
half = round(WIDE / 2 / dbu)
wide_edges = lines.sized(-half).sized(half).edges()

# Every close pair over a long run, kept where a wide part faces the other
# edge over more than the run
pairs = lines.space_check(round(MIN_SPACE / dbu), False, pya.Region.Euclidian, None,
                          round(MIN_RUN / dbu) + 1, None)


def run_beside(piece, other):
    length = piece.length()
    dx = (piece.p2.x - piece.p1.x) / length
    dy = (piece.p2.y - piece.p1.y) / length
    ends = [(point.x - piece.p1.x) * dx + (point.y - piece.p1.y) * dy for point in (other.p1, other.p2)]
    return min(length, max(ends)) - max(0.0, min(ends))


misses = []
for pair in pairs.each():
    run = 0.0
    for edge, other in ((pair.first, pair.second), (pair.second, pair.first)):
        for piece in (pya.Edges([edge]) & wide_edges).each():
            run = max(run, run_beside(piece, other))
    if run * dbu > MIN_RUN:
        box = pair.bbox()
        misses.append((box.center().x * dbu, box.center().y * dbu, pair.distance() * dbu, run * dbu))

print(f"TopMetal2 of {top}: {lines.count()} shapes, {pairs.count()} spaces under {MIN_SPACE} um over more than {MIN_RUN} um")
for x, y, space, run in sorted(misses):
    print(f"TM2.bR at ({x:.2f}, {y:.2f}): space {space:.3f} um beside a wide line over {run:.2f} um")
if misses:
    print(f"FAIL wide_space: {len(misses)} spaces under {MIN_SPACE} um beside TopMetal2 wider than {WIDE} um")
    sys.exit(1)
print(f"PASS wide_space: no space under {MIN_SPACE} um beside TopMetal2 wider than {WIDE} um")
