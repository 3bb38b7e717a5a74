#!/usr/bin/env python3
import argparse
import csv
import random
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TABLE = ROOT / "tests" / "mutants.csv"
UNIT_TARGETS = {"lane": "test", "acc": "all", "host": "test"}
FIELDS = ["id", "file", "line", "operator", "original", "mutated", "check", "status"]

# fixed operator list: name, pattern, replacement
RTL_OPERATORS = [
    ("equal_to_unequal", r"(?<![=!<>])==(?!=)", "!="),
    ("unequal_to_equal", r"!=(?!=)", "=="),
    ("less_to_less_equal", r"(?<![<=])<(?![<=])", "<="),
    ("and_to_or", r"&&", "||"),
    ("or_to_and", r"\|\|", "&&"),
    ("plus_to_minus", r"(?<=\w|\)|\]) \+ (?=[\w(])", " - "),
    ("constant_plus_one", r"(?<![\w'])(\d+)'d(\d+)", None),
    ("invert_condition", r"\bif \((.+)\)\s*(begin)?\s*$", None),
]
LPF_OPERATORS = [
    ("io_type_swap", r"IO_TYPE=LVCMOS18", "IO_TYPE=LVCMOS25"),
    ("frequency_halved", r'FREQUENCY PORT "(\w+)" (\d+) MHZ', None),
]


