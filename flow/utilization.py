#!/usr/bin/env python3
import argparse
import json
import re
import sys

YOSYS_CELLS = ["LUT4", "CCU2C", "TRELLIS_DPR16X4", "TRELLIS_FF", "DP16KD", "MULT18X18D",
               "ALU54B", "EHXPLLL", "IDDRX1F", "ODDRX1F", "DELAYG"]
DEVICE_CELLS = ["TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D",
                "TRELLIS_IO", "EHXPLLL", "IOLOGIC", "SIOLOGIC", "DCCA"]


def yosys_counts(path):
    text = open(path).read()
    if "Number of cells" not in text and not re.search(r"^\s+\d+\s+cells$", text, re.M):
        sys.exit(f"utilization: no cell count in {path}")
    counts = {}
    for match in re.finditer(r"^\s+(\d+)\s+([A-Z][A-Z0-9_]+)\s*$", text, re.M):
        counts[match.group(2)] = counts.get(match.group(2), 0) + int(match.group(1))
    if "TRELLIS_FF" not in counts or "LUT4" not in counts:
        sys.exit(f"utilization: LUT4 or TRELLIS_FF missing from {path}")
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stat", nargs="?")
    parser.add_argument("--report")
    args = parser.parse_args()

    if args.report:
        report = json.load(open(args.report))
        used = report.get("utilization")
        if not used:
            sys.exit(f"utilization: no utilization section in {args.report}")
        print(f"{'cell':16} {'used':>8} {'available':>10} {'share':>7}")
        for cell in DEVICE_CELLS:
            if cell not in used:
                sys.exit(f"utilization: {cell} missing from {args.report}")
            entry = used[cell]
            share = 100.0 * entry["used"] / entry["available"]
            print(f"{cell:16} {entry['used']:8d} {entry['available']:10d} {share:6.1f}%")
        return

    if not args.stat:
        sys.exit("utilization: give a yosys stat file or --report")
    counts = yosys_counts(args.stat)
    lut_equivalent = counts.get("LUT4", 0) + 2 * counts.get("CCU2C", 0) + 4 * counts.get("TRELLIS_DPR16X4", 0)
    for cell in YOSYS_CELLS:
        print(f"{cell:16} {counts.get(cell, 0):8d}")
    print(f"{'LUT4 equivalent':16} {lut_equivalent:8d}   (LUT4 + 2 CCU2C + 4 DPR16X4)")


if __name__ == "__main__":
    main()
