#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# compare_gds_layers.py  Layers whose shapes differ between two GDS files
# ----------------------------------------------------------------------------

import argparse
import re
import sys
import time
from collections import Counter
from pathlib import Path

import klayout.db as db

# The wiring stack of sky130A. Every other layer of the layer names file,
# and every layer that it does not name, is a base layer.
WIRING = ("li1", "mcon", "met1", "via", "met2", "via2", "met3", "via3", "met4", "via4", "met5")


class InputError(Exception):
    pass


# ----------------------------------------------------------------------------
# Layer names
# ----------------------------------------------------------------------------
# KLayout layer properties: <name>met1.drawing - 68/20</name> with the layer
# and datatype in <source>68/20@1</source>
def read_layer_names(path):
    text = Path(path).read_text()
    names = {}
    for block in re.findall(r"<properties>(.*?)</properties>", text, re.S):
        name = re.search(r"<name>\s*([^<\s]+)", block)
        source = re.search(r"<source>\s*(\d+)/(\d+)@", block)
        if name and source:
            names[(int(source.group(1)), int(source.group(2)))] = name.group(1)
    if not names:
        raise InputError(f"no layer names in {path}")
    return names


def frozen_layers(spec, names, keys):
    frozen = set()
    for item in (word.strip() for word in spec.split(",") if word.strip()):
        number = re.fullmatch(r"(\d+)/(\d+)", item)
        if number:
            frozen.add((int(number.group(1)), int(number.group(2))))
        elif item == "base":
            frozen |= {key for key in set(names) | keys if names.get(key, "").split(".")[0] not in WIRING}
        else:
            matched = {key for key, name in names.items() if name == item or name.split(".")[0] == item}
            if not matched:
                raise InputError(f"no layer named {item} in the layer names")
            frozen |= matched
    return frozen


# ----------------------------------------------------------------------------
# Layout content
# ----------------------------------------------------------------------------
class Side:
    def __init__(self, path):
        self.path = path
        self.layout = db.Layout()
        self.layout.read(str(path))
        tops = self.layout.top_cells()
        if len(tops) != 1:
            raise InputError(f"{path} has {len(tops)} top cells")
        self.top = tops[0]
        self.layers = {}
        for index in self.layout.layer_indexes():
            info = self.layout.get_info(index)
            self.layers[(info.layer, info.datatype)] = index
        self.names = {cell.cell_index(): cell.name for cell in self.layout.each_cell()}
        self.counts = {}

    def shapes(self, cell, key):
        index = self.layers.get(key)
        return Counter() if index is None else Counter(str(shape) for shape in cell.shapes(index).each())

    def instances(self, cell):
        found = Counter()
        for instance in cell.each_inst():
            array = instance.cell_inst
            key = (self.names[array.cell_index], str(array.cplx_trans))
            if array.is_regular_array():
                key += (str(array.a), str(array.b), array.na, array.nb)
            found[key] += 1
        return found

    # Shapes of a cell and all below it, per layer
    def flat_counts(self, name):
        if name not in self.counts:
            cell = self.layout.cell(name)
            self.counts[name] = Counter()
            for key, index in self.layers.items():
                count = 0
                iterator = cell.begin_shapes_rec(index)
                while not iterator.at_end():
                    count += 1
                    iterator.next()
                if count:
                    self.counts[name][key] = count
        return self.counts[name]


def instance_shapes(side, instances):
    total = Counter()
    for key, count in instances.items():
        repeat = key[4] * key[5] if len(key) > 2 else 1
        for layer, shapes in side.flat_counts(key[0]).items():
            total[layer] += shapes * count * repeat
    return total


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
def compare(old, new):
    keys = set(old.layers) | set(new.layers)
    only_old, only_new = Counter(), Counter()
    sources = {}

    def note(key, source):
        sources.setdefault(key, set()).add(source)

    # Top cell's own shapes
    for key in keys:
        before, after = old.shapes(old.top, key), new.shapes(new.top, key)
        removed, added = sum((before - after).values()), sum((after - before).values())
        if removed or added:
            only_old[key] += removed
            only_new[key] += added
            note(key, "top shapes")

    # Instances, each counted as the shapes that it brings
    def compare_instances(cell_old, cell_new, source):
        before, after = old.instances(cell_old), new.instances(cell_new)
        removed, added = before - after, after - before
        for key, count in instance_shapes(old, removed).items():
            only_old[key] += count
            note(key, source)
        for key, count in instance_shapes(new, added).items():
            only_new[key] += count
            note(key, source)
        return sum(removed.values()), sum(added.values())

    instance_change = compare_instances(old.top, new.top, "top instances")

    # Cell definitions, each counted once
    names_old = {cell.name for cell in old.layout.each_cell()} - {old.top.name}
    names_new = {cell.name for cell in new.layout.each_cell()} - {new.top.name}
    changed_cells = []
    for name in sorted(names_old & names_new):
        cell_old, cell_new = old.layout.cell(name), new.layout.cell(name)
        differs = compare_instances(cell_old, cell_new, "cell definitions") != (0, 0)
        for key in keys:
            shapes_old, shapes_new = old.shapes(cell_old, key), new.shapes(cell_new, key)
            if shapes_old != shapes_new:
                only_old[key] += sum((shapes_old - shapes_new).values())
                only_new[key] += sum((shapes_new - shapes_old).values())
                note(key, "cell definitions")
                differs = True
        if differs:
            changed_cells.append(name)
    return {
        "only_old": only_old, "only_new": only_new, "sources": sources,
        "instances": instance_change, "changed_cells": changed_cells,
        "cells_old": sorted(names_old - names_new), "cells_new": sorted(names_new - names_old),
    }


