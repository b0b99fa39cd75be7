#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# late_flag_netlist.py  Netlist whose framing flag is set from lookup_done
# ----------------------------------------------------------------------------

import argparse
import re
import sys

INSTANCE = re.compile(r"(\n\s*(sky130_\w+)\s+(\S+)\s*\()(.*?)(\);)", re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="final netlist of release 2.1")
    parser.add_argument("--spares", required=True, help="spares_used.txt of the metal-only stage")
    parser.add_argument("--port", type=int, default=0)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    instances = {match.group(3): match for match in INSTANCE.finditer(text)}

    def pins(name):
        if name not in instances:
            sys.exit(f"late_flag_netlist: no instance {name}")
        return dict(PIN.findall(instances[name].group(4)))

    listed = [line.split() for line in open(args.spares)
              if not line.startswith("#") and len(line.split()) == 4 and line.split()[2] == str(args.port)]
    set_terms = [name for name, master, _, use in listed if use == "set_term" and "__nor2" in master]
    if len(set_terms) != 1:
        sys.exit(f"late_flag_netlist: port {args.port} has {len(set_terms)} nor2 set terms in {args.spares}")
    lookup = pins(f"\\buffer[{args.port}].u_ingress.lookup_done$_DFF_PP0_")
    first_q, late = lookup["D"], lookup["Q"]

    # first_q and its copies behind the port's relay buffers
    copies = {first_q}
    relays = [name for name, _, _, use in listed if use == "relay"]
    for _ in relays:
        for name in relays:
            relay = pins(name)
            if relay.get("A") in copies:
                copies.add(relay["X"])

    # The set term's first_q input moves to the register's output
    nor = instances[set_terms[0]]
    body = nor.group(4)
    moved = [pin for pin, net in PIN.findall(body) if net in copies]
    if len(moved) != 1:
        sys.exit(f"late_flag_netlist: {set_terms[0]} has {len(moved)} pins on {first_q} or its relayed copies")
    source = dict(PIN.findall(body))[moved[0]]
    body = re.sub(rf"\.{moved[0]}\(\s*[^()]*?\s*\)", lambda match: f".{moved[0]}({late} )", body, count=1)
    open(args.out, "w").write(text[:nor.start(4)] + body + text[nor.end(4):])
    print(f"late_flag_netlist: {set_terms[0]}/{moved[0]} moved from {source} to {late}")


if __name__ == "__main__":
    main()
