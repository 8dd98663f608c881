# Draws the marked cells of a layout picture as outlined boxes, for KLayout:
# klayout -zz -rd source=A.png -rd marks=A.png.marks -rd target=B.png -r scripts/mark_picture.py
import sys

import pya

image = pya.QImage(source)
if image.isNull():
    sys.exit(f"mark_picture: cannot read {source}")
die = None
cells = []
for line in open(marks):
    fields = line.split()
    if fields[0] == "die" and len(fields) == 5:
        die = [float(value) for value in fields[1:]]
    elif fields[0] == "cell" and len(fields) == 5:
        cells.append([float(value) for value in fields[1:]])
    else:
        sys.exit(f"mark_picture: cannot read '{line.strip()}' in {marks}")
if die is None or not cells:
    sys.exit(f"mark_picture: {marks} gives no die or no cell")

# The picture spans the die; each box grows to at least 2.5 um so that a single cell shows scaled down
scale_x = image.width() / (die[2] - die[0])
scale_y = image.height() / (die[3] - die[1])
painter = pya.QPainter(image)
pen = pya.QPen(pya.QColor(255, 40, 40))
pen.setWidth(max(2, int(0.4 * scale_x)))
painter.setPen(pen)
for x0, y0, x1, y1 in cells:
    grow = max(0.0, (2.5 - (x1 - x0)) / 2)
    left = (x0 - grow - die[0]) * scale_x
    right = (x1 + grow - die[0]) * scale_x
    top = (die[3] - y1 - 1.25) * scale_y
    bottom = (die[3] - y0 + 1.25) * scale_y
    painter.drawRect(pya.QRect(int(left), int(top), max(1, int(right - left)), max(1, int(bottom - top))))
painter.end()
if not image.save(target):
    sys.exit(f"mark_picture: cannot write {target}")
print(f"mark_picture: {len(cells)} cells marked in {target}")
