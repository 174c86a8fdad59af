#!/usr/bin/env python3
# ============================================================================
# pin_order.py : pin order of a hardened block, from its final DEF and LEF
# ============================================================================
"""Write the pin order of a block as reStructuredText tables.

For every signal pin: its edge, layer, order along the edge and position.
For every supply pin: its layer and straps. The pins are read from the
block's final DEF. The LEF abstract, which the level above is built on,
must give the same pins, directions, layers and shapes: a table that
disagrees with the abstract would mislead the integrator, so any
difference fails the run.

Exit 1 on a DEF or LEF statement that this script cannot parse, on a
signal pin that touches no die edge or more than one, on two pins at one
place, and on any difference between DEF and LEF.

    pin_order.py --def build/dle_lane/final.def --lef build/dle_lane/dle_lane.lef \\
                 --output doc/lane_pins.rst
"""

import argparse
import re
import sys
from collections import Counter, defaultdict

from def_outline import DefError, read_header

# Supply pins carry these uses; every other pin is a signal pin
SUPPLY_USES = ("POWER", "GROUND")

# Transform of a pin shape by the DEF orientation of its placement
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}

# An edge's name by the direction in which the counter-clockwise outline
# runs along it: the die lies on its left
EDGE_NAMES = {(1, 0): "south", (-1, 0): "north", (0, 1): "east", (0, -1): "west"}

# Order along an edge: west to east on south and north edges, south to
# north on west and east edges
ALONG_X = ("south", "north")

POINT = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")
BUS_BIT = re.compile(r"^(.*)\[(\d+)\]$")


class PinError(Exception):
    """A DEF or LEF that gives no single, consistent pin order."""


# ----------------------------------------------------------------------------
# DEF pins
# ----------------------------------------------------------------------------

def pin_statements(path):
    """Text of each statement of the DEF's PINS section, with its line number."""
    statements = []
    inside = False
    found = False
    pending = []
    start = 0
    with open(path, encoding="ascii") as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not inside:
                if words[:1] == ["PINS"]:
                    inside = True
                    found = True
                continue
            if words[:2] == ["END", "PINS"]:
                break
            if not words:
                continue
            if not pending:
                start = number
            pending.append(line.strip())
            if line.rstrip().endswith(";"):
                statements.append((start, " ".join(pending)))
                pending = []
        else:
            if inside:
                raise PinError(f"{path}: no END PINS")
    if not found:
        raise PinError(f"{path}: no PINS section")
    if pending:
        raise PinError(f"{path}:{start}: unfinished pin statement")
    return statements