def plural(count, one, many):
    return f"{count} {one if count == 1 else many}"


def some(names, count=4):
    text = ", ".join(names[:count])
    return text + (f" and {len(names) - count} more" if len(names) > count else "")


def main():
    parser = argparse.ArgumentParser(description="List the GDS layers whose shapes differ between two layouts.")
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--layer-names", required=True, help="KLayout layer properties (.lyp) of the kit")
    parser.add_argument("--frozen", required=True,
                        help="layers that must not change: names (met5), name.purpose (met5.drawing), "
                             "layer/datatype (72/20) or base, comma separated")
    args = parser.parse_args()

    start = time.time()
    try:
        names = read_layer_names(args.layer_names)
        old, new = Side(args.old), Side(args.new)
        frozen = frozen_layers(args.frozen, names, set(old.layers) | set(new.layers))
    except (InputError, OSError, RuntimeError) as error:
        print(f"FAIL compare_gds_layers: {error}")
        return 1
    print(f"compare_gds_layers: old {args.old} (top {old.top.name}), new {args.new} (top {new.top.name})")
    if old.top.name != new.top.name:
        print(f"compare_gds_layers: the top cells differ in name")

    result = compare(old, new)
    only_old, only_new = result["only_old"], result["only_new"]
    differing = sorted(set(only_old) | set(only_new))

    # Table
    print(f"{'layer':9s} {'name':20s} {'frozen':6s} {'old only':>10s} {'new only':>10s}   where")
    for key in differing:
        print(f"{key[0]:>4d}/{key[1]:<4d} {names.get(key, ''):20s} {'yes' if key in frozen else '':6s} "
              f"{only_old[key]:10d} {only_new[key]:10d}   {', '.join(sorted(result['sources'][key]))}")
    if not differing:
        print("(no layer differs)")
    removed, added = result["instances"]
    print(f"top instances only in the old {removed}, only in the new {added}; "
          f"cell definitions that differ {len(result['changed_cells'])}"
          + (f" ({some(result['changed_cells'])})" if result["changed_cells"] else "")
          + f"; cells only in the old {len(result['cells_old'])}, only in the new {len(result['cells_new'])}"
          + f"; {time.time() - start:.0f} s")

    # A metal-only change draws no cell anew, whatever its layers.
    broken = [key for key in differing if key in frozen]
    drawn = frozen & (set(old.layers) | set(new.layers))
    frozen_text = args.frozen.replace(",", ", ")
    redrawn = result["changed_cells"] + result["cells_old"] + result["cells_new"]
    if broken or redrawn:
        print("FAIL compare_gds_layers: " + "; ".join(part for part in (
            f"{plural(len(broken), 'frozen layer differs', 'frozen layers differ')}: "
            + ", ".join(f"{key[0]}/{key[1]} {names.get(key, '')}".strip() for key in broken)
            + f" (frozen: {frozen_text})" if broken else "",
            f"{plural(len(redrawn), 'cell definition differs', 'cell definitions differ')} or stands in one "
            f"layout alone: {some(redrawn)}" if redrawn else "") if part))
        return 1
    print(f"PASS compare_gds_layers: {plural(len(differing), 'layer differs', 'layers differ')}, none of the "
          f"{len(drawn)} frozen layers that the layouts hold ({frozen_text}), and no cell definition")
    return 0


if __name__ == "__main__":
    sys.exit(main())
