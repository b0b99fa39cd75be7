#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_spares.py  Spare-cell clusters of a placed or routed DEF
# ----------------------------------------------------------------------------

import argparse
import math
import re
import sys
from pathlib import Path

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
REACH_UM  = 200.0
SAMPLE_UM = 10.0
HALO_UM   = 10.0

CLUSTER = {
    "tie":   "sky130_fd_sc_hd__conb_1",
    "flop0": "sky130_fd_sc_hd__dfrtp_*",
    "mux0":  "sky130_fd_sc_hd__mux2_1",
    "inv0":  "sky130_fd_sc_hd__inv_2",
    "inv1":  "sky130_fd_sc_hd__inv_2",
    "buf0":  "sky130_fd_sc_hd__buf_2",
    "buf1":  "sky130_fd_sc_hd__buf_2",
    "nand0": "sky130_fd_sc_hd__nand2_1",
    "nor0":  "sky130_fd_sc_hd__nor2_1",
    "and0":  "sky130_fd_sc_hd__and2_1",
}
TIE_PINS = ("LO", "HI")

# A clocked spare flop takes its clock from a leaf of the core clock's tree
# and its reset from the tie cell's HI output.
CLOCK_PORT    = "clk_core"
CLOCK_PIN     = "CLK"
RESET_PIN     = "RESET_B"
TREE_CELL     = re.compile(r"__(buf|bufbuf|clkbuf|inv|clkinv|clkinvlp|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\d+s)_\d+$")
TREE_INVERTER = re.compile(r"__(clk)?inv")
CLOCK_GATE    = re.compile(r"__sdlclkp_\d+$")

# Uses in a list of taken spares, with the cluster roles that a use is held to
USES = {
    "flag":       ("flop0",),
    "scan_mux":   ("mux0",),
    "set_term":   None,
    "count_gate": None,
    "hold":       ("inv0", "inv1", "buf0", "buf1"),
    "relay":      ("inv0", "inv1", "buf0", "buf1"),
}

SPARE_CELL = re.compile(r"^spare_x(\d+)y(\d+)_(\w+)$")
SPARE_NET  = re.compile(r"^spare_x(\d+)y(\d+)_lo$")
HIGH_NET   = re.compile(r"^spare_x(\d+)y(\d+)_hi$")
SUPPLY_USE = ("POWER", "GROUND")


class InputError(Exception):
    pass


# ----------------------------------------------------------------------------
# LEF reader
# ----------------------------------------------------------------------------
# Sites, and the class, size and pins of each macro
def read_lef(path, sites, macros):
    macro = None
    pin = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split("#", 1)[0].replace(";", " ; ").split()
        if not words:
            continue
        key = words[0]
        if key == "SITE" and macro is None and len(words) == 2:
            site = words[1]
            sites[site] = None
            macro = ("SITE", site)
        elif key == "MACRO" and len(words) == 2:
            macro = ("MACRO", words[1])
            macros[words[1]] = {"class": "", "size": None, "pins": {}}
        elif key == "END" and macro is not None and words[1:2] == [macro[1]]:
            macro = None
        elif macro is None:
            continue
        elif key == "SIZE":
            try:
                size = (float(words[1]), float(words[3]))
            except (IndexError, ValueError):
                raise InputError(f"{path}:{number}: unreadable SIZE")
            if macro[0] == "SITE":
                sites[macro[1]] = size
            else:
                macros[macro[1]]["size"] = size
        elif macro[0] != "MACRO":
            continue
        elif key == "CLASS" and pin is None:
            macros[macro[1]]["class"] = " ".join(word for word in words[1:] if word != ";")
        elif key == "PIN" and len(words) == 2:
            pin = words[1]
            macros[macro[1]]["pins"][pin] = {"direction": "", "use": "SIGNAL"}
        elif key == "END" and pin is not None and words[1:2] == [pin]:
            pin = None
        elif key == "DIRECTION" and pin is not None:
            macros[macro[1]]["pins"][pin]["direction"] = words[1]
        elif key == "USE" and pin is not None:
            macros[macro[1]]["pins"][pin]["use"] = words[1]
    if macro is not None:
        raise InputError(f"{path}: {macro[0]} {macro[1]} has no END")


