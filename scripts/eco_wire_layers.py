#!/usr/bin/env python3
# ============================================================================
# eco_wire_layers.py
# Routed nets and layers that an ECO changed
# ============================================================================

# Compares the wiring of every net of two DEF files of one level. A net
# whose wires, vias or pins differ counts as rerouted, and each metal or
# via layer on which it has a shape in either file counts as changed. Via
# names such as VIA23 give the cut layer V2 and the metals M2 and M3.

import argparse
import re
import sys


def fail(message):
    print(f"ERROR: eco_wire_layers: {message}", file=sys.stderr)
    sys.exit(2)


def read_nets(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"{path}: {error}")
    nets = {}
    for section in ("SPECIALNETS", "NETS"):
        match = re.search(rf"^{section} \d+ ;\n(.*?)^END {section}", text, re.S | re.M)
        if not match:
            fail(f"{path}: no {section} section")
        for entry in match.group(1).split("\n    - ")[0:]:
            entry = entry.strip()
            if entry.startswith("- "):
                entry = entry[2:]
            if not entry:
                continue
            name = entry.split()[0]
            routing = entry.split("+ ROUTED", 1)[1] if "+ ROUTED" in entry else ""
            if not routing and "ROUTED" in entry:
                routing = entry.split("ROUTED", 1)[1]
            pieces = re.split(r"\bNEW\b", routing)
            shapes = set()
            for piece in pieces:
                piece = " ".join(piece.replace(";", " ").split())
                piece = re.sub(r"\+ (USE|SHAPE|WEIGHT|SOURCE)\b.*$", "", piece).strip()
                if piece:
                    shapes.add(piece)
            pins = tuple(sorted(re.findall(r"\( (\S+ \S+) \)", entry.split("+", 1)[0])))
            nets[(section, name)] = (pins, shapes)
    return nets


def layers_of(shape):
    found = set()
    words = shape.split()
    if words and re.fullmatch(r"M\d", words[0]):
        found.add(words[0])
    for via in re.findall(r"\bVIA(\d)(\d)\w*", shape):
        low, high = sorted(int(digit) for digit in via)
        found.update({f"V{low}", f"M{low}", f"M{high}"})
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", help="DEF of the start")
    parser.add_argument("patched", help="DEF after the ECO")
    args = parser.parse_args()

    base = read_nets(args.base)
    patched = read_nets(args.patched)
    changed = []
    layers = {}
    for key in sorted(set(base) | set(patched)):
        before = base.get(key, ((), set()))
        after = patched.get(key, ((), set()))
        if before == after:
            continue
        changed.append(key)
        for shape in before[1] ^ after[1]:
            for layer in layers_of(shape):
                layers[layer] = layers.get(layer, 0) + 1

    print(f"nets rerouted or reconnected {len(changed)}")
    for section, name in changed:
        state = "new" if (section, name) not in base else "gone" if (section, name) not in patched else "changed"
        print(f"  {section.lower():12s} {name} ({state})")
    print("layers with changed shapes")
    for layer in sorted(layers, key=lambda item: (item[0], int(item[1:]))):
        print(f"  {layer:4s} {layers[layer]} shapes")
    print(f"WIRE_LAYERS {len(changed)} nets, layers {' '.join(sorted(layers)) or 'none'}")


if __name__ == "__main__":
    main()
