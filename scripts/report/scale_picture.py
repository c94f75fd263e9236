# ============================================================================
# scale_picture.py       smaller copy of a flow picture for the records
# ============================================================================

# klayout -zz -r scale_picture.py -rd source=X.png -rd target=Y.png [-rd width=1000]
import pya

width = int(globals().get("width", 1000))
image = pya.QImage(source)
if image.isNull():
    raise RuntimeError("scale_picture: cannot read " + source)
if not image.scaledToWidth(width, pya.Qt.SmoothTransformation).save(target):
    raise RuntimeError("scale_picture: cannot write " + target)
print("picture:", target)
