# ----------------------------------------------------------------------------
# abstract_lef.py  LEF reader of the abstract checks
# ----------------------------------------------------------------------------

from decimal import Decimal, InvalidOperation
from pathlib import Path

SECTIONS = {"MACRO", "PIN", "PORT", "OBS", "UNITS"}
HEADER   = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"}


class LefError(Exception):
    pass


# ----------------------------------------------------------------------------
# Statements
# ----------------------------------------------------------------------------
# Statements end in ';', sections open with their keyword and close with END,
# and END carries a name except after PORT and OBS.
def tokens(text):
    for line in text.splitlines():
        line = line.split("#", 1)[0]
        for token in line.replace(";", " ; ").split():
            yield token


def statements(text):
    stream = tokens(text)
    stack = []
    for token in stream:
        if token == "END":
            if not stack:
                name = next(stream, None)
                if name != "LIBRARY":
                    raise LefError(f"END {name} outside any section")
                return
            section, name = stack.pop()
            if section not in ("PORT", "OBS"):
                closing = next(stream, None)
                if closing != name:
                    raise LefError(f"END {closing} closes {section} {name}")
            yield ("END", section, name)
            continue
        if token in SECTIONS:
            name = token if token in ("PORT", "OBS", "UNITS") else next(stream, None)
            stack.append((token, name))
            yield ("BEGIN", token, name)
            continue
        words = [token]
        for word in stream:
            if word == ";":
                break
            words.append(word)
        else:
            raise LefError(f"statement {' '.join(words)} has no ';'")
        yield ("STATEMENT", stack[-1][0] if stack else "", words)
    raise LefError("no END LIBRARY")


# ----------------------------------------------------------------------------
# Coordinates
# ----------------------------------------------------------------------------
# Coordinates are rounded to database units. The strict reader refuses a
# MASK and any value off the database grid, which rounding would hide.
def numbers(words, dbu, strict=False):
    values = words[1:]
    if values and values[0] == "MASK":
        if strict:
            raise LefError(f"{' '.join(words)}: MASK is not compared")
        values = values[2:]
    try:
        scaled = [round(float(value) * dbu) for value in values]
    except ValueError:
        raise LefError(f"{' '.join(words)}: coordinates expected")
    if strict:
        for value, rounded in zip(values, scaled):
            try:
                exact = Decimal(value) * dbu
            except InvalidOperation:
                raise LefError(f"{' '.join(words)}: coordinates expected")
            if exact != rounded:
                raise LefError(f"{' '.join(words)}: {value} is off the grid of {dbu} units per micron")
    return scaled


def microns(value, dbu):
    return f"{value / dbu:.2f}"


# ----------------------------------------------------------------------------
# Reader
# ----------------------------------------------------------------------------
# A strict read also fails on a statement that the abstract checks would
# otherwise pass over: an unknown header line, a repeated pin or attribute,
# a LAYER with rules, or a section missing.
def read_lef(path, strict=False):
    macro = {"pins": {}, "obstructions": [], "dbu": 1000, "header": [], "attributes": [], "sections": set()}
    pin = None
    port = None
    layer = None
    for kind, section, value in statements(Path(path).read_text()):
        if kind == "BEGIN":
            macro["sections"].add(section)
            if section == "MACRO":
                if "name" in macro:
                    raise LefError(f"second macro {value}")
                macro["name"] = value
            elif section == "PIN":
                if strict and value in macro["pins"]:
                    raise LefError(f"second PIN {value}")
                pin = macro["pins"].setdefault(value, {"name": value, "shapes": [], "antenna": [],
                                                       "antenna_lines": [], "attributes": {}, "ports": []})
            elif section == "PORT":
                port = {"class": None, "shapes": []}
                pin["ports"].append(port)
            layer = None
            continue
        if kind == "END":
            if section == "PIN":
                pin = None
            elif section == "PORT":
                port = None
            continue

        words = value
        keyword = words[0]
        if section == "UNITS" and keyword == "DATABASE":
            if strict and (len(words) != 3 or words[1] != "MICRONS" or not words[2].isdigit()):
                raise LefError(f"UNITS {' '.join(words)}")
            if strict and "MACRO" in macro["sections"]:
                raise LefError("UNITS after the MACRO")
            macro["dbu"] = int(float(words[2]))
            macro["header"].append(words)
        elif section in ("", "UNITS"):
            if strict and section == "" and keyword not in HEADER:
                raise LefError(f"unexpected statement outside the MACRO: {' '.join(words)}")
            macro["header"].append(words)
            continue
        elif section == "MACRO" and keyword == "SIZE":
            if len(words) != 4 or words[2] != "BY":
                raise LefError(f"SIZE {' '.join(words[1:])}")
            if strict and "size" in macro:
                raise LefError("second SIZE")
            if strict:
                numbers(["SIZE", words[1], words[3]], macro["dbu"], strict)
            macro["size"] = (round(float(words[1]) * macro["dbu"]), round(float(words[3]) * macro["dbu"]))
        elif section == "MACRO" and keyword in ("CLASS", "FOREIGN", "ORIGIN", "SYMMETRY", "SITE", "PROPERTY"):
            if strict and keyword != "PROPERTY" and any(seen[0] == keyword for seen in macro["attributes"]):
                raise LefError(f"second {keyword}")
            macro["attributes"].append(words)
        elif section == "PIN" and keyword in ("DIRECTION", "USE", "SHAPE"):
            lengths = (2, 3) if keyword == "DIRECTION" else (2,)
            if strict and (keyword in pin["attributes"] or len(words) not in lengths):
                raise LefError(f"PIN {pin['name']}: {' '.join(words)}")
            pin[keyword.lower()] = words[1]
            pin["attributes"][keyword] = " ".join(words[1:])
        elif section == "PIN" and keyword.startswith("ANTENNA"):
            pin["antenna"].append(keyword)
            pin["antenna_lines"].append(" ".join(words))
        elif section in ("PORT", "OBS") and keyword == "LAYER":
            if strict and len(words) != 2:
                raise LefError(f"{' '.join(words)}: layer rules are not compared")
            layer = words[1]
        elif section in ("PORT", "OBS") and keyword in ("RECT", "POLYGON"):
            if layer is None:
                raise LefError(f"{keyword} before any LAYER")
            points = numbers(words, macro["dbu"], strict)
            if keyword == "RECT":
                if len(points) != 4:
                    raise LefError(f"RECT with {len(points)} numbers")
                x1, y1, x2, y2 = points
                points = [x1, y1, x2, y1, x2, y2, x1, y2]
            if len(points) < 6 or len(points) % 2:
                raise LefError(f"POLYGON with {len(points)} numbers")
            polygon = list(zip(points[0::2], points[1::2]))
            if section == "PORT":
                pin["shapes"].append((layer, polygon))
                port["shapes"].append((layer, polygon))
            else:
                macro["obstructions"].append((layer, polygon))
        elif section == "PORT" and keyword == "CLASS":
            port["class"] = " ".join(words[1:])
        else:
            raise LefError(f"unexpected statement in {section}: {' '.join(words)}")
    if "size" not in macro:
        raise LefError("no MACRO with a SIZE")
    if strict and "UNITS" not in macro["sections"]:
        raise LefError("no UNITS section")
    return macro
