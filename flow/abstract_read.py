# ----------------------------------------------------------------------------
# abstract_read.py  Abstract LEF read back by OpenROAD or KLayout
# ----------------------------------------------------------------------------
# Runs in openroad -python or klayout -b -r, with READ_WITH naming which.

import os
import re
import sys

tech_lef = os.environ["READ_TECH_LEF"]
lef = os.environ["READ_LEF"]
macro = os.environ["READ_MACRO"]
reader = os.environ["READ_WITH"]


def fail(message):
    print(f"abstract_read: {reader} {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# OpenROAD
# ----------------------------------------------------------------------------
# An obstruction on a layer that the technology lacks makes the reader drop
# the rest of the section, with a warning only, so zero obstructions fail.
def read_openroad():
    from openroad import Tech

    tech = Tech()
    tech.readLef(tech_lef)
    tech.readLef(lef)
    master = tech.getDB().findMaster(macro)
    if master is None:
        fail(f"finds no macro {macro} in {lef}")

    dbu = tech.getDB().getTech().getDbUnitsPerMicron()
    obstructions = {}
    for box in master.getObstructions():
        name = box.getTechLayer().getName()
        obstructions[name] = obstructions.get(name, 0) + 1
    shapes = sum(len(mpin.getGeometry()) for mterm in master.getMTerms() for mpin in mterm.getMPins())
    gates = sum(1 for mterm in master.getMTerms()
                if mterm.hasDefaultAntennaModel() and mterm.getDefaultAntennaModel().getGateArea())
    diffs = sum(1 for mterm in master.getMTerms() if mterm.getDiffArea())

    listed = " ".join(f"{name}:{count}" for name, count in obstructions.items())
    print(f"abstract_read: openroad {macro} {master.getWidth() / dbu:.2f} x {master.getHeight() / dbu:.2f} um, "
          f"{len(master.getMTerms())} pins, {shapes} pin shapes, obstructions {listed}")
    print(f"abstract_read: openroad antenna areas on {gates} pins with gate area and {diffs} with diffusion area")
    if not obstructions:
        fail(f"finds no obstruction in {macro}")


# ----------------------------------------------------------------------------
# KLayout
# ----------------------------------------------------------------------------
# KLayout makes a new layer for any name that the technology lacks, silently,
# so every layer is held against the technology LEF.
def read_klayout():
    import klayout.db as db

    layout = db.Layout()
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = [tech_lef]
    options.lefdef_config = config
    layout.read(lef, options)
    cell = layout.cell(macro)
    if cell is None:
        fail(f"finds no macro {macro} in {lef}")

    known = set(re.findall(r"^LAYER\s+(\S+)", open(tech_lef).read(), flags=re.M)) | {"OUTLINE"}
    counts = {}
    for index in layout.layer_indexes():
        count = cell.shapes(index).size()
        if count:
            counts[layout.get_info(index).name] = count
    unknown = sorted(name for name in counts if name.split(".")[0] not in known)

    box = cell.dbbox()
    listed = " ".join(f"{name}:{count}" for name, count in sorted(counts.items()) if not name.endswith(".LABEL"))
    print(f"abstract_read: klayout {macro} {box.width():.2f} x {box.height():.2f} um, {listed}")
    if unknown:
        fail(f"finds layers outside the technology LEF: {' '.join(unknown)}")


{"openroad": read_openroad, "klayout": read_klayout}[reader]()
