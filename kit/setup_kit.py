#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# setup_kit.py  Technology set-up generated from the installed PDK
# ----------------------------------------------------------------------------

import argparse
import hashlib
import os
import re
import sys
from pathlib import Path

PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))

PLATFORM = "sky130hd"
CELL_LIBRARY = PDK_ROOT / "sky130A/libs.ref/sky130_fd_sc_hd/lib"
SLOW_CORNER = "ss_100C_1v60"
FAST_CORNER = "ff_n40C_1v95"
TYPICAL_CORNER = "tt_025C_1v80"

SRAM = "sky130_sram_1kbyte_1rw1r_32x256_8"
SRAM_LIBRARY = PDK_ROOT / "sky130A/libs.ref/sky130_sram_macros"
SRAM_ANTENNA = "ANTENNAGATEAREA 0.06 ;"
SRAM_INPUT_PINS = 57
SRAM_PIN_SLEW_LIMIT = re.compile(r"^\s*max_transition\s*:\s*0\.04\s*;\s*\n", re.MULTILINE)
# The macro view's default transition limit, which OpenSTA applies to output
# pins alone, and the signal input pins (clocks aside) that release 2.2's
# copy of the view holds to it.
SRAM_DEFAULT_SLEW = re.compile(r"^\s*default_max_transition\s*:\s*([0-9.]+)\s*;", re.MULTILINE)
SRAM_SIGNAL_INPUTS = ("din0", "addr0", "wmask0", "csb0", "web0", "addr1", "csb1")

# The memory release withdraws the 512x32 macro (sky130_sram_2kbyte_1rw1r_32x512_8).
WITHDRAWN_SHAPE = re.compile(rb"32x512|512x32", re.IGNORECASE)

MANIFEST = "kit.sha256"


# ----------------------------------------------------------------------------
# Writing
# ----------------------------------------------------------------------------

def write_if_changed(path, data, written):
    """Write data to path unless the file already holds it, so make sees no change."""
    path.parent.mkdir(parents=True, exist_ok=True)
    if not (path.is_file() and not path.is_symlink() and path.read_bytes() == data):
        if path.is_symlink():
            path.unlink()
        temporary = path.with_name(path.name + ".partial")
        temporary.write_bytes(data)
        temporary.replace(path)
    written[path] = hashlib.sha256(data).hexdigest()


def copy_tree(source, target, written):
    for item in sorted(source.rglob("*")):
        if item.is_dir():
            continue
        write_if_changed(target / item.relative_to(source), item.read_bytes(), written)


# ----------------------------------------------------------------------------
# SRAM views
# ----------------------------------------------------------------------------

def sram_lef(text):
    lines = text.splitlines(keepends=True)
    result = []
    pin = None
    added = 0
    for line in lines:
        words = line.split()
        if words[:1] == ["PIN"]:
            pin = words[1]
        elif words[:1] == ["END"] and pin is not None and words[1:2] == [pin]:
            pin = None
        if "ANTENNA" in line and pin is not None:
            raise SystemExit(f"setup_kit: {SRAM}.lef already has antenna values (pin {pin}); the edit would repeat them")
        result.append(line)
        if pin is not None and words[:3] == ["DIRECTION", "INPUT", ";"]:
            indent = line[: len(line) - len(line.lstrip())]
            result.append(f"{indent}{SRAM_ANTENNA}\n")
            added += 1
    if added != SRAM_INPUT_PINS:
        raise SystemExit(f"setup_kit: {SRAM}.lef has {added} input pins, expected {SRAM_INPUT_PINS}")
    return "".join(result)


def sram_liberty(text):
    # The 0.04 ns limit on address and mask pins is met by no cell, and stops
    # the flow's repair at the slow corner. Without it the timer holds the
    # macro's input pins only to the SDC's design limit.
    result, removed = SRAM_PIN_SLEW_LIMIT.subn("", text)
    if removed == 0:
        raise SystemExit(f"setup_kit: no 0.04 ns max_transition found in the {SRAM} Liberty")
    return result


