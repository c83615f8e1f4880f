# An indexed palette keeps the layout picture small enough for the documents.
import os

import pya

image = pya.QImage(os.environ["PICTURE_FULL"])
if image.isNull():
    raise SystemExit("no picture at " + os.environ["PICTURE_FULL"])
if not image.convertToFormat(pya.QImage.Format_Indexed8).save(os.environ["PICTURE_PNG"], "PNG"):
    raise SystemExit("could not write " + os.environ["PICTURE_PNG"])
