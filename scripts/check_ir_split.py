#!/usr/bin/env python3
"""Static IR drop split between the levels (design specification, 7.1).

The locked limits allow 3% of static drop at each level, but the drops of
the lane and the top add. The specification splits the 3% into 2% for the
lane and 1% for the top. This check reads the drop that each level's whole
sign-off run measured and holds it to its share. A missing report or
figure fails the check.

Usage: check_ir_split.py [--report LEVEL=PATH ...]
"""

import argparse
import json
import sys

# Share of the supply, in percent, of each level's static drop
SHARES_PCT = {"dle_lane": 2.0, "dle_top": 1.0}
TOTAL_PCT = 3.0
DEFAULT_REPORTS = {
    "dle_lane": "build/signoff/dle_lane-a0/report.json",
    "dle_top": "build/signoff/dle_top-a0/report.json",
}


def read_drop(path):
    """The ir_drop_pct figure of one sign-off report."""
    with open(path, encoding="utf-8") as handle:
        report = json.load(handle)
    figures = report.get("figures", {})
    if "ir_drop_pct" not in figures:
        raise ValueError(f"{path} has no ir_drop_pct figure")
    return float(figures["ir_drop_pct"])


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--report", action="append", default=[],
                        help="LEVEL=PATH of a sign-off report.json")
    args = parser.parse_args()

    reports = dict(DEFAULT_REPORTS)
    for item in args.report:
        level, _, path = item.partition("=")
        if level not in SHARES_PCT or not path:
            parser.error(f"bad --report {item}")
        reports[level] = path

    failed = False
    total = 0.0
    for level, share in SHARES_PCT.items():
        try:
            drop = read_drop(reports[level])
        except (OSError, ValueError) as error:
            print(f"FAIL {level}: {error}")
            failed = True
            continue
        total += drop
        verdict = "PASS" if drop <= share else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{verdict} {level}: static drop {drop:.3f}% of the supply, share {share:.1f}%")
    if not failed:
        verdict = "PASS" if total <= TOTAL_PCT else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{verdict} both levels: {total:.3f}%, limit {TOTAL_PCT:.1f}%")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