def sram_liberty_input_limit(text):
    # Release 2.2's copy: every signal input bus and pin of the macro carries
    # the view's default limit as a pin limit of its own, which the timer
    # applies to input pins, in repair and in sign-off alike.
    match = SRAM_DEFAULT_SLEW.search(text)
    if match is None:
        raise SystemExit(f"setup_kit: no default_max_transition in the {SRAM} Liberty")
    limit = match.group(1)
    result = []
    group = None
    added = []
    for line in sram_liberty(text).splitlines(keepends=True):
        header = re.match(r"^\s*(bus|pin)\s*\(\s*(\w+)\s*\)\s*\{", line)
        if header and header.group(2) in SRAM_SIGNAL_INPUTS:
            group = header.group(2)
        elif header:
            group = None
        if "max_transition" in line and group is not None and "default" not in line:
            raise SystemExit(f"setup_kit: {group} of the {SRAM} Liberty already has a limit")
        result.append(line)
        if group is not None and re.match(r"^\s*direction\s*:\s*input\s*;", line):
            indent = line[: len(line) - len(line.lstrip())]
            result.append(f"{indent}max_transition : {limit} ;\n")
            added.append(group)
            group = None
    if sorted(added) != sorted(SRAM_SIGNAL_INPUTS):
        raise SystemExit(f"setup_kit: limits added to {added} of the {SRAM} Liberty, expected {list(SRAM_SIGNAL_INPUTS)}")
    return "".join(result)


# ----------------------------------------------------------------------------
# Make include
# ----------------------------------------------------------------------------

def dont_use_cells(config):
    text = config.read_text().replace("\\\n", " ")
    cells = []
    for match in re.finditer(r"^export\s+DONT_USE_CELLS\s*\+?=(.*)$", text, re.MULTILINE):
        cells += match.group(1).split()
    if not cells:
        raise SystemExit(f"setup_kit: no DONT_USE_CELLS in {config}")
    return cells


def make_include(dont_use):
    rows = [
        ("KIT_PLATFORM_DIR", f"$(KIT_DIR)/platform/{PLATFORM}"),
        ("KIT_TECH_LEF", "$(KIT_PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef"),
        ("KIT_CELL_LEF", "$(KIT_PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef"),
        ("KIT_CELL_GDS", "$(KIT_PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds"),
        ("KIT_LIB_SLOW", f"$(KIT_PLATFORM_DIR)/lib/sky130_fd_sc_hd__{SLOW_CORNER}.lib"),
        ("KIT_LIB_FAST", f"$(KIT_PLATFORM_DIR)/lib/sky130_fd_sc_hd__{FAST_CORNER}.lib"),
        ("KIT_LIB_TYPICAL", f"$(KIT_PLATFORM_DIR)/lib/sky130_fd_sc_hd__{TYPICAL_CORNER}.lib"),
        ("KIT_SRAM", SRAM),
        ("KIT_SRAM_LEF", f"$(KIT_DIR)/sram/{SRAM}.lef"),
        ("KIT_SRAM_LIB", f"$(KIT_DIR)/sram/{SRAM}_TT_1p8V_25C.lib"),
        ("KIT_SRAM_LIB_INPUT_LIMIT", f"$(KIT_DIR)/sram_input_limit/{SRAM}_TT_1p8V_25C.lib"),
        ("KIT_SRAM_GDS", f"$(KIT_DIR)/sram/{SRAM}.gds"),
        ("KIT_SRAM_MODEL", f"$(KIT_DIR)/sram/{SRAM}.v"),
        ("KIT_SRAM_NETLIST", f"$(KIT_DIR)/sram/{SRAM}.spice"),
    ]
    width = max(len(name) for name, _ in rows)
    lines = [
        "# " + "-" * 76,
        "# kit.mk  Kit paths, generated by kit/setup_kit.py",
        "# " + "-" * 76,
        "",
        "KIT_DIR".ljust(width) + " := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))",
    ]
    lines += [f"{name.ljust(width)} := {value}" for name, value in rows]
    lines += ["", "KIT_DONT_USE_CELLS := \\"]
    lines += [f"    {cell} \\" for cell in dont_use[:-1]] + [f"    {dont_use[-1]}", ""]
    return "\n".join(lines)


# ----------------------------------------------------------------------------
# Withdrawn shape check
# ----------------------------------------------------------------------------

