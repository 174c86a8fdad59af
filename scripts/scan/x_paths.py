#!/usr/bin/env python3
# ============================================================================
# x_paths.py : paths of the output ports that a reset check found unknown
# ============================================================================
"""Print, for each port bit that a four-state reset check found X or Z, its path.

The reset bench ends with one line "X PORT <bit> first <when>" for each
port bit it found unknown. The netlist writer gives each output port's path
back through buffers and inverters to the cell that drives it
("<port> <- <instance> (<master>/<pin>) <- ..."). A path that ends on an
output pin of a block, such as a lane at the top, goes on with that pin's
path in the block's own drivers file.
"""

import argparse
import pathlib
import re
import sys

REPORT_LINE = re.compile(r"^X PORT (\S+) first (.*)$")
BLOCK_END = re.compile(r"(\S+) \((\w+)/(\S+)\)$")


def read_drivers(path):
    """Dict of port bit to its path text."""
    drivers = {}
    for line in pathlib.Path(path).read_text().splitlines():
        port, _, route = line.partition(" <- ")
        drivers[port] = route
    return drivers


def full_path(port, drivers, blocks):
    """The port's path, continued into a block whose output pin drives it."""
    route = drivers.get(port)
    if route is None:
        return "not an output port of the netlist"
    end = BLOCK_END.search(route)
    if end and end.group(2) in blocks:
        instance, master, pin = end.groups()
        inner = blocks[master].get(pin, "no path in the block's drivers file")
        route = f"{route} <- {instance}: {inner}"
    return route


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("log", help="the reset bench's log")
    parser.add_argument("drivers", help="the level's drivers file")
    parser.add_argument("--block", action="append", default=[], metavar="MASTER=DRIVERS",
                        help="a block master and its drivers file")
    args = parser.parse_args()

    drivers = read_drivers(args.drivers)
    blocks = {}
    for item in args.block:
        master, _, path = item.partition("=")
        blocks[master] = read_drivers(path)

    found = 0
    for line in pathlib.Path(args.log).read_text().splitlines():
        match = REPORT_LINE.match(line)
        if not match:
            continue
        port, when = match.groups()
        print(f"{port} (unknown first {when}) <- {full_path(port, drivers, blocks)}")
        found += 1
    if found == 0:
        sys.exit("x_paths: the log names no unknown port bit")


if __name__ == "__main__":
    main()
