#!/usr/bin/env python3
"""Routing shapes of a DEF's nets, but for the nets named in a file, as lines for spare_change.tcl:
'NET rect LAYER X1 Y1 X2 Y2' and 'NET via VIA X Y', in database units."""

import re
import sys


def layer_widths(lef_paths):
    widths = {}
    for path in lef_paths:
        layer = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["LAYER"] and len(words) >= 2:
                layer = words[1]
            elif words[:1] == ["WIDTH"] and layer and layer not in widths:
                widths[layer] = float(words[1])
            elif words[:1] == ["END"] and len(words) >= 2 and words[1] == layer:
                layer = None
    return widths


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: held_shapes.py DEF TECH_LEF SKIPPED_NETS")
    def_path, lef_path, skipped_path = sys.argv[1:]
    skipped = set(open(skipped_path).read().split())
    text = open(def_path).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    widths = {layer: round(width * units) for layer, width in layer_widths([lef_path]).items()}
    rules = {}
    for rule, body in re.findall(r"^\s*- (\S+)((?:\s*\+ LAYER \S+ WIDTH \d+[^\n]*)+)", text, re.M):
        rules[rule] = {layer: int(width) for layer, width in re.findall(r"LAYER (\S+) WIDTH (\d+)", body)}
    start = re.search(r"^NETS \d+ ;", text, re.M)
    end = re.search(r"^END NETS", text, re.M)
    if not start or not end:
        sys.exit(f"held_shapes.py: no NETS section in {def_path}")
    out = sys.stdout
    nets = 0
    for statement in text[start.end():end.start()].split(";"):
        words = statement.replace("(", " ( ").replace(")", " ) ").split()
        if not words or words[0] != "-":
            continue
        name = words[1]
        if name in skipped or "ROUTED" not in words:
            continue
        nets += 1
        rule = rules.get(words[words.index("NONDEFAULTRULE") + 1], {}) if "NONDEFAULTRULE" in words else {}
        position = words.index("ROUTED")
        layer = None
        point = None
        after_via = False
        while position < len(words):
            word = words[position]
            if word in ("NEW", "ROUTED"):
                layer = words[position + 1]
                point = None
                after_via = False
                width = rule.get(layer, widths[layer])
                position += 2
            elif word == "TAPER":
                width = widths[layer]
                position += 1
            elif word == "(":
                close = words.index(")", position)
                values = words[position + 1:close]
                position = close + 1
                if layer is None or after_via:
                    sys.exit(f"held_shapes.py: {name}: a point after a via or without a layer")
                half = width // 2
                x = point[0] if values[0] == "*" else int(values[0])
                y = point[1] if values[1] == "*" else int(values[1])
                extension = int(values[2]) if len(values) > 2 else half
                if point is not None:
                    first, second = sorted([point, (x, y, extension)])
                    if first[1] == second[1]:
                        box = (first[0] - first[2], y - half, second[0] + second[2], y + half)
                    elif first[0] == second[0]:
                        first, second = sorted([point, (x, y, extension)], key=lambda item: item[1])
                        box = (x - half, first[1] - first[2], x + half, second[1] + second[2])
                    else:
                        sys.exit(f"held_shapes.py: {name}: a diagonal segment")
                    out.write(f"{name} rect {layer} {' '.join(str(value) for value in box)}\n")
                point = (x, y, extension)
            elif word == "RECT":
                dx1, dy1, dx2, dy2 = (int(value) for value in words[position + 2:position + 6])
                out.write(f"{name} rect {layer} {point[0] + dx1} {point[1] + dy1} {point[0] + dx2} {point[1] + dy2}\n")
                position += 7
            elif word in ("MASK", "VIRTUAL", "TAPERRULE", "STYLE", "SHAPE"):
                sys.exit(f"held_shapes.py: {name}: {word} is not handled")
            elif word == "+":
                break
            elif point is not None:
                out.write(f"{name} via {word} {point[0]} {point[1]}\n")
                after_via = True
                position += 1
            else:
                sys.exit(f"held_shapes.py: {name}: cannot read '{word}'")
    print(f"# {nets} nets", file=sys.stderr)


if __name__ == "__main__":
    main()
