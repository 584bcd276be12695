#!/usr/bin/env python3
# ============================================================================
# eco_layers.py : nets and layers that a metal-only ECO changed
# ============================================================================
"""Compares the routed nets of two DEFs of one layout and lists every net
whose routing differs, with the metal layers and vias of its wires before
and after. The summary gives the layers that the change touched."""

import argparse
import re
import sys

LAYER = re.compile(r"^(M\d+|Pad)$")


def def_nets(path):
    """Net name to its routing text, from the NETS section."""
    nets = {}
    inside = False
    name = None
    lines = []
    with open(path) as def_file:
        for text in def_file:
            if text.startswith("NETS "):
                inside = True
                continue
            if text.startswith("END NETS"):
                break
            if not inside:
                continue
            words = text.split()
            if words and words[0] == "-":
                name = words[1].replace("\\", "")
                lines = []
            if name is not None:
                lines.append(text.strip())
                if text.rstrip().endswith(";"):
                    nets[name] = " ".join(lines)
                    name = None
    if not inside:
        sys.exit(f"eco_layers: no NETS section in {path}")
    return nets


def routing(text):
    """Metal layers and via names of a net's wires."""
    metals, vias = set(), set()
    wiring = text.split("+ ROUTED", 1)
    if len(wiring) < 2:
        return metals, vias
    for segment in re.split(r"\bNEW\b", wiring[1]):
        words = segment.replace("(", " ").replace(")", " ").split()
        if not words:
            continue
        if LAYER.match(words[0]):
            metals.add(words[0])
        for word in words[1:]:
            if word.startswith(("VIA", "via")) or re.match(r"^V\d", word):
                vias.add(word)
    return metals, vias


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    args = parser.parse_args()

    before = def_nets(args.before)
    after = def_nets(args.after)
    changed = sorted(name for name in set(before) | set(after) if before.get(name) != after.get(name))

    all_metals, all_vias = set(), set()
    for name in changed:
        old_metals, old_vias = routing(before.get(name, ""))
        new_metals, new_vias = routing(after.get(name, ""))
        metals = old_metals | new_metals
        vias = old_vias | new_vias
        all_metals |= metals
        all_vias |= vias
        print(f"net {name:36s} before {','.join(sorted(old_metals)) or '-':16s} "
              f"after {','.join(sorted(new_metals)) or '-'}")

    def key(layer):
        return int(re.sub(r"\D", "", layer) or 0)

    print(f"eco_layers: {len(changed)} nets changed, metal {' '.join(sorted(all_metals, key=key))}, "
          f"vias {' '.join(sorted(all_vias))}")


if __name__ == "__main__":
    main()
