# ============================================================================
# wide_space_lines.py -- TopMetal2 lines for the wide-space check
# ============================================================================

import pya

layout = pya.Layout()
layout.dbu = 0.001
cell = layout.create_cell("erlcorr")
topmetal2 = layout.layer(134, 0)

# Lower left and upper right corners in um
lines = [
    # Two 10 um lines 3 um apart over 100 um: a miss at (50.0, 11.5)
    (0, 0, 100, 10), (0, 13, 100, 23),
    # The same, 5 um apart
    (0, 40, 100, 50), (0, 55, 100, 65),
    # Two 3 um lines 2 um apart, neither wide
    (0, 80, 100, 83), (0, 85, 100, 88),
    # A 7 um line beside a 3 um line, 3 um apart over 60 um: a miss at (230.0, 11.5)
    (200, 3, 260, 10), (200, 13, 260, 16),
    # A 10 um line over 40 um beside a 3 um line 3 um apart
    (200, 40, 240, 50), (200, 53, 300, 56),
    # A 3 um line, widened to 10 um over 30 um of its 100, 3 um beside another
    (200, 80, 300, 83), (230, 73, 260, 83), (200, 86, 300, 89),
    # Two 5 um lines, no wider than the rule's width, 2 um apart
    (0, 120, 100, 125), (0, 127, 100, 132),
]
for x0, y0, x1, y1 in lines:
    cell.shapes(topmetal2).insert(pya.DBox(x0, y0, x1, y1))
layout.write(out_file)
