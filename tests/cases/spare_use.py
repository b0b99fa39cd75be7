#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# spare_use.py  Test layouts of the spare-cell change of release 2.1
# ----------------------------------------------------------------------------

import argparse
import math
import re
import sys
from pathlib import Path

REGISTER = "buffer\\[{port}\\].u_ingress.{name}$_DFF_PP0_"
SPARE_CELL = re.compile(r"^spare_(x\d+y\d+)_(\w+)$")
SYNCHRONIZER = re.compile(r"sync|first_stage|second_stage")
BUFFER = re.compile(r"__(buf|clkbuf|inv|clkinv|dlygate|dlymetal|clkdlybuf)\w*_\d+$")
INVERTER = re.compile(r"__(clk)?inv\w*_\d+$")
CONNECTION = re.compile(r"\(\s+(\S+)\s+(\S+)\s+\)")
NET = re.compile(r"^    - (\S+)((?:\s+\( \S+ \S+ \))*)(.*?) ;$", re.M | re.S)
COMPONENT = re.compile(r"^    - (\S+) (\S+)(.*?) ;$", re.M | re.S)
ROLES = ("flop0", "mux0", "nor0", "inv0", "and0")


class LayoutError(Exception):
    pass


# ----------------------------------------------------------------------------
# Released layout
# ----------------------------------------------------------------------------
class Layout:
    def __init__(self, text):
        self.text = text
        components = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
        nets = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS", text, re.M | re.S)
        if components is None or nets is None:
            raise LayoutError("no COMPONENTS or NETS section")

        self.master, self.place = {}, {}
        for match in COMPONENT.finditer(components.group(1)):
            self.master[match.group(1)] = match.group(2)
            at = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", match.group(3))
            if at:
                self.place[match.group(1)] = (int(at.group(1)), int(at.group(2)))

        self.count_span = nets.span(1)
        self.net_count = int(nets.group(1))
        self.end_nets = nets.end(2)
        offset = nets.start(2)
        self.nets, self.spans, self.rests = {}, {}, {}
        for match in NET.finditer(nets.group(2)):
            name = match.group(1)
            self.nets[name] = CONNECTION.findall(match.group(2))
            self.spans[name] = (offset + match.start(), offset + match.end())
            self.rests[name] = match.group(3)
        if len(self.nets) != self.net_count:
            raise LayoutError(f"read {len(self.nets)} nets, the section gives {self.net_count}")
        self.pin_net = {pin: net for net, pins in self.nets.items() for pin in pins}

        self.clusters = {}
        for name in self.master:
            match = SPARE_CELL.match(name)
            if match:
                self.clusters.setdefault(match.group(1), {})[match.group(2)] = name

    def centre(self, names):
        points = [self.place[name] for name in names if name in self.place]
        if not points:
            raise LayoutError(f"none of {', '.join(names)} is placed")
        return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))


# ----------------------------------------------------------------------------
# Connection edits
# ----------------------------------------------------------------------------
# An edit keeps its own copy of each net that it touches, so that the cases
# share one parse of the released layout.
class Edit:
    def __init__(self, layout):
        self.layout = layout
        self.nets = {}
        self.pin_net = {}

    def pins(self, net):
        return self.nets[net] if net in self.nets else self.layout.nets.get(net, [])

    def net_of(self, instance, pin):
        net = self.pin_net.get((instance, pin), self.layout.pin_net.get((instance, pin)))
        if net is None:
            raise LayoutError(f"{instance}/{pin} is on no net")
        return net

    def move(self, instance, pin, net):
        old = self.pin_net.get((instance, pin), self.layout.pin_net.get((instance, pin)))
        if old is not None:
            self.nets[old] = [entry for entry in self.pins(old) if entry != (instance, pin)]
        self.nets[net] = self.pins(net) + [(instance, pin)]
        self.pin_net[(instance, pin)] = net

    def write(self, path):
        layout = self.layout
        added = [net for net in self.nets if net not in layout.nets]
        changed = sorted((layout.spans[net], net) for net in self.nets if net in layout.nets)
        text = layout.text
        parts = [text[:layout.count_span[0]], str(layout.net_count + len(added))]
        position = layout.count_span[1]
        for (start, end), net in changed:
            parts += [text[position:start], f"    - {net}{connections(self.nets[net])}{layout.rests[net]} ;"]
            position = end
        parts.append(text[position:layout.end_nets])
        parts += [f"    - {net}{connections(self.nets[net])} + USE SIGNAL ;\n" for net in added]
        parts.append(text[layout.end_nets:])
        Path(path).write_text("".join(parts))


