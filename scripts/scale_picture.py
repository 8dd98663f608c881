# Scales a PNG to a given height, for KLayout: klayout -zz -rd source=A -rd target=B -rd height=N -r scripts/scale_picture.py
import sys

import pya

image = pya.QImage(source)
if image.isNull():
    sys.exit(f"scale_picture: cannot read {source}")
small = image.scaledToHeight(int(height), pya.Qt.SmoothTransformation)
if not small.save(target):
    sys.exit(f"scale_picture: cannot write {target}")
print(f"scale_picture: {target}, {small.width()} x {small.height()}")
