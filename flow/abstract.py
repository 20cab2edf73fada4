#!/usr/bin/env python3
# ============================================================================
# abstract.py       LEF abstract of the block, and its band check
# ============================================================================

import argparse
import re
import sys

TOP_LAYER = "M7"
ABOVE_TOP = {"V7", "M8", "V8", "M9", "V9", "Pad"}
USES = {"SIGNAL", "CLOCK", "POWER", "GROUND", "ANALOG"}


# ----------------------------------------------------------------------------
# Shapes
# ----------------------------------------------------------------------------

def read_shapes(path):
    layout = {"pins": {}, "bands": [], "wires": [], "layers": []}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            kind = words[0]
            if kind == "units":
                layout["units"] = int(words[1])
            elif kind == "macro":
                layout["macro"] = words[1]
            elif kind == "die":
                layout["die"] = tuple(int(word) for word in words[1:5])
            elif kind == "layer":
                layout["layers"].append((words[1], words[2], int(words[3])))
            elif kind == "pin":
                name, direction, use, layer = words[1:5]
                pin = layout["pins"].setdefault(name, {"direction": direction, "use": use, "shapes": []})
                pin["shapes"].append((layer, tuple(int(word) for word in words[5:9])))
            elif kind == "band":
                layout["bands"].append(tuple(int(word) for word in words[2:6]))
            elif kind == "wire":
                if words[1] != TOP_LAYER:
                    sys.exit(f"abstract.py: {words[1]} wire in the shapes, only {TOP_LAYER} expected")
                layout["wires"].append(tuple(int(word) for word in words[2:6]))
            else:
                sys.exit(f"abstract.py: unknown line in {path}: {line.strip()}")
    for key in ("units", "macro", "die"):
        if key not in layout:
            sys.exit(f"abstract.py: {path} has no {key} line")
    return layout


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


# Exact union of rectangles, cut into vertical slabs at every x edge, with
# neighbouring slabs of equal cover joined
def merge(rects):
    edges = sorted({rect[0] for rect in rects} | {rect[2] for rect in rects})
    pending = sorted(rects)
    next_rect = 0
    active = []
    slabs = []
    for left, right in zip(edges, edges[1:]):
        while next_rect < len(pending) and pending[next_rect][0] <= left:
            active.append(pending[next_rect])
            next_rect += 1
        active = [rect for rect in active if rect[2] > left]
        cover = []
        for _, bottom, _, top in sorted(active, key=lambda rect: rect[1]):
            if cover and bottom <= cover[-1][1]:
                cover[-1][1] = max(cover[-1][1], top)
            else:
                cover.append([bottom, top])
        cover = tuple(tuple(span) for span in cover)
        if slabs and slabs[-1][1] == left and slabs[-1][2] == cover:
            slabs[-1][1] = right
        elif cover:
            slabs.append([left, right, cover])
    return [(left, bottom, right, top) for left, right, cover in slabs for bottom, top in cover]


# ----------------------------------------------------------------------------
# Writer
# ----------------------------------------------------------------------------

def lower_layers(layout):
    routing = [name for name, kind, _ in layout["layers"] if kind == "ROUTING"]
    top = routing.index(TOP_LAYER)
    metals = routing[:top]
    cuts = []
    previous = None
    for name, kind, _ in layout["layers"]:
        if kind == "ROUTING":
            previous = name
        elif previous in metals:
            cuts.append((name, previous, routing[routing.index(previous) + 1]))
    return metals, cuts


# Each metal below M7 is covered whole, pulled back from every edge that
# holds pins on it by their depth and the layer's spacing
def cover_rect(layout, layer):
    x0, y0, x1, y1 = layout["die"]
    spacing = {name: value for name, _, value in layout["layers"]}[layer]
    inset = [0, 0, 0, 0]
    for pin in layout["pins"].values():
        for shape_layer, (a, b, c, d) in pin["shapes"]:
            if shape_layer != layer:
                continue
            for side, touches, depth in ((0, a == x0, c - x0), (1, b == y0, d - y0),
                                         (2, c == x1, x1 - a), (3, d == y1, y1 - b)):
                if touches:
                    inset[side] = max(inset[side], depth + spacing)
    return (x0 + inset[0], y0 + inset[1], x1 - inset[2], y1 - inset[3])


