#!/usr/bin/env python3
# ============================================================================
# def_outline.py : design name, units and die outline of a DEF
# ============================================================================
"""Read the header of a DEF: the design's name, its distance units and its die.

The die is a rectangle or a rectilinear polygon (the top is an L). It is
returned as the polygon's corners in DEF units, counter-clockwise, so that
each edge has the die on its left. Only the statements before the first
section are read; a DEF without DESIGN, UNITS or DIEAREA there is refused.
"""

import re

# Sections that follow the header; the reader stops at the first of them
SECTIONS = ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "VIAS", "BLOCKAGES")

POINT = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")


class DefError(Exception):
    """A DEF that this reader cannot use."""


def signed_area(corners):
    """Twice the signed area of a polygon: positive when counter-clockwise."""
    total = 0
    for index, (x0, y0) in enumerate(corners):
        x1, y1 = corners[(index + 1) % len(corners)]
        total += x0 * y1 - x1 * y0
    return total


def die_corners(points):
    """The die's corners, counter-clockwise, from DIEAREA's points."""
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        corners = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    elif len(points) >= 4:
        corners = list(points)
    else:
        raise DefError(f"DIEAREA has {len(points)} points")
    for index, (x0, y0) in enumerate(corners):
        x1, y1 = corners[(index + 1) % len(corners)]
        if x0 != x1 and y0 != y1:
            raise DefError(f"DIEAREA edge ({x0} {y0}) to ({x1} {y1}) is not rectilinear")
    area = signed_area(corners)
    if area == 0:
        raise DefError("DIEAREA encloses no area")
    if area < 0:
        corners.reverse()
    return corners


def read_header(path):
    """{design, dbu_per_um, corners} of a DEF file."""
    design = None
    dbu_per_um = None
    corners = None
    with open(path, encoding="ascii", errors="strict") as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in SECTIONS:
                break
            if words[0] == "DESIGN" and len(words) >= 2:
                design = words[1]
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"] and len(words) >= 4:
                dbu_per_um = int(words[3])
            elif words[0] == "DIEAREA":
                corners = die_corners([(int(x), int(y)) for x, y in POINT.findall(line)])
    missing = [name for name, value in
               (("DESIGN", design), ("UNITS DISTANCE MICRONS", dbu_per_um), ("DIEAREA", corners))
               if value is None]
    if missing:
        raise DefError(f"{path}: no {', '.join(missing)} before the first section")
    return {"design": design, "dbu_per_um": dbu_per_um, "corners": corners}