def parse_pin(number, text):
    """One DEF pin statement: name, direction, use and shapes in DEF units."""
    words = text.replace("(", " ( ").replace(")", " ) ").split()
    if words[0] != "-" or words[-1] != ";":
        raise PinError(f"line {number}: not a pin statement: {text[:60]}")
    pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": []}
    ports = [{"rects": [], "place": None}]
    index = 2
    words = words[:-1]

    def take_point(at):
        if words[at] != "(" or words[at + 3] != ")":
            raise PinError(f"line {number}: bad point in pin {pin['name']}")
        return (int(words[at + 1]), int(words[at + 2])), at + 4

    while index < len(words):
        if words[index] != "+":
            raise PinError(f"line {number}: unparsed word '{words[index]}' in pin {pin['name']}")
        keyword = words[index + 1]
        index += 2
        if keyword == "NET":
            index += 1
        elif keyword == "SPECIAL":
            pass
        elif keyword == "DIRECTION":
            pin["direction"] = words[index]
            index += 1
        elif keyword == "USE":
            pin["use"] = words[index]
            index += 1
        elif keyword == "PORT":
            if ports[-1]["rects"] or ports[-1]["place"]:
                ports.append({"rects": [], "place": None})
        elif keyword == "LAYER":
            layer = words[index]
            index += 1
            if index < len(words) and words[index] == "MASK":
                index += 2
            if index < len(words) and words[index] in ("SPACING", "DESIGNRULEWIDTH"):
                raise PinError(f"line {number}: {words[index]} on pin {pin['name']} is not read")
            low, index = take_point(index)
            high, index = take_point(index)
            ports[-1]["rects"].append((layer, low, high))
        elif keyword in ("FIXED", "PLACED", "COVER"):
            point, index = take_point(index)
            orientation = words[index]
            if orientation not in ORIENTATIONS:
                raise PinError(f"line {number}: orientation {orientation} of pin {pin['name']}")
            ports[-1]["place"] = (point, orientation)
            index += 1
        else:
            raise PinError(f"line {number}: pin keyword {keyword} of pin {pin['name']} is not read")

    for port in ports:
        if not port["rects"]:
            continue
        if port["place"] is None:
            raise PinError(f"line {number}: pin {pin['name']} has a shape but no placement")
        (origin_x, origin_y), orientation = port["place"]
        turn = ORIENTATIONS[orientation]
        for layer, low, high in port["rects"]:
            xa, ya = turn(*low)
            xb, yb = turn(*high)
            pin["shapes"].append((layer, (origin_x + min(xa, xb), origin_y + min(ya, yb),
                                          origin_x + max(xa, xb), origin_y + max(ya, yb))))
    if not pin["shapes"]:
        raise PinError(f"line {number}: pin {pin['name']} has no shape")
    return pin


def read_def_pins(path):
    return [parse_pin(number, text) for number, text in pin_statements(path)]


# ----------------------------------------------------------------------------
# LEF pins
# ----------------------------------------------------------------------------

# Statements read and not needed for the comparison
LEF_HEADER = ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE", "MANUFACTURINGGRID")
LEF_MACRO_SKIP = ("FOREIGN", "CLASS", "ORIGIN", "SYMMETRY", "SITE")
LEF_PIN_SKIP = ("SHAPE", "MUSTJOIN", "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY")


def read_lef_macro(path, design, dbu_per_um):
    """Size and pins of one macro of a LEF, in DEF units."""
    macro = None
    pins = {}
    pin = None
    layer = None
    in_port = False
    in_obs = False
    size = None

    def units(text):
        return round(float(text) * dbu_per_um)

    with open(path, encoding="ascii") as handle:
        for number, line in enumerate(handle, 1):
            words = line.replace(";", " ; ").split()
            if not words or words[0].startswith("#"):
                continue
            where = f"{path}:{number}"
            head = words[0]
            if in_obs:
                if words == ["END"]:
                    in_obs = False
                continue
            if macro is None:
                if head == "MACRO":
                    macro = words[1]
                elif head in LEF_HEADER or words[:2] == ["END", "UNITS"] or words[:2] == ["END", "LIBRARY"]:
                    pass
                else:
                    raise PinError(f"{where}: unparsed LEF line: {line.strip()}")
                continue
            if macro != design:
                if words == ["END", macro]:
                    macro = None
                continue
            if pin is None:
                if head == "PIN":
                    pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": []}
                elif head == "SIZE":
                    size = (units(words[1]), units(words[3]))
                elif head == "OBS":
                    in_obs = True
                elif head in LEF_MACRO_SKIP:
                    pass
                elif words == ["END", macro]:
                    macro = "done"
                else:
                    raise PinError(f"{where}: unparsed LEF line in MACRO {design}: {line.strip()}")
                continue
            if head == "DIRECTION":
                pin["direction"] = words[1]
            elif head == "USE":
                pin["use"] = words[1]
            elif head == "PORT":
                in_port = True
            elif head == "LAYER" and in_port:
                layer = words[1]
            elif head == "RECT" and in_port and layer:
                values = [units(word) for word in words[1:5]]
                pin["shapes"].append((layer, (min(values[0], values[2]), min(values[1], values[3]),
                                              max(values[0], values[2]), max(values[1], values[3]))))
            elif words == ["END"] and in_port:
                in_port = False
                layer = None
            elif words == ["END", pin["name"]]:
                pins[pin["name"]] = pin
                pin = None
            elif head.startswith("ANTENNA") or head in LEF_PIN_SKIP:
                pass
            else:
                raise PinError(f"{where}: unparsed LEF line in PIN {pin['name']}: {line.strip()}")
    if size is None:
        raise PinError(f"{path}: no MACRO {design} with a SIZE")
    if macro != "done":
        raise PinError(f"{path}: MACRO {design} does not end")
    return size, pins


