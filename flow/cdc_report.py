#!/usr/bin/env python3
import json
import sys
from pathlib import Path


def main():
    report_path = Path(sys.argv[1]) / "report.json"
    if not report_path.exists():
        sys.exit(f"cdc_report: {report_path} missing")
    report = json.loads(report_path.read_text())
    paths = report.get("critical_paths")
    if paths is None:
        sys.exit("cdc_report: no critical_paths section")

    crossings = []
    for path in paths:
        source, sink = path["from"], path["to"]
        if source.split()[-1] == sink.split()[-1]:
            continue
        steps = path.get("path", [])
        delay = sum(step.get("delay", 0.0) for step in steps)
        start = steps[0].get("from", {}).get("cell", "?") if steps else "?"
        end = steps[-1].get("to", {}).get("cell", "?") if steps else "?"
        crossings.append((delay, source, sink, start, end))
    if not crossings:
        sys.exit("cdc_report: the report lists no crossing path")

    print(f"{'from':34} {'to':34} {'ns':>6}  start -> end")
    for delay, source, sink, start, end in sorted(crossings, key=lambda item: (item[1], item[2])):
        clean = lambda name: name.replace("$glbnet$", "").replace("$TRELLIS_IO_IN", "")
        print(f"{clean(source):34} {clean(sink):34} {delay:6.2f}  {start[:48]} -> {end[:48]}")


if __name__ == "__main__":
    main()
