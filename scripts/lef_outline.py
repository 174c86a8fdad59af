#!/usr/bin/env python3
# ============================================================================
# lef_outline.py : a block's LEF abstract held to its die outline
# ============================================================================
"""Give a LEF abstract the die's outline as an OVERLAP polygon, and check it.

write_abstract_lef covers the bounding box of the top's L on every layer
of the kit, M8, M9 and Pad included. The notch belongs to the chip's MAC
statistics block, and the layers above M7 to the chip's supply straps, so
the abstract as written would keep both out. This script:

- clips every obstruction to the die's polygon (from the level's DEF);
- drops the obstructions of routing and cut layers above the level's top
  routing layer, where the level has no shape;
- adds the die's polygon on the OVERLAP layer, which is how LEF gives a
  block that is not a rectangle.

It then reads the LEF back and checks it. With --check it only checks a
LEF. Exit 1 on a LEF it cannot parse and on a failed check: no OVERLAP
polygon equal to the die, an obstruction or a pin shape outside the die,
an obstruction above the top routing layer, or a SIZE other than the die's
bounding box.

    lef_outline.py --def build/dle_top/final.def --tech-lef TECH.lef --top-layer M7 \\
                   --lef RAW.lef --output dle_top.lef
    lef_outline.py --def build/dle_top/final.def --tech-lef TECH.lef --top-layer M7 \\
                   --check dle_top.lef
"""

import argparse
import sys

from def_outline import DefError, read_header

OVERLAP = "OVERLAP"

# Layer types that carry wires and vias; their order in the technology LEF
# runs upwards
WIRING_TYPES = ("ROUTING", "CUT")


class OutlineError(Exception):
    """A LEF that cannot be read or that fails a check."""


# ----------------------------------------------------------------------------
# Technology layers
# ----------------------------------------------------------------------------

def layers_above(tech_lef, top_layer):
    """Wiring layers of the technology LEF above the top routing layer."""
    order = []
    name = None
    with open(tech_lef, encoding="ascii") as handle:
        for line in handle:
            words = line.replace(";", " ; ").split()
            if words[:1] == ["LAYER"] and len(words) == 2 and not line.startswith(" "):
                name = words[1]
            elif words[:1] == ["TYPE"] and name:
                order.append((name, words[1]))
                name = None
    wiring = [layer for layer, kind in order if kind in WIRING_TYPES]
    if top_layer not in wiring:
        raise OutlineError(f"{tech_lef}: no routing layer {top_layer}")
    return set(wiring[wiring.index(top_layer) + 1:])


# ----------------------------------------------------------------------------
# Polygon
# ----------------------------------------------------------------------------

def bands(corners):
    """The polygon as horizontal bands of rectangles (x0, y0, x1, y1)."""
    ys = sorted({y for _, y in corners})
    edges = []
    for index, (x0, y0) in enumerate(corners):
        x1, y1 = corners[(index + 1) % len(corners)]
        if x0 == x1:
            edges.append((x0, min(y0, y1), max(y0, y1)))
    found = []
    for low, high in zip(ys, ys[1:]):
        middle = (low + high) / 2
        crossings = sorted(x for x, ya, yb in edges if ya < middle < yb)
        for left, right in zip(crossings[0::2], crossings[1::2]):
            found.append((left, low, right, high))
    return found


def clip(rect, pieces):
    """The parts of a rectangle inside the polygon's bands."""
    x0, y0, x1, y1 = rect
    inside = []
    for bx0, by0, bx1, by1 in pieces:
        cx0, cy0, cx1, cy1 = max(x0, bx0), max(y0, by0), min(x1, bx1), min(y1, by1)
        if cx0 < cx1 and cy0 < cy1:
            inside.append((cx0, cy0, cx1, cy1))
    return inside


def area(rects):
    return sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in rects)


def same_cycle(first, second):
    """Whether two closed point lists give the same polygon, either way round."""
    if len(first) != len(second) or not first:
        return False
    for points in (second, list(reversed(second))):
        if first[0] in points:
            start = points.index(first[0])
            if points[start:] + points[:start] == first:
                return True
    return False


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

def read_macro(path, design, dbu_per_um):
    """Lines of the LEF, and the macro's size, obstruction and its line span."""
    with open(path, encoding="ascii") as handle:
        lines = handle.read().splitlines()
    macro = None
    size = None
    obs_start = obs_end = None
    obstructions = []
    pin_rects = []
    layer = None

    def units(text):
        return round(float(text) * dbu_per_um)

    for index, line in enumerate(lines):
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
            continue
        if macro != design:
            continue
        if obs_start is not None and obs_end is None:
            if words == ["END"]:
                obs_end = index
            elif words[0] == "LAYER":
                layer = words[1]
                obstructions.append((layer, []))
            elif words[0] == "RECT" and layer:
                values = [units(word) for word in words[1:5]]
                obstructions[-1][1].append(("RECT", (min(values[0], values[2]), min(values[1], values[3]),
                                                     max(values[0], values[2]), max(values[1], values[3]))))
            elif words[0] == "POLYGON" and layer:
                values = [units(word) for word in words[1:-1]]
                obstructions[-1][1].append(("POLYGON", list(zip(values[0::2], values[1::2]))))
            else:
                raise OutlineError(f"{path}:{index + 1}: unparsed OBS line: {line.strip()}")
        elif words[0] == "SIZE":
            size = (units(words[1]), units(words[3]))
        elif words[0] == "RECT":
            values = [units(word) for word in words[1:5]]
            pin_rects.append((min(values[0], values[2]), min(values[1], values[3]),
                              max(values[0], values[2]), max(values[1], values[3])))
        elif words[0] == "OBS":
            obs_start = index
        elif words == ["END", design]:
            macro = None
    if size is None:
        raise OutlineError(f"{path}: no MACRO {design} with a SIZE")
    if obs_start is None or obs_end is None:
        raise OutlineError(f"{path}: MACRO {design} has no whole OBS section")
    return lines, size, obs_start, obs_end, obstructions, pin_rects


