# ----------------------------------------------------------------------------
# gds_pins.py  Pin shapes of the top cell copied to drawing
# ----------------------------------------------------------------------------

# The stream-out writes the block's pins on datatype 16 only. A top cell's
# wires stop short of a pin that has no drawing shape, so each pin shape of
# the top cell is copied to datatype 20 of its layer. Shapes of the SRAMs and
# cells are left as they are. Run with: klayout -b -r gds_pins.py -rd gds=FILE

import sys

import klayout.db as db

PIN_DATATYPE = 16
DRAWING_DATATYPE = 20
METALS = {67: "li1", 68: "met1", 69: "met2", 70: "met3", 71: "met4", 72: "met5"}

layout = db.Layout()
layout.read(gds)  # noqa: F821 (set by -rd)
top = layout.top_cell()

copied = {}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != PIN_DATATYPE or info.layer not in METALS:
        continue
    target = layout.layer(info.layer, DRAWING_DATATYPE)
    drawn = db.Region(top.shapes(target))
    pins = db.Region(top.shapes(index))
    missing = pins - drawn
    top.shapes(target).insert(missing)
    copied[METALS[info.layer]] = (pins.count(), missing.count())

if not copied:
    sys.exit("gds_pins: no pin shapes on datatype 16 in " + top.name)

layout.write(gds)  # noqa: F821
for name, (pins, added) in sorted(copied.items()):
    print("gds_pins: %s %d pin shapes, %d copied to datatype %d" % (name, pins, added, DRAWING_DATATYPE))