# ----------------------------------------------------------------------------
# DEF reader
# ----------------------------------------------------------------------------
def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}\b", text, re.M | re.S)
    if match is None:
        raise InputError(f"no {name} section")
    return [statement.split() for statement in match.group(1).split(";") if statement.strip()]


def read_def(path, sites):
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if units is None:
        raise InputError("no UNITS DISTANCE MICRONS")
    dbu = float(units.group(1))

    rows = []
    for match in re.finditer(r"^ROW (\S+) (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", text, re.M):
        name, site, x, y, orient, count_x, count_y, step_x, step_y = match.groups()
        if sites.get(site) is None:
            raise InputError(f"row {name} is of site {site}, which no LEF gives a size")
        width, height = sites[site]
        x, y = int(x) / dbu, int(y) / dbu
        rows.append((x, y, x + max(int(count_x) * int(step_x) / dbu, width),
                     y + max(int(count_y) * int(step_y) / dbu, height)))
    if not rows:
        raise InputError("no ROW statements")

    components = {}
    for words in section(text, "COMPONENTS"):
        if words[0] != "-" or len(words) < 3:
            raise InputError(f"unreadable component: {' '.join(words[:6])}")
        entry = {"master": words[2], "status": "UNPLACED", "at": None, "orient": "N"}
        for status in ("PLACED", "FIXED", "COVER"):
            if status in words:
                at = words.index(status)
                try:
                    entry.update(status=status, at=(int(words[at + 2]) / dbu, int(words[at + 3]) / dbu),
                                 orient=words[at + 5])
                except (IndexError, ValueError):
                    raise InputError(f"unreadable place of component {words[1]}")
        components[words[1]] = entry

    hard_blockages = []
    blockages = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    for statement in (blockages.group(1).split(";") if blockages else []):
        words = statement.split()
        if words[:2] != ["-", "PLACEMENT"] or "PARTIAL" in words or "SOFT" in words:
            continue
        numbers = [int(word) / dbu for word in words if re.fullmatch(r"-?\d+", word)]
        if len(numbers) != 4:
            raise InputError(f"unreadable placement blockage: {statement.strip()}")
        hard_blockages.append(tuple(numbers))

    nets = {}
    for words in section(text, "NETS"):
        if words[0] != "-" or len(words) < 2:
            raise InputError(f"unreadable net: {' '.join(words[:6])}")
        pins = []
        position = 2
        while position < len(words) and words[position] == "(":
            if position + 3 >= len(words) or words[position + 3] != ")":
                raise InputError(f"unreadable connection of net {words[1]}")
            pins.append((words[position + 1], words[position + 2]))
            position += 4
        nets[words[1]] = pins
    return {"rows": rows, "components": components, "blockages": hard_blockages, "nets": nets}


# ----------------------------------------------------------------------------
# Scan chain file
# ----------------------------------------------------------------------------
# chain INDEX CLOCK SCAN_IN SCAN_OUT LENGTH, then POSITION INSTANCE MASTER EDGE
def read_chains(path):
    chains = {}
    current = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "chain" and len(words) == 6 and words[1].isdigit() and words[5].isdigit():
            current = int(words[1])
            chains[current] = {"length": int(words[5]), "cells": []}
        elif current is not None and len(words) == 4 and words[0].isdigit() and words[3] in ("rise", "fall"):
            chains[current]["cells"].append(words[1].replace("\\", ""))
        else:
            raise InputError(f"{path}:{number}: unreadable line: {line.strip()}")
    if not chains:
        raise InputError(f"{path}: no chains")
    for index, chain in chains.items():
        if len(chain["cells"]) != chain["length"]:
            raise InputError(f"{path}: chain {index} lists {len(chain['cells'])} cells, its header {chain['length']}")
    return chains


