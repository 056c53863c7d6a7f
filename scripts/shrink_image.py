# klayout -b -r scripts/shrink_image.py -rd src=IN.png -rd dst=OUT.png [-rd width=1600]:
# a layout picture scaled down for the run records
import pya

width = int(globals().get("width", 1600))
image = pya.QImage(src)
if image.isNull():
    raise RuntimeError(f"cannot read {src}")
if not image.scaledToWidth(width, pya.Qt.SmoothTransformation).save(dst):
    raise RuntimeError(f"cannot write {dst}")
