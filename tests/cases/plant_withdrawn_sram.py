#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# plant_withdrawn_sram.py  Puts a 512x32 SRAM view into a kit folder
# ----------------------------------------------------------------------------

import argparse
import os
import shutil
import sys
from pathlib import Path

WITHDRAWN = "sky130_sram_2kbyte_1rw1r_32x512_8"
SOURCE = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A/libs.ref/sky130_sram_macros/lef" / f"{WITHDRAWN}.lef"

parser = argparse.ArgumentParser(description="Plant the withdrawn 512x32 SRAM in a generated kit.")
parser.add_argument("kit", help="kit folder, such as build/kit")
parser.add_argument("--form", choices=["file", "reference"], default="file",
                    help="copy the macro's LEF into the kit, or name it in kit.mk")
arguments = parser.parse_args()
kit = Path(arguments.kit)

if not (kit / "kit.mk").is_file():
    sys.exit(f"plant_withdrawn_sram: {kit} holds no kit.mk")

if arguments.form == "file":
    target = kit / "sram" / SOURCE.name
    shutil.copyfile(SOURCE, target)
else:
    target = kit / "kit.mk"
    with target.open("a") as handle:
        handle.write(f"KIT_SRAM_LEF += {SOURCE}\n")

print(f"plant_withdrawn_sram: {arguments.form} planted in {target}")
