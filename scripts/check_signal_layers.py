#!/usr/bin/env python3
# Signal routing layers of a DEF

import re
import sys

LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
VIAS = re.compile(r"^Via[1-4]")


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: check_signal_layers.py DESIGN.def")
    path = sys.argv[1]
    print(f"check_signal_layers: signal wires of {path} on {', '.join(sorted(LAYERS))}")

    # collect the layers and vias of the NETS section, net by net
    layers = {}
    bad = []
    net = None
    section = None
    seen_nets = False
    try:
        source = open(path)
    except OSError as error:
        sys.exit(f"check_signal_layers: cannot read {path}: {error}")
    with source:
        for line in source:
            if line.startswith("NETS "):
                section = "nets"
                seen_nets = True
                continue
            if line.startswith("END NETS"):
                section = None
                continue
            if section != "nets":
                continue
            start = re.match(r"\s*-\s+(\S+)", line)
            if start:
                net = start.group(1)
            for shape in re.findall(r"(?:ROUTED|NEW)\s+(\S+)", line):
                layers[shape] = layers.get(shape, 0) + 1
                if shape not in LAYERS:
                    bad.append((net, shape))
            for via in re.findall(r"\)\s+([A-Za-z]\w*)", line):
                if via == "RECT" or via in LAYERS:
                    continue
                layers[via] = layers.get(via, 0) + 1
                if not VIAS.match(via):
                    bad.append((net, via))

    # report
    if not seen_nets:
        sys.exit(f"check_signal_layers: no NETS section in {path}")
    if not layers:
        sys.exit(f"check_signal_layers: no routed signal wire in {path}")
    for name in sorted(layers):
        print(f"  {name:12s} {layers[name]:9d} shapes")
    for net, name in bad[:20]:
        print(f"  FAIL  net {net} uses {name}")
    if bad:
        print(f"check_signal_layers: {len(bad)} shapes outside Metal1 to Metal5")
        sys.exit(1)
    print("check_signal_layers: every signal wire and via is on Metal1 to Metal5")


main()