def connections(pins):
    words = [f"( {instance} {pin} )" for instance, pin in pins]
    lines = [" ".join(words[i:i + 8]) for i in range(0, len(words), 8)]
    return "".join((" " if i == 0 else "\n      ") + line for i, line in enumerate(lines))


# ----------------------------------------------------------------------------
# Scan chain file
# ----------------------------------------------------------------------------
def read_chains(path):
    chains, headers = [], []
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "chain":
            headers.append(words)
            chains.append([])
        else:
            chains[-1].append((words[1], words[2], words[3]))
    return headers, chains


def write_chains(path, headers, chains):
    lines = ["# scan_chains.txt  Scan chain order of a test layout, generated by tests/cases/spare_use.py",
             "# chain INDEX CLOCK SCAN_IN SCAN_OUT LENGTH, then POSITION INSTANCE MASTER EDGE from scan_in on"]
    for header, cells in zip(headers, chains):
        lines.append(" ".join(header[:5] + [str(len(cells))]))
        lines += [f"{position:6d} {name} {master} {edge}" for position, (name, master, edge) in enumerate(cells)]
    Path(path).write_text("\n".join(lines) + "\n")


# ----------------------------------------------------------------------------
# Choices near a cluster
# ----------------------------------------------------------------------------
def distance(a, b):
    return math.hypot(a[0] - b[0], a[1] - b[1])


def nearest_cluster(layout, point, taken):
    best = None
    for key, cluster in layout.clusters.items():
        if key in taken or any(role not in cluster for role in ROLES):
            continue
        gap = distance(point, layout.centre(cluster.values()))
        if best is None or gap < best[0]:
            best = (gap, key)
    if best is None:
        raise LayoutError("no free cluster")
    return best[1]


# Neighbouring registers of a core clock chain, away from the synchronizers
def nearest_pair(layout, headers, chains, point, taken):
    best = None
    for index, (header, cells) in enumerate(zip(headers, chains)):
        if header[2] != "clk_core":
            continue
        for position in range(len(cells) - 1):
            first, second = cells[position][0], cells[position + 1][0]
            if SYNCHRONIZER.search(first) or SYNCHRONIZER.search(second) or {first, second} & taken:
                continue
            if second not in layout.place:
                continue
            gap = distance(point, layout.place[second])
            if best is None or gap < best[0]:
                best = (gap, index, position)
    if best is None:
        raise LayoutError("no pair of chain registers")
    return best[1], best[2]


# Nets of the scan_en tree with their count of inverters from the port
def scan_enable_tree(edit):
    parity = {"scan_en": 0}
    queue = ["scan_en"]
    while queue:
        net = queue.pop()
        for instance, pin in edit.pins(net):
            master = edit.layout.master.get(instance, "")
            if instance == "PIN" or not BUFFER.search(master) or pin != "A":
                continue
            for output in ("X", "Y"):
                if (instance, output) in edit.layout.pin_net:
                    child = edit.net_of(instance, output)
                    if child not in parity:
                        parity[child] = parity[net] ^ bool(INVERTER.search(master))
                        queue.append(child)
    return parity


