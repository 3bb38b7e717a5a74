"""Fmax, utilization and the worst path of out-of-context runs.

Each argument is a nextpnr report.json. The synthesis log beside it gives the
cell counts before packing. The exit status is 1 when a clock misses its
constraint or a report is missing a section.
"""

import json
import re
import sys
from pathlib import Path

CELLS = ("LUT4", "CCU2C", "TRELLIS_FF", "DP16KD", "MULT18X18D")


def synthesis_cells(log):
    counts = {}
    text = log.read_text()
    block = text[text.rindex("Printing statistics"):]
    for cell in CELLS:
        found = re.search(rf"^\s+(\d+)\s+{cell}\s*$", block, re.MULTILINE)
        counts[cell] = int(found.group(1)) if found else 0
    return counts


def main():
    status = 0
    for name in sys.argv[1:]:
        path = Path(name)
        report = json.loads(path.read_text())
        for section in ("fmax", "utilization", "critical_paths"):
            if section not in report:
                print(f"{path}: no {section} section")
                status = 1
        print(f"== {path.parent.name}")
        for clock, figures in report.get("fmax", {}).items():
            achieved, constraint = figures["achieved"], figures["constraint"]
            verdict = "met" if achieved >= constraint else "MISSED"
            print(f"{clock}: {achieved:.2f} MHz against {constraint:.2f} MHz, {verdict}")
            if achieved < constraint:
                status = 1
        used = {cell: figures["used"] for cell, figures in report.get("utilization", {}).items()
                if figures["used"]}
        print("placed: " + ", ".join(f"{cell} {count}" for cell, count in sorted(used.items())))
        counts = synthesis_cells(path.parent / "synth.log")
        print(f"synthesis: LUT4 {counts['LUT4'] + 2 * counts['CCU2C']} "
              f"({counts['LUT4']} LUT4 and {counts['CCU2C']} CCU2C), FF {counts['TRELLIS_FF']}, "
              f"DP16KD {counts['DP16KD']}, MULT18X18D {counts['MULT18X18D']}")
        for critical in report.get("critical_paths", []):
            steps = critical["path"]
            total = sum(step["delay"] for step in steps)
            first, last = steps[0]["from"], steps[-1]["to"]
            print(f"worst path {critical['from']} -> {critical['to']}: {total:.2f} ns, "
                  f"{first['cell']}.{first['port']} -> {last['cell']}.{last['port']}")
            logic = sum(step["delay"] for step in steps if step["type"] != "routing")
            print(f"  {logic:.2f} ns logic, {total - logic:.2f} ns routing, {len(steps)} steps")
    sys.exit(status)


if __name__ == "__main__":
    main()