def compare_with_lef(def_pins, lef_size, lef_pins, corners):
    """Every difference between the DEF's pins and the LEF's, as text."""
    xs = [x for x, _ in corners]
    ys = [y for _, y in corners]
    origin = (min(xs), min(ys))
    die_size = (max(xs) - min(xs), max(ys) - min(ys))
    problems = []
    if lef_size != die_size:
        problems.append(f"LEF SIZE {lef_size} differs from the DEF die {die_size} (DEF units)")
    names = {pin["name"] for pin in def_pins}
    for name in sorted(set(lef_pins) - names):
        problems.append(f"pin {name} is in the LEF and not in the DEF")
    for pin in def_pins:
        other = lef_pins.get(pin["name"])
        if other is None:
            problems.append(f"pin {pin['name']} is in the DEF and not in the LEF")
            continue
        if (pin["direction"], pin["use"]) != (other["direction"], other["use"]):
            problems.append(f"pin {pin['name']}: DEF {pin['direction']} {pin['use']}, "
                            f"LEF {other['direction']} {other['use']}")
        moved = sorted((layer, (x0 - origin[0], y0 - origin[1], x1 - origin[0], y1 - origin[1]))
                       for layer, (x0, y0, x1, y1) in pin["shapes"])
        if moved != sorted(other["shapes"]):
            problems.append(f"pin {pin['name']}: shapes differ between DEF and LEF")
    return problems


# ----------------------------------------------------------------------------
# Edges
# ----------------------------------------------------------------------------

def die_edges(corners, dbu_per_um):
    """Edges of the die: name, axis ('x' or 'y' along it), fixed coordinate, span."""
    edges = []
    for index, (x0, y0) in enumerate(corners):
        x1, y1 = corners[(index + 1) % len(corners)]
        step = ((x1 > x0) - (x1 < x0), (y1 > y0) - (y1 < y0))
        side = EDGE_NAMES[step]
        if side in ALONG_X:
            edges.append({"side": side, "fixed": y0, "low": min(x0, x1), "high": max(x0, x1)})
        else:
            edges.append({"side": side, "fixed": x0, "low": min(y0, y1), "high": max(y0, y1)})
    # An L has two north and two east edges: each is then named by its place
    count = Counter(edge["side"] for edge in edges)
    for edge in edges:
        edge["name"] = edge["side"]
        if count[edge["side"]] > 1:
            axis = "y" if edge["side"] in ALONG_X else "x"
            edge["name"] = f"{edge['side']} at {axis} = {edge['fixed'] / dbu_per_um:.3f}"
    return edges


def touches(edge, box):
    """Whether a pin box lies against an edge, inside its span."""
    x0, y0, x1, y1 = box
    if edge["side"] in ALONG_X:
        against = y0 == edge["fixed"] if edge["side"] == "south" else y1 == edge["fixed"]
        return against and edge["low"] <= x0 and x1 <= edge["high"]
    against = x0 == edge["fixed"] if edge["side"] == "west" else x1 == edge["fixed"]
    return against and edge["low"] <= y0 and y1 <= edge["high"]


