#!/usr/bin/env python3
# ============================================================================
# check_abstract_within.py : a B0 abstract against the A0 abstract it keeps
# ============================================================================
"""Check that A0's LEF abstract of a block still covers its B0 layout.

The top's B0 keeps its lane placements and routes, so it keeps the lane's
A0 abstract. That abstract still serves B0 when the abstract written from
B0's layout has the same text outside its obstructions (macro, size,
pins and their shapes), and every obstruction rectangle of B0 lies inside
an obstruction rectangle of A0 on the same layer: no top wire that avoids
A0's obstructions can then touch B0's metal.

Exit 1 on any other difference, on a LEF without one OBS section, and on
an obstruction statement that this script cannot parse.

    check_abstract_within.py --a0 build/dle_lane/dle_lane.lef \\
        --b0 build/dle_lane_b0/written/dle_lane.lef
"""

import argparse
import re
import sys

RECT = re.compile(r"^RECT\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s*;$")
LAYER = re.compile(r"^LAYER\s+(\S+)\s*;$")


class LefError(Exception):
    """A LEF that this check cannot use."""


def split_obstructions(path):
    """(text outside OBS, lines of the OBS section) of a LEF with one block."""
    with open(path, encoding="ascii", errors="strict") as handle:
        lines = handle.read().splitlines()
    starts = [index for index, line in enumerate(lines) if line.strip() == "OBS"]
    if len(starts) != 1:
        raise LefError(f"{path}: {len(starts)} OBS sections, expected 1")
    start = starts[0]
    for end in range(start + 1, len(lines)):
        if lines[end].strip() == "END":
            return lines[:start] + lines[end + 1:], lines[start + 1:end]
    raise LefError(f"{path}: OBS section has no END")


def obstruction_rects(path, lines):
    """{layer: [(x0, y0, x1, y1), ...]} of an OBS section's statements."""
    rects = {}
    layer = None
    for line in lines:
        text = line.strip()
        found = LAYER.match(text)
        if found:
            layer = found.group(1)
            rects.setdefault(layer, [])
            continue
        found = RECT.match(text)
        if found and layer is not None:
            x0, y0, x1, y1 = (float(value) for value in found.groups())
            rects[layer].append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            continue
        raise LefError(f"{path}: OBS statement not parsed: {text}")
    return rects


def inside(rect, outer):
    """True when rect lies within outer."""
    return (rect[0] >= outer[0] and rect[1] >= outer[1]
            and rect[2] <= outer[2] and rect[3] <= outer[3])


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--a0", required=True, help="A0's abstract")
    parser.add_argument("--b0", required=True, help="the abstract written from B0")
    arguments = parser.parse_args()

    try:
        a0_text, a0_obs = split_obstructions(arguments.a0)
        b0_text, b0_obs = split_obstructions(arguments.b0)
        a0_rects = obstruction_rects(arguments.a0, a0_obs)
        b0_rects = obstruction_rects(arguments.b0, b0_obs)
    except (LefError, OSError, UnicodeDecodeError) as error:
        print(f"CHECK FAIL {error}")
        return 1

    failures = []
    if a0_text != b0_text:
        for number, (old, new) in enumerate(zip(a0_text, b0_text), start=1):
            if old != new:
                failures.append(f"outside OBS, line {number} differs: '{old.strip()}' is '{new.strip()}'")
                break
        else:
            failures.append(f"outside OBS, {len(a0_text)} lines in A0, {len(b0_text)} in B0")
    if not a0_rects:
        failures.append(f"{arguments.a0}: OBS holds no layer")
    for layer, rects in sorted(b0_rects.items()):
        for rect in rects:
            if not any(inside(rect, outer) for outer in a0_rects.get(layer, [])):
                failures.append(f"B0 obstruction {rect} on {layer} is not within A0's")
    for failure in failures:
        print(f"CHECK FAIL {failure}")
    if failures:
        print(f"check_abstract_within: {len(failures)} failures")
        return 1
    count = sum(len(rects) for rects in b0_rects.values())
    print(f"check_abstract_within: passes: same pins, {count} B0 obstructions within A0's")
    return 0


if __name__ == "__main__":
    sys.exit(main())
