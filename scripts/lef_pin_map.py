#!/usr/bin/env python3
# Pin map of a block abstract

import re
import sys
from collections import defaultdict


class LefError(Exception):
    pass


def fail(message):
    print(f"lef_pin_map: FAIL: {message}")
    sys.exit(1)


# Read the macro's pins
def read_macro(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise LefError(f"cannot read {path}: {error.strerror}")

    macro = size = None
    pins = {}
    pin = layer = None
    closed = False
    for number, line in enumerate(lines, 1):
        words = line.replace(";", " ").split()
        if not words:
            continue
        keyword = words[0]
        try:
            if keyword == "MACRO" and macro is None:
                macro = words[1]
            elif keyword == "SIZE" and macro and pin is None:
                size = (float(words[1]), float(words[3]))
            elif keyword == "PIN":
                pin = {"name": words[1], "use": "SIGNAL", "shapes": []}
                pins[words[1]] = pin
            elif keyword == "USE" and pin:
                pin["use"] = words[1]
            elif keyword == "LAYER" and pin:
                layer = words[1]
            elif keyword == "RECT" and pin:
                if layer is None or len(words) != 5:
                    raise ValueError
                pin["shapes"].append((layer, *map(float, words[1:])))
            elif keyword in ("POLYGON", "VIA") and pin:
                raise LefError(f"line {number}: {keyword} in pin {pin['name']} is not handled")
            elif keyword == "END" and pin and len(words) > 1 and words[1] == pin["name"]:
                pin = layer = None
            elif keyword == "END" and macro and len(words) > 1 and words[1] == macro:
                closed = True
        except (ValueError, IndexError):
            raise LefError(f"line {number}: cannot read: {line.strip()}")

    if macro is None or size is None:
        raise LefError(f"{path} holds no MACRO with a SIZE")
    if not closed:
        raise LefError(f"{path} ends inside MACRO {macro}")
    if not pins:
        raise LefError(f"MACRO {macro} has no pins")
    for name, pin in pins.items():
        if not pin["shapes"]:
            raise LefError(f"pin {name} has no shape")
    return macro, size, pins


# Place each signal pin on its edge
def edge_of(pin, size):
    width, height = size
    edges = set()
    for layer, x0, y0, x1, y1 in pin["shapes"]:
        if x0 <= 0:
            edges.add("west")
        if x1 >= width:
            edges.add("east")
        if y0 <= 0:
            edges.add("south")
        if y1 >= height:
            edges.add("north")
    if len(edges) != 1:
        where = ", ".join(sorted(edges)) or "no edge"
        raise LefError(f"pin {pin['name']} touches {where}")
    edge = edges.pop()
    layer, x0, y0, x1, y1 = pin["shapes"][0]
    along = (x0 + x1) / 2 if edge in ("north", "south") else (y0 + y1) / 2
    return edge, {shape[0] for shape in pin["shapes"]}, along


def signal_rows(pins, size):
    groups = defaultdict(list)
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        stem, bit = (match.group(1), int(match.group(2))) if match else (name, 0)
        groups[stem].append((bit, *edge_of(pin, size)))

    rows = []
    for stem, members in groups.items():
        members.sort()
        edges = {member[1] for member in members}
        if len(edges) != 1:
            raise LefError(f"port {stem} is split over the {', '.join(sorted(edges))} edges")
        layers = sorted(set().union(*(member[2] for member in members)))
        places = [member[3] for member in members]
        if len(members) == 1:
            order = "-"
        elif places == sorted(places):
            order = "rising"
        elif places == sorted(places, reverse=True):
            order = "falling"
        else:
            order = "mixed"
        rows.append((edges.pop(), min(places), stem, len(members), "/".join(layers),
                     min(places), max(places), order))
    edge_rank = {"west": 0, "north": 1, "east": 2, "south": 3}
    rows.sort(key=lambda row: (edge_rank[row[0]], row[1]))
    return rows


# Describe the supply straps
def supply_rows(pins, size):
    rows = []
    for name, pin in pins.items():
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        straps = {}
        for layer, x0, y0, x1, y1 in pin["shapes"]:
            if y1 - y0 >= size[1]:
                straps[(x0, x1)] = layer
            elif x1 - x0 >= size[0]:
                straps[(y0, y1)] = layer
        if not straps:
            raise LefError(f"supply pin {name} has no strap across the block")
        spans = sorted(straps)
        widths = sorted({round(high - low, 3) for low, high in spans})
        pitches = sorted({round(spans[i + 1][0] - spans[i][0], 3) for i in range(len(spans) - 1)})
        rows.append((name, "/".join(sorted(set(straps.values()))), len(spans), widths, pitches,
                     spans[0][0], spans[-1][1]))
    if not rows:
        raise LefError("no supply pin")
    return sorted(rows)


def main():
    if len(sys.argv) != 2:
        fail("usage: lef_pin_map.py ABSTRACT.lef")
    path = sys.argv[1]
    print(f"lef_pin_map: reading {path}")
    try:
        macro, size, pins = read_macro(path)
        signals = signal_rows(pins, size)
        supplies = supply_rows(pins, size)
    except LefError as error:
        fail(error)

    count = sum(row[3] for row in signals)
    print(f"lef_pin_map: {macro}, {size[0]:g} x {size[1]:g} um, {count} signal pins in "
          f"{len(signals)} ports, {len(supplies)} supply pins")
    print(f"{'Edge':6} {'Port':16} {'Pins':>4} {'Layer':5} {'From':>9} {'To':>9}  Bit order")
    for edge, _, stem, pins_in_port, layers, low, high, order in signals:
        axis = "x" if edge in ("north", "south") else "y"
        print(f"{edge:6} {stem:16} {pins_in_port:4} {layers:5} {axis} {low:7.3f} {axis} {high:7.3f}  {order}")
    print(f"{'Supply':6} {'Layer':5} {'Straps':>6} {'Width':>7} {'Pitch':>7} {'From':>9} {'To':>9}")
    for name, layer, straps, widths, pitches, low, high in supplies:
        width = "/".join(f"{value:.3f}" for value in widths)
        pitch = "/".join(f"{value:.3f}" for value in pitches) or "-"
        print(f"{name:6} {layer:5} {straps:6} {width:>7} {pitch:>7} {low:9.3f} {high:9.3f}")
    print("lef_pin_map: done")


if __name__ == "__main__":
    main()
