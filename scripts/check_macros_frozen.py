#!/usr/bin/env python3
# ============================================================================
# check_macros_frozen.py : macro and partition places of B0 against A0
# ============================================================================
"""Compare the places of a level's macros in two DEFs.

Every component whose master is one of the named masters (the SRAMs, and
at the top the lane partition) must stand in both DEFs, with the same
master, placement status, origin and orientation. B0 is an ECO that keeps
the macros and the partition placements of A0 (requirements, revision B0).

Exit 1 on any difference, on a DEF with none of the named masters, and on
a component statement that this script cannot parse.

    check_macros_frozen.py --start build/dle_lane/final.def \\
        --final build/dle_lane_b0/final.def \\
        --master fakeram7_64x256 --master fakeram_256x64
"""

import argparse
import re
import sys

from def_outline import DefError, read_header

# One component statement: name, master, then its options up to the ';'
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)\s*(.*)$", re.S)
PLACE = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")


def component_statements(path):
    """The statements of a DEF's COMPONENTS section, without their ';'."""
    statements = []
    inside = False
    declared = None
    pending = ""
    with open(path, encoding="ascii", errors="strict") as handle:
        for line in handle:
            text = line.strip()
            if not inside:
                found = re.match(r"^COMPONENTS\s+(\d+)\s*;", text)
                if found:
                    inside = True
                    declared = int(found.group(1))
                continue
            if text.startswith("END COMPONENTS"):
                break
            pending = f"{pending} {text}".strip()
            while ";" in pending:
                statement, pending = pending.split(";", 1)
                statement = statement.strip()
                pending = pending.strip()
                if statement:
                    statements.append(statement)
    if not inside:
        raise DefError(f"{path}: no COMPONENTS section")
    if pending:
        raise DefError(f"{path}: COMPONENTS ends inside a statement: {pending[:60]}")
    if len(statements) != declared:
        raise DefError(f"{path}: COMPONENTS declares {declared}, holds {len(statements)}")
    return statements


def macro_places(path, masters):
    """{name: (master, status, x, y, orientation)} of the named masters."""
    places = {}
    for statement in component_statements(path):
        found = COMPONENT.match(statement)
        if not found:
            raise DefError(f"{path}: cannot parse component: {statement[:60]}")
        name, master, options = found.groups()
        if master not in masters:
            continue
        place = PLACE.search(options)
        if not place:
            raise DefError(f"{path}: macro {name} is not placed")
        status, x, y, orientation = place.groups()
        places[name] = (master, status, int(x), int(y), orientation)
    return places


def compare(start, final):
    """Lines that name each difference between two sets of places."""
    failures = []
    for name in sorted(set(start) | set(final)):
        if name not in final:
            failures.append(f"macro {name} is missing from the final DEF")
        elif name not in start:
            failures.append(f"macro {name} is not in the start DEF")
        elif start[name] != final[name]:
            failures.append(f"macro {name} was {start[name]}, is {final[name]}")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--start", required=True, help="A0's final DEF")
    parser.add_argument("--final", required=True, help="B0's final DEF")
    parser.add_argument("--master", action="append", required=True,
                        help="a macro or partition master; repeat for each")
    arguments = parser.parse_args()

    masters = set(arguments.master)
    try:
        start_design = read_header(arguments.start)["design"]
        final_design = read_header(arguments.final)["design"]
        start = macro_places(arguments.start, masters)
        final = macro_places(arguments.final, masters)
    except (DefError, OSError, UnicodeDecodeError) as error:
        print(f"CHECK FAIL {error}")
        return 1

    failures = []
    if start_design != final_design:
        failures.append(f"design {final_design} is not {start_design}")
    if not start:
        failures.append(f"no component of {', '.join(sorted(masters))} in {arguments.start}")
    failures += compare(start, final)
    for failure in failures:
        print(f"CHECK FAIL {failure}")
    if failures:
        print(f"check_macros_frozen: {start_design} has {len(failures)} failures")
        return 1
    print(f"check_macros_frozen: {start_design} passes: {len(start)} macros in A0's places")
    return 0


if __name__ == "__main__":
    sys.exit(main())