def nearest_select(edit, point, parity, wanted):
    best = None
    for net, value in parity.items():
        if value != wanted:
            continue
        for instance, pin in edit.pins(net):
            if instance in edit.layout.place and (pin == "SCE" or wanted):
                gap = distance(point, edit.layout.place[instance])
                if best is None or gap < best[0]:
                    best = (gap, net)
    if best is None:
        raise LayoutError(f"no scan_en net with {wanted} inverters from the port")
    return best[1]


# ----------------------------------------------------------------------------
# The change of one port
# ----------------------------------------------------------------------------
def use_cluster(edit, headers, chains, port, taken_clusters, taken_registers, skip=(), select_net=None):
    layout = edit.layout
    lookup, framing, count = (REGISTER.format(port=port, name=name)
                              for name in ("lookup_done", "framing_q", "count_framing_error"))
    for name in (lookup, framing, count):
        if name not in layout.master:
            raise LayoutError(f"no register {name}")
    key = nearest_cluster(layout, layout.centre([lookup, framing, count]), taken_clusters)
    taken_clusters.add(key)
    cells = layout.clusters[key]
    centre = layout.centre(cells.values())
    index, position = nearest_pair(layout, headers, chains, centre, taken_registers)
    previous, following = chains[index][position][0], chains[index][position + 1][0]
    taken_registers.update((previous, following))

    flag = f"eco2_p{port}_flag"
    first_q = edit.net_of(lookup, "D")
    counted = edit.net_of(count, "D")
    chain_net = edit.net_of(following, "SCD")
    if select_net is None:
        select_net = nearest_select(edit, centre, scan_enable_tree(edit), 0)
    moves = [
        (cells["nor0"], "A", first_q), (cells["nor0"], "B", flag), (cells["nor0"], "Y", f"eco2_p{port}_set_n"),
        (cells["inv0"], "A", f"eco2_p{port}_set_n"), (cells["inv0"], "Y", f"eco2_p{port}_set"),
        (cells["mux0"], "A0", f"eco2_p{port}_set"), (cells["mux0"], "S", select_net),
        (cells["mux0"], "A1", chain_net), (cells["mux0"], "X", f"eco2_p{port}_next"),
        (cells["flop0"], "D", f"eco2_p{port}_next"), (cells["flop0"], "CLK", edit.net_of(lookup, "CLK")),
        (cells["flop0"], "RESET_B", edit.net_of(lookup, "RESET_B")), (cells["flop0"], "Q", flag),
        (following, "SCD", flag),
        (cells["and0"], "A", counted), (cells["and0"], "B", flag),
        (count, "D", f"eco2_p{port}_count"), (cells["and0"], "X", f"eco2_p{port}_count"),
    ]
    for instance, pin, net in moves:
        if (instance, pin) not in skip:
            edit.move(instance, pin, net)

    flop = cells["flop0"]
    chains[index].insert(position + 1, (flop, layout.master[flop], "rise"))
    used = [(cells[role], layout.master[cells[role]], port, use) for role, use in
            (("flop0", "flag"), ("mux0", "scan_mux"), ("nor0", "set_term"), ("inv0", "set_term"), ("and0", "count_gate"))]
    detail = (f"port {port}: cluster {key}, {flop} between {previous} and {following} in chain {index}, "
              f"select on {select_net}")
    return used, detail


def write_used(path, used, title="a test layout of release 2.1"):
    lines = [f"# spares_used.txt  Spare cells taken by {title}, generated by tests/cases/spare_use.py",
             "# INSTANCE MASTER PORT USE"]
    lines += [f"{name} {master} {port} {use}" for name, master, port, use in used]
    Path(path).write_text("\n".join(lines) + "\n")


def link(folder, name, target):
    path = folder / name
    if path.is_symlink() or path.exists():
        path.unlink()
    path.symlink_to(Path(target).resolve())