def withdrawn_views(folder):
    """Every file name, link or content in folder that names the 512x32 macro."""
    found = []
    for path in sorted(folder.rglob("*")):
        shown = path.relative_to(folder)
        if WITHDRAWN_SHAPE.search(str(shown).encode()):
            found.append(f"{shown}: its name")
        if path.is_symlink():
            if WITHDRAWN_SHAPE.search(os.readlink(path).encode()):
                found.append(f"{shown}: link to {os.readlink(path)}")
            continue
        if path.is_file():
            with path.open("rb") as handle:
                tail = b""
                offset = 0
                while chunk := handle.read(1 << 22):
                    match = WITHDRAWN_SHAPE.search(tail + chunk)
                    if match:
                        found.append(f"{shown}: contents at byte {offset - len(tail) + match.start()}")
                        break
                    tail = chunk[-16:]
                    offset += len(chunk)
    return found


def check(folder):
    if not (folder / MANIFEST).is_file():
        print(f"FAIL: {folder} holds no {MANIFEST}: no kit to check")
        return 1
    found = withdrawn_views(folder)
    for line in found:
        print(f"  {folder}/{line}")
    if found:
        print(f"FAIL: {folder} holds {len(found)} reference(s) to the withdrawn 512x32 SRAM (32x512)")
        return 1
    count = sum(1 for path in folder.rglob("*") if path.is_file())
    print(f"PASS: no 512x32 SRAM view among {count} files of {folder}")
    return 0


# ----------------------------------------------------------------------------
# Set-up
# ----------------------------------------------------------------------------

def setup(folder):
    written = {}
    platform_source = FLOW_HOME / "platforms" / PLATFORM
    platform = folder / "platform" / PLATFORM

    # Platform copy, links resolved
    copy_tree(platform_source, platform, written)

    # Corner Liberty
    for corner in (SLOW_CORNER, FAST_CORNER):
        name = f"sky130_fd_sc_hd__{corner}.lib"
        write_if_changed(platform / "lib" / name, (CELL_LIBRARY / name).read_bytes(), written)

    # SRAM views
    sram = folder / "sram"
    lef = (SRAM_LIBRARY / "lef" / f"{SRAM}.lef").read_text()
    write_if_changed(sram / f"{SRAM}.lef", sram_lef(lef).encode(), written)
    liberty = (SRAM_LIBRARY / "lib" / f"{SRAM}_TT_1p8V_25C.lib").read_text()
    write_if_changed(sram / f"{SRAM}_TT_1p8V_25C.lib", sram_liberty(liberty).encode(), written)
    write_if_changed(folder / "sram_input_limit" / f"{SRAM}_TT_1p8V_25C.lib",
                     sram_liberty_input_limit(liberty).encode(), written)
    for kind, suffix in (("gds", "gds"), ("verilog", "v"), ("spice", "spice")):
        source = SRAM_LIBRARY / kind / f"{SRAM}.{suffix}"
        write_if_changed(sram / f"{SRAM}.{suffix}", source.read_bytes(), written)

    # Make include
    include = make_include(dont_use_cells(platform_source / "config.mk"))
    write_if_changed(folder / "kit.mk", include.encode(), written)

    # Manifest
    lines = [f"{digest}  {path.relative_to(folder)}" for path, digest in sorted(written.items())]
    write_if_changed(folder / MANIFEST, ("\n".join(lines) + "\n").encode(), {})
    known = set(written) | {folder / MANIFEST}
    for path in sorted(folder.rglob("*")):
        if path.is_file() and path not in known:
            print(f"setup_kit: warning: {path} was not written by this script", file=sys.stderr)
    print(f"setup_kit: {len(written)} files in {folder}")
    return check(folder)


def main():
    parser = argparse.ArgumentParser(description="Generate the technology set-up, or check one for the 512x32 SRAM.")
    parser.add_argument("--out", default="build/kit", help="kit folder to write (default build/kit)")
    parser.add_argument("--check", metavar="DIR", help="only check DIR for a 512x32 SRAM view")
    arguments = parser.parse_args()
    if arguments.check:
        return check(Path(arguments.check))
    return setup(Path(arguments.out))


if __name__ == "__main__":
    sys.exit(main())
