"""Line coverage of the RTL from the lcov file that verilator_coverage writes."""

import argparse
import sys
from pathlib import Path


def read_info(path):
    files = {}
    current = None
    for line in Path(path).read_text().splitlines():
        if line.startswith("SF:"):
            current = files.setdefault(str(Path(line[3:]).resolve()), {})
        elif line.startswith("DA:") and current is not None:
            number, count = line[3:].split(",")[:2]
            current[int(number)] = max(current.get(int(number), 0), int(count))
        elif line == "end_of_record":
            current = None
    return files


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("info")
    parser.add_argument("--root", required=True, help="folder whose files count (rtl/)")
    parser.add_argument("--exclude", action="append", default=["sim"], help="folder name left out at any depth")
    parser.add_argument("--minimum", type=float, default=90.0)
    args = parser.parse_args(argv)

    root = Path(args.root).resolve()
    total_lines = total_hit = 0
    rows = []
    for name, lines in sorted(read_info(args.info).items()):
        path = Path(name)
        if root not in path.parents or any(part in path.relative_to(root).parts[:-1] for part in args.exclude):
            continue
        hit = sum(1 for count in lines.values() if count > 0)
        rows.append((path.relative_to(root.parent), hit, len(lines)))
        total_lines += len(lines)
        total_hit += hit
    if not total_lines:
        print(f"coverage: no lines of {root} in {args.info}")
        return 1
    for path, hit, lines in rows:
        print(f"{100.0 * hit / lines:6.1f}%  {hit:5d} of {lines:5d}  {path}")
    percent = 100.0 * total_hit / total_lines
    print(f"line coverage {percent:.1f}% ({total_hit} of {total_lines} lines), target {args.minimum:.0f}%")
    return 0 if percent >= args.minimum else 1


if __name__ == "__main__":
    sys.exit(main())
