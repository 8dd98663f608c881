# Draws the marked cells of a layout picture as outlined boxes, and marked regions as coloured
# outlines, for KLayout:
# klayout -zz -rd source=A.png -rd marks=A.png.marks -rd target=B.png -r scripts/mark_picture.py
import sys

import pya

image = pya.QImage(source)
if image.isNull():
    sys.exit(f"mark_picture: cannot read {source}")
die = None
cells = []
regions = []
for line in open(marks):
    fields = line.split()
    if fields and fields[0] == "die" and len(fields) == 5:
        die = [float(value) for value in fields[1:]]
    elif fields and fields[0] == "cell" and len(fields) == 5:
        cells.append([float(value) for value in fields[1:]])
    elif fields and fields[0] == "region" and len(fields) == 6:
        regions.append((fields[1], [float(value) for value in fields[2:]]))
    else:
        sys.exit(f"mark_picture: cannot read '{line.strip()}' in {marks}")
if die is None or not (cells or regions):
    sys.exit(f"mark_picture: {marks} gives no die or nothing to mark")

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

# Regions as outlines, coloured by kind, since the headless viewer has no fonts for their names
colours = {"queue-channel": (0, 230, 255), "north-strip": (255, 0, 255), "above-queue": (255, 140, 0),
           "above-base": (0, 255, 0)}
for name, (x0, y0, x1, y1) in regions:
    red, green, blue = (255, 220, 0) if name.startswith("lane-") else colours.get(name, (255, 255, 255))
    pen = pya.QPen(pya.QColor(red, green, blue))
    pen.setWidth(max(2, int(0.6 * scale_x)))
    painter.setPen(pen)
    left = (x0 - die[0]) * scale_x
    right = (x1 - die[0]) * scale_x
    top = (die[3] - y1) * scale_y
    bottom = (die[3] - y0) * scale_y
    painter.drawRect(pya.QRect(int(left), int(top), max(1, int(right - left)), max(1, int(bottom - top))))
painter.end()
if not image.save(target):
    sys.exit(f"mark_picture: cannot write {target}")
print(f"mark_picture: {len(cells)} cells and {len(regions)} regions marked in {target}")
