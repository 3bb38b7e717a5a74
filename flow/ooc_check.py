#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

MET, MISSED, BROKEN = 0, 1, 2


class CheckError(Exception):
    pass


def clean(name):
    return name.replace("$glbnet$", "").replace("$gbuf$", "")


def parse_clocks(items):
    clocks = {}
    for item in items:
        match = re.fullmatch(r"(\w+)=(\d+(?:\.\d+)?)", item)
        if not match:
            raise CheckError(f"clock '{item}' is not name=MHz")
        clocks[match.group(1)] = float(match.group(2))
    return clocks


def path_figures(path):
    logic = sum(step["delay"] for step in path if step["type"] != "routing")
    routing = sum(step["delay"] for step in path if step["type"] == "routing")
    nets = sum(1 for step in path if step["type"] == "routing")
    return logic, routing, nets


def endpoint(step, side):
    return f"{step[side]['cell']}.{step[side]['port']}"


def worst_paths(report):
    paths = {}
    for entry in report.get("critical_paths", []):
        start, end = entry.get("from", ""), entry.get("to", "")
        steps = entry.get("path", [])
        if not steps or start != end:
            continue
        paths[clean(start.split()[-1])] = steps
    return paths


def check_run(run, clocks):
    report_path = run / "report.json"
    rc_path = run / "nextpnr.rc"
    if not rc_path.exists():
        raise CheckError(f"{rc_path} missing, nextpnr did not finish")
    rc = rc_path.read_text().strip()
    if not rc.lstrip("-").isdigit():
        raise CheckError(f"{rc_path} holds '{rc}', not an exit status")
    rc = int(rc)
    if not report_path.exists():
        raise CheckError(f"{report_path} missing, nextpnr exit {rc}")
    try:
        report = json.loads(report_path.read_text())
    except json.JSONDecodeError as error:
        raise CheckError(f"{report_path} does not parse: {error}")
    fmax = {clean(name): entry for name, entry in report.get("fmax", {}).items()}
    if not fmax:
        raise CheckError(f"{report_path} has no fmax section")

    # a clock that nextpnr found but the unit's list does not name ran at a
    # derived default, so it counts as a failure and not as a met clock
    unnamed = sorted(set(fmax) - set(clocks))
    if unnamed:
        raise CheckError(f"clocks without a target: {', '.join(unnamed)}")

    rows = []
    for clock, target in clocks.items():
        entry = fmax.get(clock)
        if entry is None:
            raise CheckError(f"no figure for {clock} in {report_path}")
        try:
            achieved, constraint = float(entry["achieved"]), float(entry["constraint"])
        except (KeyError, TypeError, ValueError):
            raise CheckError(f"figure for {clock} does not parse: {entry}")

        # nextpnr rounds the period to whole picoseconds
        if abs(constraint - target) > 0.001 * target:
            raise CheckError(f"{clock} was constrained at {constraint:.2f} MHz, not {target:g} MHz")
        rows.append((clock, target, achieved, achieved >= constraint))

    missed = [row for row in rows if not row[3]]
    if rc == 0 and missed:
        raise CheckError(f"nextpnr exit 0 with {len(missed)} missed clocks")
    if rc != 0 and not missed:
        raise CheckError(f"nextpnr exit {rc} with every clock met, see {run / 'nextpnr.log'}")
    return rows, worst_paths(report)


def run_command(arguments):
    run = Path(arguments.run)
    clocks = parse_clocks(arguments.clock)
    figures = run / "figures.txt"
    figures.unlink(missing_ok=True)
    try:
        rows, paths = check_run(run, clocks)
    except CheckError as error:
        print(f"{arguments.unit} seed {arguments.seed}: no figures, {error}")
        return BROKEN

    lines = []
    for clock, target, achieved, met in rows:
        verdict = "met" if met else "MISSED"
        print(f"{arguments.unit:18} seed {arguments.seed}  {clock:10} {achieved:8.2f} MHz"
              f"  target {target:g} MHz  {verdict}")
        lines.append(f"{clock} {target:g} {achieved:.2f} {verdict}")
        steps = paths.get(clock)
        if steps:
            logic, routing, nets = path_figures(steps)
            lines.append(f"path {clock} {endpoint(steps[0], 'from')} -> {endpoint(steps[-1], 'to')}"
                         f" {logic + routing:.2f} ns, {logic:.2f} logic, {routing:.2f} routing, {nets} nets")
            if not met:
                print(f"    worst path {lines[-1].split(' ', 2)[2]}")
    figures.write_text("\n".join(lines) + "\n")
    return MISSED if any(not row[3] for row in rows) else MET


def table_command(arguments):
    root = Path(arguments.build)
    print(f"| Unit | Clock | Target MHz | {' | '.join(f'Seed {seed}' for seed in arguments.seeds)} | Result |")
    print("|---|---|---|" + "---|" * len(arguments.seeds) + "---|")
    status = MET
    for unit in arguments.units:
        per_clock = {}
        for seed in arguments.seeds:
            figures = root / unit / f"seed{seed}" / "figures.txt"
            if not figures.exists():
                per_clock.setdefault("(none)", {})[seed] = None
                status = BROKEN
                continue
            for line in figures.read_text().splitlines():
                fields = line.split()
                if fields[0] == "path":
                    continue
                if len(fields) != 4:
                    print(f"ooc table: unparsed line in {figures}: {line}", file=sys.stderr)
                    return BROKEN
                clock, target, achieved, verdict = fields
                per_clock.setdefault(clock, {"target": target})[seed] = (achieved, verdict)
        for clock, entry in per_clock.items():
            cells, result = [], "met"
            for seed in arguments.seeds:
                figure = entry.get(seed)
                if figure is None:
                    cells.append("no figures")
                    result = "failed"
                    status = BROKEN
                else:
                    cells.append(figure[0])
                    if figure[1] != "met" and result != "failed":
                        result = "missed"
                        status = max(status, MISSED)
            print(f"| {unit} | {clock} | {entry.get('target', '')} | {' | '.join(cells)} | {result} |")
    return status


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    run = commands.add_parser("run")
    run.add_argument("run")
    run.add_argument("--unit", required=True)
    run.add_argument("--seed", required=True)
    run.add_argument("--clock", action="append", required=True)
    table = commands.add_parser("table")
    table.add_argument("build")
    table.add_argument("--seeds", nargs="+", required=True)
    table.add_argument("--units", nargs="+", required=True)
    arguments = parser.parse_args()
    try:
        if arguments.command == "run":
            sys.exit(run_command(arguments))
        sys.exit(table_command(arguments))
    except CheckError as error:
        print(f"ooc_check: {error}")
        sys.exit(BROKEN)


if __name__ == "__main__":
    main()
