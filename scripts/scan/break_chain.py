#!/usr/bin/env python3
# ============================================================================
# break_chain.py : a copy of a netlist with one scan input cut
# ============================================================================
"""Write a copy of a gate-level netlist with the SI pin of one scan flop cut.

The flush test must fail on a broken chain. This writes the broken netlist:
the flop halfway along the chosen chain, by the order file of the netlist
writer, gets its SI pin unconnected. The chain file is left as it was.
"""

import argparse
import pathlib
import re
import sys


def chain_flops(order_file, chain):
    """Flop names of one chain, in order, as the database spells them."""
    flops = []
    for line in pathlib.Path(order_file).read_text().splitlines():
        index, name, _parity = line.split()
        if int(index) == chain and not name.startswith("scan_out"):
            flops.append(name)
    return flops


def cut_scan_input(netlist, instance):
    """The netlist with the SI pin of the instance left unconnected."""
    # The database escapes brackets; the netlist spells the name as an
    # escaped identifier, ended by a space
    verilog_name = "\\" + instance.replace("\\", "") + " "
    start = netlist.find(verilog_name)
    if start < 0:
        sys.exit(f"break_chain: no instance {instance} in the netlist")
    end = netlist.index(");", start)
    body = netlist[start:end]
    cut, count = re.subn(r"\.SI\([^)]*\)", ".SI()", body)
    if count != 1:
        sys.exit(f"break_chain: {count} SI pins on {instance}, not 1")
    return netlist[:start] + cut + netlist[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist", type=pathlib.Path)
    parser.add_argument("order", type=pathlib.Path, help="order file of the netlist writer")
    parser.add_argument("chain", type=int)
    parser.add_argument("broken", type=pathlib.Path, help="the broken copy to write")
    args = parser.parse_args()

    flops = chain_flops(args.order, args.chain)
    if not flops:
        sys.exit(f"break_chain: chain {args.chain} has no flop in {args.order}")
    victim = flops[len(flops) // 2]
    args.broken.write_text(cut_scan_input(args.netlist.read_text(), victim))
    print(f"break_chain: chain {args.chain}, flop {len(flops) // 2} of {len(flops)}: "
          f"SI of {victim} cut")


if __name__ == "__main__":
    main()