# ----------------------------------------------------------------------------
# Good layout and bad cases
# ----------------------------------------------------------------------------
def make_case(layout, chains_file, ports, out, name, skip=(), select=None, extra=None):
    headers, chains = read_chains(chains_file)
    edit = Edit(layout)
    taken_clusters, taken_registers, used, details = set(), set(), [], []
    for port in ports:
        select_net = select(edit, port) if select else None
        port_used, detail = use_cluster(edit, headers, chains, port, taken_clusters, taken_registers,
                                        skip, select_net)
        used += port_used
        details.append(detail)
    if extra:
        details.append(extra(edit, headers, chains, taken_clusters, taken_registers))
    folder = out / name
    folder.mkdir(parents=True, exist_ok=True)
    edit.write(folder / "6_final.def")
    write_chains(folder / "scan_chains.txt", headers, chains)
    write_used(folder / "spares_used.txt", used)
    return used, details


# An unused spare buffer of another cluster between two registers of a chain
def spare_buffer_on_chain(edit, headers, chains, taken_clusters, taken_registers):
    layout = edit.layout
    key = next(key for key in sorted(layout.clusters) if key not in taken_clusters)
    buffer = layout.clusters[key]["buf0"]
    index, position = nearest_pair(layout, headers, chains, layout.place[buffer], taken_registers)
    following = chains[index][position + 1][0]
    edit.move(buffer, "A", edit.net_of(following, "SCD"))
    edit.move(following, "SCD", "chain_detour")
    edit.move(buffer, "X", "chain_detour")
    return f"{buffer} (unlisted) drives {following}/SCD in chain {index}"


# first_q of a port through an unused spare buffer of another cluster to
# the port's set term
def relay_first_q(port):
    def extra(edit, headers, chains, taken_clusters, taken_registers):
        layout = edit.layout
        lookup = REGISTER.format(port=port, name="lookup_done")
        first_q = edit.net_of(lookup, "D")
        set_terms = [(instance, pin) for instance, pin in edit.pins(first_q)
                     if SPARE_CELL.match(instance) and instance.endswith("_nor0")]
        if len(set_terms) != 1:
            raise LayoutError(f"{first_q} reaches {len(set_terms)} spare set terms")
        key = nearest_cluster(layout, layout.place[lookup], taken_clusters)
        buffer = layout.clusters[key]["buf0"]
        relayed = f"eco2_p{port}_relay"
        edit.move(buffer, "A", first_q)
        edit.move(buffer, "X", relayed)
        edit.move(*set_terms[0], relayed)
        return f"{buffer} (unlisted) relays {first_q} to {'/'.join(set_terms[0])}"
    return extra


def list_case(out, name, used, layout_folder, title=None):
    folder = out / name
    folder.mkdir(parents=True, exist_ok=True)
    link(folder, "6_final.def", layout_folder / "6_final.def")
    link(folder, "scan_chains.txt", layout_folder / "scan_chains.txt")
    write_used(folder / "spares_used.txt", used, title or f"bad case {name}")