def write_lef(layout, path):
    units = layout["units"]
    macro = layout["macro"]
    x0, y0, x1, y1 = layout["die"]

    def um(value):
        text = f"{value / units:.4f}".rstrip("0").rstrip(".")
        return text if text != "-0" else "0"

    def rect(box):
        return "RECT " + " ".join(um(value) for value in box) + " ;"

    if not layout["bands"]:
        sys.exit("abstract.py: the database holds no M7 bands")
    for wire in layout["wires"]:
        for band in layout["bands"]:
            if overlaps(wire, band):
                sys.exit(f"abstract.py: {TOP_LAYER} shape {' '.join(um(v) for v in wire)} lies in the band "
                         f"{um(band[0])} to {um(band[2])}")

    lines = [
        "# Generated by make views (flow/tcl/views.tcl and flow/abstract.py) from",
        "# the block's final database; do not edit.",
        "VERSION 5.8 ;",
        'BUSBITCHARS "[]" ;',
        'DIVIDERCHAR "/" ;',
        "",
        "UNITS",
        f"  DATABASE MICRONS {units} ;",
        "END UNITS",
        "",
        f"MACRO {macro}",
        "  CLASS BLOCK ;",
        f"  ORIGIN {um(-x0)} {um(-y0)} ;",
        f"  FOREIGN {macro} 0 0 ;",
        f"  SIZE {um(x1 - x0)} BY {um(y1 - y0)} ;",
        "  SYMMETRY X Y ;",
    ]

    # Pins
    for name, pin in layout["pins"].items():
        use = pin["use"] if pin["use"] in USES else "SIGNAL"
        lines += [f"  PIN {name}",
                  f"    DIRECTION {pin['direction']} ;",
                  f"    USE {use} ;"]
        lines.append("    PORT")
        layer = None
        for shape_layer, box in pin["shapes"]:
            if shape_layer != layer:
                lines.append(f"      LAYER {shape_layer} ;")
                layer = shape_layer
            lines.append(f"        {rect(box)}")
        lines += ["    END", f"  END {name}"]

    # Obstructions
    metals, cuts = lower_layers(layout)
    covers = {metal: cover_rect(layout, metal) for metal in metals}
    lines.append("  # OBS: M1 to M6 and their cuts covered whole, M7 as the exact union of the block's own "
                 "shapes in vertical slabs, so the reserved bands stay open")
    lines.append("  OBS")
    for metal in metals:
        lines += [f"    LAYER {metal} ;", f"      {rect(covers[metal])}"]
        for cut, below, above in cuts:
            if below == metal:
                a, b = covers[below], covers.get(above, covers[below])
                box = (max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3]))
                lines += [f"    LAYER {cut} ;", f"      {rect(box)}"]
    top_rects = merge(layout["wires"])
    if top_rects:
        lines.append(f"    LAYER {TOP_LAYER} ;")
        lines += [f"      {rect(box)}" for box in top_rects]
    lines += ["  END", f"END {macro}", "", "END LIBRARY", ""]

    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    print(f"abstract.py: {len(layout['pins'])} pins, {len(layout['wires'])} {TOP_LAYER} shapes "
          f"in {len(top_rects)} obstructions, {len(layout['bands'])} bands left open")


# ----------------------------------------------------------------------------
# Band check
# ----------------------------------------------------------------------------

# The bands are derived from the reservation's settings, not from the
# database, and every M7 obstruction of the abstract must stay out of them
def read_settings(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            found = re.match(r"\s*set\s+(m7_band_\w+)\s+([0-9.]+)", line)
            if found:
                values[found.group(1)] = float(found.group(2))
    for name in ("m7_band_pitch", "m7_band_width", "m7_band_start"):
        if name not in values:
            sys.exit(f"abstract.py: {path} does not set {name}")
    return values


def check_lef(lef_path, settings_path):
    settings = read_settings(settings_path)
    width = None
    layer = None
    in_obs = False
    obstructions = []
    above = set()
    with open(lef_path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "SIZE":
                width = float(words[1])
            elif words[0] == "OBS":
                in_obs = True
            elif words[0] == "END" and in_obs and len(words) == 1:
                in_obs = False
            elif words[0] == "LAYER":
                layer = words[1]
                if layer in ABOVE_TOP:
                    above.add(layer)
            elif in_obs and layer == TOP_LAYER and words[0] in ("RECT", "POLYGON"):
                if words[0] == "POLYGON":
                    sys.exit(f"FAIL  {lef_path}: {TOP_LAYER} polygon obstruction, which the check can't judge")
                obstructions.append(tuple(float(word) for word in words[1:5]))
    if width is None:
        sys.exit(f"FAIL  {lef_path}: no SIZE")

    epsilon = 1e-4
    pitch = settings["m7_band_pitch"]
    band_width = settings["m7_band_width"]
    left = settings["m7_band_start"]
    bands = []
    while left + band_width <= width + epsilon:
        bands.append((left, left + band_width))
        left += pitch

    misses = []
    for x0, y0, x1, y1 in obstructions:
        for band in bands:
            if x0 < band[1] - epsilon and x1 > band[0] + epsilon and y1 - y0 > epsilon:
                misses.append(f"{x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} in the band {band[0]:.3f} to {band[1]:.3f}")
    failed = bool(misses) or bool(above) or not bands
    print(f"{'FAIL' if failed else 'PASS'}  {lef_path}: {len(obstructions)} {TOP_LAYER} obstructions, "
          f"{len(bands)} bands, {len(misses)} overlaps with a band"
          + (f", layers above {TOP_LAYER}: {' '.join(sorted(above))}" if above else ""))
    for miss in misses[:10]:
        print(f"      {miss}")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description="LEF abstract of the block and its band check")
    commands = parser.add_subparsers(dest="command", required=True)
    write = commands.add_parser("write", help="write the LEF from the shapes of flow/tcl/views.tcl")
    write.add_argument("shapes")
    write.add_argument("lef")
    check = commands.add_parser("check", help="fail if an M7 obstruction lies in a reserved band")
    check.add_argument("lef")
    check.add_argument("--settings", default="flow/settings.tcl")
    arguments = parser.parse_args()
    if arguments.command == "write":
        write_lef(read_shapes(arguments.shapes), arguments.lef)
        return 0
    return check_lef(arguments.lef, arguments.settings)


if __name__ == "__main__":
    sys.exit(main())
