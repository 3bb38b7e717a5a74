"""Flip one bit of an expected value, so that a testbench must fail."""

import sys
from pathlib import Path


def main():
    kind, path, index = sys.argv[1], Path(sys.argv[2]), int(sys.argv[3])
    lines = path.read_text().split("\n")
    if kind == "score":
        lines[index] = format(int(lines[index], 16) ^ 1, "014x")
    elif kind == "record":
        records = [n for n, line in enumerate(lines) if line.startswith("record ") and "none" not in line]
        words = lines[records[index]].split()
        words[5] = format(int(words[5], 16) ^ 0x10, "04x")
        lines[records[index]] = " ".join(words)
    elif kind == "fit":
        fields = lines[1 + index].split()
        fields[-16] = format(int(fields[-16], 16) ^ 0x100, "04x")
        lines[1 + index] = " ".join(fields)
    else:
        sys.exit(f"unknown kind {kind}")
    path.write_text("\n".join(lines))


if __name__ == "__main__":
    main()