# ----------------------------------------------------------------------------
# Used spares
# ----------------------------------------------------------------------------
# INSTANCE MASTER PORT USE, one spare cell a line
def read_used(path):
    used = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 4 or not words[2].isdigit() or words[3] not in USES:
            raise InputError(f"{path}:{number}: unreadable line: {line.strip()}")
        if words[0] in used:
            raise InputError(f"{path}:{number}: {words[0]} is listed twice")
        used[words[0]] = {"master": words[1], "port": int(words[2]), "use": words[3]}
    return used


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------
def cell_box(entry, macro):
    x, y = entry["at"]
    width, height = macro["size"]
    if entry["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def union_area(boxes):
    boxes = [box for box in boxes if box[2] > box[0] and box[3] > box[1]]
    xs = sorted({value for box in boxes for value in (box[0], box[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered, top = 0.0, None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def clip(box, limit):
    return (max(box[0], limit[0]), max(box[1], limit[1]), min(box[2], limit[2]), min(box[3], limit[3]))


# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The source of a clock pin's net, traced back through buffers and inverters:
# ("leaf", levels) where the core clock port is reached with the clock
# upright, otherwise a fault kind and its detail.
def clock_source(net, nets, pin_net, components, direction):
    levels, inverted = 0, False
    while levels <= 64:
        pins = nets.get(net, [])
        drivers = [(instance, pin) for instance, pin in pins
                   if instance != "PIN" and direction(instance, pin) == "OUTPUT"]
        ports = [pin for instance, pin in pins if instance == "PIN"]
        if not drivers:
            if CLOCK_PORT not in ports:
                return "off_tree", f"{net} has no driver" + (f" but port {', '.join(ports)}" if ports else "")
            if inverted:
                return "inverted", f"{net} carries {CLOCK_PORT} inverted"
            return "leaf", levels
        if len(drivers) > 1:
            return "off_tree", f"{net} has {len(drivers)} drivers"
        instance, pin = drivers[0]
        master = components[instance]["master"]
        if CLOCK_GATE.search(master):
            return "gated", f"{net} is behind the clock gate {instance}"
        if master == CLUSTER["tie"]:
            return "tied", f"{net} is tied by {instance}/{pin}"
        if not TREE_CELL.search(master):
            return "off_tree", f"{net} is driven by {instance}, a {master.replace('sky130_fd_sc_hd__', '')}"
        inverted ^= bool(TREE_INVERTER.search(master))
        net = pin_net.get((instance, "A"))
        if net is None:
            return "off_tree", f"{instance}/A is open"
        levels += 1
    return "off_tree", f"{net} is more than 64 levels below any port"


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
class Report:
    def __init__(self):
        self.failed = 0

    def __call__(self, passed, item, detail):
        self.failed += not passed
        print(f"{'PASS' if passed else 'FAIL'} {item}: {detail}")


def some(names, count=3):
    names = sorted(names)
    text = ", ".join(names[:count])
    return text + (f" and {len(names) - count} more" if len(names) > count else "")


def main():
    parser = argparse.ArgumentParser(description="Check the spare-cell clusters of a DEF.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="technology, cell and SRAM LEF")
    parser.add_argument("--chains", required=True, help="scan chain file of the layout")
    parser.add_argument("--reach", type=float, default=REACH_UM)
    parser.add_argument("--used", help="spare cells taken by a metal-only change (spares_used.txt)")
    parser.add_argument("--clocked-flops", action="store_true",
                        help="unused spare flops run on an ungated leaf of the core clock, reset held high")
    args = parser.parse_args()

    try:
        sites, macros = {}, {}
        for lef in args.lef:
            read_lef(lef, sites, macros)
        layout = read_def(args.def_file, sites)
        chains = read_chains(args.chains)
        used = read_used(args.used) if args.used else {}
    except (InputError, OSError, UnicodeDecodeError) as error:
        print(f"FAIL input: {error}")
        return 1

    components = layout["components"]
    nets = layout["nets"]
    unknown = sorted({entry["master"] for entry in components.values() if entry["master"] not in macros})
    if unknown:
        print(f"FAIL input: masters without LEF: {some(unknown)}")
        return 1

    report = Report()

    # Names and clusters
    clusters = {}
    misnamed = []
    for name, entry in components.items():
        if not name.startswith("spare_"):
            continue
        match = SPARE_CELL.match(name)
        if match is None or match.group(3) not in CLUSTER:
            misnamed.append(name)
            continue
        key = f"x{match.group(1)}y{match.group(2)}"
        clusters.setdefault(key, {})[match.group(3)] = name
    misnamed += [name for name in nets if name.startswith("spare_") and not SPARE_NET.match(name)
                 and not (args.clocked_flops and HIGH_NET.match(name))]
    report(not misnamed, "spare_names",
           f"{len(misnamed)} spare cells or nets off the pattern spare_x<column>y<row>_<role>, such as {some(misnamed)}"
           if misnamed else "every spare cell is spare_x<column>y<row>_<role>, every tie net spare_x<column>y<row>_lo"
           + (" or _hi" if args.clocked_flops else ""))

    spares = {name for cluster in clusters.values() for name in cluster.values()}
    incomplete = []
    wrong_master = []
    for key, cluster in sorted(clusters.items()):
        missing = [role for role in CLUSTER if role not in cluster]
        if missing:
            incomplete.append(f"{key} lacks {' '.join(missing)}")
        for role, name in cluster.items():
            master = components[name]["master"]
            pattern = CLUSTER[role]
            if not (master == pattern or (pattern.endswith("*") and master.startswith(pattern[:-1]))):
                wrong_master.append(f"{name} is {master}")
    report(bool(clusters) and not incomplete and not wrong_master, "clusters",
           "no spare cells" if not clusters else
           f"{len(clusters)} clusters of {len(CLUSTER)} cells" +
           (f"; incomplete: {some(incomplete)}" if incomplete else "") +
           (f"; wrong masters: {some(wrong_master)}" if wrong_master else ""))

    unplaced = [name for name in spares if components[name]["at"] is None]
    report(not unplaced, "spare_placed",
           f"{len(unplaced)} spare cells unplaced, such as {some(unplaced)}" if unplaced
           else f"{len(spares)} spare cells placed")

    # Used spares
    role_of = {name: role for cluster in clusters.values() for role, name in cluster.items()}
    if args.used:
        faults = []
        for name, entry in sorted(used.items()):
            roles = USES[entry["use"]]
            if name not in components:
                faults.append(f"{name} is not in the layout")
            elif name not in spares:
                faults.append(f"{name} is no spare cell")
            elif components[name]["master"] != entry["master"]:
                faults.append(f"{name} is a {components[name]['master']}, listed as {entry['master']}")
            elif roles and role_of[name] not in roles:
                faults.append(f"{name} is listed as {entry['use']}, which takes {' or '.join(roles)}")
        tally = {use: sum(entry["use"] == use for entry in used.values()) for use in USES}
        counts = ", ".join(f"{use} {count}" for use, count in tally.items() if count)
        report(not faults, "spares_used",
               f"{len(faults)} faults in {Path(args.used).name}: {some(faults, 5)}" if faults else
               f"{len(used)} spare cells in {Path(args.used).name} ({counts or 'none'}), "
               f"each a spare of its listed master and role")

    # Connections: pin -> net
    pin_net = {}
    for net, pins in nets.items():
        for pin in pins:
            pin_net[pin] = net

    def pin_use(name, pin):
        return macros[components[name]["master"]]["pins"].get(pin, {"direction": "", "use": "SIGNAL"})

    # With clocked flops each cluster has a second tie net, from the HI pin
    # to the flop's reset, and the flop's clock pin is judged below.
    open_inputs, foreign_inputs, bad_ties, driving, left_tied = [], [], [], [], []
    for key, cluster in sorted(clusters.items()):
        tie_net = f"spare_{key}_lo"
        high_net = f"spare_{key}_hi"
        tie_nets = {tie_net: TIE_PINS}
        if args.clocked_flops:
            tie_nets = {tie_net: ("LO",), high_net: ("HI",)}
        members = set(cluster.values())
        tie = cluster.get("tie")
        for net_name, tie_pins in tie_nets.items():
            if net_name not in nets:
                bad_ties.append(f"{key} has no net {net_name}")
                continue
            drivers = [pin for pin in nets[net_name] if pin[0] == tie and pin[1] in tie_pins]
            strangers = [f"{instance}/{pin}" for instance, pin in nets[net_name]
                         if instance not in members or instance == "PIN"
                         or (instance != tie and pin_use(instance, pin)["direction"] != "INPUT")]
            if len(drivers) != 1:
                bad_ties.append(f"{net_name} is not driven by {tie} alone")
            if strangers:
                bad_ties.append(f"{net_name} reaches {some(strangers)}")
        for role, name in cluster.items():
            for pin, info in macros[components[name]["master"]]["pins"].items():
                if info["use"] in SUPPLY_USE:
                    continue
                net = pin_net.get((name, pin))
                if name in used:
                    if info["direction"] == "INPUT" and net is None:
                        open_inputs.append(f"{name}/{pin}")
                    elif info["direction"] == "INPUT" and net == tie_net:
                        left_tied.append(f"{name}/{pin}")
                    continue
                clocked = args.clocked_flops and role == "flop0"
                if info["direction"] == "INPUT":
                    wanted = high_net if clocked and pin == RESET_PIN else tie_net
                    if clocked and pin == CLOCK_PIN:
                        continue
                    if net is None:
                        open_inputs.append(f"{name}/{pin}")
                    elif net != wanted:
                        foreign_inputs.append(f"{name}/{pin} on {net}")
                elif net is not None:
                    others = [p for p in nets[net] if p != (name, pin)]
                    if not (role == "tie" and net in tie_nets) and others:
                        driving.append(f"{name}/{pin} drives {net}")
    tie_faults = open_inputs or foreign_inputs or bad_ties or left_tied
    report(not tie_faults, "tie_inputs",
           ("every spare input but the flops' clocks is on its cluster's tie net, the flops' resets on the "
            "HI net, and each reaches only spare inputs of that cluster"
            if args.clocked_flops and not used else
            "every spare input is on its cluster's tie net, which reaches only spare inputs of that cluster"
            if not used else
            f"every input of an unused spare is on its cluster's tie net, which reaches only spare inputs of "
            f"that cluster, and no input of the {len(used)} used spares is on it")
           if not tie_faults else
           "; ".join(part for part in (
               f"{len(open_inputs)} inputs open: {some(open_inputs)}" if open_inputs else "",
               f"{len(foreign_inputs)} inputs on other nets: {some(foreign_inputs)}" if foreign_inputs else "",
               f"{len(left_tied)} inputs of used spares left on the tie net: {some(left_tied)}" if left_tied else "",
               f"tie nets: {some(bad_ties)}" if bad_ties else "") if part))
    report(not driving, "open_outputs",
           f"{len(driving)} spare outputs drive nets: {some(driving)}" if driving
           else "no spare output drives a net" if not used
           else f"no output of an unused spare drives a net ({len(used)} used spares left out)")

    # Clocks of the unused spare flops, each traced back to the core clock
    # port through buffers and inverters alone
    if args.clocked_flops:
        faults = {}
        levels = []
        for key, cluster in sorted(clusters.items()):
            flop = cluster.get("flop0")
            if flop is None or flop in used:
                continue
            net = pin_net.get((flop, CLOCK_PIN))
            if net is None:
                kind, detail = "open", f"{flop}/{CLOCK_PIN} is open"
            else:
                kind, detail = clock_source(net, nets, pin_net, components,
                                            lambda instance, pin: pin_use(instance, pin)["direction"])
            if kind == "leaf":
                levels.append(detail)
            else:
                faults.setdefault(kind, []).append(f"{flop}: {detail}")
        titles = {"tied": "tied", "gated": "on gated leaves", "inverted": "on inverted nets",
                  "off_tree": "off the tree", "open": "open"}
        if not levels and not faults:
            report(False, "spare_clocks", "no unused spare flop")
        elif faults:
            report(False, "spare_clocks", f"{len(levels)} unused spare flops on ungated {CLOCK_PORT} leaves; " +
                   "; ".join(f"{len(found)} {titles[kind]}: {some(found, 2)}" for kind, found in sorted(faults.items())))
        else:
            report(True, "spare_clocks",
                   f"{len(levels)} unused spare flops on the {CLOCK_PORT} net itself, ahead of the tree"
                   if max(levels) == 0 else
                   f"{len(levels)} unused spare flops clocked from ungated {CLOCK_PORT} leaves, "
                   f"{min(levels)} to {max(levels)} buffers and inverters below the port, none behind a clock gate")

    # Scan chains
    chained = {name for chain in chains.values() for name in chain["cells"]}
    flags = {name for name, entry in used.items() if entry["use"] == "flag"}
    on_chain = sorted((spares & chained) - flags)
    flags_off = sorted(flags - chained)
    missing = sorted(chained - {name.replace("\\", "") for name in components})
    scan_masters = [name for name in spares if "__sdf" in components[name]["master"] or "__sedf" in components[name]["master"]]
    report(not on_chain and not scan_masters and not missing and not flags_off, "scan_chains",
           "; ".join(part for part in (
               f"{len(on_chain)} spare cells on a chain{' not listed as flag' if used else ''}: {some(on_chain)}"
               if on_chain else "",
               f"{len(scan_masters)} spare scan flops: {some(scan_masters)}" if scan_masters else "",
               f"{len(missing)} chain cells not in the layout, such as {some(missing)}" if missing else "",
               f"{len(flags_off)} flag flops on no chain: {some(flags_off)}" if flags_off else "")
                     if part)
           or (f"{len(chains)} chains of {len(chained)} cells, all in the layout, none of them spare" if not used else
               f"{len(chains)} chains of {len(chained)} cells, all in the layout, spare only where a listed flag "
               f"flop stands; lengths " + " ".join(str(len(chain["cells"])) for _, chain in sorted(chains.items()))
               + "; flags " + (", ".join(f"{name} in chain {index}" for index, chain in sorted(chains.items())
                                         for name in chain["cells"] if name in flags) or "none")))

    # Reach
    rows = layout["rows"]
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))
    obstacles = list(layout["blockages"])
    for name, entry in components.items():
        if macros[entry["master"]]["class"].startswith("BLOCK") and entry["at"] is not None:
            x1, y1, x2, y2 = cell_box(entry, macros[entry["master"]])
            obstacles.append((x1 - HALO_UM, y1 - HALO_UM, x2 + HALO_UM, y2 + HALO_UM))

    def centre_of(name):
        x1, y1, x2, y2 = cell_box(components[name], macros[components[name]["master"]])
        return ((x1 + x2) / 2, (y1 + y2) / 2)

    # A cluster counts while it keeps a cell that no change has taken.
    centres = []
    for key, cluster in sorted(clusters.items()):
        if not any(role != "tie" and name not in used for role, name in cluster.items()):
            continue
        boxes = [cell_box(components[name], macros[components[name]["master"]])
                 for name in cluster.values() if components[name]["at"] is not None]
        if boxes:
            centres.append((key, sum((b[0] + b[2]) / 2 for b in boxes) / len(boxes),
                            sum((b[1] + b[3]) / 2 for b in boxes) / len(boxes)))

    samples = []
    steps_x = int(math.floor((core[2] - core[0]) / SAMPLE_UM + 1e-9))
    steps_y = int(math.floor((core[3] - core[1]) / SAMPLE_UM + 1e-9))
    for j in range(steps_y + 1):
        y = core[1] + j * SAMPLE_UM
        spans = [r for r in rows if r[1] <= y <= r[3]]
        for i in range(steps_x + 1):
            x = core[0] + i * SAMPLE_UM
            if not any(r[0] <= x <= r[2] for r in spans):
                continue
            if any(o[0] <= x <= o[2] and o[1] <= y <= o[3] for o in obstacles):
                continue
            samples.append((x, y))

    worst, where, nearest_key = 0.0, None, None
    if centres:
        for x, y in samples:
            distance, key = min((math.hypot(x - cx, y - cy), key) for key, cx, cy in centres)
            if distance > worst:
                worst, where, nearest_key = distance, (x, y), key
    if not samples:
        report(False, "reach", "no sample of the standard-cell area")
    elif not centres:
        report(False, "reach", "no placed cluster" if not used else "no placed cluster keeps unused cells")
    else:
        report(worst <= args.reach, "reach",
               f"worst distance {worst:.1f} um, limit {args.reach:.0f} um, from ({where[0]:.2f} {where[1]:.2f}) "
               f"to cluster {nearest_key}, over {len(samples)} samples of the standard-cell area on a "
               f"{SAMPLE_UM:.0f} um grid" + (f", {len(centres)} of {len(clusters)} clusters with unused cells"
                                              if used else ""))

    def cluster_of(name):
        match = SPARE_CELL.match(name)
        return f"x{match.group(1)}y{match.group(2)}"

    # Reach of each spare master, to its nearest unused cell
    type_reach = []
    if args.used and samples:
        for master in sorted({components[name]["master"] for name in spares}):
            free = [(centre_of(name), name) for name in spares if components[name]["master"] == master
                    and name not in used and components[name]["at"] is not None]
            worst_type, sample, nearest_name = 0.0, None, None
            for x, y in samples if free else []:
                distance, name = min((math.hypot(x - cx, y - cy), name) for (cx, cy), name in free)
                if distance > worst_type:
                    worst_type, sample, nearest_name = distance, (x, y), name
            type_reach.append((master, len(free), worst_type, sample, nearest_name))
        exhausted = [master for master, count, *_ in type_reach if count == 0]
        figures = ", ".join(f"{master.replace('sky130_fd_sc_hd__', '')} {distance:.1f} um to cluster "
                            f"{cluster_of(name)}" for master, count, distance, _, name in type_reach if count)
        report(not exhausted, "reach_types",
               (f"no unused cell left of {', '.join(exhausted)}; " if exhausted else
                "every spare master keeps unused cells; ") + f"worst distance to the nearest unused cell: {figures}")
    elif args.used:
        report(False, "reach_types", "no sample of the standard-cell area")

    # Figures
    def area_of(name):
        width, height = macros[components[name]["master"]]["size"]
        return width * height

    def physical(name):
        entry = components[name]
        kind = macros[entry["master"]]["class"]
        return kind in ("CORE WELLTAP", "CORE SPACER") or "decap" in entry["master"] or "fill" in entry["master"]

    standard = [name for name, entry in components.items()
                if macros[entry["master"]]["class"].startswith("CORE") and not physical(name)]
    function = [name for name in standard if name not in spares]
    spare_area = sum(area_of(name) for name in spares)
    function_area = sum(area_of(name) for name in function)
    blocked = union_area([clip(box, core) for box in obstacles])
    free_area = (core[2] - core[0]) * (core[3] - core[1]) - blocked

    by_master = {}
    for name in spares:
        master = components[name]["master"]
        by_master[master] = by_master.get(master, 0) + 1
    for master, count in sorted(by_master.items()):
        taken = sum(components[name]["master"] == master for name in spares & used.keys())
        print(f"spare cells {master:28s} {count:6d}" + (f"   {taken:3d} used" if args.used else ""))
    for master, count, distance, sample, name in type_reach:
        print(f"reach of    {master:28s} {count:6d} unused   " +
              (f"{distance:6.1f} um from ({sample[0]:.2f} {sample[1]:.2f}) to cluster {cluster_of(name)}"
               if count else "none left"))
    print(f"spare clusters                          {len(clusters):6d}")
    print(f"spare cells                             {len(spares):6d}   {spare_area:10.1f} um2"
          f"   {100.0 * len(spares) / max(len(function), 1):.2f}% of the function cells")
    print(f"function cells                          {len(function):6d}   {function_area:10.1f} um2")
    print(f"utilization of the free area ({free_area:.0f} um2)"
          f"   {100.0 * function_area / free_area:.2f}% without spares, "
          f"{100.0 * (function_area + spare_area) / free_area:.2f}% with")

    print(f"check_spares: {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