def apply_operator(operator, text):
    for name, pattern, replacement in RTL_OPERATORS + LPF_OPERATORS:
        if name != operator:
            continue
        if name == "constant_plus_one":
            match = re.search(pattern, text)
            return None if not match else text[:match.start()] + f"{match.group(1)}'d{int(match.group(2)) + 1}" + text[match.end():]
        if name == "invert_condition":
            match = re.search(pattern, text)
            return None if not match else text[:match.start(1)] + f"!({match.group(1)})" + text[match.end(1):]
        if name == "frequency_halved":
            match = re.search(pattern, text)
            return None if not match else text[:match.start(2)] + str(int(match.group(2)) // 2) + text[match.end(2):]
        match = re.search(pattern, text)
        return None if not match else text[:match.start()] + replacement + text[match.end():]
    raise SystemExit(f"mutants: unknown operator {operator}")


def candidate_lines(path):
    lines = path.read_text().splitlines()
    for number, text in enumerate(lines, 1):
        stripped = text.strip()
        if not stripped or stripped.startswith("//") or stripped.startswith("/*") or "lint_" in stripped:
            continue
        yield number, text


def draw(args):
    rows = read_table() if TABLE.exists() else []
    rng = random.Random(args.seed)
    # faults go into the units whose unit testbenches run in CI time
    rtl = [ROOT / line.strip() for line in (ROOT / "flow" / "rtl_files.txt").read_text().splitlines()
           if line.strip() and not line.startswith("#") and line.split("/")[1] in UNIT_TARGETS]
    next_id = max((int(row["id"]) for row in rows), default=0) + 1
    drawn = 0
    while drawn < args.rtl:
        path = rng.choice(rtl)
        operator = rng.choice([name for name, _, _ in RTL_OPERATORS])
        choices = [(number, text) for number, text in candidate_lines(path) if apply_operator(operator, text)]
        if not choices:
            continue
        number, text = rng.choice(choices)
        unit = path.relative_to(ROOT).parts[1]
        rows.append(dict(id=next_id, file=str(path.relative_to(ROOT)), line=number, operator=operator,
                         original=text, mutated=apply_operator(operator, text), check=f"unit:{unit}",
                         status="active"))
        next_id += 1
        drawn += 1
    lpf = ROOT / "constraints" / "paita.lpf"
    for _ in range(args.constraints):
        operator = rng.choice([name for name, _, _ in LPF_OPERATORS])
        choices = [(number, text) for number, text in candidate_lines(lpf) if apply_operator(operator, text)]
        number, text = rng.choice(choices)
        check = "pins"
        rows.append(dict(id=next_id, file="constraints/paita.lpf", line=number, operator=operator,
                         original=text, mutated=apply_operator(operator, text), check=check, status="active"))
        next_id += 1
    write_table(rows)
    print(f"mutants: table holds {len(rows)} rows")


def read_table():
    with TABLE.open() as handle:
        rows = list(csv.DictReader(handle))
    for row in rows:
        row.setdefault("status", "active")
        if not row["status"]:
            row["status"] = "active"
    return rows


def write_table(rows):
    with TABLE.open("w", newline="") as handle:
        writer = csv.DictWriter(handle, FIELDS)
        writer.writeheader()
        writer.writerows(rows)


def locate(row, lines):
    # the fault follows its line when the line moves, so match on text first
    matches = [index for index, text in enumerate(lines) if text == row["original"]]
    if not matches:
        return None
    return min(matches, key=lambda index: abs(index + 1 - int(row["line"])))


def run_check(check, tree, log):
    kind, _, unit = check.partition(":")
    if kind == "pins":
        command = ["python3", "flow/pins_check.py"]
    elif kind == "unit" and unit in UNIT_TARGETS:
        command = ["make", "--no-print-directory", "-C", f"tb/unit/{unit}", UNIT_TARGETS[unit]]
    else:
        raise SystemExit(f"mutants: unknown check {check}")
    with log.open("w") as handle:
        result = subprocess.run(command, cwd=tree, stdout=handle, stderr=subprocess.STDOUT, timeout=3600)
    return result.returncode


def copy_tree(tree):
    if tree.exists():
        shutil.rmtree(tree)
    tree.mkdir(parents=True)
    for item in ("rtl", "constraints", "flow", "tb", "model", "tests", "doc", "protocol", "Makefile"):
        source = ROOT / item
        if source.is_dir():
            shutil.copytree(source, tree / item)
        elif source.exists():
            shutil.copy2(source, tree / item)
    for unit in UNIT_TARGETS:
        (tree / "build" / unit).mkdir(parents=True, exist_ok=True)


def run(args):
    rows = read_table()
    active = [row for row in rows if row["status"] == "active" and (not args.only or row["id"] in args.only)]
    for row in rows:
        if row["status"] != "active":
            print(f"mutant {row['id']} {row['operator']} {row['file']}: not run, {row['status']}")
    if not active:
        raise SystemExit("mutants: no active row in the table")

    # each check must pass on a clean copy first, so that a check that cannot
    # run is never taken for a caught fault
    for check in sorted({row["check"] for row in active}):
        tree = ROOT / "build" / "mutants" / ("clean_" + check.replace(":", "_"))
        copy_tree(tree)
        status = run_check(check, tree, tree / "check.log")
        if status != 0:
            raise SystemExit(f"mutants: check {check} fails on the clean design, see {tree / 'check.log'}")
        print(f"clean design passes check {check}")

    survivors = []
    for row in active:
        tree = ROOT / "build" / "mutants" / f"m{row['id']}"
        copy_tree(tree)
        target = tree / row["file"]
        lines = target.read_text().splitlines()
        index = locate(row, lines)
        if index is None:
            raise SystemExit(f"mutants: row {row['id']} line not found in {row['file']}")
        lines[index] = row["mutated"]
        target.write_text("\n".join(lines) + "\n")
        start = time.time()
        status = run_check(row["check"], tree, tree / "check.log")
        verdict = "caught" if status != 0 else "SURVIVED"
        print(f"mutant {row['id']} {row['operator']} {row['file']}:{index + 1} check {row['check']}: "
              f"{verdict} in {time.time() - start:.0f} s")
        if status == 0:
            survivors.append(row["id"])
    print(f"mutants: {len(active) - len(survivors)} caught, {len(survivors)} survived")
    sys.exit(1 if survivors else 0)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    draw_parser = commands.add_parser("draw")
    draw_parser.add_argument("--seed", type=int, required=True)
    draw_parser.add_argument("--rtl", type=int, default=2)
    draw_parser.add_argument("--constraints", type=int, default=1)
    run_parser = commands.add_parser("run")
    run_parser.add_argument("--only", nargs="*")
    args = parser.parse_args()
    draw(args) if args.command == "draw" else run(args)


if __name__ == "__main__":
    main()