def main():
    parser = argparse.ArgumentParser(description="Write test layouts that take spare cells as release 2.1 does.")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of release 2.0")
    parser.add_argument("--chains", required=True, help="scan chain file of release 2.0")
    parser.add_argument("--out", required=True)
    parser.add_argument("--ports", default="0,2", help="ingress ports to change")
    args = parser.parse_args()

    try:
        layout = Layout(Path(args.def_file).read_text())
        ports = [int(port) for port in args.ports.split(",")]
        out = Path(args.out)
        good = out / "good"
        used, details = make_case(layout, args.chains, ports, out, "good")
        for detail in details:
            print(f"spare_use: good: {detail}")
        first = ports[0]
        cells = {use_name: name for name, _, port, use_name in used if port == first and use_name != "set_term"}
        flop = cells["flag"]
        cluster = SPARE_CELL.match(flop).group(1)
        lookup = REGISTER.format(port=first, name="lookup_done")

        # Layouts
        make_case(layout, args.chains, ports, out, "listed_tied", skip=[(cells["count_gate"], "B")])
        print(f"spare_use: listed_tied: {cells['count_gate']}/B left on spare_{cluster}_lo")
        make_case(layout, args.chains, ports, out, "select_off_scan_en",
                  select=lambda edit, port: edit.net_of(REGISTER.format(port=port, name="lookup_done"), "RESET_B")
                  if port == first else None)
        print(f"spare_use: select_off_scan_en: {cells['scan_mux']}/S on the reset net of {lookup}")

        def inverted(edit, port):
            if port != first:
                return None
            centre = layout.centre(layout.clusters[cluster].values())
            return nearest_select(edit, centre, scan_enable_tree(edit), 1)
        _, details = make_case(layout, args.chains, ports, out, "select_inverted", select=inverted)
        print(f"spare_use: select_inverted: {details[0].split('select on ')[1]} carries scan_en inverted")
        _, details = make_case(layout, args.chains, ports, out, "spare_buffer_on_chain", extra=spare_buffer_on_chain)
        print(f"spare_use: spare_buffer_on_chain: {details[-1]}")
        buffer = details[-1].split()[0]
        list_case(out, "hold_buffer_on_chain", used + [(buffer, layout.master[buffer], first, "hold")],
                  out / "spare_buffer_on_chain", "a test layout with a hold buffer on a chain")
        print(f"spare_use: hold_buffer_on_chain: the same layout with {buffer} listed as hold")

        _, details = make_case(layout, args.chains, ports, out, "relay_unlisted", extra=relay_first_q(first))
        print(f"spare_use: relay_unlisted: {details[-1]}")
        relay = details[-1].split()[0]
        list_case(out, "relay_listed", used + [(relay, layout.master[relay], first, "relay")],
                  out / "relay_unlisted", "a test layout with a relay on first_q")
        print(f"spare_use: relay_listed: the same layout with {relay} listed as relay")

        # Lists
        list_case(out, "unlisted_flag", [entry for entry in used if entry[2] != first], good)
        print(f"spare_use: unlisted_flag: the list leaves out port {first}")
        list_case(out, "wrong_master", [(name, "sky130_fd_sc_hd__nand2_1" if name == cells["count_gate"] else master,
                                         port, use) for name, master, port, use in used], good)
        print(f"spare_use: wrong_master: {cells['count_gate']} listed as sky130_fd_sc_hd__nand2_1")
        list_case(out, "not_spare", used + [(lookup, layout.master[lookup], first, "set_term")], good)
        print(f"spare_use: not_spare: {lookup} listed")
        list_case(out, "missing", used + [("spare_x99y99_and0", "sky130_fd_sc_hd__and2_1", first, "count_gate")], good)
        print("spare_use: missing: spare_x99y99_and0 listed")
        listed = {entry[0] for entry in used}
        gates = [(name, layout.master[name], first, "count_gate") for key, cluster_cells in sorted(layout.clusters.items())
                 for role, name in cluster_cells.items() if role == "and0" and name not in listed]
        list_case(out, "all_and_used", used + gates, good)
        print(f"spare_use: all_and_used: {len(gates)} more and0 cells listed")
        uses = {"flop0": "flag", "mux0": "scan_mux", "inv0": "hold", "inv1": "hold", "buf0": "hold", "buf1": "hold"}
        rest = [(name, layout.master[name], first, uses.get(role, "set_term"))
                for key, cluster_cells in sorted(layout.clusters.items())
                for role, name in sorted(cluster_cells.items()) if role != "tie" and name not in listed]
        list_case(out, "all_used", used + rest, good)
        print(f"spare_use: all_used: {len(rest)} more spare cells listed, every one but the tie cells")
    except (LayoutError, OSError, KeyError, StopIteration) as error:
        print(f"spare_use: {error!r}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
