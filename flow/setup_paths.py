#!/usr/bin/env python3
import argparse
import json
import sys
from collections import defaultdict
from pathlib import Path

from hold_check import CLOCK_PORTS, CheckError, read_sdf


# nextpnr reports one path per clock, so every failing setup endpoint of a
# routed run is found here from the SDF, at the maximum delays, for paths
# launched and captured by the same clock

def clean(name):
    for part in ("$glbnet$", "$TRELLIS_IO_IN", "$gbuf$"):
        name = name.replace(part, "")
    return name


def clock_of(driver, clocks):
    # the lane clock enters through its own buffer rather than a global buffer
    if "lane_clock" in driver:
        return "lane_clk" if "lane_clk" in clocks else None
    for name in clocks:
        if name in driver:
            return name
    return None


def analyse(run, depth, paths):
    report_path = run / "report.json"
    sdf_path = run / "paita_top.sdf"
    for path in (report_path, sdf_path):
        if not path.exists():
            raise CheckError(f"{path} missing")
    report = json.loads(report_path.read_text())
    if not report.get("fmax"):
        raise CheckError(f"{report_path} has no fmax section")
    periods = {clean(name): 1e6 / entry["constraint"] for name, entry in report["fmax"].items()}
    design = read_sdf(sdf_path)

    # clock of every clock pin, by the cell that drives it
    clock_pin = {}
    for source, sink, _, _ in design.nets:
        cell, port = design.pin_name[sink]
        if port in CLOCK_PORTS.get(design.cell_type.get(cell), ()):
            clock_pin[(cell, port)] = clock_of(design.pin_name[source][0], periods)

    fanout = defaultdict(list)
    launches = defaultdict(list)
    for source, sink, _, high in design.nets:
        fanout[source].append((sink, high))
    for cell, source_port, sink_port, _, high in design.arcs:
        output = design.pin(cell, sink_port)
        if source_port in CLOCK_PORTS.get(design.cell_type.get(cell), ()):
            clock = clock_pin.get((cell, source_port))
            if clock:
                launches[clock].append((output, high, cell))
        else:
            fanout[design.pin(cell, source_port)].append((output, high))

    def prefix(cell):
        parts = (cell or "?").split(".")
        return ".".join(parts[:depth]) if len(parts) > depth else parts[0]

    failing_total = 0
    for clock in sorted(periods):
        starts = launches.get(clock, [])
        arrival, origin, previous = {}, {}, {}
        for pin, delay, cell in starts:
            if delay > arrival.get(pin, -1.0):
                arrival[pin], origin[pin] = delay, cell

        # longest arrival in topological order over the part reached from the launches
        waiting = defaultdict(int)
        stack, seen = list(arrival), set(arrival)
        while stack:
            for following, _ in fanout.get(stack.pop(), ()):
                waiting[following] += 1
                if following not in seen:
                    seen.add(following)
                    stack.append(following)
        ready = [pin for pin in arrival if waiting[pin] == 0]
        done = 0
        while ready:
            pin = ready.pop()
            done += 1
            for following, delay in fanout.get(pin, ()):
                if arrival[pin] + delay > arrival.get(following, -1.0):
                    arrival[following] = arrival[pin] + delay
                    origin[following] = origin[pin]
                    previous[following] = pin
                waiting[following] -= 1
                if waiting[following] == 0:
                    ready.append(following)
        if done != len(seen):
            raise CheckError(f"{clock}: combinational loop, {len(seen) - done} pins never settled")

        period = periods[clock]
        groups = defaultdict(lambda: [0, None, None])
        endpoints = failing = 0
        for (cell, data, clock_port, _), setup in design.setups.items():
            if clock_pin.get((cell, clock_port)) != clock:
                continue
            pin = design.pin_id.get((cell, data))
            if pin is None or pin not in arrival:
                continue
            endpoints += 1
            slack = period - arrival[pin] - setup
            if slack < 0:
                failing += 1
                entry = groups[(prefix(origin[pin]), prefix(cell))]
                entry[0] += 1
                if entry[1] is None or slack < entry[1]:
                    entry[1], entry[2] = slack, pin
        failing_total += failing
        print(f"{clock}: period {period / 1000:.3f} ns, {endpoints} endpoints timed, {failing} failing")
        ranked = sorted(groups.items(), key=lambda item: item[1][1])
        for (source, sink), (count, slack, pin) in ranked[:20]:
            print(f"  {slack / 1000:8.3f} ns {count:6d}  {source} -> {sink}  ({origin[pin]} -> {design.label(pin)})")
        for (source, sink), (count, slack, pin) in ranked[:paths]:
            chain = []
            while pin is not None:
                chain.append(pin)
                pin = previous.get(pin)
            print(f"  path {source} -> {sink}")
            for step in reversed(chain):
                print(f"    {arrival[step] / 1000:7.3f}  {design.label(step)}")
    return failing_total


def main():
    parser = argparse.ArgumentParser(description="failing setup endpoints of a routed run, from its SDF")
    parser.add_argument("run", type=Path, help="run folder with report.json and paita_top.sdf")
    parser.add_argument("--depth", type=int, default=2, help="hierarchy levels that name a group")
    parser.add_argument("--paths", type=int, default=0, help="worst groups to print as paths")
    arguments = parser.parse_args()
    try:
        failing = analyse(arguments.run, arguments.depth, arguments.paths)
    except (CheckError, OSError, ValueError, KeyError) as error:
        print(f"setup_paths: {error}")
        sys.exit(2)
    print(f"setup: {'MISSED' if failing else 'met'}, {failing} failing endpoints")
    sys.exit(1 if failing else 0)


if __name__ == "__main__":
    main()