def number(value, dbu_per_um):
    digits = len(str(dbu_per_um)) - 1
    text = f"{value / dbu_per_um:.{digits}f}"
    return text.rstrip("0").rstrip(".") if "." in text else text


def outline_corners(def_path):
    """Design, units and the die's corners with the die's lower-left at 0 0."""
    header = read_header(def_path)
    xs = [x for x, _ in header["corners"]]
    ys = [y for _, y in header["corners"]]
    corners = [(x - min(xs), y - min(ys)) for x, y in header["corners"]]
    return header["design"], header["dbu_per_um"], corners


def rewrite(args):
    design, dbu, corners = outline_corners(args.def_path)
    dropped = layers_above(args.tech_lef, args.top_layer)
    lines, _size, start, end, obstructions, _pins = read_macro(args.lef, design, dbu)
    pieces = bands(corners)
    body = ["    LAYER OVERLAP ;",
            "     POLYGON " + " ".join(f"{number(x, dbu)} {number(y, dbu)}" for x, y in corners) + " ;"]
    for layer, shapes in obstructions:
        if layer in dropped or layer == OVERLAP:
            continue
        kept = []
        for kind, shape in shapes:
            if kind != "RECT":
                raise OutlineError(f"{args.lef}: a {kind} on {layer} is not clipped by this script")
            kept += clip(shape, pieces)
        if kept:
            body.append(f"    LAYER {layer} ;")
            body += ["     RECT  " + " ".join(number(value, dbu) for value in rect) + " ;" for rect in kept]
    new_lines = lines[:start + 1] + body + lines[end:]
    with open(args.output, "w", encoding="ascii") as handle:
        handle.write("\n".join(new_lines) + "\n")
    print(f"lef_outline: {args.output}: OVERLAP polygon of {len(corners)} corners; "
          f"obstructions clipped to the die; dropped above {args.top_layer}: "
          f"{', '.join(sorted(layer for layer, _ in obstructions if layer in dropped)) or 'none'}")
    return args.output


def check(path, args):
    """Every failed check of a LEF against the die, as text."""
    design, dbu, corners = outline_corners(args.def_path)
    dropped = layers_above(args.tech_lef, args.top_layer)
    _lines, size, _start, _end, obstructions, pin_rects = read_macro(path, design, dbu)
    pieces = bands(corners)
    problems = []
    xs = [x for x, _ in corners]
    ys = [y for _, y in corners]
    if size != (max(xs), max(ys)):
        problems.append(f"SIZE {size} is not the die's bounding box {(max(xs), max(ys))} (DEF units)")
    overlap = [shape for layer, shapes in obstructions if layer == OVERLAP
               for kind, shape in shapes if kind == "POLYGON"]
    if not any(same_cycle(corners, shape) for shape in overlap):
        problems.append(f"no {OVERLAP} polygon equal to the die's {len(corners)} corners")
    for rect in pin_rects:
        if area(clip(rect, pieces)) != area([rect]):
            problems.append(f"pin shape {rect} reaches outside the die")
    for layer, shapes in obstructions:
        if layer == OVERLAP:
            continue
        if layer in dropped:
            problems.append(f"obstruction on {layer}, above the top routing layer {args.top_layer}")
        for kind, shape in shapes:
            if kind != "RECT":
                problems.append(f"a {kind} on {layer} is not checked")
            elif area(clip(shape, pieces)) != area([shape]):
                problems.append(f"obstruction {shape} on {layer} reaches outside the die")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True, help="the level's final DEF")
    parser.add_argument("--tech-lef", required=True, help="the kit's technology LEF")
    parser.add_argument("--top-layer", required=True, help="the level's top routing layer")
    parser.add_argument("--lef", help="abstract as write_abstract_lef wrote it")
    parser.add_argument("--output", help="abstract to write")
    parser.add_argument("--check", help="only check this abstract")
    args = parser.parse_args()
    if bool(args.check) == bool(args.lef and args.output):
        parser.error("give --lef and --output, or --check")
    try:
        path = args.check or rewrite(args)
        problems = check(path, args)
    except (DefError, OutlineError, OSError, ValueError, IndexError) as error:
        print(f"lef_outline: FAIL: {error}", file=sys.stderr)
        return 1
    if problems:
        print(f"lef_outline: FAIL: {path}: {len(problems)} problems", file=sys.stderr)
        for problem in problems[:20]:
            print(f"  {problem}", file=sys.stderr)
        return 1
    print(f"lef_outline: {path}: outline, obstructions and size agree with the die")
    return 0


if __name__ == "__main__":
    sys.exit(main())