def place_signal_pins(def_pins, edges, dbu_per_um):
    """Each signal pin with its edge, layer, order and position in um."""
    placed = defaultdict(list)
    for pin in def_pins:
        if pin["use"] in SUPPLY_USES:
            continue
        if len(pin["shapes"]) != 1:
            raise PinError(f"pin {pin['name']} has {len(pin['shapes'])} shapes; the table takes one")
        layer, box = pin["shapes"][0]
        found = [edge for edge in edges if touches(edge, box)]
        if len(found) != 1:
            where = ", ".join(edge["name"] for edge in found) or "no edge"
            raise PinError(f"pin {pin['name']} at {box} lies against {where}")
        edge = found[0]
        x0, y0, x1, y1 = box
        along = (x0 + x1) / 2 if edge["side"] in ALONG_X else (y0 + y1) / 2
        placed[edge["name"]].append({"name": pin["name"], "direction": pin["direction"],
                                     "layer": layer, "along": along, "edge": edge["name"]})
    rows = []
    for edge in edges:
        members = sorted(placed.get(edge["name"], []), key=lambda row: row["along"])
        for order, row in enumerate(members, 1):
            row["order"] = order
            row["position_um"] = row["along"] / dbu_per_um
            rows.append(row)
    seen = {}
    for row in rows:
        key = (row["edge"], row["layer"], row["along"])
        if key in seen:
            raise PinError(f"pins {seen[key]} and {row['name']} stand at one place on {row['edge']}")
        seen[key] = row["name"]
    return rows


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def rst_table(headers, rows):
    """A simple reStructuredText table."""
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(headers, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def bus_of(name):
    match = BUS_BIT.match(name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def group_rows(rows):
    """Rows of the group table: each bus or single pin with its span on its edge."""
    groups = {}
    for row in rows:
        base, bit = bus_of(row["name"])
        key = (base, row["edge"], row["layer"])
        group = groups.setdefault(key, {"base": base, "edge": row["edge"], "layer": row["layer"],
                                        "direction": row["direction"], "bits": [], "orders": [],
                                        "positions": []})
        group["bits"].append(bit)
        group["orders"].append(row["order"])
        group["positions"].append(row["position_um"])
    table = []
    for group in sorted(groups.values(), key=lambda item: (item["edge"], min(item["orders"]))):
        bits = [bit for bit in group["bits"] if bit is not None]
        name = f"{group['base']}[{max(bits)}:{min(bits)}]" if bits else group["base"]
        orders = sorted(group["orders"])
        contiguous = orders[-1] - orders[0] + 1 == len(orders)
        table.append((name, group["direction"], group["edge"], group["layer"],
                      f"{orders[0]}-{orders[-1]}" if len(orders) > 1 else str(orders[0]),
                      f"{min(group['positions']):.3f}", f"{max(group['positions']):.3f}",
                      "yes" if contiguous else "no"))
    return table


def strap_rows(def_pins, dbu_per_um):
    """Rows of the supply table: each supply pin's layer and straps."""
    table = []
    for pin in def_pins:
        if pin["use"] not in SUPPLY_USES:
            continue
        by_layer = defaultdict(list)
        for layer, box in pin["shapes"]:
            by_layer[layer].append(box)
        for layer, boxes in sorted(by_layer.items()):
            horizontal = all(x1 - x0 >= y1 - y0 for x0, y0, x1, y1 in boxes)
            if horizontal:
                centres = sorted((y0 + y1) / 2 for x0, y0, x1, y1 in boxes)
                widths = {y1 - y0 for x0, y0, x1, y1 in boxes}
                span = (min(b[0] for b in boxes), max(b[2] for b in boxes))
            else:
                centres = sorted((x0 + x1) / 2 for x0, y0, x1, y1 in boxes)
                widths = {x1 - x0 for x0, y0, x1, y1 in boxes}
                span = (min(b[1] for b in boxes), max(b[3] for b in boxes))
            steps = sorted({round(b - a) for a, b in zip(centres, centres[1:])})
            pitch = ("--" if not steps else f"{steps[0] / dbu_per_um:.3f}" if len(steps) == 1
                     else f"{steps[0] / dbu_per_um:.3f} to {steps[-1] / dbu_per_um:.3f}")
            width = " / ".join(f"{value / dbu_per_um:.3f}" for value in sorted(widths))
            table.append((pin["name"], pin["use"].lower(), layer,
                          "horizontal" if horizontal else "vertical", str(len(boxes)), width, pitch,
                          f"{centres[0] / dbu_per_um:.3f}", f"{centres[-1] / dbu_per_um:.3f}",
                          f"{span[0] / dbu_per_um:.3f} to {span[1] / dbu_per_um:.3f}"))
    return table


def write_rst(path, header, rows, def_pins):
    dbu = header["dbu_per_um"]
    xs = [x for x, _ in header["corners"]]
    ys = [y for _, y in header["corners"]]
    width = (max(xs) - min(xs)) / dbu
    height = (max(ys) - min(ys)) / dbu
    supplies = sum(pin["use"] in SUPPLY_USES for pin in def_pins)
    per_edge = Counter(row["edge"] for row in rows)
    lines = [
        ".. Generated by scripts/pin_order.py from the final DEF and the LEF",
        f"   abstract of {header['design']}, which agree. Do not edit.",
        "",
        f"{header['design']}: die {width:.3f} x {height:.3f} um; {len(rows)} signal pins "
        f"({', '.join(f'{count} on the {edge} edge' for edge, count in per_edge.items())}) "
        f"and {supplies} supply pins.",
        "Order counts from 1 along each edge, west to east on a south or north edge",
        "and south to north on a west or east edge. Position is the pin's centre",
        "along its edge, in um from the die's lower-left corner.",
        "",
        "Pin groups",
        "----------",
        "",
        "Each bus and single pin, with the orders and positions that it spans.",
        "",
    ]
    lines += rst_table(("Pins", "Direction", "Edge", "Layer", "Orders", "From (um)", "To (um)",
                        "Contiguous"), group_rows(rows))
    lines += ["", "Supply pins", "-----------", "",
              "Strap centres run across the straps; the span runs along them.", ""]
    lines += rst_table(("Pin", "Use", "Layer", "Straps run", "Straps", "Width (um)", "Pitch (um)",
                        "First centre (um)", "Last centre (um)", "Span (um)"),
                       strap_rows(def_pins, dbu))
    lines += ["", "Signal pins", "-----------", ""]
    lines += rst_table(("Pin", "Direction", "Edge", "Layer", "Order", "Position (um)"),
                       [(row["name"], row["direction"], row["edge"], row["layer"], row["order"],
                         f"{row['position_um']:.3f}") for row in rows])
    with open(path, "w", encoding="ascii") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True, help="the block's final DEF")
    parser.add_argument("--lef", required=True, help="the block's LEF abstract")
    parser.add_argument("--output", required=True, help="RST file to write")
    args = parser.parse_args()
    try:
        header = read_header(args.def_path)
        def_pins = read_def_pins(args.def_path)
        lef_size, lef_pins = read_lef_macro(args.lef, header["design"], header["dbu_per_um"])
        problems = compare_with_lef(def_pins, lef_size, lef_pins, header["corners"])
        if problems:
            raise PinError(f"DEF and LEF disagree in {len(problems)} points:\n  " + "\n  ".join(problems[:20]))
        rows = place_signal_pins(def_pins, die_edges(header["corners"], header["dbu_per_um"]),
                                 header["dbu_per_um"])
        write_rst(args.output, header, rows, def_pins)
    except (DefError, PinError, OSError, ValueError, IndexError, UnicodeDecodeError) as error:
        print(f"pin_order: FAIL: {error}", file=sys.stderr)
        return 1
    print(f"pin_order: {len(rows)} signal pins of {header['design']} written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
