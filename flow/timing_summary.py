#!/usr/bin/env python3
import json
import re
import sys
from pathlib import Path


def main():
    run = Path(sys.argv[1])
    report_path = run / "report.json"
    log_path = run / "nextpnr.log"
    if not report_path.exists() or not log_path.exists():
        sys.exit(f"timing_summary: {report_path} or {log_path} missing")
    report = json.loads(report_path.read_text())
    log = log_path.read_text()
    if "fmax" not in report or not report["fmax"]:
        sys.exit("timing_summary: no fmax section in the report")

    failed = False
    print(f"{'clock':40} {'target MHz':>10} {'achieved':>10} {'slack ns':>9}")
    for clock, entry in sorted(report["fmax"].items()):
        target, achieved = entry["constraint"], entry["achieved"]
        slack = 1000.0 / target - 1000.0 / achieved
        verdict = "met" if achieved >= target else "MISSED"
        failed |= achieved < target
        print(f"{clock:40} {target:10.2f} {achieved:10.2f} {slack:9.3f} {verdict}")

    hold = re.findall(r"^.*hold (?:time|violation|slack|check).*$", log, re.M | re.I)
    for line in hold[:10]:
        print("log:", line.strip())
    if not hold:
        print("hold: nextpnr's log holds no hold analysis, see hold.txt")

    used = report.get("utilization", {})
    for cell in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D", "TRELLIS_IO", "EHXPLLL"):
        if cell in used:
            print(f"{cell:16} {used[cell]['used']:7d} of {used[cell]['available']}")

    for path in report.get("critical_paths", [])[:8]:
        delay = sum(step.get("delay", 0.0) for step in path.get("path", []))
        print(f"path {path.get('from')} -> {path.get('to')}: {delay:.2f} ns")

    print("timing:", "MISSED" if failed else "met")


if __name__ == "__main__":
    main()
