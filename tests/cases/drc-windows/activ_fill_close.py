# An Activ fill square of 1 um put 0.3 um beside a square of the fill south of the core "fault: AFil.b at"
"""usage: activ_fill_close.py FINAL.gds BAD.gds"""

import sys

import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cell()
index = layout.find_layer(1, 22)
if index is None:
    sys.exit("no Activ fill in the GDS")
squares = [shape.bbox() for shape in top.shapes(index).each() if shape.is_box()]
if not squares:
    sys.exit("no Activ fill squares in the top cell")

# The lowest row of squares holds the band south of the core; the one nearest the die's middle is taken
die = top.bbox()
lowest = min(box.bottom for box in squares)
row = [box for box in squares if box.bottom == lowest]
square = min(row, key=lambda box: abs(box.center().x - die.center().x))
micron = round(1 / layout.dbu)
left = square.right + round(0.3 * micron)
top.shapes(index).insert(db.Box(left, square.bottom, left + micron, square.bottom + micron))
layout.write(sys.argv[2])
